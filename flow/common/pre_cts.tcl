# clock wires estimated on M5 from here on
source $::env(PROJECT_FLOW)/common/set_rc.tcl

# window macro clock pins leave the tree builder's view
# The tree builder puts macros on a tree of their own, clocked apart from the registers around them. The window macros
# join the register tree after it is built (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins held out of the tree"
