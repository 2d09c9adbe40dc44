# ---------------------------------------------------------------------------
# place_units.tcl   SPI unit and twiddle table moved to their areas
# ---------------------------------------------------------------------------

# Global placement scores a net by its bounding box, which does not see the
# way round an SRAM. Left alone it puts the FFT datapath south of the FFT
# block (run 14: registers from y = 778 to 2,090 um), so that its nets to the
# SRAM pins in the face-to-face channel run round the lower pair, and the SPI
# unit beside the register bank, 2 mm from its pads. Placement regions stop
# global placement here (GPL-0304 at the region's initial iteration), so the SPI
# unit is moved instead: its registers and the logic that only feeds them are
# mapped into the planned area, keeping their arrangement, and the registers
# are held there while global placement runs again from those positions.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu   $::dbu
set core  [$block getCoreArea]

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match *dfrbp* $name] || [string match *dllrq* $name] || [string match *lgcp* $name]}]
}

# Registers by name, and the logic that feeds them or an SRAM of the unit,
# back to the next register
proc unit_cells {block patterns} {
  set registers {}
  set logic {}
  set queue {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        if {![[$inst getMaster] isBlock]} {
          lappend registers $inst
        }
        lappend queue $inst
        break
      }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getId]] || [is_sequential $source]
          || [$source getPlacementStatus] ni {PLACED NONE}} {
        continue
      }
      dict set seen [$source getId] 1
      lappend logic $source
      lappend queue $source
    }
  }
  return [list $registers $logic]
}

# Registers' 5th to 95th percentile box, mapped linearly into the target box
proc move_unit {block name box patterns} {
  set dbu $::dbu
  lassign [unit_cells $block $patterns] registers logic
  if {![llength $registers]} {
    utl::error FLW 28 "No register of unit $name."
  }
  set xs {}
  set ys {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  set from_x0 [lindex $xs $low]
  set from_x1 [expr {max([lindex $xs $high], $from_x0 + 1)}]
  set from_y0 [lindex $ys $low]
  set from_y1 [expr {max([lindex $ys $high], $from_y0 + 1)}]
  lassign [lmap value $box {expr {round($value * $dbu)}}] to_x0 to_y0 to_x1 to_y1
  foreach inst [concat $registers $logic] {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $from_x0), $from_x1)}]
    set y [expr {min(max($y, $from_y0), $from_y1)}]
    set x [expr {round($to_x0 + double($x - $from_x0) / ($from_x1 - $from_x0) * ($to_x1 - $to_x0))}]
    set y [expr {round($to_y0 + double($y - $from_y0) / ($from_y1 - $from_y0) * ($to_y1 - $to_y0))}]
    $inst setLocation $x $y
  }
  foreach inst $registers {
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 27 [format "Unit %s: %d registers and %d cells of logic moved into (%.0f %.0f) (%.0f %.0f) um." \
    $name [llength $registers] [llength $logic] {*}$box]
  return $registers
}

proc find_macro_box {block pattern} {
  set dbu $::dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 29 "No macro matches $pattern."
}

set halo       40.0
set core_right [expr {[$core xMax] / double($dbu)}]
set upper      [find_macro_box $block *.u_fft_ram0.*]
set lower      [find_macro_box $block *.u_fft_ram2.*]
set window     [find_macro_box $block *.u_window_ram.*]

# ===========================================================================
# FFT datapath: where global placement puts it
# ===========================================================================

# Moving the datapath into the channel between the SRAM pairs was tried three
# ways, judged at the clock tree with placement parasitics (run 16):
#   whole channel, 300 um (run 15)      stretched along 1,670 um; setup
#                                       -3.51 ns before the ECO, clk skew 0.91
#   compact 1,000 um box, 450 um wide   wns -0.21 at placement, skew 0.953 ns
#   300 um channel, not moved           skew 0.770 ns
#   200 um channel, not moved           wns -0.22 at placement, skew 0.527 ns
# The tree builder reaches the channel only round an SRAM pair, so every
# register put there lands in the late tail of the core tree; left south of
# the block, the datapath keeps its compact arrangement and the tree its
# balance. Its SRAM nets' detours are mended by the repair after global
# routing (pre_global_route.tcl).
set held {}

# ===========================================================================
# SPI unit at the east pads
# ===========================================================================

# Below the FFT block's halo, beside the cs_n and sclk pads
lappend held {*}[move_unit $block spi [list \
  [expr {$core_right - 200.0}] [expr {[lindex $lower 1] - $halo - 150.0}] \
  [expr {$core_right - 10.0}] [expr {[lindex $lower 1] - $halo - 10.0}]] {
  u_core.u_spi_slave.*
  u_core.u_clock_reset.u_sclk_mux.*
  u_core.u_clock_reset.u_cs_sync.*
  u_core.u_clock_reset.spi_enable*
}]

# ===========================================================================
# FFT twiddle table south of the lower FFT SRAM pair
# ===========================================================================

# Left to global placement, the twiddle index sat in the channel with the
# FFT control and the table registers south of the lower SRAM pair, with the
# decode between them: in run 18 the path from twiddle_index[0] to
# table_cos[4] crossed the pair twice through four wires of 0.16 to 0.42 pF.
# The index, the table registers and their decode are held together beside
# the datapath (setup at global route before its repair -3.08 -> -1.26 ns).
lappend held {*}[move_unit $block twiddle [list \
  1800.0 [expr {[lindex $lower 1] - $halo - 160.0}] \
  2150.0 [expr {[lindex $lower 1] - $halo - 10.0}]] {
  u_core.u_spectral_avg.u_fft_control.twiddle_index*
  u_core.u_spectral_avg.u_fft_datapath.table_*
  u_core.u_spectral_avg.u_fft_datapath.sin_magnitude*
  u_core.u_spectral_avg.u_fft_datapath.octant_swap*
}]

# ===========================================================================
# Placement again around them
# ===========================================================================

global_placement -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0 \
  -routability_driven -timing_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}
