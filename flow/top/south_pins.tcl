# wide wires for the south pins' nets, spaced on M5, and their run across the centre channel on M5 or higher
# Those nets cross the centre channel, which holds no cells, between the south edge and the spine, about 220 um with
# no buffer on the way. At minimum width the first buffer of ring_in[6] saw 0.544 ns of slew at SS (top sign-off
# run 6, limit 0.32 ns). The kit's next allowed width is five times the minimum.
# Sign-off's extraction rules give each layer one resistance, that of its minimum width, whatever a wire's width:
# 31.3 ohm/um on M3, 19.0 on M5, 12.5 on M7. On top-route-9 the nets that crossed on M3 (wide) saw 199 to 363 ps
# at their first cell at SS, and those on M5 (minimum width) 118 to 151 ps (top sign-off run 8's parasitics).
# So global route gets no M2 or M3 capacity in the channel below the spine's lowest row.
# M4 and M5 stay at the minimum: on them the wide wires met the ports' and vias' narrow shapes in polygons that break
# the kit's rule of rectangles only (147 Rect Only markers that the router could not remove, top-route-7's first try).
# On M5 the nets keep five times the minimum spacing from other wires instead. On top-route-10, with every channel
# run on M5 at the minimum spacing, the router laid the nets side by side for 215 um: clk carried 49.6 fF, 24.1 fF
# of it coupled to ring_in[1] beside it and 18.9 fF to ring_out[7], and its first buffer saw 0.575 ns at SS, four
# other first cells 0.322 to 0.399 ns (top sign-off run 9), where ring_in[6], with no neighbour, had 10.9 fF.
# The clock ports' nets take the rule too: the tree leaves their run from the port to the spine without a rule.
create_ndr -name south_pins -width {M2 0.09 M3 0.09 M6 0.16 M7 0.16} -spacing {M5 0.12}

set block [ord::get_db_block]
set die_bottom [[$block getDieArea] yMin]
set wide 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] != $die_bottom} {
    continue
  }
  assign_ndr -ndr south_pins -net [$net getName]
  incr wide
}
puts "south_pins: $wide nets on the wide rule, five times the minimum spacing on M5"

# the channel: between the partitions on either side of the south pins, from the die's edge to 4 um below the
# spine's lowest row
set xs {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == $die_bottom && [$bterm getSigType] eq "SIGNAL"} {
    lappend xs [$box xMin] [$box xMax]
  }
}
set xs [lsort -integer $xs]
set pins_west [lindex $xs 0]
set pins_east [lindex $xs end]
set west [[$block getDieArea] xMin]
set east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $pins_west && [$box xMax] > $west} {
    set west [$box xMax]
  }
  if {[$box xMin] >= $pins_east && [$box xMin] < $east} {
    set east [$box xMin]
  }
}
set lowest_row {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$lowest_row eq "" || $y < $lowest_row} {
    set lowest_row $y
  }
}
set dbu [$block getDbUnitsPerMicron]
set channel [list [expr {$west / double($dbu)}] [expr {$die_bottom / double($dbu)}] [expr {$east / double($dbu)}] \
  [expr {$lowest_row / double($dbu) - 4.0}]]
foreach layer {M2 M3} {
  set_global_routing_region_adjustment $channel -layer $layer -adjustment 1.0
}
puts "south_pins: no M2 or M3 capacity in the centre channel {$channel}"
