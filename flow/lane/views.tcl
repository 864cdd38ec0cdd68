# timing view and abstract of the lane, one corner a session
# With several corners loaded, write_timing_model gives every view the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set out $::env(LANE_VIEWS)
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# parasitics ahead of the constraints that take the mean clock arrival: extracted from the routed wires, or estimated
# from the placement for early views, which have propagated clocks from the clock tree stage on
source $::env(PROJECT_FLOW)/common/set_rc.tcl
if {$::env(VIEW_STAGE) eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The timer takes extracted parasitics only as read from a SPEF. Straight from extract_parasitics, the views of
  # lane-route-7 were timed without the wires: in the fast view, bus_data[136] had 0.577 fF and a hold constraint of
  # 136.6 ps, against 1.024 fF and 170.4 ps with the SPEF read back (the same as with sign-off's), and the mean clock
  # arrival was 164 ps against 219 ps. The top was built on those views.
  set spef $out/bipred_lane_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# the port driver stays out of the views, since write_timing_model would count it into every arc
# The views take the flow's constraints, with both test controls free, so that the scan pins have arcs in every mode.
set source [open $::env(BIPRED_FUNC_SDC)]
set text [read $source]
close $source
set view_sdc $out/bipred_lane_views.sdc
set sink [open $view_sdc w]
puts $sink [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $sink
set ::env(BIPRED_FUNC_SDC) $view_sdc
set tree_built [expr {$::env(VIEW_STAGE) ni {3_place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(BIPRED_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name bipred_lane_$corner -cell_name bipred_lane $out/bipred_lane_$corner.lib

# abstract, closed on M1 to M5 and on M6 outside the reserved bands
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/bipred_lane.lef
  set die [ord::get_die_area]
  lassign $die left bottom right top
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5} {
    append obstruction "    LAYER $layer ;\n      RECT $left $bottom $right $top ;\n"
  }
  append obstruction "    LAYER M6 ;\n"
  set low $bottom
  set bands {}
  foreach obs [[ord::get_db_block] getObstructions] {
    set box [$obs getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  foreach band [lsort -real -index 0 $bands] {
    lassign $band band_low band_high
    append obstruction "      RECT $left $low $right $band_low ;\n"
    set low $band_high
  }
  append obstruction "      RECT $left $low $right $top ;\n  END\n"
  set source [open $out/bipred_lane.lef]
  set lef [read $source]
  close $source
  if {![regsub {  OBS\n.*?  END\n(END bipred_lane)} $lef "$obstruction\\1" lef]} {
    error "views: the abstract has no obstruction section"
  }
  set sink [open $out/bipred_lane.lef w]
  puts -nonewline $sink $lef
  close $sink
}
