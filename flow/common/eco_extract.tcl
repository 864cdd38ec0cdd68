# parasitics of the router's output for the routing ECO (flow/common/eco.tcl), extracted in a session of its own
# extract_parasitics drops the router's minimum-area patches from the database in memory (sign-off's note: 'no wire has
# a patch: extract_parasitics drops them, so write the database and the DEF before it'), so the session that writes
# the ECO's database reads this SPEF instead of extracting. This session writes no database.
utl::set_metrics_stage "ecoextract__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PROJECT_FLOW)/common/set_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "eco_extract: wrote 5_4_eco_before.spef"
