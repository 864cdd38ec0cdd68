# a buffer at the spine's edge for each south input whose loads lie far from the channel's mouth
# The south pins stand at the die's lower edge in the centre channel, which has no rows, so a port's first cell can
# stand only in the spine. On top-route-8's tree stage the first buffer of each scan_in port stood up to 124 um west
# or east of the mouth along the spine, and global route's estimate put 444 to 555 ps of slew on it at SS against the
# limit of 320 (top sign-off run 7: 0.537 ns at scan_in[0]'s). Here the port net ends at the mouth, and the buffer
# drives the rest. Clock ports are left to the tree.
set block [ord::get_db_block]
set die_bottom [[$block getDieArea] yMin]
set dbu [$block getDbUnitsPerMicron]

# the mouth: the south pins' mean x, and the spine's lowest row
set xs {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getBBox] yMin] != $die_bottom} {
    continue
  }
  set box [$bterm getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend ports $bterm
  }
}
if {![llength $xs]} {
  error "south_buffers: no pin on the die's lower edge"
}
set mouth_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set mouth_y {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$mouth_y eq "" || $y < $mouth_y} {
    set mouth_y $y
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set far [expr {round($::env(SOUTH_BUFFER_DISTANCE) * $dbu)}]
set inserted 0
foreach bterm $ports {
  set name [$bterm getName]
  if {$name in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest <= $far} {
    continue
  }
  set buffer_name south_[regsub -all {[\[\]]} $name _]
  insert_buffer -net [$net getName] -buffer_cell $::env(SOUTH_BUFFER_CELL) -buffer_name $buffer_name \
    -location [list [expr {$mouth_x / double($dbu)}] [expr {$mouth_y / double($dbu)}]]
  incr inserted
  puts "south_buffers: $name, nearest load [format %.1f [expr {$nearest / double($dbu)}]] um from the mouth"
}
puts "south_buffers: $inserted buffers at ([format %.2f [expr {$mouth_x / double($dbu)}]], [format %.2f [expr {$mouth_y / double($dbu)}]])"
if {$inserted} {
  detailed_placement
}
