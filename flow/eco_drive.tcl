# ---------------------------------------------------------------------------
# eco_drive.tcl   Strong buffers on nets whose routes run far (ECO)
# ---------------------------------------------------------------------------

# Some nets join logic on both sides of the FFT SRAM block, and their routes
# run around it, far longer than the placement's estimate. In run 10, a
# single o21ai_1 drove 416 fF of such a route at 6.2 ns of slew (4.6 ns of
# delay), and repair_design and repair_timing, which buffer along the
# estimate, left it (RSZ-0075). Each driver whose extracted output slew
# passes the threshold gets a strong buffer beside it that takes over all of
# its loads.

proc drive_long_nets {threshold} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    # An input pad's signal net counts as well (run 10: test_mode at 1.43 ns
    # against 1.2 ns), but not a clock pad's tree or a lane data pad, whose
    # delay to the capture flip-flops is trimmed
    if {[[$inst getMaster] isPad]
        && ([$net getSigType] ne "SIGNAL" || [string match u_pad_rxd* [$inst getName]])} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} {
      lappend drivers [list $net $inst $pin $slew]
    }
  }
  set count 0
  foreach entry $drivers {
    lassign $entry net inst pin slew
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} {
      continue
    }
    lassign [$inst getLocation] x y
    set name "eco_drive_$count"
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "eco_drive: %-40s %6.3f ns -> %6.3f ns, %d loads" [get_full_name $pin] $slew \
      [get_property $pin slew_max] [llength $loads]]
    incr count
  }
  puts "eco_drive: $count strong buffers"
}

# SRAM outputs whose net loads them past their Liberty limit (64 fF for every
# SRAM of the chip) less a margin: in run 11, three bin_ram0 A_DOUT pins drove
# 67 to 71 fF to capture registers about 250 um away, which repair_design left.
# Each gets a buffer beside it that drives the net. The load is taken as the
# largest over the session's corners.
proc drive_sram_outputs {limit} {
  set block [ord::get_db_block]
  set scenes {}
  foreach name [sta::scenes] {
    lappend scenes [sta::find_scene $name]
  }
  if {![llength $scenes]} {
    utl::error FLW 73 "drive_sram_outputs: no analysis corner"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set sta_net [get_nets -of_objects [get_pins $name]]
      set load 0.0
      foreach scene $scenes {
        set load [expr {max($load, [$sta_net capacitance $scene max])}]
      }
      if {$load <= $limit} {
        continue
      }
      set loads {}
      foreach sink [$net getITerms] {
        if {$sink ne $iterm} {
          lappend loads [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        }
      }
      set box [$iterm getBBox]
      set buffer "eco_sram_out_$count"
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $buffer -net_name ${buffer}_net
      puts [format "eco_drive: %s drove %.1f fF, now a buffer" $name [expr {$load * 1e15}]]
      incr count
    }
  }
  puts "eco_drive: $count SRAM outputs buffered"
}
