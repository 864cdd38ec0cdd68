# the Vt ECO's swaps (5_4_vt_eco.swaps from flow/common/vt_eco.tcl) applied to the database that it read (the router's
# output, or VT_ECO_INPUT), in a session that runs no extraction, and written as 5_route.odb for the finishing stage
# Each line names an instance and its new master, which shares the old one's footprint, so no cell moves and no wire
# changes.
utl::set_metrics_stage "vtapply__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(VT_ECO_INPUT)] ? $::env(VT_ECO_INPUT) : "5_3_fillcell.odb"}] 5_route.sdc

set list_file $::env(RESULTS_DIR)/5_4_vt_eco.swaps
set channel [open $list_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set block [ord::get_db_block]
set applied 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  # names keep the database's escapes, so the line is split on white space and not read as a Tcl list
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name master_name]} {
    error "vt_apply: unreadable line in $list_file: $line"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_apply: no instance $name or no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "vt_apply: $master_name does not share the footprint of [$old getName] at $name"
  }
  $inst swapMaster $master
  incr applied
}
puts "vt_apply: $applied swaps applied from $list_file"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
