# ECO on the routed database: timing repaired on the routed wires' parasitics, then only the touched nets routed again
# Reads the router's output (5_3_fillcell.odb) and writes ECO_OUTPUT (5_route.odb, for the finishing stage, unless
# set), so that a second run starts again from the router's output. With no setup or hold miss and no ECO_EDIT_TCL it
# writes the router's output unchanged.
# Cells that the repair keeps are locked during legalisation; ECO_ROUTE_ALL = 1 routes every net again on its guide.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/common/set_rc.tcl
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# parasitics of the routed wires from flow/common/eco_extract.tcl, read for each corner: this session extracts nothing,
# since extraction drops the router's minimum-area patches from the database that it then writes (the routing ECO of
# 866d3ab lost them on the lane, lane sign-off run 3). The final report reads one file for all corners, which left
# fast-corner hold 6 ps off sign-off's elsewhere on this kit.
proc eco_parasitics {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  if {![file exists $spef]} {
    error "eco: no $spef; flow/common/eco_extract.tcl writes it"
  }
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
proc eco_report {when} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: %s: setup %.1f ps (%d endpoints miss), hold %.1f ps (%d endpoints miss)" $when \
    $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
  return [list $setup $hold]
}

set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_route.odb"}]
set eco_edit [expr {[info exists ::env(ECO_EDIT_TCL)] ? $::env(ECO_EDIT_TCL) : ""}]

eco_parasitics 5_4_eco_before
lassign [eco_report "routed"] setup hold
if {$setup >= 0 && $hold >= 0 && $eco_edit eq ""} {
  puts "eco: no miss, the router's output stands"
  orfs_write_db $::env(RESULTS_DIR)/$eco_output
  exit
}

# each instance's master, place and orientation, and each net's pins, before the repair
proc eco_state {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $insts $nets]
}
lassign [eco_state $block] insts_before nets_before

remove_fillers
global_route -start_incremental
if {$eco_edit ne ""} {
  source $eco_edit
}
repair_timing_helper -setup
repair_timing_helper -hold
# cells that the repair left as they were stay where they are, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
      && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed, were added, or belong to a new, resized or moved instance lose their wires
lassign [eco_state $block] insts_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set added [llength [lmap name [dict keys $insts_after] {if {[dict exists $insts_before $name]} continue; set name}]]
puts "eco: [dict size $touched] nets to route again, $added new instances"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With ECO_ROUTE_ALL = 1 every net loses its wires and keeps its guide, and the router routes the block afresh: on the
# lane of lane-route-5, routing only the touched nets stopped with DRT-1231 (a pin without access point) at a flop
# that the ECO had not touched, also with every net within 1 um of the changed cells cleared.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) == 1} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: every net routed again ($cleared nets lose their wires)"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# the timing after the ECO is read on the written database by the stage that follows it (the Vt ECO at the top),
# which extracts in a session of its own
orfs_write_db $::env(RESULTS_DIR)/$eco_output
