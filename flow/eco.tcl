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

# Placement before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Pins of each signal net before the edits. A repair can reconnect pins of
# cells that it neither moves nor resizes (pin swaps on commutative inputs,
# loads taken over from a removed buffer); their nets must be routed again
# too. In run 15 one such net kept a route that ended on the pin it had left
# (net48419: open in parasitics and in two pieces at LVS).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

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
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}
proc mend_slew {} {
  set nets [dict create]
  foreach name [violating_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 41 "mend_slew: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  set mended 0
  dict for {name net} $nets {
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] ne "SIGNAL" || [llength [$dbnet getBTerms]]} {
      continue
    }
    set driver [$dbnet getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {![llength $loads]} {
      continue
    }
    set box [$driver getBBox]
    set cell "slew_mend_$::slew_mend_count"
    incr ::slew_mend_count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name $cell -net_name ${cell}_net
    puts "eco: $name from [[$driver getInst] getName] ([llength $loads] loads) now driven by $cell"
    incr mended
  }
  puts "eco: $mended nets over their slew or load limit on extracted parasitics buffered"
}
set ::slew_mend_count 0
mend_slew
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

# Only new, resized or moved cells may move in legalization: cells that the
# repairs left alone are locked around it, so that their routes stay (in run
# 10 the legalizer nudged unchanged cells as well, and 3,809 nets were routed
# again)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] unchanged cells held in legalization"
global_connect

# Wires of every net on a new, moved or resized instance are rebuilt
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
set reconnected 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr changed
    incr reconnected
  }
}
puts "eco: $reconnected of them with pins that changed"
foreach net $::eco_rewired_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: $changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
# Rerouted nets can break the antenna rule again after a repair: run 16's
# single repair left net43501 at a ratio of 222 against 200. The repair and
# the router alternate until no violation is left, three times at most.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {![repair_antennas]} {
    break
  }
  puts "eco: antenna repair pass $pass"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas

# Every changed net must have come out of the detailed router with a wire
source $::env(PROJECT_ROOT)/flow/unrouted.tcl
route_unrouted_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
source $::env(PROJECT_ROOT)/flow/check_supply.tcl

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
