# a clock buffer beside each lane clock pin, driving that pin alone, sourced by flow/common/post_cts.tcl once the
# tree is built and ahead of the repair (POST_TREE_EDIT_TCL)
# The tree builder hung two lanes' clk pins, 60 um on either side, on one leaf: in top-route-4 the wire to a lane pin
# took 52 ps and left 160 ps of slew at SS there, and flat timing clocked that lane's registers up to 22 ps later than
# the lane's own run, which had assumed a buffer's edge. The lane's constraints now take at most 30 ps at its clock
# pins, and a buffer beside each pin gives that.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set lane_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach name {clk ring_clk} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "lane_clock: [$inst getName] has no connected pin $name"
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      error "lane_clock: [$inst getName]/$name has no shape"
    }
    # just outside the block's edge that holds the pin; the repair's detailed placement legalises it
    set gap [expr {2 * [$block getDbUnitsPerMicron]}]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
      set y [expr {[$box yMin] - $gap}]
    } else {
      set y [expr {[$box yMax] + $gap / 2}]
    }
    set buffer_name "lane_clkbuf_[regsub -all {\W} [$inst getName] _]_$name"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set pin_net [odb::dbNet_create $block ${buffer_name}_net]
    $pin_net setSigType CLOCK
    set net [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $pin connect $pin_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr lane_buffers
  }
}
global_connect
puts "lane_clock: $lane_buffers lane clock pins given a clock buffer beside them"
