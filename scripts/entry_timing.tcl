# ---------------------------------------------------------------------------
# entry_timing.tcl   Setup of the routed database before the ECO
# ---------------------------------------------------------------------------

# func at the slow corner on the database's own extraction
# (scripts/entry_extract.tcl), as the target for the routed database is set.
source scripts/load_corner.tcl

puts "entry: wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
report_checks -path_delay max -path_group clk -group_path_count 1 -fields {slew cap fanout net} -digits 3
