# ---------------------------------------------------------------------------
# eco_mend.tcl   Nets over their slew or load limit on extracted parasitics
# ---------------------------------------------------------------------------

# Used by the ECO rounds (eco.tcl) and the last ECO (eco_final.tcl).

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

# A strong buffer beside the driver of a signal net takes over all its
# loads, so that the buffer drives the routed length. A pad's core-side
# output is buffered like a cell's (run 17 and run 19: test_mode's pad drove
# its ten test multiplexers across the core, 1.42 and 1.50 ns of slew
# against 1.2), unless a load is held by dont_touch (the lanes' balanced
# delay cells). Returns the new buffer's name, or nothing where the net is
# left as it is.
proc buffer_at_driver {net prefix} {
  set name [get_full_name $net]
  set dbnet [sta::sta_to_db_net $net]
  if {[$dbnet getSigType] ne "SIGNAL" || [llength [$dbnet getBTerms]]} {
    return ""
  }
  set driver [$dbnet getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set type [[[$driver getInst] getMaster] getType]
  if {$type ne "CORE" && ![string match PAD* $type]} {
    return ""
  }
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      puts "eco: $name left as it is: [[$iterm getInst] getName] is dont_touch"
      return ""
    }
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {![llength $loads]} {
    return ""
  }
  set box [$driver getBBox]
  set cell "${prefix}_$::buffer_at_driver_count"
  incr ::buffer_at_driver_count
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name $cell -net_name ${cell}_net
  puts "eco: $name from [[$driver getInst] getName] ([llength $loads] loads) now driven by $cell"
  return $cell
}
set ::buffer_at_driver_count 0

proc mend_slew {prefix} {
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
    if {[buffer_at_driver $net $prefix] ne ""} {
      incr mended
    }
  }
  puts "eco: $mended nets over their slew or load limit on extracted parasitics buffered"
}
