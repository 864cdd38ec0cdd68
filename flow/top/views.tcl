# timing view and abstract of the unit for the chip, one corner a session
set corner $::env(VIEW_CORNER)
set out $::env(TOP_VIEWS)
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics from the routed wires
source $::env(PROJECT_FLOW)/common/set_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The timer takes extracted parasitics only as read from a SPEF. Straight from extract_parasitics, the views of
# lane-route-7 were timed without the wires: in the fast view, bus_data[136] had 0.577 fF and a hold constraint of
# 136.6 ps, against 1.024 fF and 170.4 ps with the SPEF read back (the same as with sign-off's), and the mean clock
# arrival was 164 ps against 219 ps. The top was built on those views.
set spef $out/bipred_$corner.spef
write_spef $spef
read_spef $spef

# the port driver stays out of the views, since write_timing_model would count it into every arc
set source [open $::env(BIPRED_FUNC_SDC)]
set text [read $source]
close $source
set view_sdc $out/bipred_views.sdc
set sink [open $view_sdc w]
puts $sink [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $sink
set ::env(BIPRED_FUNC_SDC) $view_sdc
set ::clock_tree_built 1
read_sdc $::env(BIPRED_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name bipred_$corner -cell_name bipred $out/bipred_$corner.lib

# abstract, closed on every routing layer
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/bipred.lef
}
