# parasitics of the routed level for the hand-off, one extraction written once a corner
# ASAP7 has a single extraction rule set, so the SS, TT and FF files hold the same extraction.
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out

# the wire settings need the libraries' units
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PROJECT_FLOW)/common/set_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

foreach corner {slow typical fast} {
  write_spef $out/${design}_$corner.spef
}
