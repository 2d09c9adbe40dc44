# ---------------------------------------------------------------------------
# views.tcl   Hand-off netlist, abstract and timing model
# ---------------------------------------------------------------------------

# One corner per session, since a timing model written with several corners
# loaded takes the slow delays for every corner.
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The pad cells' files carry the pad supply in their names as well
# (_slow_1p08V_3p0V_125C, _fast_1p32V_3p6V_m40C), hence the second wildcard.
set corner_pattern [dict get {slow *_slow_1p08V_*125C.lib fast *_fast_1p32V_*m*C.lib} $corner]

read_db $::env(DESIGN_DB)
foreach library [glob $library_dir/*/lib/$corner_pattern] {
  read_liberty $library
}
# The model leaves the board's driver out: write_timing_model counts an
# input's driving cell into every arc from that input (0.03 to 0.17 ns on the
# first six arcs of run 25's fast model, clock arcs among them), so the
# constraints are read without their set_driving_cell line. The copy of
# func.sdc among the views keeps it, as the chip's board assumption.
set sdc_file [open constraints/func.sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set model_lines [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\M}]
puts "views: [expr {[llength $sdc_lines] - [llength $model_lines]}] set_driving_cell line(s) left out of the model's constraints"
set model_sdc [file tempfile model_sdc_path marchena_pna_model.sdc]
puts $model_sdc [join $model_lines \n]
close $model_sdc
read_sdc $model_sdc_path
file delete $model_sdc_path
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef

# Netlist and abstract once, with the slow corner
if {$corner eq "slow"} {
  write_verilog $views/marchena_pna.v
  write_abstract_lef $views/marchena_pna.lef
}

write_timing_model -library_name marchena_pna_$corner $views/marchena_pna_$corner.lib

# Every chip port passes a pad cell, so a model without timing arcs means
# that a library of the corner was not read.
set model [open $views/marchena_pna_$corner.lib]
set arcs [regexp -all {\mtiming\s*\(} [read $model]]
close $model
puts "views: marchena_pna_$corner.lib has $arcs timing arcs"
if {$arcs == 0} {
  puts "views: ERROR the $corner model has no timing arcs"
  exit 1
}
