# Threshold-voltage ECO on the routed database: cells swapped between the kit's Vt flavours (R, L, SL), which share
# one footprint, so that no cell moves and no wire changes
# Reads the router's output (5_3_fillcell.odb) and lists the swaps in 5_4_vt_eco.swaps, which flow/common/vt_apply.tcl
# applies to the router's output, writing 5_route.odb for the finishing stage. Timing comes from the
# routed wires' parasitics, read for each corner. In rounds:
# - a data cell on a path that misses setup at the slow corner becomes one flavour faster, where its output keeps
#   VT_ECO_MARGIN of hold;
# - a data cell on a path that misses hold at the fast corner becomes one flavour slower, where its output keeps
#   VT_ECO_MARGIN of setup;
# - the driver of a pin whose slew at the slow corner exceeds VT_ECO_MAX_SLEW becomes one flavour faster.
# Latches and clock gates keep their flavour, and so do clock nets' buffers; a register may change where it launches
# a hold miss or drives a slow slew. Every swap is kept only if
# the worst setup and hold slack of the block do not get worse. The general ECO (flow/common/eco.tcl) routes again,
# which on the lane lost the router's minimum-area patches; this one needs no routing.
utl::set_metrics_stage "vteco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/common/set_rc.tcl

set margin [expr {[info exists ::env(VT_ECO_MARGIN)] ? $::env(VT_ECO_MARGIN) : 5.0}]
# paths with less slack than this are worked on, so that sign-off's own extraction finds a little to spare
set target [expr {[info exists ::env(VT_ECO_TARGET)] ? $::env(VT_ECO_TARGET) : 2.0}]
set max_slew [expr {[info exists ::env(VT_ECO_MAX_SLEW)] ? $::env(VT_ECO_MAX_SLEW) : 0}]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_vt_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc vt_report {when} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "vt_eco: %s: setup %.2f ps (%d endpoints miss), hold %.2f ps (%d endpoints miss)" $when \
    $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
  return [list $setup $hold]
}

# the master one flavour faster (+1) or slower (-1), or "" where there is none
set flavours {R L SL}
proc flavour_of {inst step} {
  global flavours
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $flavours $index]]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# data cells only: no register, latch or clock gate, and nothing on a clock net
proc data_cell {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAP|DECAP|FILL)} $name] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# a slow slew's driver may be a register too (scan chains run from one register to the next), but no clock cell
proc slew_driver {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG|TAP|DECAP|FILL)} $name] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the data cells on a path, each with its output pin on the path, from the path's points
proc path_cells {path_end {registers 0}} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[data_cell $inst] || $registers && [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
      lappend cells [list $inst $pin]
    }
  }
  return $cells
}

# a swap stays only if the block's worst slack of either kind gets no worse
set swaps 0
proc try_swap {inst master} {
  global swaps
  set before [list [sta::worst_slack -max] [sta::worst_slack -min]]
  set old [$inst getMaster]
  $inst swapMaster $master
  set after [list [sta::worst_slack -max] [sta::worst_slack -min]]
  if {[lindex $after 0] < [lindex $before 0] && [lindex $after 0] < 0
      || [lindex $after 1] < [lindex $before 1] && [lindex $after 1] < 0} {
    $inst swapMaster $old
    return 0
  }
  incr swaps
  puts "vt_eco: [$inst getName] [$old getName] -> [$master getName]"
  return 1
}

# each cell's flavour as routed, so that the list at the end holds the cells that end on another master
foreach inst [[ord::get_db_block] getInsts] {
  set ::vt_original([$inst getName]) [[$inst getMaster] getName]
}

lassign [vt_report "routed"] setup hold
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  # Each search's paths are read whole before any slack is asked for, and the swaps are made after, since a new
  # search or a swap frees the timer's paths.
  # setup at the slow corner: one faster cell a path, the one with the most hold to spare
  set planned {}
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -corner $slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend paths [path_cells $path_end]
  }
  foreach cells $paths {
    set best ""
    set best_hold 0
    foreach cell $cells {
      lassign $cell inst pin
      if {[flavour_of $inst 1] eq ""} {
        continue
      }
      set spare [get_property $pin slack_min]
      if {$spare >= $margin && ($best eq "" || $spare > $best_hold)} {
        set best $inst
        set best_hold $spare
      }
    }
    if {$best ne ""} {
      lappend planned [list $best 1]
    }
  }
  # hold at the fast corner: one slower cell a path, the one with the most setup to spare
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -corner $fast -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend paths [path_cells $path_end 1]
  }
  foreach cells $paths {
    set best ""
    set best_setup 0
    foreach cell $cells {
      lassign $cell inst pin
      if {[flavour_of $inst -1] eq ""} {
        continue
      }
      set spare [get_property $pin slack_max]
      if {$spare >= $margin && ($best eq "" || $spare > $best_setup)} {
        set best $inst
        set best_setup $spare
      }
    }
    if {$best ne ""} {
      lappend planned [list $best -1]
    }
  }
  foreach entry [lsort -unique $planned] {
    lassign $entry inst step
    set master [flavour_of $inst $step]
    if {$master ne ""} {
      incr changed [try_swap $inst $master]
    }
  }
  # slew at the slow corner: the driver of each pin over the limit one flavour faster
  if {$max_slew > 0} {
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
      if {[get_property $pin slew_max] <= $max_slew} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[slew_driver $inst]} {
          set master [flavour_of $inst 1]
          if {$master ne ""} {
            incr changed [try_swap $inst $master]
          }
        }
      }
    }
  }
  lassign [vt_report "round $round, $changed swaps"] setup hold
  if {$changed == 0} {
    break
  }
}
# port registers' clock arrival
# A port register is one that an input port reaches, or that reaches an output port, through logic alone. Sign-off
# holds each one's clock arrival at SS within 50 ps of their mean; where one lies more than VT_ECO_PORT_SKEW from the
# mean of the core clock's port registers (late arrival here, across the loaded corners), the clock buffer that drives
# its clock pin becomes one flavour slower (an early register) or faster (a late one). That swap stays if neither
# worst slack gets worse and the largest distance from the mean shrinks. Lane sign-off of lane-route-6 found
# u_control.port_word[86] 50.06 ps ahead of the mean.
proc register_inst {inst} {
  return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set skip {scan_en test_mode rst_n ring_rst_n clk ring_clk}
  set found [dict create]
  set seen [dict create]
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || [lsearch -exact $skip $name] >= 0 || [string match scan_in* $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend pending [list forward [$bterm getNet]]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend pending [list backward [$bterm getNet]]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending end] direction net
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $direction,[$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[register_inst $inst]} {
          dict set found [$inst getName] $inst
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list forward [$output getNet]]
            }
          }
        }
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        if {[register_inst $inst]} {
          dict set found [$inst getName] $inst
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend pending [list backward [$input getNet]]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc port_arrivals {registers} {
  set arrivals {}
  foreach inst $registers {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || [get_name [get_property $pin clocks]] ne "clk"} {
      continue
    }
    lappend arrivals [list $inst [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc port_spread {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set worst 0
  foreach entry $arrivals {
    set worst [expr {max($worst, abs([lindex $entry 1] - $mean))}]
  }
  return [list $mean $worst]
}

if {[info exists ::env(VT_ECO_PORT_SKEW)] && $::env(VT_ECO_PORT_SKEW) ne ""} {
  set registers [port_registers]
  set arrivals [port_arrivals $registers]
  if {![llength $arrivals]} {
    error "vt_eco: no port register on clk"
  }
  lassign [port_spread $arrivals] mean spread
  puts [format "vt_eco: %d port registers on clk, mean clock arrival %.1f ps, farthest %.1f ps from it" \
    [llength $arrivals] $mean $spread]
  foreach entry [lrange [lsort -real -decreasing -index 2 [lmap entry $arrivals {list {*}$entry [expr {abs([lindex $entry 1] - $mean)}]}]] 0 4] {
    puts [format "vt_eco:   %s at %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
  }
  foreach entry $arrivals {
    lassign $entry inst arrival
    if {abs($arrival - $mean) <= $::env(VT_ECO_PORT_SKEW)} {
      continue
    }
    set step [expr {$arrival < $mean ? -1 : 1}]
    set clock_net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "vt_eco: [$inst getName] is [format %.1f [expr {$arrival - $mean}]] ps from the mean, on no clock buffer"
      continue
    }
    set master [flavour_of $driver $step]
    if {$master eq ""} {
      puts "vt_eco: [$inst getName] is [format %.1f [expr {$arrival - $mean}]] ps from the mean, [$driver getName] has no flavour to go to"
      continue
    }
    set old [$driver getMaster]
    if {[try_swap $driver $master]} {
      lassign [port_spread [port_arrivals $registers]] new_mean new_spread
      if {$new_spread >= $spread} {
        $driver swapMaster $old
        incr swaps -1
        puts "vt_eco: [$driver getName] back to [$old getName], the farthest port register stayed [format %.1f $new_spread] ps from the mean"
      } else {
        set spread $new_spread
      }
    }
  }
  lassign [port_spread [port_arrivals $registers]] mean spread
  puts [format "vt_eco: port registers after the swaps: mean %.1f ps, farthest %.1f ps from it" $mean $spread]
  vt_report "port registers"
}

# The swaps go to a list that flow/common/vt_apply.tcl applies to the router's output in a session of its own: written
# from this session, after the flow's extraction, the lane's routed database had lost every minimum-area patch of the
# router (the DEF of lane-route-6 held 324 RECT shapes against 86,659 in the router's own output), and sign-off's
# routing check found 13,328 Min_Area markers on M2.
set list_file $::env(RESULTS_DIR)/5_4_vt_eco.swaps
set channel [open $list_file w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[info exists ::vt_original([$inst getName])] && [[$inst getMaster] getName] ne $::vt_original([$inst getName])} {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
puts "vt_eco: $swaps cells swapped in all, listed in $list_file"
