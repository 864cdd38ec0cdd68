# Threshold-voltage ECO on the routed database: cells swapped between the kit's Vt flavours (R, L, SL), which share
# one footprint, so that no cell moves and no wire changes
# Reads the router's output (5_3_fillcell.odb, or VT_ECO_INPUT) and lists the swaps in 5_4_vt_eco.swaps, which
# flow/common/vt_apply.tcl applies to the same database, writing 5_route.odb for the finishing stage. Timing comes from the
# routed wires' parasitics, read for each corner. In rounds:
# - a data cell on a path that misses setup at the slow corner becomes one flavour faster, where its output keeps
#   VT_ECO_MARGIN of hold;
# - a data cell on a path that misses hold at the fast corner (or at each of VT_ECO_HOLD_CORNERS) becomes one
#   flavour slower, where its output keeps VT_ECO_MARGIN of setup;
# - the driver of a pin whose slew at the slow corner exceeds VT_ECO_MAX_SLEW becomes one flavour faster.
# Latches and clock gates keep their flavour, and so do clock nets' buffers (but see VT_ECO_HOLD_CLOCK below); a
# register may change where it launches a hold miss or drives a slow slew. Every swap is kept only if the worst setup
# and hold slack of the block do not get worse. The general ECO (flow/common/eco.tcl) routes again,
# which on the lane lost the router's minimum-area patches; this one needs no routing.
utl::set_metrics_stage "vteco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# The design is read without the flow's written constraints (5_route.sdc): the level's own constraints are read below,
# on the routed wires' parasitics, so that each port budget counts from the register that is nearest the mean clock
# arrival of this layout (at_mean_arrival of the sign-off SDC helper). 5_route.sdc keeps the reference register chosen
# when the tree was built: at the top of bdd57cb, u_reorder.g_lane[1].g_entry[0].value[42], where top sign-off run 12
# chose u_reorder.g_lane[6].g_entry[1].value[58] at FF. This stage then read out_ready to u_out_port.skid_valid at
# +2.25 ps of hold at the fast corner and sign-off at -0.18 ps. The helper refuses to replace a delay that has a
# reference register, so the written constraints can't be read first.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/[expr {[info exists ::env(VT_ECO_INPUT)] ? $::env(VT_ECO_INPUT) : "5_3_fillcell.odb"}]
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
# the level's constraints, with the tree built, and the parasitics read again, since the timer takes an output's load
# set after the parasitics wrongly until they are read again ('signoff help timing')
set ::clock_tree_built 1
read_sdc $::env(BIPRED_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# With both corners loaded, at_mean_arrival takes the register nearest the mean at every corner, while sign-off, one
# corner a session, takes the nearest at its corner: the offsets printed here bound the difference.
foreach entry [array names ::clock_arrival::chosen] {
  lassign [split $entry ,] clock_name label
  lassign [::clock_arrival::measure $clock_name] - - means
  set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($entry) vertices] 0] rise 1]
  set offsets {}
  dict for {corner time} [dict get $rising $clock_name] {
    lappend offsets [format "%s %+.2f ps" $corner [expr {($time - [dict get $means $corner]) * 1e12}]]
  }
  puts "vt_eco: port budgets of $clock_name count from $label, off the mean by [join $offsets {, }]"
}
set hold_corners $fast
if {[info exists ::env(VT_ECO_HOLD_CORNERS)]} {
  set hold_corners $::env(VT_ECO_HOLD_CORNERS)
}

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

# the clock buffer that drives a path's capturing register, or "" where the endpoint is no register on a buffer
# With VT_ECO_HOLD_CLOCK set, a hold miss with no data cell left to slow takes this buffer one flavour faster, so that
# the capturing register's clock comes earlier. The buffer's other registers lose that much setup and gain hold on the
# paths they launch, and try_swap keeps the swap only where neither worst slack gets worse. At the top of 547bc16, a
# lane's bus_credit output reached u_dispatch.credit_pulse[6] through an AND2 and a BUF already at R, and missed hold
# by 1.31 ps at the fast corner after the data-cell rounds.
set hold_clock [expr {[info exists ::env(VT_ECO_HOLD_CLOCK)] && $::env(VT_ECO_HOLD_CLOCK)}]
proc capture_clock_driver {path_end} {
  set pin [sta::sta_to_db_pin [$path_end pin]]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set clock [[$pin getInst] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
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
  # hold at each of VT_ECO_HOLD_CORNERS: one slower cell a path, the one with the most setup to spare
  set paths {}
  set capture_drivers {}
  foreach corner $hold_corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $target] {
      lappend paths [path_cells $path_end 1]
      lappend capture_drivers [capture_clock_driver $path_end]
    }
  }
  foreach cells $paths capture $capture_drivers {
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
    } elseif {$hold_clock && $capture ne ""} {
      lappend planned [list $capture 1]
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
# Sign-off holds the clock latency of each register on a port path, at every corner, within 50 ps (5% of the period)
# of the mean latency of all the clock's registers. Its reading is taken here the same way, at the slow corner, where
# the lane is widest: a register's latency is midway between the early and the late arrival of its active edge
# (::clock_arrival::at_vertex of the sign-off SDC helper that the constraints source), the mean is that of every
# register of clk except the macros', and a port register is an endpoint that an input port's timed path reaches, or a
# startpoint of an output port's fan-in, with scan_en and test_mode held at 0 as in the func mode. Where a port
# register lies more than VT_ECO_PORT_SKEW from the mean, the clock buffer that drives its clock pin becomes one
# flavour slower (an early register) or faster (a late one); where that buffer has no flavour left, the buffer that
# drives it is tried, up to three levels up the tree. A swap stays if neither worst slack gets worse, the register
# comes nearer the mean, no port register within VT_ECO_PORT_SKEW leaves it by more than 0.5 ps, and the largest
# distance from the mean grows by 1 ps at most (the mean moves a little with each swap, and a parent buffer's swap
# that brought one early register 18 ps nearer was refused for 0.1 ps of growth at another early register still to
# come). With BUFx4 leaves, on release 1.2's router output, the first form of the rule refused every leaf swap that
# brought an early register nearer, each for one or two registers pushed past 44 ps, and left 56.1 ps; with 0.5 ps
# allowed it refused none and left 43.9 ps. Up to
# lane-route-7 this stage read the
# late arrival against the port registers' own mean: 33.6 ps where sign-off read 52.5 ps (lane sign-off run 9).
source /opt/signoff/sdc.tcl
proc clock_latencies {} {
  global slow
  set latencies [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all clk]} {
    error "vt_eco: no register latency on clk"
  }
  dict for {pin corners} [dict get $all clk] {
    if {![dict exists $corners $slow]} {
      error "vt_eco: no latency at corner $slow for [get_full_name $pin] (corners [dict keys $corners])"
    }
    dict set latencies [get_full_name $pin] [expr {[dict get $corners $slow] * 1e12}]
  }
  return $latencies
}

set ::port_pins [dict create]
proc port_registers {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set found [dict create]
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      set pin [[$end target_clk_path] pin]
      dict set found [get_full_name $pin] 1
      dict set ::port_pins [get_full_name $pin] $pin
    }
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    if {[$end is_output_delay]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set found [get_full_name $pin] 1
      dict set ::port_pins [get_full_name $pin] $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  return [dict keys $found]
}

# {mean farthest}: the mean latency of clk's registers and the port register farthest from it, in ps
proc port_spread {registers} {
  set latencies [clock_latencies]
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0
  foreach pin $registers {
    if {[dict exists $latencies $pin]} {
      set worst [expr {max($worst, abs([dict get $latencies $pin] - $mean))}]
    }
  }
  return [list $mean $worst $latencies]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

if {[info exists ::env(VT_ECO_PORT_SKEW)] && $::env(VT_ECO_PORT_SKEW) ne ""} {
  set registers [lmap pin [port_registers] {if {[string match */CLK $pin]} {set pin} else continue}]
  lassign [port_spread $registers] mean spread latencies
  set registers [lmap pin $registers {if {[dict exists $latencies $pin]} {set pin} else continue}]
  if {![llength $registers]} {
    error "vt_eco: no port register on clk"
  }
  puts [format "vt_eco: %d port registers on clk, mean latency of clk's %d registers %.1f ps at %s, farthest port register %.1f ps from it" \
    [llength $registers] [dict size $latencies] $mean $slow $spread]
  foreach entry [lrange [lsort -real -decreasing -index 1 [lmap pin $registers {list $pin [expr {abs([dict get $latencies $pin] - $mean)}]}]] 0 9] {
    puts [format "vt_eco:   %s at %.1f ps" [lindex $entry 0] [dict get $latencies [lindex $entry 0]]]
  }
  # Passes repeat while a swap stays, so that a register whose own buffer has no slower flavour left tries the
  # buffers above it. The latencies are read again only after a swap stays.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set kept 0
    lassign [port_spread $registers] mean spread latencies
    set ranked [lsort -real -decreasing -index 1 [lmap pin $registers {list $pin [expr {abs([dict get $latencies $pin] - $mean)}]}]]
    foreach entry $ranked {
      set pin [lindex $entry 0]
      set latency [dict get $latencies $pin]
      if {abs($latency - $mean) <= $::env(VT_ECO_PORT_SKEW)} {
        continue
      }
      set inst [[sta::sta_to_db_pin [dict get $::port_pins $pin]] getInst]
      set step [expr {$latency < $mean ? -1 : 1}]
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "vt_eco: $pin is [format %.1f [expr {$latency - $mean}]] ps from the mean, on no clock buffer"
        continue
      }
      set master [flavour_of $driver $step]
      for {set level 0} {$master eq "" && $level < 3} {incr level} {
        set parent [net_driver [[$driver findITerm A] getNet]]
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
          break
        }
        set driver $parent
        set master [flavour_of $driver $step]
      }
      if {$master eq ""} {
        puts "vt_eco: $pin is [format %.1f [expr {$latency - $mean}]] ps from the mean, no buffer within three levels has a flavour to go to"
        continue
      }
      set old [$driver getMaster]
      if {![try_swap $driver $master]} {
        continue
      }
      lassign [port_spread $registers] new_mean new_spread new_latencies
      set distance [expr {abs([dict get $new_latencies $pin] - $new_mean)}]
      # registers within the threshold before the swap that leave it by more than 0.5 ps, since each swap moves the
      # mean by about 0.1 ps, which alone carries a register at the threshold past it
      set pushed 0
      foreach other $registers {
        if {abs([dict get $latencies $other] - $mean) <= $::env(VT_ECO_PORT_SKEW)
            && abs([dict get $new_latencies $other] - $new_mean) > $::env(VT_ECO_PORT_SKEW) + 0.5} {
          incr pushed
          puts [format "vt_eco:   %s from %.2f to %.2f ps" $other [expr {[dict get $latencies $other] - $mean}] \
            [expr {[dict get $new_latencies $other] - $new_mean}]]
        }
      }
      if {$pushed > 0 || $new_spread > $spread + 1.0 || $distance >= abs($latency - $mean)} {
        $driver swapMaster $old
        incr swaps -1
        puts "vt_eco: [$driver getName] back to [$old getName], $pin [format %.1f $distance] ps and the farthest port register [format %.1f $new_spread] ps from the mean, $pushed pushed beyond $::env(VT_ECO_PORT_SKEW) ps"
      } else {
        puts [format "vt_eco: %s now %.1f ps from the mean %.1f ps, farthest port register %.1f ps" $pin $distance $new_mean $new_spread]
        set mean $new_mean
        set spread $new_spread
        set latencies $new_latencies
        incr kept
      }
    }
    puts "vt_eco: port register pass $pass, $kept swaps kept"
    if {$kept == 0} {
      break
    }
  }
  lassign [port_spread $registers] mean spread latencies
  puts [format "vt_eco: port registers after the swaps: mean latency %.1f ps, farthest port register %.1f ps from it" $mean $spread]
  foreach entry [lrange [lsort -real -decreasing -index 1 [lmap pin $registers {list $pin [expr {abs([dict get $latencies $pin] - $mean)}]}]] 0 4] {
    puts [format "vt_eco:   %s at %.1f ps" [lindex $entry 0] [dict get $latencies [lindex $entry 0]]]
  }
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
