# ---------------------------------------------------------------------------
# grt_probe.tcl   Global route of a clock-tree database, before any repair
# ---------------------------------------------------------------------------

# Judges a floorplan or placement change at global route without the flow's
# repair, which takes over an hour on this design: the same signal layers and
# capacity adjustments as the flow's global route (flow/route_layers.tcl and
# flow/pre_global_route.tcl), the platform's wire model, func at the slow
# corner with propagated clocks. Writes the routed database to OUT_DB so that
# scripts/crossing_nets.py can read its guides, and, with SPEF_OUT set, the
# global-route parasitics as SPEF for scripts/rc_correlation.py.
#
#   DESIGN_DB=.../4_cts.odb OUT_DB=/tmp/probe.odb \
#     openroad -no_init -no_splash -threads 4 -exit scripts/grt_probe.tcl

proc cannot_run {message} {
  puts "FAIL  cannot run: $message"
  exit 2
}

foreach name {DESIGN_DB OUT_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
if {![file exists $::env(DESIGN_DB)]} {
  cannot_run "no database $::env(DESIGN_DB)"
}

set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(DESIGN_DB)
set libraries [glob -nocomplain $library_dir/*/lib/*_slow_1p08V_*125C.lib]
if {[llength $libraries] < 3} {
  cannot_run "slow Liberty views of cells, pads and SRAMs not found"
}
foreach library $libraries {
  read_liberty $library
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -verbose
if {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne ""} {
  estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
} else {
  estimate_parasitics -global_routing
}

puts "grt_probe: $::env(DESIGN_DB), global-route parasitics, func, slow corner, no repair"
report_wns
report_tns
report_checks -path_delay max -group_path_count 3 -path_group clk -fields {slew cap fanout net} -digits 3
write_db $::env(OUT_DB)
