# ---------------------------------------------------------------------------
# pinout.tcl   Pinout as built, from a placed or final database
# ---------------------------------------------------------------------------

set design_db $::env(DESIGN_DB)
set output    doc/pinout.rst
if {[info exists ::env(PINOUT)]} {
  set output $::env(PINOUT)
}
set run [file tail $design_db]
if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
  set run $::env(RUN)
}

read_db $design_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc pad_side {box} {
  set distances [dict create \
    west  [expr {[$box xMin] - [$::die xMin]}] \
    east  [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] \
    north [expr {[$::die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# ===========================================================================
# Pads and their bond pads
# ===========================================================================

# A supply pad has no pad pin. Its bond pad joins the supply that the
# cell's name gives, so that pin of the cell must carry the same net.
set supply_pins {
  sg13g2_IOPadVdd   vdd
  sg13g2_IOPadVss   vss
  sg13g2_IOPadIOVdd iovdd
  sg13g2_IOPadIOVss iovss
}

set rows {}
set bonded {}
set pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  incr pads
  set name [string map {\\ {}} [$inst getName]]

  if {[dict exists $supply_pins [$master getName]]} {
    set pin [dict get $supply_pins [$master getName]]
  } else {
    set pin pad
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$name has no net on its $pin pin"
    continue
  }
  set net [$iterm getNet]
  if {$pin eq "pad"} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      fail "$name pad net [$net getName] reaches [llength $ports] ports"
      continue
    }
    set signal [[lindex $ports 0] getName]
    dict set bonded $signal 1
  } else {
    if {[$net getSigType] ni {POWER GROUND}} {
      fail "$name $pin is on [$net getName], which is not a supply"
      continue
    }
    set signal [$net getName]
  }

  set bond [$block findInst "IO_BOND_[$inst getName]"]
  if {$bond eq "NULL"} {
    fail "$name has no bond pad"
    continue
  }
  set bond_iterm [$bond findITerm pad]
  if {$bond_iterm eq "NULL" || [$bond_iterm getNet] ne $net} {
    fail "bond pad of $name is not on [$net getName]"
    continue
  }

  set box  [$bond getBBox]
  set side [pad_side [$inst getBBox]]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set size "[microns [$box getDX]] x [microns [$box getDY]]"
  lappend rows [list $side $x $y $signal $name [$master getName] $size]
}

if {$pads == 0} {
  fail "no pad cells in $design_db"
}

foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ni {POWER GROUND} && ![dict exists $bonded [$port getName]]} {
    fail "port [$port getName] has no pad"
  }
}

if {[llength $failures]} {
  puts "FAIL  [llength $failures] faults, $output not written"
  exit 1
}

# ===========================================================================
# Order around the die
# ===========================================================================

# Counter-clockwise from the north-west corner, so the west side counts
# from north to south as the previous chip's lane order does.
set ordered {}
foreach {side key direction} {
  west  2 -decreasing
  south 1 -increasing
  east  2 -increasing
  north 1 -decreasing
} {
  set position 0
  foreach row [lsort -integer -index $key $direction [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side x y signal name cell size
    lappend ordered [list $side [incr position] ``$signal`` ``$name`` $cell [microns $x] [microns $y] $size]
  }
}

# ===========================================================================
# Table
# ===========================================================================

set header {Side Position Signal Instance Cell {x (um)} {y (um)} {Bond pad (um)}}
set widths {}
foreach column $header {
  lappend widths [string length $column]
}
foreach row $ordered {
  set index 0
  foreach value $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc table_line {values widths} {
  set cells {}
  foreach value $values width $widths {
    lappend cells [format "%-*s" $width $value]
  }
  return [string trimright [join $cells "  "]]
}

set file [open $output w]
puts $file "..
   -------------------------------------------------------------------------
   pinout.rst   Pads of the chip as built
   -------------------------------------------------------------------------

============================================
Marchena-PNA Pinout
============================================

This document is generated by ``scripts/pinout.tcl`` from
$run and is not edited by hand.

1 Pads
======

The die measures [microns [$die dx]] x [microns [$die dy]] um, with its origin at the south-west
corner. The table gives each pad of the ring with the port or supply on its
bond pad. Pads are counted counter-clockwise from the north-west corner, so
the west side runs from north to south, the south side from west to east, the
east side from south to north and the north side from east to west. The
coordinates are those of the centre of the bond pad.
"
puts $file $rule
puts $file [table_line $header $widths]
puts $file $rule
foreach row $ordered {
  puts $file [table_line $row $widths]
}
puts $file $rule
close $file

puts "pinout: [llength $ordered] pads written to $output"
