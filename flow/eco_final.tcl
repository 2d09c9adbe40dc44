# ---------------------------------------------------------------------------
# eco_final.tcl   The last misses, mended on the routed database
# ---------------------------------------------------------------------------

# Runs once after the ECO rounds, on parasitics extracted from their routes
# (eco_final_extract.tcl), and mends each miss by a small edit at its cause:
#
# - nets over their slew or load limit, and on a setup miss any stage whose
#   driver's slew exceeds FINAL_SETUP_SLEW (run 19: one xor2_1 drove 165 fF
#   across the lower FFT SRAM pair at 2.1 ns of slew, and four endpoints
#   missed setup by up to 0.091 ns), get a strong buffer beside the driver;
# - fast-corner hold misses, read in a session of their own
#   (eco_final_find.tcl), get one buffer in front of the endpoint where its
#   setup slack at the slow corner keeps FINAL_HOLD_SETUP_GUARD;
# - clock pins over the typical corner's slew target, read in a session of
#   their own, are moved to the nearest leaf of the same clock source that
#   has room (run 19: a leaf buffer of the post-tree leaf step served two
#   registers in the FFT channel and one 320 um south of them across the
#   lower FFT SRAM pair, 157 ps at typical against 150).
#
# Only these edits are made, so that the routes of the rounds stay; the
# changed nets are then routed again (eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(PROJECT_ROOT)/constraints/flow.sdc $::env(RESULTS_DIR)/5_5_eco_final.sdc
load_design 5_route.odb 5_5_eco_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set parasitics $::env(RESULTS_DIR)/5_5_parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

proc report_slack {label} {
  puts "eco_final: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
report_slack "before"

source $::env(PROJECT_ROOT)/flow/eco_clock.tcl
source $::env(PROJECT_ROOT)/flow/eco_route.tcl
source $::env(PROJECT_ROOT)/flow/eco_mend.tcl
eco_snapshot

proc read_misses {path kind} {
  if {![file exists $path]} {
    utl::error FLW 50 "eco_final: no list of misses $path"
  }
  set handle [open $path]
  set entries {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    # Split on white space, not read as a list, which would drop the
    # escapes of bracketed names
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3 || [lindex $fields 0] ne $kind} {
      utl::error FLW 51 "eco_final: unparsed line in $path: $line"
    }
    lappend entries [lrange $fields 1 2]
  }
  close $handle
  return $entries
}

# ===========================================================================
# Decisions, all taken on the timing before any edit
# ===========================================================================

# Setup: stages on failing paths whose driver's slew is over the bound
set setup_nets [dict create]
set setup_paths [find_timing_paths -path_delay max -group_path_count 200 \
                   -endpoint_path_count 1 -slack_max $::env(FINAL_SETUP_TARGET)]
foreach path $setup_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin slew_max] > $::env(FINAL_SETUP_SLEW)} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set setup_nets [get_full_name $net] $net
      }
    }
  }
}
puts "eco_final: [llength $setup_paths] endpoints under $::env(FINAL_SETUP_TARGET) ns of setup, [dict size $setup_nets] nets with a driver slew over $::env(FINAL_SETUP_SLEW) ns on them"

# Hold: endpoints from the fast corner's own session
set hold_pins {}
foreach entry [read_misses $::env(RESULTS_DIR)/5_5_misses_fast.txt hold] {
  lassign $entry name slack
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 52 "eco_final: no pin $name"
  }
  set setup [get_property $pin slack_max]
  if {$setup < $::env(FINAL_HOLD_SETUP_GUARD)} {
    puts [format "eco_final: hold at %s %.3f ns left: setup slack %.3f ns" $name $slack $setup]
    continue
  }
  lappend hold_pins [list $name $slack]
}

# Clock pins from the typical corner's own session
set clock_pins [read_misses $::env(RESULTS_DIR)/5_5_misses_typ.txt clock]

# Hold of every endpoint within 0.3 ns, kept to compare after the edits
proc hold_slacks {limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
set hold_before [hold_slacks 0.3]
puts "eco_final: [dict size $hold_before] endpoints within 0.3 ns of hold before the edits"

# ===========================================================================
# Edits
# ===========================================================================

remove_fillers
global_route -start_incremental
est::set_parasitics_src placement

mend_slew final_slew
set buffered 0
dict for {name net} $setup_nets {
  # mend_slew may have buffered it already: its driver then drives only
  # that buffer, beside it
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 1 && [string match final_slew_* [get_full_name [get_cells -of_objects $loads]]]} {
    continue
  }
  if {[buffer_at_driver $net final_setup] ne ""} {
    incr buffered
  }
}
puts "eco_final: $buffered nets on setup misses buffered"

set ::final_hold_count 0
foreach entry $hold_pins {
  lassign $entry name slack
  set pin [sta::find_pin $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set cell "final_hold_$::final_hold_count"
  incr ::final_hold_count
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name $cell -net_name ${cell}_net
  puts [format "eco_final: hold at %s %.3f ns at fast: %s in front, setup slack now %.3f ns" \
    $name $slack $cell [get_property $pin slack_max]]
}
puts "eco_final: [llength $hold_pins] hold endpoints given a buffer"

# The clock source of a tree net: the first cell above it that is not a
# buffer (a clock gate, a multiplexer or the clock pad)
proc clock_source {inst} {
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}
proc distance {box x y} {
  set dx [expr {[ord::dbu_to_microns [$box xMin]] - $x}]
  set dy [expr {[ord::dbu_to_microns [$box yMin]] - $y}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}
# Leaf nets: driven by a buffer, every load a register or macro, fewer than
# the Liberty fanout limit of 8 loads
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
  }
  if {$leaf && $loads < 8} {
    lappend leaves $net
  }
}
set moved 0
foreach entry $clock_pins {
  lassign $entry name slew
  lassign [split $name /] inst_name mterm
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 53 "eco_final: no instance $inst_name"
  }
  set iterm [$inst findITerm $mterm]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set old_net [$iterm getNet]
  set old_driver [[$old_net getFirstOutput] getInst]
  set source [clock_source $old_driver]
  set here [distance [$old_driver getBBox] $x $y]
  set best ""
  set best_distance $here
  foreach net $leaves {
    if {$net eq $old_net} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set far [distance [$driver getBBox] $x $y]
    if {$far < $best_distance && [clock_source $driver] eq $source} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq "" || $best_distance > $here - 100} {
    puts [format "eco_final: clock pin %s (%.3f ns at typical) left: no leaf of %s 100 um nearer than its own (%.0f um)" \
      $name $slew $source $here]
    continue
  }
  set pin [sta::find_pin $name]
  set before [get_property $pin slack_max]
  $iterm disconnect
  $iterm connect $best
  lappend ::eco_rewired_nets $old_net $best
  puts [format "eco_final: clock pin %s (%.3f ns at typical) moved from %s (%.0f um) to %s (%.0f um), setup slack %.3f -> %.3f ns" \
    $name $slew [$old_net getName] $here [$best getName] $best_distance $before [get_property $pin slack_max]]
  incr moved
}
puts "eco_final: $moved of [llength $clock_pins] clock pins moved to a nearer leaf"

# Core tree skew: a leaf of the core tree whose registers all arrive more
# than FINAL_SKEW_TARGET before the tree's latest sink gets buffers behind
# its leaf buffer until they no longer do, where the registers' hold keeps
# FINAL_SKEW_HOLD_GUARD. The rounds lift only subtrees of 16 sinks or
# more: in run 19 the tree's four earliest registers (2.722 ns against
# 3.348 ns at the slow corner) sat on one leaf of four, and the skew missed
# 0.6 ns by 0.026 ns.
set ::clock_lift_protected [list u_core.u_clock_reset.u_sclk_mux.u_cell]
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  dict set registers "[$inst getName]/[[$iterm getMTerm] getName]" [list $pin [[$inst getMaster] isBlock]]
}
set root [$block findInst clkbuf_0_core_clk]
if {$root eq "NULL"} {
  utl::error FLW 54 "eco_final: no core tree root clkbuf_0_core_clk"
}
set core_sinks [clock_sinks $root $registers]
lassign [sink_range $core_sinks] first latest
puts [format "eco_final: core tree %.3f to %.3f ns, skew %.3f ns" $first $latest [expr {$latest - $first}]]
set core_leaves [dict create]
foreach sink $core_sinks {
  lassign $sink pin macro
  if {$macro ne "0"} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend core_leaves [[$driver getInst] getName] $pin
  }
}
set lifted 0
dict for {leaf pins} $core_leaves {
  # Only a buffer that drives registers alone
  set inst [$block findInst $leaf]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_tree 0
  foreach child [clock_children $inst] {
    if {![string match clkload* [$child getName]]} {
      set drives_tree 1
    }
  }
  if {$drives_tree} {
    continue
  }
  set last 0
  set hold 1e9
  foreach pin $pins {
    set last [expr {max($last, [get_property $pin arrival_max_rise])}]
    set cell [get_cells -of_objects $pin]
    foreach data [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $data is_clock]} {
        continue
      }
      set slack [get_property $data slack_min]
      # Unconstrained pins (INF) do not bind
      if {[string is double -strict $slack] && $slack < $hold} {
        set hold $slack
      }
    }
  }
  if {$latest - $last <= $::env(FINAL_SKEW_TARGET)} {
    continue
  }
  if {$hold < $::env(FINAL_SKEW_HOLD_GUARD)} {
    puts [format "eco_final: leaf %s (%d registers, latest %.3f ns) left: hold slack %.3f ns" $leaf [llength $pins] $last $hold]
    continue
  }
  # The buffers go behind the leaf buffer, between it and its registers,
  # so that the net that feeds the leaf keeps its pins and its route: in the
  # first trial on run 19's database a buffer ahead of the leaf had that net
  # routed again, the other leaves on it came 0.23 ns earlier, and a
  # register that they clock missed hold by 0.050 ns at the fast corner.
  # Up to three go in, each behind the last.
  set box [[$inst findITerm X] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set now $last
  set count 0
  while {$count < 3 && $latest - $now > $::env(FINAL_SKEW_TARGET)} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
                  -buffer_name final_clock_lift -net_name final_clock_lift_net]
    set lift [sta::sta_to_db_inst $buffer]
    foreach term {A X} {
      [[$lift findITerm $term] getNet] setSigType CLOCK
    }
    incr count
    set now 0
    foreach pin $pins {
      set now [expr {max($now, [get_property $pin arrival_max_rise])}]
    }
  }
  puts [format "eco_final: leaf %s (%d registers) %.3f -> %.3f ns behind %d buffers, hold slack was %.3f ns" \
    $leaf [llength $pins] $last $now $count $hold]
  incr lifted
}
lassign [sink_range $core_sinks] first latest
puts [format "eco_final: %d leaves lifted, core tree now %.3f to %.3f ns, skew %.3f ns" $lifted $first $latest [expr {$latest - $first}]]

# Hold that the edits made worse: a setup stage made faster speeds up the
# short paths through it as well, and a lifted leaf or a moved clock pin
# captures later. In the trial on run 19's database the buffered xor2_1 took
# fft_write_data[48] to -0.050 ns at the fast corner, while this session read
# -0.027 ns. Each endpoint that lost hold and is under FINAL_HOLD_KEEP gets
# single buffers in front of it until it is back at its slack before the
# edits or at FINAL_HOLD_KEEP, four at most, where its setup keeps
# FINAL_HOLD_SETUP_GUARD.
set hold_after [hold_slacks $::env(FINAL_HOLD_KEEP)]
set mended 0
dict for {name slack} $hold_after {
  set before 0.3
  if {[dict exists $hold_before $name]} {
    set before [dict get $hold_before $name]
  }
  if {$slack >= $before - 0.005} {
    continue
  }
  set target [expr {min($before, $::env(FINAL_HOLD_KEEP))}]
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 55 "eco_final: no pin $name"
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set count 0
  while {$count < 4 && [get_property $pin slack_min] < $target
         && [get_property $pin slack_max] > $::env(FINAL_HOLD_SETUP_GUARD)} {
    set cell "final_hold_$::final_hold_count"
    incr ::final_hold_count
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] -location $location \
      -buffer_name $cell -net_name ${cell}_net
    incr count
  }
  puts [format "eco_final: hold at %s %.3f -> %.3f ns by the edits, %.3f ns after %d buffers (setup %.3f ns)" \
    $name $before $slack [get_property $pin slack_min] $count [get_property $pin slack_max]]
  incr mended $count
}
puts "eco_final: $mended buffers for hold that the edits lowered"

report_slack "after (placement estimates on changed nets)"

eco_route_changes $::env(REPORTS_DIR)/5_5_eco_final_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
