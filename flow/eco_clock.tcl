# ---------------------------------------------------------------------------
# eco_clock.tcl   Clock tree edits of the ECO
# ---------------------------------------------------------------------------

# Nets whose wires the ECO must build again although no instance on them
# moved or changed
set ::eco_rewired_nets {}

# ===========================================================================
# Test clock of the sclk tree
# ===========================================================================

# In shift the sclk tree hangs from the clk pad through the test multiplexer,
# whose test input the tree builder treats as one more sink of the core tree.
# The miso register thus sees the whole core tree, the multiplexer and the
# sclk tree before its falling edge, and the pad then drives the tester's
# 10 pF for about 5 ns: in run 10, miso missed the shift mode's 10 ns output
# budget by 0.45 ns, and its register's clock sat 1.34 ns after the mean clk
# arrival against 1.2 ns. The test input is moved up the core tree to the
# first tree net whose arrival is at least `gain` earlier than the leaf's.
# The functional clock (sclk pad) is not on this path.
proc retap_test_clock {mux_name gain} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 70 "retap_test_clock: no instance $mux_name"
  }
  set iterm [$mux findITerm A1]
  set leaf [$iterm getNet]
  if {![string match clknet_leaf_* [$leaf getName]] && ![string match clock_leaf_*_net [$leaf getName]]} {
    puts "eco_clock: $mux_name/A1 is on [$leaf getName], already moved up"
    return
  }
  set start [get_property [get_pins $mux_name/A1] arrival_max_fall]
  set net $leaf
  set target ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_fall]
    if {$arrival ne "" && $start - $arrival >= $gain} {
      set target [$driver getNet]
      break
    }
  }
  if {$target eq ""} {
    utl::error FLW 71 "retap_test_clock: no tree net $gain ns earlier than [$leaf getName]"
  }
  $iterm disconnect
  $iterm connect $target
  lappend ::eco_rewired_nets $leaf $target
  puts [format "eco_clock: %s/A1 from %s (%.3f ns) to %s (%.3f ns earlier)" $mux_name \
    [$leaf getName] $start [$target getName] \
    [expr {$start - [get_property [get_pins $mux_name/A1] arrival_max_fall]}]]
}

# ===========================================================================
# Early branches of the core tree
# ===========================================================================

# Routed, the core tree's trunk runs 10 to 15 ps a stage faster than the
# clock tree stage estimates, and the SRAM clock pins hung high in the tree
# gain the most. In run 17, clk reached the window SRAM at 2.515 ns and every
# register under one of the two branches of the root between 2.62 and
# 2.69 ns, while the FFT datapath tail under the other branch ended at
# 3.263 ns (skew 0.748 ns). That tail cannot come earlier, because the
# datapath's own input paths need its late clock (the clock tree trial of
# run 17). A subtree whose latest sink lies more than `guard` before the
# tree's latest therefore gets buffers at its input, one at a time, until
# its earliest register comes within `target` of the tree's latest. Subtrees
# that reach the tail, or that feed a `protected` cell (the sclk test
# multiplexer, for miso's shift budget), are searched below instead. An SRAM
# clock pin still early after that gets buffers in front of the pin. This runs ahead of the hold repair
# of both modes, which mends the paths that the later clocks shorten.
proc clock_sinks {inst registers} {
  set sinks {}
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  # The tree builder's dummy loads drive nothing
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    set name "[$load getName]/[[$iterm getMTerm] getName]"
    if {[string match sg13g2_buf* $master] || [string match sg13g2_slgcp* $master]} {
      lappend sinks {*}[clock_sinks $load $registers]
    } elseif {[string match clkload* [$load getName]] || [[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    } elseif {[dict exists $registers $name]} {
      lappend sinks [dict get $registers $name]
    } elseif {[$load getName] in $::clock_lift_protected} {
      lappend sinks [list "" other]
    }
  }
  return $sinks
}

# Earliest and latest arrival over sinks given as {pin is_macro} pairs
proc sink_range {sinks {kind all}} {
  set arrivals {}
  foreach sink $sinks {
    lassign $sink pin macro
    if {$macro eq "other" || ($kind eq "registers" && $macro)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc lift_buffer {pin location} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
    -location $location -buffer_name eco_clock_lift -net_name eco_clock_lift_net]
  set inst [sta::sta_to_db_inst $buffer]
  foreach term {A X} {
    [[$inst findITerm $term] getNet] setSigType CLOCK
  }
  return $buffer
}

# Buffers of the tree below a clock buffer or clock gate
proc clock_children {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set children {}
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && ([string match sg13g2_buf* $master] || [string match sg13g2_slgcp* $master])} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

# A subtree that ends well before the tree's latest sink is lifted as a
# whole. One that reaches the tail, that a buffer would bring too near it, or
# that feeds a test clock multiplexer is searched below instead, down to
# subtrees of `smallest` sinks.
proc lift_subtree {inst registers latest target guard smallest} {
  set name [$inst getName]
  set sinks [clock_sinks $inst $registers]
  if {[llength $sinks] < $smallest} {
    return
  }
  lassign [sink_range $sinks registers] early
  lassign [sink_range $sinks] start late
  if {$early eq "" || $latest - $early <= $target} {
    return
  }
  set lifted 0
  if {$latest - $late > $guard && [lsearch -index 1 -exact $sinks other] < 0} {
    set location [$inst getLocation]
    set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set input [sta::find_pin "$name/[[$input getMTerm] getName]"]
    set before $early
    while {$lifted < 3 && $latest - $late > $guard && $latest - $early > $target} {
      set buffer [lift_buffer $input $location]
      lassign [sink_range $sinks registers] early
      lassign [sink_range $sinks] start late
      if {$latest - $late < $guard} {
        remove_buffers [list $buffer]
        lassign [sink_range $sinks registers] early
        lassign [sink_range $sinks] start late
        break
      }
      incr lifted
    }
    if {$lifted} {
      puts [format "eco_clock: %s, %d sinks: %d buffers, registers from %.3f to %.3f ns" \
        $name [llength $sinks] $lifted $before $early]
    }
  }
  if {$latest - $early > $target} {
    foreach child [clock_children $inst] {
      lift_subtree $child $registers $latest $target $guard $smallest
    }
  }
}

proc lift_early_clocks {root target guard smallest protected} {
  set block [ord::get_db_block]
  set ::clock_lift_protected $protected
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    dict set registers "[$inst getName]/[[$iterm getMTerm] getName]" \
      [list $pin [[$inst getMaster] isBlock]]
  }

  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    utl::error FLW 73 "lift_early_clocks: no instance $root"
  }
  set all [clock_sinks $inst $registers]
  if {![llength $all]} {
    utl::error FLW 74 "lift_early_clocks: no register below $root"
  }
  lassign [sink_range $all] first latest
  puts [format "eco_clock: core tree %.3f to %.3f ns over %d sinks" $first $latest [llength $all]]
  lift_subtree $inst $registers $latest $target $guard $smallest

  foreach sink $all {
    lassign $sink pin macro
    if {$macro ne "1"} {
      continue
    }
    set start [get_property $pin arrival_max_rise]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set count 0
    while {$count < 3 && $latest - [get_property $pin arrival_max_rise] > $target} {
      lift_buffer $pin $location
      incr count
    }
    if {$count} {
      puts [format "eco_clock: %s %.3f -> %.3f ns behind %d buffers" [get_full_name $pin] $start \
        [get_property $pin arrival_max_rise] $count]
    }
  }
  lassign [sink_range $all] first latest
  puts [format "eco_clock: core tree now %.3f to %.3f ns, skew %.3f ns" $first $latest [expr {$latest - $first}]]
}

# ===========================================================================
# SRAM clock pins at the end of long tree wires
# ===========================================================================

# A tree net that reaches an SRAM clock pin and leaf buffers across the FFT
# SRAM block can leave the pin over its slew limit at the fast corner (run 10:
# u_fft_ram0 B_CLK at 0.42 ns against 0.38 ns). Such a pin gets a strong
# buffer of its own beside it, which drives only the pin.
proc isolate_sram_clocks {threshold} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] <= 2} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew eq "" || $slew <= $threshold} {
        continue
      }
      set box [$iterm getBBox]
      set buffer "eco_sram_clock_$count"
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [get_pins $name]] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $buffer -net_name ${buffer}_net
      set own [$iterm getNet]
      if {$own eq $net} {
        utl::error FLW 72 "isolate_sram_clocks: $name is still on [$net getName]"
      }
      $own setSigType CLOCK
      puts [format "eco_clock: %s slew %.3f ns -> %.3f ns behind %s" $name $slew \
        [get_property [get_pins $name] slew_max] $buffer]
      incr count
    }
  }
  puts "eco_clock: $count SRAM clock pins given their own buffer"
}
