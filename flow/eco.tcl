# ---------------------------------------------------------------------------
# eco.tcl   Timing and electrical repair on the routed database
# ---------------------------------------------------------------------------

# The last setup, hold, slew and load misses are repaired here on extracted
# parasitics, in both modes, and only the nets that changed are routed again.
#
# Hold in shift mode comes first, with the shift constraints alone: there
# every tree runs from clk, so paths between the lane, SPI and core trees are
# timed as one clock. Its constraints are then removed and the functional
# ones read for the rest of the repair.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(PROJECT_ROOT)/constraints/shift.sdc $::env(RESULTS_DIR)/5_4_eco_shift.sdc
load_design 5_route.odb 5_4_eco_shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics from the session before, one SPEF a corner
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_fast.spef

proc report_slack {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Placement and net pins before the edits (eco_route.tcl)
source $::env(PROJECT_ROOT)/flow/eco_route.tcl
eco_snapshot

# Nets that the repairs change are estimated from placement: estimates from
# the global routes of the routed database stopped repair_design (RSZ-0074 on
# a net whose route reached 1 of its 8 pins). Every other net keeps its SPEF.
proc start_global_routes {} {
  global_route -start_incremental
  est::set_parasitics_src placement
}

remove_fillers
start_global_routes

# Clock edits that the repairs below may need (eco_clock.tcl). The sclk
# tree's test clock was moved up the core tree in the clock tree stage.
source $::env(PROJECT_ROOT)/flow/eco_clock.tcl

# Early subtrees of the core tree are made later ahead of both modes' hold
# repair. The target leaves 0.1 ns of the skew limit for the routes that
# follow, and a lifted subtree stays 0.2 ns clear of the tail.
lift_early_clocks clkbuf_0_core_clk 0.5 0.2 16 u_core.u_clock_reset.u_sclk_mux.u_cell

# ===========================================================================
# Shift mode: hold
# ===========================================================================

report_slack "shift before"
repair_timing_helper -hold
# The one setup miss in shift is miso, launched on the falling edge into the
# tester's strobe
repair_timing_helper -setup
report_slack "shift after"

# The global routes of the nets that changed are brought up to date before
# the next repair reads them (RSZ-0074 otherwise, on a net whose pins moved)
proc refresh_global_routes {} {
  global_route -end_incremental
  start_global_routes
  report_slack "after global route update"
}
refresh_global_routes

# The shift constraints are taken off again: the tester timing on every
# port, the lane exception, the mode's constants and derates, and the clock.
set shift_inputs [delete_from_list [all_inputs] [get_ports clk]]
unset_input_delay -clock clk $shift_inputs
unset_output_delay -clock clk [all_outputs]
unset_path_exceptions -from [get_ports {rxd_a[*] rxd_b[*]}] \
  -to [get_cells {u_core.u_lane_rx_a.capture_fall* u_core.u_lane_rx_b.capture_fall*}]
unset_case_analysis [get_ports {test_mode scan_en rst_n}]
unset_timing_derate
delete_clock [all_clocks]

# ===========================================================================
# Functional mode: load, slew, setup and hold
# ===========================================================================

source $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
report_slack "func before"

source $::env(PROJECT_ROOT)/flow/lane_trim.tcl
refresh_global_routes

# SRAM clock pins over 0.4 ns of slew at the slow corner get a buffer of their
# own, and registers left on branch nets of the core tree or the gated
# averager tree a leaf buffer (clock_leaves.tcl, which names its buffers apart
# here and finds nothing on a tree that it has already served)
isolate_sram_clocks 0.4
set leaf_prefix eco_clock
source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
refresh_global_routes

# Single-strength buffers that the repairs put in front of an SRAM input are
# made stronger, as at global route (eco_drive.tcl)
source $::env(PROJECT_ROOT)/flow/eco_drive.tcl
drive_sram_inputs
refresh_global_routes

# SRAM outputs within 10% of their 64 fF limit. Long nets are repaired at
# global route (grt_repair.tcl), where their detours first show.
drive_sram_outputs 57.6e-15
refresh_global_routes

# Delay cells that the hold repair at global route put on paths now short of
# setup are made shorter where the extracted design no longer needs them. In
# run 17 three dlygate4sd3_1 (2.15 ns at slow) sat on the twiddle-table path
# that missed setup by 0.151 ns, while the hold slack through each of them
# was 0.56 ns or more at the fast corner. A cell keeps the shortest of the
# smaller sizes that leaves its hold slack at both corners above the margin,
# which also covers shift mode, whose clk hold uncertainty and derates are
# the same. The lane delay cells are left alone.
proc trim_hold_cells {setup_limit hold_margin} {
  set sizes {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_dlygate4sd* [[$inst getMaster] getName]]
        || [string match lane_delay_* $name] || [$inst isDoNotTouch]} {
      continue
    }
    set pin [get_pins -quiet $name/X]
    if {![llength $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_limit} {
      lappend candidates [list $slack $inst]
    }
  }

  set trimmed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate slack inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set cell [get_cells $name]
    set pin [get_pins $name/X]
    set kept $master
    foreach size [lrange $sizes 0 [expr {[lsearch -exact $sizes $master] - 1}]] {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      if {[get_property $pin slack_min] >= $hold_margin} {
        set kept $size
        break
      }
    }
    if {$kept eq $master} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    puts [format "eco: %s %s -> %s, setup %.3f -> %.3f ns, hold %.3f ns" $name $master $kept \
      $slack [get_property $pin slack_max] [get_property $pin slack_min]]
    incr trimmed
  }
  puts "eco: [llength $candidates] delay cells on paths within $setup_limit ns of setup, $trimmed made shorter"
}
trim_hold_cells 0.3 [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}]
refresh_global_routes

# repair_design judges each net on its placement estimate, so a routed net
# that detours far beyond it keeps its slew or load miss: in runs 16 and 17 a
# two-pin net from a nand3_1 ran 370 um apart but carried 0.33 pF across the
# lower FFT SRAM pair (4.39 ns of slew against 2.51), and repair_design found
# the same 8 slew misses before and after each of its passes. Each net that
# misses on its extracted parasitics gets a strong buffer beside its driver,
# which then drives the routed length. This comes ahead of the timing repair:
# in run 18 one xor2_1 drove 0.52 pF (6.7 ns of slew) into the FFT
# datapath's half_sum[8], which set setup at -3.44 ns, and the setup repair
# stalled at -0.67 ns before it ever reached this step.
source $::env(PROJECT_ROOT)/flow/eco_mend.tcl
mend_slew slew_mend
refresh_global_routes

# Slew and load keep 10% from their limits, for what the incremental route
# adds to the new nets
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN)  10
repair_design_helper

# The setup repair held -2.470 ns from its 100th move on and stopped with
# GRT-0703 at the 580th, with and without gate cloning (run 15's fourth and
# fifth starts); in run 18 it held -0.672 ns from its 150th move and stopped
# with GRT-0703 at the 340th (the 377th in a trial on run 18's database). No
# run gained after its 150th move, so it is held to 250 moves.
repair_timing_helper -setup -max_iterations 250
repair_timing_helper -hold

# repair_timing can leave hold misses that it does not mend (RSZ-0064): in
# the run 9 test, the scan inputs' first flip-flops at -0.98 ns. Delay cells
# go in front of each such pin until its hold slack reaches the margin, as
# long as its setup slack stays positive.
proc mend_hold {margin} {
  set mended 0
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set count 0
    while {[get_property $pin slack_min] < $margin && $count < 8} {
      if {[get_property $pin slack_max] < 1.0} {
        break
      }
      set cell "hold_mend_$::hold_mend_count"
      incr ::hold_mend_count
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $cell -net_name ${cell}_net
      incr count
    }
    puts [format "eco: hold at %s %.3f ns after %d delay cells" $name [get_property $pin slack_min] $count]
    incr mended $count
  }
  puts "eco: $mended delay cells for hold"
}
set ::hold_mend_count 0
mend_hold $::env(HOLD_SLACK_MARGIN)

# A second round catches what the first round's new buffers left
repair_design_helper

report_slack "func after"

eco_route_changes $::env(REPORTS_DIR)/5_4_eco_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
