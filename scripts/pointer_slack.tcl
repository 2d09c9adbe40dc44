# ---------------------------------------------------------------------------
# pointer_slack.tcl   Gray pointer crossings against one core period
# ---------------------------------------------------------------------------

source scripts/load_corner.tcl

# A bound below the constraints' one core period can be given for a tighter
# reading, never a looser one.
set period [get_property [get_clocks clk] period]
set bound  $period
if {[info exists ::env(POINTER_BOUND)]} {
  set bound [expr {min($bound, $::env(POINTER_BOUND))}]
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  cannot_run "[get_full_name $cell] has no pin $name"
}

# ===========================================================================
# Per pointer bit
# ===========================================================================

# Each path runs from the pointer register in one clock to the first stage of
# its synchronizer in the other. The constraints bound it with
# set_max_delay -ignore_clock_latency, so the slack counts no tree delay, and
# the bound less the slack is the time that the path takes from the launching
# clock pin, setup of the first stage included.

set failures 0
puts [format "%-5s %-7s %-60s %-6s %8s %8s" lane pointer from to taken slack]

foreach lane {a b} {
  foreach {pointer launch capture} [list write rxclk_$lane clk read clk rxclk_$lane] {
    set stages [get_cells -quiet "u_core.u_lane_fifo_$lane.g_pointer_sync*.u_${pointer}_sync.stage1*"]
    if {[llength $stages] != 4} {
      cannot_run "[llength $stages] first stages of the $pointer pointer of lane $lane, 4 expected"
    }
    set worst($lane/$pointer) {}

    foreach stage $stages {
      set path [find_timing_paths -to [pin_of $stage D] -path_delay max]
      if {[llength $path] != 1} {
        cannot_run "no path to [get_full_name $stage]"
      }
      set from_clock [get_name [get_property $path startpoint_clock]]
      set to_clock   [get_name [get_property $path endpoint_clock]]
      if {$from_clock ne $launch || $to_clock ne $capture} {
        cannot_run "[get_full_name $stage] is timed from $from_clock to $to_clock, not from $launch to $capture"
      }
      if {![$path is_path_delay]} {
        cannot_run "the path to [get_full_name $stage] has no max delay bound"
      }
      set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
      set taken [expr {$period - [get_property $path slack]}]
      set slack [expr {$bound - $taken}]

      # Clock nets without a tree have slews of many nanoseconds, which turn
      # the first stage's setup negative and the figures meaningless.
      if {$taken <= 0} {
        cannot_run "the path to [get_full_name $stage] takes [format %.3f $taken] ns, so the clocks have no tree"
      }
      regexp {g_pointer_sync\\?\[([0-3])\\?\]} [get_full_name $stage] -> bit
      puts [format "%-5s %-7s %-60s %-6s %8.3f %8.3f" $lane $pointer $start "bit $bit" $taken $slack]

      if {$worst($lane/$pointer) eq "" || $slack < [lindex $worst($lane/$pointer) 0]} {
        set worst($lane/$pointer) [list $slack $taken "bit $bit"]
      }
    }
  }
}

# ===========================================================================
# Worst path per lane and pointer
# ===========================================================================

puts ""
puts [format "%-5s %-7s %-6s %8s %8s %8s  %s" lane pointer where taken bound slack status]
foreach key [lsort [array names worst]] {
  lassign [split $key /] lane pointer
  lassign $worst($key) slack taken where
  set status ok
  if {$slack < 0} {
    set status FAIL
    incr failures
  }
  puts [format "%-5s %-7s %-6s %8.3f %8.3f %8.3f  %s" $lane $pointer $where $taken $bound $slack $status]
}
puts ""

if {$failures} {
  puts "FAIL"
  exit 1
}
puts "PASS"
