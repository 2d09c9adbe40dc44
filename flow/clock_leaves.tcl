# ---------------------------------------------------------------------------
# clock_leaves.tcl   Registers on tree branches, and tree nets over the fanout
# ---------------------------------------------------------------------------

# The tree builder leaves a few registers of the core tree on a branch net
# that otherwise feeds the leaf buffers, at the end of a long branch wire: in
# run 9, 19 averager registers saw 539 ps of clock slew at typical against
# 150 ps. Such registers get a leaf buffer of their own beside them, so that
# they sit one buffer down like their neighbours. The gated averager tree
# (datapath_clk) gets the same rule: in run 10, 6 butterfly registers on its
# branch nets saw 419 ps. The lane and sclk trees keep their registers on
# branches, where the plan puts the capture flip-flops on a short first branch.
#
# The sclk tree's root drove 16 buffers against the Liberty fanout limit of 8.
# A net over the limit gets its loads split by location under new buffers of
# the driver's kind, which adds the same stage to every load.

set block [ord::get_db_block]
set db    [ord::get_db]
set max_fanout 8
set leaf_master [$db findMaster sg13g2_buf_8]
# Global, as the flow sources this file inside a procedure after the tree
set ::leaf_trees {clknet_*core_clk clknet_*datapath_clk}
# A later run of this script (the ECO) names its buffers apart
if {![info exists leaf_prefix]} {
  set leaf_prefix clock
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]}]
}

# Loads of a net, sorted by x then y, cut into groups of at most max_fanout
proc location_groups {iterms max_fanout} {
  set sorted [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] xa ya
    lassign [[$b getInst] getLocation] xb yb
    if {$xa != $xb} { return [expr {$xa < $xb ? -1 : 1}] }
    return [expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}]
  }}} $iterms]
  set count [expr {int(ceil([llength $sorted] / double($max_fanout)))}]
  set size  [expr {int(ceil([llength $sorted] / double($count)))}]
  set groups {}
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
  }
  return $groups
}

# One new buffer on net, at the loads' centre, takes the loads over
proc hang_under_buffer {block master net loads name} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ===========================================================================
# Registers on branch nets of the core tree and its gated averager tree
# ===========================================================================

proc on_leaf_tree {net} {
  foreach pattern $::leaf_trees {
    if {[string match $pattern [$net getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_count 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![on_leaf_tree $net]} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      if {![string match clkload* [$inst getName]]} {
        incr buffers
      }
    } elseif {![[$inst getMaster] isBlock]
              && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      # SRAM clock pins keep the branch that balances them, and clock
      # gates are placed on the tree by gate_branch.tcl
      lappend registers $iterm
    }
  }
  if {$buffers == 0 || ![llength $registers]} {
    continue
  }
  foreach group [location_groups $registers $max_fanout] {
    hang_under_buffer $block $leaf_master $net $group "${leaf_prefix}_leaf_$leaf_count"
    incr leaf_count
    incr moved [llength $group]
  }
}
utl::info FLW 60 "clock_leaves: $moved registers on core tree branches moved under $leaf_count new leaf buffers."

# ===========================================================================
# Tree nets over the fanout limit
# ===========================================================================

set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set master [[$driver getInst] getMaster]
  foreach group [location_groups $loads $max_fanout] {
    hang_under_buffer $block $master $net $group "${leaf_prefix}_split_$split_count"
    incr split_count
  }
  utl::info FLW 61 "clock_leaves: [$net getName] drove [llength $loads] loads, now split under new buffers."
}
utl::info FLW 62 "clock_leaves: $split_count buffers added for the fanout limit."
