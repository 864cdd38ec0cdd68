# macro clock pins on the nearest ungated leaf of the register tree that comes from their own clock
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [$pin isInputSignal] == 0} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[string match {BUF*} [$master getName]]} {
        # A clock gate's branch is never taken, since its clock stops while the gate is closed.
        set output [[$pin getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::macro_clock_pins {
  lassign $entry pin root
  lassign [[$pin getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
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
  $pin connect $best
  puts "post_cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName]"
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
  set name "port_buffer_[regsub -all {\W} [$bterm getName] _]"
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set port_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "post_cts: $port_buffers output ports given a buffer of their own"

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(BIPRED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# the stage's report, after repair against the built tree
estimate_parasitics -placement
report_metrics 4 "cts final"
