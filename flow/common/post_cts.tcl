# macro clock pins on the nearest ungated net of the tree that comes from their own clock
# Every net that the root reaches through buffers alone is a candidate, whether it feeds registers or clock gates.
# Leaves of ungated registers lie far from the windows, whose own neighbours sit behind clock gates, and come late:
# on such a leaf the first rebuilt lane had 187 ps of wire delay and 423 ps of slew at a window's clock pin, and a
# hold miss of 269 ps at FF at its data pins. A clock gate's branch is never taken, since its clock stops while the
# gate is closed.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [$pin isInputSignal] == 0} {
        continue
      }
      if {[string match {BUF*} [[[$pin getInst] getMaster] getName]]} {
        set output [[$pin getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

foreach entry $::macro_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  set best ""
  set best_distance 0
  foreach net [tree_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      if {!$found} {
        lassign [[$driver getInst] getLocation] dx dy
      }
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best $root
  }
  # a clock buffer of the tree's kind beside the pin drives it alone, since the net's own loads and a wire of up to
  # 50 um gave 91 ps of slew at TT at one window's clock pin
  set block [ord::get_db_block]
  set name "macro_clkbuf_[regsub -all {\W} [[$pin getInst] getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set microns [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
  puts "post_cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName] through $name, driver [format %.1f $microns] um away"
}
global_connect

# long clock wires buffered, then a clock buffer beside each register clock pin still over the limit at the slow corner
# The tree builder leaves some registers on branch nets far from their driver: routed, the lane of c36c2c9 reached
# 79.3 ps of clock slew at TT at u_control.word_valid[1], against the limit of 60. On that lane's tree stage this repair
# left no register clock pin over 60 ps at SS on estimated wires. At the top the clock wires cross the lanes, so the
# long wires stay as they are (CLOCK_SINK_WIRE unset) and only the pins over the limit get a buffer.
if {[info exists ::env(CLOCK_SINK_SLEW)]} {
  set ::clock_tree_built 1
  read_sdc $::env(BIPRED_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {[info exists ::env(CLOCK_SINK_WIRE)]} {
    repair_clock_nets -max_wire_length $::env(CLOCK_SINK_WIRE)
    estimate_parasitics -placement
  }
  # the tree's leaf drivers downsized: each clock buffer that drives no other buffer takes the smallest of
  # CLOCK_LEAF_BUFFERS that keeps every pin it drives within CLOCK_LEAF_SLEW at the slow corner
  if {[info exists ::env(CLOCK_LEAF_BUFFERS)]} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set leaf 1
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
          set leaf 0
          break
        }
      }
      if {$leaf} {
        lappend leaves $inst
      }
    }
    set original [dict create]
    foreach inst $leaves {
      dict set original [$inst getName] [[$inst getMaster] getName]
    }
    set pending $leaves
    set sizes {}
    foreach size $::env(CLOCK_LEAF_BUFFERS) {
      foreach inst $pending {
        replace_cell [$inst getName] $size
      }
      estimate_parasitics -placement
      set worst [dict create]
      foreach pin [get_pins -hierarchical */CLK] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set name [[$driver getInst] getName]
            set slew [get_property $pin slew_max]
            if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
              dict set worst $name $slew
            }
          }
        }
      }
      set next {}
      foreach inst $pending {
        set name [$inst getName]
        if {[dict exists $worst $name] && [dict get $worst $name] > $::env(CLOCK_LEAF_SLEW)} {
          lappend next $inst
        }
      }
      lappend sizes "$size [expr {[llength $pending] - [llength $next]}]"
      set pending $next
    }
    foreach inst $pending {
      replace_cell [$inst getName] [dict get $original [$inst getName]]
    }
    estimate_parasitics -placement
    puts "post_cts: [llength $leaves] leaf clock drivers: [join $sizes {, }], [llength $pending] kept as built"
  }
  set block [ord::get_db_block]
  set sink_buffers 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $::env(CLOCK_SINK_SLEW)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set name "clock_sink_buffer_[regsub -all {\W} [[$iterm getInst] getName] _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] $name]
    set sink_net [odb::dbNet_create $block ${name}_net]
    $sink_net setSigType CLOCK
    set net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    $iterm connect $sink_net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr sink_buffers
  }
  global_connect
  puts "post_cts: $sink_buffers register clock pins given a clock buffer beside them"
}

# each output port on a net of its own, driven by a buffer
# Stitching can end a chain on a flop whose output also feeds logic; that port then met the logic with no buffer
# between. Ports that a hardened block drives are the block's own outputs and stay as they are.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } else {
      incr loads
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {$loads == 0 && [llength [$net getBTerms]] == 1 && [string match BUF* $master]} {
    continue
  }
  # The port keeps its net, which carries its name, and the driver and the logic move to a new one; moving the port
  # instead left a net of the port's name behind the buffer, which the written netlist joined to the port (a loop).
  set name "port_buffer_[regsub -all {\W} [$bterm getName] _]"
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set logic_net [odb::dbNet_create [ord::get_db_block] ${name}_in]
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $logic_net
  }
  [$inst findITerm A] connect $logic_net
  [$inst findITerm Y] connect $net
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "post_cts: $port_buffers output ports given a buffer of their own"

# a level's own edits of the built tree, ahead of the repair (the top moves its burst port's clock gate and buffers
# the lanes' clock pins)
if {[info exists ::env(POST_TREE_EDIT_TCL)]} {
  foreach script $::env(POST_TREE_EDIT_TCL) {
    source $script
  }
}

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(BIPRED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(REPAIR_MAX_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement

# the stage's report, after repair against the built tree
estimate_parasitics -placement
report_metrics 4 "cts final"
