# ---------------------------------------------------------------------------
# eco_drive.tcl   Stronger drive at the SRAM pins (ECO)
# ---------------------------------------------------------------------------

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

# The SRAMs' typical-corner Liberty allows less input slew than the slow and
# fast views that the flow reads (run 9: B_MEN of u_delay_ram at 0.71 ns
# against 0.48 ns at typical). Single-strength buffers that drive an SRAM
# input are therefore made four times stronger.
proc drive_sram_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      if {[[$driver_inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell [get_cells [$driver_inst getName]] sg13g2_buf_4
        incr count
      }
    }
  }
  puts "drive: $count SRAM input drivers made stronger"
}
