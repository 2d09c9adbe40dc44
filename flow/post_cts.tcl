# ---------------------------------------------------------------------------
# post_cts.tcl   Constraints again after the tree, then repair
# ---------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again
# before timing repair, and the recreated clocks are propagated.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]

source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
source $::env(PROJECT_ROOT)/flow/gate_branch.tcl
source $::env(PROJECT_ROOT)/flow/lane_balance.tcl

source $::env(PROJECT_ROOT)/flow/clock_targets.tcl
target_sram_clocks 0.15

# In shift the sclk tree hangs from the core tree through the test
# multiplexer, so its test input is moved up the core tree (eco_clock.tcl).
# With the SPI unit at the east pads miso still missed the shift budget by
# 0.7 ns at the slow corner with the input on a leaf (run 14).
source $::env(PROJECT_ROOT)/flow/eco_clock.tcl
retap_test_clock u_core.u_clock_reset.u_sclk_mux.u_cell 0.9

# Repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(PROJECT_ROOT)/flow/supply_connect.tcl
