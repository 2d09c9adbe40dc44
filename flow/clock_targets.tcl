# ---------------------------------------------------------------------------
# clock_targets.tcl   Late leaves and SRAM clock pins moved up the tree
# ---------------------------------------------------------------------------

# The tree builder balances the SRAM clock pins with the registers at their
# leaves, but a leaf net that crosses an SRAM to reach a pin on the far side
# leaves the pin late: in run 14 the FFT SRAM clock pins arrived up to
# 0.7 ns after the core tree's median at the slow corner. A pin later than
# the median by more than `margin` gets a buffer of its own beside it, fed
# from the first net up the tree that brings it near the median, as the
# plan allows for the SRAM clock pins.

set ::max_fanout 8

proc clock_median {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 80 "clock_targets: no clk sink has an arrival."
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

# The net above a clock buffer, or "" where the tree does not go on in a buffer
proc net_above {inst} {
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# ===========================================================================
# SRAM clock pins
# ===========================================================================

proc target_sram_clocks {margin} {
  set max_fanout $::max_fanout
  estimate_parasitics -placement
  set median [clock_median]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set before [pin_arrival $iterm]
      if {$before eq "" || $before <= $median + $margin} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
        continue
      }

      # Own buffer beside the pin, first on the same net
      set buffer [odb::dbInst_create $block $master "sram_clock_$count"]
      set own [odb::dbNet_create $block "sram_clock_${count}_net"]
      $own setSigType CLOCK
      $iterm disconnect
      $iterm connect $own
      [$buffer findITerm X] connect $own
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $net

      # Up the tree while the pin stays later than the median, past nets
      # that already drive the fanout limit
      # A step that lands further below the median than the pin stood above
      # it is taken back.
      set upper [$driver getInst]
      estimate_parasitics -placement
      set arrival [pin_arrival $iterm]
      while {$arrival > $median + $margin} {
        set target [net_above $upper]
        while {$target ne "" && [load_count $target] >= $max_fanout} {
          set target [net_above [[$target getFirstOutput] getInst]]
        }
        if {$target eq ""} {
          break
        }
        set previous [$input getNet]
        $input disconnect
        $input connect $target
        estimate_parasitics -placement
        set last $arrival
        set arrival [pin_arrival $iterm]
        if {$median - $arrival > $last - $median} {
          $input disconnect
          $input connect $previous
          estimate_parasitics -placement
          set arrival [pin_arrival $iterm]
          break
        }
        set upper [[$target getFirstOutput] getInst]
      }
      puts [format "clock_targets: %s %.3f ns -> %.3f ns on %s" $name $before \
        [pin_arrival $iterm] [[$input getNet] getName]]
      incr count
    }
  }
  puts "clock_targets: $count SRAM clock pins on buffers of their own"
}
