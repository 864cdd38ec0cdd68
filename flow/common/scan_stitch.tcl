# scan chains stitched by placement, one clock domain a chain
# SCAN_CHAINS lists each chain as index:clock port. Chain k starts at the net of port scan_in[k] and ends at port
# scan_out[k]. Where the chains run through hardened blocks first, SCAN_HEAD_INST names the last of them: chain k then
# starts at the net of that block's pin scan_out[k], and its last flop takes over that net's loads (the gate ahead of
# port scan_out[k]), so that no input of a hardened block is rewired.
set block [ord::get_db_block]

proc scan_fail {message} {
  error "scan_stitch: $message"
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the net that a port's buffer passes on, or the port's own net, or the net of the last hardened block's scan output
# With SCAN_HEAD_INST, the net's loads are kept in ::scan_tail_loads for the chain's last flop.
proc scan_head_net {block name} {
  if {[info exists ::env(SCAN_HEAD_INST)] && $::env(SCAN_HEAD_INST) ne ""} {
    set inst [$block findInst $::env(SCAN_HEAD_INST)]
    if {$inst eq "NULL"} {
      scan_fail "no instance $::env(SCAN_HEAD_INST)"
    }
    set pin_name [string map {scan_in scan_out} $name]
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      scan_fail "$::env(SCAN_HEAD_INST) has no connected pin $pin_name"
    }
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} {
      scan_fail "[$net getName] drives a port directly, with no gate ahead of it"
    }
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      scan_fail "[$net getName] from $::env(SCAN_HEAD_INST)/$pin_name has no load"
    }
    set ::scan_tail_loads $loads
    return $net
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    scan_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# the input that a chain's last flop drives: a port buffer's input, the port itself, or the gate ahead of the port
proc scan_tail_connect {block name net} {
  if {[info exists ::env(SCAN_HEAD_INST)] && $::env(SCAN_HEAD_INST) ne ""} {
    foreach load $::scan_tail_loads {
      $load disconnect
      $load connect $net
    }
    return
  }
  set port_name [string map {scan_in scan_out} $name]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    scan_fail "no port $port_name"
  }
  set port_net [$bterm getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach pin [$port_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    scan_remove_ties $old
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$port_net ne "NULL"} {
    scan_remove_ties $port_net
  }
}

# the tie cells that drove the scan outputs low in the RTL, once nothing else reads them
proc scan_remove_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# where the chain's output leaves: the scan_out port, or the gate that took the last hardened block's scan output
proc scan_tail_point {block name} {
  if {[info exists ::env(SCAN_HEAD_INST)] && $::env(SCAN_HEAD_INST) ne ""} {
    set inst [[lindex $::scan_tail_loads 0] getInst]
    lassign [$inst getLocation] x y
    return [list $x $y]
  }
  set bterm [$block findBTerm [string map {scan_in scan_out} $name]]
  if {$bterm eq "NULL"} {
    scan_fail "no port [string map {scan_in scan_out} $name]"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a flop that must not end a chain: the first stage of a synchroniser
proc scan_first_stage {inst} {
  return [regexp {(stage1|retime1_n)} [$inst getName]]
}

# flops of each clock port, with their places
set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  set location [$inst getLocation]
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $port [list $inst [lindex $location 0] [lindex $location 1] $clock_net]
}
if {[llength $unclocked]} {
  scan_fail "[llength $unclocked] scan flops reach no clock port, first [lindex $unclocked 0]"
}

# chains of each clock
set chains_of [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains_of $clock $index
}
dict for {clock port_flops} $domains {
  if {![dict exists $chains_of $clock]} {
    scan_fail "[llength $port_flops] scan flops on $clock, which has no chain"
  }
}

set total 0
dict for {clock indices} $chains_of {
  if {![dict exists $domains $clock]} {
    scan_fail "chains $indices on $clock, which clocks no scan flop"
  }
  set flops [dict get $domains $clock]
  set count [llength $flops]
  set chains [llength $indices]

  # flops behind one clock gate stay together, so that few scan paths join branches of the tree that are clocked apart
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }

  # gates in columns of 10 um across the level, walked up and down; flops of a gate in columns of 2 um
  set gate_column [expr {10 * [$block getDbUnitsPerMicron]}]
  set flop_column [expr {2 * [$block getDbUnitsPerMicron]}]
  set keyed_groups {}
  dict for {clock_net members} $groups {
    set x [expr {[::tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    set bin [expr {$x / $gate_column}]
    lappend keyed_groups [list $bin [expr {$bin % 2 ? -$y : $y}] $members]
  }
  set sequence {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $keyed_groups]] {
    set keyed {}
    foreach flop [lindex $group 2] {
      set bin [expr {[lindex $flop 1] / $flop_column}]
      lappend keyed [list $bin [expr {$bin % 2 ? -[lindex $flop 2] : [lindex $flop 2]}] [lindex $flop 0]]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend sequence [lindex $item 2]
    }
  }

  # the sequence cut into chains of equal length
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set ordered [lrange $sequence $first $last]

    # a synchroniser's first stage does not end the chain
    set end [expr {[llength $ordered] - 1}]
    while {$end >= 0 && [scan_first_stage [lindex $ordered $end]]} {
      incr end -1
    }
    if {$end < 0} {
      scan_fail "chain [lindex $indices $chain] holds only synchroniser stages"
    }
    set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]

    # the flop nearest the chain's scan output ends the chain, so that the port register sits at the pin edge
    # The lane's sign-off run 4 found a transpose-buffer flop that ended a chain in the middle of the lane 57 ps from
    # the mean clock arrival of the port registers (at most 50).
    set index [lindex $indices $chain]
    set net [scan_head_net $block "scan_in\[$index\]"]
    set tail_point [scan_tail_point $block "scan_in\[$index\]"]
    if {[llength $tail_point]} {
      lassign $tail_point tail_x tail_y
      set best -1
      set best_distance 0
      for {set position 0} {$position < [llength $ordered]} {incr position} {
        set inst [lindex $ordered $position]
        if {[scan_first_stage $inst]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set ordered [concat [lreplace $ordered $best $best] [list [lindex $ordered $best]]]
    }

    set crossings 0
    foreach one [lrange $ordered 0 end-1] two [lrange $ordered 1 end] {
      if {[[[$one findITerm CLK] getNet] getName] ne [[[$two findITerm CLK] getNet] getName]} {
        incr crossings
      }
    }

    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    scan_tail_connect $block "scan_in\[$index\]" $net
    puts "scan_stitch: chain $index on $clock holds [llength $ordered] flops behind $crossings changes of clock net"
    incr total [llength $ordered]
  }
}
puts "scan_stitch: $total scan flops in [llength $::env(SCAN_CHAINS)] chains"
