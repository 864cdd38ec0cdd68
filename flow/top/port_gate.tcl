# burst port clock gate clocked later, sourced by flow/common/post_cts.tcl once the tree is built and ahead of the
# repair (POST_TREE_EDIT_TCL)
# The port gate's enable comes from ref_valid, which the port budget leaves 500 ps after the mean clock arrival, but
# the tree can clock the gate early, since its ICGx1 is slow into its gated branch (146 ps into the first buffer on
# top-route-3). The gate becomes an ICGx4, and clock buffers go in ahead of its clock pin, one at a time, while the
# port registers' mean clock arrival at SS stays more than half a buffer's delay before the mean arrival of all the
# top's registers. Routed with neither edit (top-route-3), the gate's enable missed setup by 83.6 ps at SS and the
# burst port registers sat 77.1 ps ahead of the mean clock arrival (at most 50).
# The count was a fixed seven up to top-14, whose tree clocked the gate later than earlier trees had: the seven
# buffers put the port registers 185 ps after the mean at SS (1,043.9 against 858.7 ps), and the hold repair that
# followed stopped with RSZ-0060 after 7,499 buffers.
set gate u_burst_in.u_port_gate.u_icg
set gate_inst [[ord::get_db_block] findInst $gate]
if {$gate_inst eq "NULL"} {
  error "port_gate: no instance $gate"
}
$gate_inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

# register clock pins that the gate's output reaches through buffers
proc port_gate_registers {gate_inst} {
  set found {}
  set pending [list [[$gate_inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$pin getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} {
        lappend found "[[$pin getInst] getName]/CLK"
      }
    }
  }
  return $found
}

# mean of the latest rising arrival (SS) over the named pins, in ps
proc port_gate_mean {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

set port_pins [port_gate_registers $gate_inst]
if {![llength $port_pins]} {
  error "port_gate: $gate reaches no register"
}
# every register of the top, the lanes and clock gates aside, measured the same way
set all_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend all_pins [get_full_name $pin]
}

set_propagated_clock [all_clocks]
# the tree stage's edits above left the estimated parasitics stale, which insert_buffer refuses (EST-0104)
estimate_parasitics -placement
set target [port_gate_mean $all_pins]
set arrival [port_gate_mean $port_pins]
puts [format "port_gate: %d port registers at %.1f ps, %d registers at %.1f ps (SS, latest)" \
  [llength $port_pins] $arrival [llength $all_pins] $target]
# a BUFx12 here adds about 20 ps at SS; each later step uses the delay that the last buffer added
set step 20.0
set count 0
while {$count < 12 && $arrival + $step / 2 < $target} {
  set clock_net [get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]
  insert_buffer -net $clock_net -load_pins [get_pins $gate/CLK] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name port_gate_delay_$count -net_name port_gate_delay_net_$count
  estimate_parasitics -placement
  set later [port_gate_mean $port_pins]
  set step [expr {max($later - $arrival, 1.0)}]
  set arrival $later
  incr count
  puts [format "port_gate: buffer %d, port registers at %.1f ps (+%.1f)" $count $arrival $step]
}
puts [format "port_gate: %s resized to ICGx4_ASAP7_75t_R behind %d clock buffers; port registers %+.1f ps from the mean (SS, latest)" \
  $gate $count [expr {$arrival - $target}]]
