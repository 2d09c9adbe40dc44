# ---------------------------------------------------------------------------
# pre_global_route.tcl   Route capacity, SRAM diodes and repair limits
# ---------------------------------------------------------------------------

# Metal2 carries the pin access and is kept freer, which shortens detailed
# routing. Placement read a single moderate value instead.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The FFT channel carries the datapath's traffic along it, and after the
# repair below its Metal3 ran one track over capacity across 190 um of the
# channel (GRT-0116, run 15's second start), so Metal3 keeps less in reserve
# there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -glob [$inst getName] {
    *.u_fft_ram0.* { set upper [$inst getBBox] }
    *.u_fft_ram2.* { set lower [$inst getBBox] }
    *.u_window_ram.* { set window [$inst getBBox] }
  }
}
set_global_routing_region_adjustment [list \
  [expr {[$window xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
  [expr {[[$block getCoreArea] xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]] \
  -layer Metal3 -adjustment 0.3

source $::env(PROJECT_ROOT)/flow/sram_antenna.tcl

# The repair after global routing keeps 10% from the slew and load limits, and
# its timing repair works on the worst tenth of the failing endpoints: over
# all of them it took 31 minutes (run 7). The ECO mends what is left.
set ::env(SLEW_MARGIN)      10
set ::env(CAP_MARGIN)       10
set ::env(TNS_END_PERCENT)  10
