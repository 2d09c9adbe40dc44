# ---------------------------------------------------------------------------
# load_corner.tcl   Routed design at one corner, with parasitics
# ---------------------------------------------------------------------------

proc cannot_run {message} {
  puts "FAIL  cannot run: $message"
  exit 2
}

foreach name {DESIGN_DB CORNER PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set design_db  $::env(DESIGN_DB)
set corner     $::env(CORNER)
set parasitics $::env(PARASITICS)

# ===========================================================================
# Liberty views
# ===========================================================================

#                 cells            pads                  SRAMs            extraction
set views(slow) {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C  slow_1p08V_125C}
set views(fast) {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C  fast_1p32V_m40C}
# The typical corner serves the clock slew limit, which sign-off holds there
set views(typ)  {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C    typ_1p20V_25C}

if {![info exists views($corner)]} {
  cannot_run "corner '$corner' is not slow, fast or typ"
}
lassign $views($corner) cell_view pad_view sram_view extraction_corner

if {![file exists $design_db]} {
  cannot_run "no database $design_db"
}
read_db $design_db

set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
  $library_dir/sg13g2_io/lib/sg13g2_io_$pad_view.lib]
set macro_names     {}
set macro_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_names     [$master getName]
    lappend macro_instances [$inst getName]
  }
}
foreach name [lsort -unique $macro_names] {
  lappend libraries $library_dir/sg13g2_sram/lib/${name}_$sram_view.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    cannot_run "no Liberty view $library"
  }
  read_liberty $library
}

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

# A trial copy of the constraints can stand in, for a check's bad-input test.
set sdc constraints/func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Placement estimates serve only while no routed layout exists, and the
# header says so.
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics_source "estimated from placement"
} else {
  set spef $parasitics/$extraction_corner.spef
  if {![file exists $spef]} {
    cannot_run "no parasitics $spef"
  }
  read_spef $spef
  set parasitics_source $spef
}

# ===========================================================================
# Clock arrival at a sink
# ===========================================================================

# Taken from the setup arcs of the cell, so latches and SRAMs count by
# their own capturing transition.
proc active_transition {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set key  [get_name $cell]/[get_property $pin lib_pin_name]
  if {![info exists ::active($key)]} {
    set ::active($key) {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "setup" && [[$arc_set from] name] eq [get_property $pin lib_pin_name]} {
        foreach arc [$arc_set timing_arcs] {
          lappend ::active($key) [$arc from_edge_name]
        }
      }
    }
    set ::active($key) [lsort -unique $::active($key)]
  }
  return $::active($key)
}

# A sink belongs to the source edge that launches its capturing transition,
# as the timer tags the worst arrival of that transition. Insertion counts
# from the same edge at the clock port.
proc clock_insertion {name pin} {
  set transition [active_transition $pin]
  if {[llength $transition] != 1} {
    cannot_run "no single capturing transition at [get_full_name $pin]"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock symbol]} {
    cannot_run "no clock arrival at [get_full_name $pin]"
  }
  if {$clock ne $name} {
    cannot_run "[get_full_name $pin] is reached by $clock, not $name"
  }
  set edge   [expr {$symbol eq "^" ? "rise" : "fall"}]
  set origin [get_property [sta::get_port_pin [get_ports $name]] arrival_max_$edge]
  return [list $edge [expr {[sta::time_sta_ui [$path arrival]] - $origin}]]
}

# ===========================================================================
# Pins and bounds
# ===========================================================================

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  cannot_run "[get_full_name $cell] has no pin $name"
}

# Under set_max_delay -ignore_clock_latency the timer takes the required time
# as the bound less the endpoint's setup, counted from the launching clock
# pin, so the bound is the required time plus setup.
proc max_delay_bound {path} {
  if {![$path is_path_delay]} {
    return ""
  }
  return [sta::time_sta_ui [expr {[$path data_required_time] + [$path margin]}]]
}

# Arrivals are read only after one full timing update.
sta::worst_slack -max

puts "design      $design_db"
puts "corner      $corner ($cell_view, SRAMs $sram_view)"
puts "parasitics  $parasitics_source"
puts ""
