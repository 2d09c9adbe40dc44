# ---------------------------------------------------------------------------
# macro_place.tcl   SRAM rows, halos and channel blockages
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_centre [expr {($core_left + $core_right) / 2.0}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# The FFT channel carries the SRAM pins' nets; the datapath stays south of
# the block (place_units.tcl). A 300 um channel with the datapath moved into
# it stretched the datapath along the channel and put the core tree's late
# tail there (run 15); left empty at 300 or 450 um it pulled the tree's tail
# in as well (run 16), so it keeps the plan's 200 um.
#
# The lower pair stands 200 um apart, as a corridor through it. About 240
# nets join the channel's SRAM-pin logic to the datapath south of the block,
# and an SRAM blocks Metal1 to Metal4 and leaves only east-west Metal5 above
# it, so they can cross the pair only between its SRAMs or round an end.
# With the pair 40 um apart (one halo, run 21) their global routes ran 2.8
# times their pin boxes, and detailed routing stretched the worst further
# (a 375 um net to 2.3 mm, 0.57 pF behind a buf_2 on the worst path before
# the ECO). With the corridor (trial of run 21's flow, 3 threads), at global
# route before any repair, each on its own clock-tree database
# (scripts/grt_probe.tcl, scripts/crossing_nets.py): 236 -> 131 crossing
# nets, their guides 366,725 -> 121,608 um, setup -6.10 -> -1.20 ns; the
# flow's repair at global route then took 52 s against run 21's 4,289 s,
# with 56 hold buffers against 136. The upper pair keeps one halo between
# its SRAMs.
set halo        40.0
set fft_channel 200.0
set lower_gap   200.0
set clock_gap   160.0
set west_band   150.0

# ===========================================================================
# Find each SRAM by its instance name
# ===========================================================================

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 20 "[llength $found] macros match $pattern, expected one."
  }
  return [lindex $found 0]
}

set macros [dict create]
foreach role {fft_ram0 fft_ram1 fft_ram2 fft_ram3 window_ram delay_ram bin_ram0 bin_ram1} {
  dict set macros $role [find_macro $block "*.u_$role.*"]
}

proc width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# ===========================================================================
# Planned rows
# ===========================================================================

# FFT block in the north-east, the upper pair with pins south and the lower
# pair with pins north, so the two pairs face across the butterfly channel.
set fft_width  [width  [dict get $macros fft_ram1]]
set fft_height [height [dict get $macros fft_ram1]]
set fft_east   [expr {$core_right - $fft_width}]
set fft_west   [expr {$fft_east - $halo - $fft_width}]
set fft_upper  [expr {$core_top - $fft_height}]
set fft_lower  [expr {$fft_upper - $fft_channel - $fft_height}]

set placement [dict create]
dict set placement fft_ram1 [list $fft_east $fft_upper R0]
dict set placement fft_ram0 [list $fft_west $fft_upper R0]
dict set placement fft_ram3 [list $fft_east $fft_lower MX]
dict set placement fft_ram2 [list [expr {$fft_east - $lower_gap - $fft_width}] $fft_lower MX]

# The window sits on the north edge next to the FFT block.
set window [dict get $macros window_ram]
dict set placement window_ram [list \
  [expr {$fft_west - $halo - [width $window]}] [expr {$core_top - [height $window]}] R0]

# The delay line sits in the middle of the core, pins south.
set delay [dict get $macros delay_ram]
dict set placement delay_ram [list \
  [expr {$core_centre - [width $delay] / 2.0}] [expr {$core_middle - [height $delay] / 2.0}] R0]

# The bin SRAMs sit on the south edge, pins north, either side of the gap
# that the core clock tree leaves the clk pad through.
set bin_width [width [dict get $macros bin_ram0]]
dict set placement bin_ram0 [list [expr {$core_centre - $clock_gap / 2.0 - $bin_width}] $core_bottom MX]
dict set placement bin_ram1 [list [expr {$core_centre + $clock_gap / 2.0}] $core_bottom MX]

# ===========================================================================
# Place, fix and surround with halos
# ===========================================================================

# Each origin is rounded down onto the site and row grid of the core.
dict for {role location} $placement {
  lassign $location x y orientation
  set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Only clock buffers belong in the gap between the bin SRAMs.
set bin_left  [[[dict get $macros bin_ram0] getBBox] xMax]
set bin_right [[[dict get $macros bin_ram1] getBBox] xMin]
set bin_top   [[[dict get $macros bin_ram0] getBBox] yMax]
create_blockage -soft -region [list \
  [expr {$bin_left / double($dbu)}] $core_bottom [expr {$bin_right / double($dbu)}] [expr {$bin_top / double($dbu)}]]

# ===========================================================================
# Tie cells
# ===========================================================================

# The floorplan step drops each tie cell beside its first load, which for
# the SRAM tie-offs lies on a macro, where no row carries a supply rail.
# Global placement finds every tie cell a row instead.
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# ===========================================================================
# Legality
# ===========================================================================

set placed [dict values $macros]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    utl::error FLW 21 "Macro [$inst getName] has no planned place."
  }
}

foreach inst $placed {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 22 "$name is in orientation [$inst getOrient], only R0 and MX keep its pins on a row edge."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 23 "$name lies outside the core."
  }
  if {[$box xMin] < [$core xMin] + $west_band * $dbu} {
    utl::error FLW 24 "$name enters the west band kept for the lane logic."
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 25 "$name overlaps [$other getName]."
    }
  }
}

utl::info FLW 26 "Placed [llength $placed] SRAMs in their planned rows."
