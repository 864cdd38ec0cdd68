# a clock buffer beside each register clock pin over CLOCK_ECO_SLEW of slew at SS on the routed wires, sourced by
# flow/common/eco.tcl ahead of its repair (ECO_EDIT_TCL)
# The tree stage buffers the pins over CLOCK_SINK_SLEW on estimated wires (flow/common/post_cts.tcl). On
# top-route-14 the routed leaf nets of the collectors' gated row clocks, 98 to 138 um across with 8 to 10 registers,
# gave 28 register clock pins over the limit of 60 ps at TT in top sign-off run 15, up to 115.0 ps at
# g_collect[1].u_collect.row_data[71] (121.8 ps at SS on the flow's parasitics). Here the routed wires decide.
set limit $::env(CLOCK_ECO_SLEW)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set buffered 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set name "clock_pin_eco_[regsub -all {\W} [[$iterm getInst] getName] _]"
  set buffer [odb::dbInst_create $block $master $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType CLOCK
  set net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock_pin_eco: %s at %.1f ps" [get_full_name $pin] $slew]
  incr buffered
}
global_connect
puts "clock_pin_eco: $buffered register clock pins over $limit ps at SS given a clock buffer beside them"
