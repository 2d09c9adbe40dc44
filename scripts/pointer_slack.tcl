# ---------------------------------------------------------------------------
# pointer_slack.tcl   Gray pointer crossings against one core period
# ---------------------------------------------------------------------------

source scripts/load_corner.tcl

# A limit below one core period can be given for a tighter reading, never a
# looser one.
set period [get_property [get_clocks clk] period]
set limit  $period
if {[info exists ::env(POINTER_BOUND)]} {
  set limit [expr {min($limit, $::env(POINTER_BOUND))}]
}

# ===========================================================================
# Per pointer bit
# ===========================================================================

# Each path runs from the pointer register in one clock to the first stage of
# its synchronizer in the other. It takes its bound less its slack, from the
# launching clock pin to the first stage, setup included.

set failures 0
puts [format "%-5s %-7s %-60s %-6s %8s %8s %8s" lane pointer from to bound taken slack]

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
      set bound [max_delay_bound $path]
      if {$bound eq ""} {
        cannot_run "the path to [get_full_name $stage] has no max delay bound"
      }
      set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
      set taken [expr {$bound - [get_property $path slack]}]
      set slack [expr {$limit - $taken}]

      # Clock nets without a tree have slews of many nanoseconds, which turn
      # the first stage's setup negative and the figures meaningless.
      if {$taken <= 0} {
        cannot_run "the path to [get_full_name $stage] takes [format %.3f $taken] ns, so the clocks have no tree"
      }
      regexp {g_pointer_sync\\?\[([0-3])\\?\]} [get_full_name $stage] -> bit
      puts [format "%-5s %-7s %-60s %-6s %8.3f %8.3f %8.3f" $lane $pointer $start "bit $bit" $bound $taken $slack]

      # A bound above one core period breaks the buffer depth argument even
      # where the path itself is short.
      if {$bound > $period + 1e-4} {
        puts "FAIL  the bound of [format %.3f $bound] ns to [get_full_name $stage] is above one core period ([format %.3f $period] ns)"
        incr failures
      }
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
puts [format "%-5s %-7s %-6s %8s %8s %8s  %s" lane pointer where taken limit slack status]
foreach key [lsort [array names worst]] {
  lassign [split $key /] lane pointer
  lassign $worst($key) slack taken where
  set status ok
  if {$slack < 0} {
    set status FAIL
    incr failures
  }
  puts [format "%-5s %-7s %-6s %8.3f %8.3f %8.3f  %s" $lane $pointer $where $taken $limit $slack $status]
}
puts ""

if {$failures} {
  puts "FAIL"
  exit 1
}
puts "PASS"
