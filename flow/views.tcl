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
read_sdc constraints/func.sdc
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
