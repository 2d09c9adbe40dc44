# ---------------------------------------------------------------------------
# cs_n_bound.tcl   cs_n into its clk synchronizer against one core period
# ---------------------------------------------------------------------------

source scripts/load_corner.tcl

set period [get_property [get_clocks clk] period]

# ===========================================================================
# Path from the pad
# ===========================================================================

# The constraints bound this wire through the clk-referenced copy of the
# port's arrival, and take the sclk-referenced copy out, so the worst path
# through cs_n to the first stage must start from clk under a max delay. It
# takes its bound less its slack, from the clk edge with the 2 ns outside the
# chip to the first stage, setup included.
set stages {}
foreach cell [get_cells -quiet u_core.u_clock_reset.u_cs_sync.stage1*] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend stages $cell
    }
  }
}
if {[llength $stages] != 1} {
  cannot_run "[llength $stages] first stages of the cs_n synchronizer, 1 expected"
}
set stage [get_full_name $stages]
set path [find_timing_paths -through [get_ports cs_n] -to [pin_of $stages D] -path_delay max]
if {[llength $path] != 1} {
  cannot_run "no path through cs_n to $stage"
}

set failures 0
set from_clock [get_name [get_property $path startpoint_clock]]
set bound [max_delay_bound $path]
set slack [get_property $path slack]
puts [format "%-48s %-6s %8s %8s %8s" to from bound taken slack]
if {$bound eq ""} {
  puts [format "%-48s %-6s %8s %8s %8.3f" $stage $from_clock - - $slack]
  puts "FAIL  the path through cs_n to $stage has no max delay bound"
  incr failures
} else {
  set taken [expr {$bound - $slack}]
  puts [format "%-48s %-6s %8.3f %8.3f %8.3f" $stage $from_clock $bound $taken $slack]

  # Clock nets without a tree have slews of many nanoseconds, which turn
  # the first stage's setup negative and the figures meaningless.
  if {$taken <= 0} {
    cannot_run "the path to $stage takes [format %.3f $taken] ns, so the clocks have no tree"
  }
  if {$from_clock ne "clk"} {
    puts "FAIL  the worst path through cs_n to $stage starts from $from_clock, not clk"
    incr failures
  }
  if {$bound > $period + 1e-4} {
    puts "FAIL  the bound of [format %.3f $bound] ns is above one core period ([format %.3f $period] ns)"
    incr failures
  }
  if {$slack < 0} {
    puts "FAIL  the path misses its bound by [format %.3f [expr {-$slack}]] ns"
    incr failures
  }
}
puts ""

if {$failures} {
  puts "FAIL"
  exit 1
}
puts "PASS"
