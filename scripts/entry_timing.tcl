# ---------------------------------------------------------------------------
# entry_timing.tcl   Setup of the routed database before the ECO
# ---------------------------------------------------------------------------

# func at one corner (CORNER) on the database's own extraction
# (scripts/entry_extract.tcl): setup as the target for the routed database
# is set at the slow corner, hold as it is set at the fast one.
source scripts/load_corner.tcl

puts "entry: $corner setup wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns,\
 hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
report_checks -path_delay max -path_group clk -group_path_count 1 -fields {slew cap fanout net} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout net} -digits 3
