# ---------------------------------------------------------------------------
# pre_global_place.tcl   Scan enable left alone during global placement
# ---------------------------------------------------------------------------

# The timing-driven placer's buffering stopped on the scan enable pad's net
# (RSZ-2008, wire step options empty; run 15's first start, 12 threads). That
# net's 6,000 loads are buffered by repair_design after global placement
# anyway, so it is left alone until post_global_place.tcl releases it.
set_dont_touch [get_nets -of_objects [get_pins u_pad_scan_en/p2c]]
