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
