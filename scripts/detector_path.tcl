# ---------------------------------------------------------------------------
# detector_path.tcl   Worst setup path into and out of the lock detector
# ---------------------------------------------------------------------------
#
# DESIGN_DB=... CORNER=slow PARASITICS=build/signoff/parasitics \
#   openroad -no_init -exit scripts/detector_path.tcl
#
# The detector's registers are those of the lock detector in carrier_loop
# (specification section 4.3.7), found by their instance names.
# The script reports the worst path of the clock clk that ends at one of
# them and the worst that starts at one, in func at the given corner
# (recovery checks of the reset are left to the sign-off). It reads and judges
# nothing else: the sign-off's slack check times every path.

source scripts/load_corner.tcl

# Before the clock tree the clocks are ideal, as the flow times them there.
if {$parasitics eq "placement"} {
  unset_propagated_clock [all_clocks]
  puts "clocks      ideal (placement)"
}

# modulation_taken is the port slice_modulation, and keeps that name.
set detector_registers {
  square_i square_q slice_modulation enable_taken decisions_seen lane_wait
  stream_known stream_start window_sum window_decisions window_level
  window_count lock_state failures restarts reacquisitions restart_due
  attempt_first restarted false_lock lock_confirm lock_doubt
}

# Synthesis names each flip-flop after its register and bit, with a suffix
# for the kind ($_DFF_PN0_ and kin), and the flow keeps the names.
set flops {}
set found_names {}
foreach name $detector_registers {
  set prefix u_core.u_carrier_loop.$name
  foreach cell [get_cells -quiet "$prefix*"] {
    if {[regexp "^[string map {. \\.} $prefix](\\\[\\d+\\\])?\\\$" [get_full_name $cell]]} {
      lappend flops $cell
      lappend found_names $name
    }
  }
}
set found_names [lsort -unique $found_names]
set expected [llength $detector_registers]
puts "detector registers: [llength $flops] flip-flops in [llength $found_names] of $expected registers"
if {[llength $found_names] < $expected} {
  foreach name $detector_registers {
    if {[lsearch -exact $found_names $name] < 0} {
      puts "  not found: $name"
    }
  }
  cannot_run "not every detector register was found in $design_db"
}

puts ""
puts "=== worst setup path ending at a detector register"
report_checks -path_delay max -path_group clk -to $flops -format full -fields {fanout cap slew} -digits 3
puts "=== worst setup path starting at a detector register"
report_checks -path_delay max -path_group clk -from $flops -format full -fields {fanout cap slew} -digits 3
set into [get_property [lindex [find_timing_paths -path_delay max -path_group clk -to $flops] 0] slack]
set from [get_property [lindex [find_timing_paths -path_delay max -path_group clk -from $flops] 0] slack]
puts [format "detector worst setup slack at %s: into %.3f ns, out of %.3f ns" $corner $into $from]
