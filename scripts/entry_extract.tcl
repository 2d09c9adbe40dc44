# ---------------------------------------------------------------------------
# entry_extract.tcl   Slow-corner parasitics of a routed database
# ---------------------------------------------------------------------------

# The extraction that the ECO's first round makes (flow/eco_extract.tcl):
# the kit's rules, scaled to 1.12 times nominal as sign-off takes the slow
# corner and to 0.88 times for the fast one. Written as
# OUT_DIR/slow_1p08V_125C.spef and fast_1p32V_m40C.spef for
# scripts/load_corner.tcl.

foreach name {DESIGN_DB OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  cannot run: $name is not set"
    exit 2
  }
}
if {![file exists $::env(DESIGN_DB)]} {
  puts "FAIL  cannot run: no database $::env(DESIGN_DB)"
  exit 2
}
read_db $::env(DESIGN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OUT_DIR)/slow_1p08V_125C.spef
# adjust_rc scales the extracted values, not the last adjusted ones
adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(OUT_DIR)/fast_1p32V_m40C.spef
