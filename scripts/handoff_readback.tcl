proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict "cannot run, $name is not set"
  }
  return $::env($name)
}

proc verdict {text} {
  puts "handoff_readback $::mode $::corner: FAIL, $text"
  exit 1
}

set mode [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "?"}]
set corner [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "?"}]
set design [setting READBACK_DESIGN]
set libraries [setting READBACK_LIBERTY]
set netlist [setting READBACK_NETLIST]
set spef [setting READBACK_SPEF]
set sdc [setting READBACK_SDC]
set report [setting READBACK_REPORT]

set missing {}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict "cannot run, missing: [join $missing {, }]"
}

# the handed-off views alone, in a session that has read no database
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $design} message]} {
  verdict "cannot link $design: $message"
}
read_spef $spef
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# every driver with a load must be annotated; unloaded ones (unread bus bits, clock load cells, unused macro outputs) may not be
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare 0
foreach name [split $text \n] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
    puts "handoff_readback: $name drives loads without parasitics"
  }
}
if {$bare} {
  verdict "$bare loaded drivers without parasitics"
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "handoff_readback %s %s: setup %.6f ns hold %.6f ns" $mode $corner $setup $hold]
