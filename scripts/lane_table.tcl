# ---------------------------------------------------------------------------
# lane_table.tcl   Lane margins and data-to-clock mismatch per bit
# ---------------------------------------------------------------------------

source scripts/load_corner.tcl

set mismatch_limit 0.8
if {[info exists ::env(MISMATCH_LIMIT)]} {
  set mismatch_limit [expr {min($mismatch_limit, $::env(MISMATCH_LIMIT))}]
}

proc slack {port pin delay} {
  set path [find_timing_paths -from $port -to $pin -path_delay $delay]
  if {[llength $path] != 1} {
    cannot_run "no $delay path from [get_full_name $port] to [get_full_name $pin]"
  }
  return [get_property $path slack]
}

# Pad-to-flop delay of one data transition. It counts from the port, as the
# clock insertion does, so both include the driver that the constraints set.
proc data_delay {port pin transition} {
  set path [find_timing_paths -${transition}_from $port -to $pin -path_delay max]
  if {[llength $path] != 1} {
    cannot_run "no $transition path from [get_full_name $port] to [get_full_name $pin]"
  }
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# ===========================================================================
# Per bit and capture edge
# ===========================================================================

# Margins are the slacks of the pad window in the functional constraints.
# Mismatch is the data delay less the insertion of the capturing clock pin,
# so a negative figure means data that arrives ahead of its clock.

set failures 0
puts [format "%-9s %-5s %8s %8s %9s %9s %8s %13s %13s" \
  bit edge setup hold "data rise" "data fall" clock "mismatch rise" "mismatch fall"]

foreach lane {a b} {
  set clock rxclk_$lane
  foreach edge {rise fall} {
    foreach transition {rise fall} {
      set worst($lane/$edge/$transition) {0.0 -}
    }
  }
  foreach cell [get_cells -quiet u_core.u_lane_rx_$lane.capture_*] {
    if {[regexp {capture_(rise|fall)\[([0-7])\]} [get_full_name $cell] -> edge bit]} {
      set register($edge/$bit) $cell
    }
  }

  for {set bit 0} {$bit < 8} {incr bit} {
    set port [get_ports "rxd_$lane\[$bit\]"]
    if {$port eq ""} {
      cannot_run "no port rxd_$lane\[$bit\]"
    }
    foreach edge {rise fall} {
      if {![info exists register($edge/$bit)]} {
        cannot_run "no capture_$edge\[$bit\] register in u_lane_rx_$lane"
      }
      set data_pin  [pin_of $register($edge/$bit) D]
      set clock_pin [pin_of $register($edge/$bit) CLK]

      set setup [slack $port $data_pin max]
      set hold  [slack $port $data_pin min]
      foreach check {setup hold} {
        set margin [set $check]
        if {![info exists least($lane/$check)] || $margin < [lindex $least($lane/$check) 0]} {
          set least($lane/$check) [list $margin "rxd_$lane\[$bit\] $edge"]
        }
      }

      lassign [clock_insertion $clock $clock_pin] source_edge insertion
      if {$source_edge ne $edge} {
        cannot_run "capture_$edge\[$bit\] of lane $lane is clocked on the $source_edge edge"
      }
      set row [format "%-9s %-5s %8.3f %8.3f" rxd_$lane\[$bit\] $edge $setup $hold]
      set delays {}
      set mismatches {}
      foreach transition {rise fall} {
        set delay    [data_delay $port $data_pin $transition]
        set mismatch [expr {$delay - $insertion}]
        lappend delays $delay
        lappend mismatches $mismatch
        if {abs($mismatch) > abs([lindex $worst($lane/$edge/$transition) 0])} {
          set worst($lane/$edge/$transition) [list $mismatch rxd_$lane\[$bit\]]
        }
      }
      puts [format "%s %9.3f %9.3f %8.3f %13.3f %13.3f" $row {*}$delays $insertion {*}$mismatches]
    }
  }
}

# ===========================================================================
# Least margin per lane
# ===========================================================================

puts ""
puts [format "%-5s %-6s %9s %-15s  %s" lane check margin where status]
foreach key [lsort [array names least]] {
  lassign [split $key /] lane check
  lassign $least($key) margin where
  set status ok
  if {$margin < 0} {
    set status FAIL
    incr failures
  }
  puts [format "%-5s %-6s %9.3f %-15s  %s" $lane $check $margin $where $status]
}

# ===========================================================================
# Worst mismatch per lane, edge and data transition
# ===========================================================================

puts ""
puts [format "%-5s %-5s %-5s %9s %-9s %6s  %s" lane edge data mismatch bit limit status]
foreach key [lsort [array names worst]] {
  lassign [split $key /] lane edge transition
  lassign $worst($key) mismatch bit
  set status ok
  if {abs($mismatch) > $mismatch_limit} {
    set status FAIL
    incr failures
  }
  puts [format "%-5s %-5s %-5s %9.3f %-9s %6.3f  %s" $lane $edge $transition $mismatch $bit $mismatch_limit $status]
}
puts ""

if {$failures} {
  puts "FAIL"
  exit 1
}
puts "PASS"
