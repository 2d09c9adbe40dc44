# ---------------------------------------------------------------------------
# eco_final_extract.tcl   Parasitics of the ECO rounds' routes, per corner
# ---------------------------------------------------------------------------

# As eco_extract.tcl (slow at 1.12 times the kit's nominal rules, fast at
# 0.88 times), with the nominal values for the typical corner as well, where
# the last ECO reads clock slew. Named by corner, as scripts/load_corner.tcl
# reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set folder $::env(RESULTS_DIR)/5_5_parasitics
file delete -force $folder
file mkdir $folder
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/typ_1p20V_25C.spef
# adjust_rc scales the extracted values, not the last adjusted ones
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $folder/slow_1p08V_125C.spef
adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
write_spef $folder/fast_1p32V_m40C.spef
