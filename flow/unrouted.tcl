# ---------------------------------------------------------------------------
# unrouted.tcl   Signal nets that a routed database leaves without wires
# ---------------------------------------------------------------------------

# A net on at least one standard cell or SRAM pin, with two or more pins,
# must have a wire. Nets that join only a pad cell to its bond pad or port
# are drawn with the pad and have none.
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
      continue
    }
    set pins [llength [$net getBTerms]]
    set core_pins 0
    foreach iterm [$net getITerms] {
      incr pins
      set master [[$iterm getInst] getMaster]
      if {[string match CORE* [$master getType]] || [string match BLOCK* [$master getType]]} {
        incr core_pins
      }
    }
    if {$core_pins > 0 && $pins > 1} {
      lappend found $net
    }
  }
  return $found
}

# Each such net is marked changed in an incremental global route, so that it
# gets guides, and the detailed router runs again. run 15's ECO left one
# (net48419, a new buffer's 6 um net) without a wire, which parasitics and
# LVS found open.
proc route_unrouted_nets {drc_report} {
  set nets [unrouted_nets]
  puts "unrouted: [llength $nets] signal nets without a wire: [lmap net $nets {$net getName}]"
  if {![llength $nets]} {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set left [unrouted_nets]
  if {[llength $left]} {
    utl::error FLW 40 "[llength $left] signal nets still have no wire: [lmap net $left {$net getName}]"
  }
}
