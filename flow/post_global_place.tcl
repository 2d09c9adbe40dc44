# ---------------------------------------------------------------------------
# post_global_place.tcl   Units moved, then chains stitched by location
# ---------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/place_units.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
