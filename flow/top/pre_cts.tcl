# window macro clock pins and clock wire estimates as at the lane
source $::env(PROJECT_FLOW)/common/pre_cts.tcl

# clock roots at the spine's centre
# clk and ring_clk enter at the south edge and run up the centre channel, which has no rows. A buffer above each
# clock port, in the middle row of the spine, takes over the port's loads, so that each tree starts there.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

set rows [$block getRows]
set spine_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set middle [expr {($spine_low + $spine_high) / 2}]
foreach row $rows {
  set box [$row getBBox]
  if {[$box yMin] <= $middle && [$box yMax] > $middle} {
    set root_row $row
  }
}
set row_box [$root_row getBBox]
set site_width [[$root_row getSite] getWidth]

foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    error "pre_cts: port $clock drives no net"
  }
  set loads [$port_net getITerms]
  if {![llength $loads]} {
    error "pre_cts: port $clock has no loads"
  }

  set root [odb::dbInst_create $block $root_master clock_root_$clock]
  set root_net [odb::dbNet_create $block ${clock}_spine]
  $root_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net

  set port_box [$port getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  $root setOrient [$root_row getOrient]
  $root setLocation $x [$row_box yMin]
  $root setPlacementStatus PLACED
  puts "pre_cts: $clock drives clock_root_$clock at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [$row_box yMin]]), which drives [llength $loads] loads"
}
global_connect

# a buffer at the spine's edge for each south input whose loads lie far from the centre channel's mouth
source $::env(PROJECT_FLOW)/top/south_buffers.tcl
