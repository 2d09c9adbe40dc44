# ---------------------------------------------------------------------------
# post_global_place.tcl   Units moved, then chains stitched by location
# ---------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/place_units.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# Released for repair_design (pre_global_place.tcl)
unset_dont_touch [get_nets -of_objects [get_pins u_pad_scan_en/p2c]]
