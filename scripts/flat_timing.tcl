proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc verdict {passed text} {
  puts "flat_timing $::mode $::corner $::check: [expr {$passed ? {PASS} : {FAIL}}], $text"
  exit [expr {$passed ? 0 : 1}]
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set check [setting FLAT_CHECK setup]
set signoff_dir [setting FLAT_SIGNOFF build/signoff]
set libraries [setting FLAT_LIBERTY ""]
set path_count [setting FLAT_PATHS 10]

if {$check ni {setup hold}} {
  verdict 0 "FLAT_CHECK must be setup or hold, not $check"
}

# each level's final netlist and parasitics, as signoff writes them
set lane_netlist $signoff_dir/bipred_lane/layout/final.v
set top_netlist $signoff_dir/bipred/layout/final.v
set lane_spef $signoff_dir/bipred_lane/parasitics/$corner.spef
set top_spef $signoff_dir/bipred/parasitics/$corner.spef
set sdc constraints/bipred_$mode.sdc

set missing {}
foreach file [concat [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc] $libraries] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {![llength $libraries]} {
  lappend missing "Liberty files (FLAT_LIBERTY)"
}
if {[llength $missing]} {
  verdict 0 "cannot run, missing: [join $missing {, }]"
}

# libraries and netlists
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes bipred} message]} {
  verdict 0 "cannot link the top with its lanes: $message"
}

set lanes {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "bipred_lane"} {
    lappend lanes [get_full_name $instance]
  }
}
if {[llength $lanes] != 8} {
  verdict 0 "the top holds [llength $lanes] lanes, not 8"
}

# parasitics
# The SPEF of a flat layout may use '|' as its divider, since '/' is then part of a name. The reader takes the file's own.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics $top_spef
foreach lane $lanes {
  read_parasitics $lane_spef -path $lane
}

# constraints
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival, from sign-off's SDC
# helper). At the top's own sign-off the lanes are blocks, which the helper leaves out of the mean, so the budgets
# count from a top register; every port of the unit is registered in the top. Flat, the lanes' registers (eight
# times the top's) would move the mean onto a lane register, which on top-route-9 was clocked 39 ps before the top's
# at FF, and the ports would be timed against a clock that no register on their paths sees. So the mean is taken
# over the registers outside the lanes here as well: once the helper is sourced, its list of register latencies
# drops the lanes' registers.
proc top_registers_only {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::unit_latencies] ne ""} {
    rename ::clock_arrival::unit_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::unit_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    set dropped 0
    dict for {clock pins} [::clock_arrival::unit_latencies $skip] {
      dict for {pin corners} $pins {
        if {[regexp {^u_lane[0-7]/} [sta::get_full_name $pin]]} {
          incr dropped
        } else {
          dict set found $clock $pin $corners
        }
      }
    }
    set ::lane_registers_dropped $dropped
    return $found
  }
}
set lane_registers_dropped 0
trace add execution source leave top_registers_only

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
if {[catch {source $sdc} message]} {
  verdict 0 "cannot read $sdc: $message"
}
trace remove execution source leave top_registers_only
if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  verdict 0 "$sdc chose no register at the mean clock arrival"
}
if {$lane_registers_dropped == 0} {
  verdict 0 "no lane register was left out of the mean clock arrival"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock label
  if {[regexp {^u_lane[0-7]/} $label]} {
    verdict 0 "the budgets of $clock count from a lane register, $label"
  }
  puts "port budgets of $clock count from $label (lane registers left out of the mean: $lane_registers_dropped)"
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The window macro has a typical view only, so it takes twice the derate, as in the lane's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# annotation
# A driver whose net has no load, such as an unused macro output bit, needs no parasitics.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    return 0
  }
  set pins [[$pin net] connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated} $annotation]} {
  verdict 0 "report_parasitic_annotation gave no count"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[loaded $name]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
}
puts "unannotated drivers with loads: [llength $unannotated], without loads: $unloaded"
foreach name [lrange $unannotated 0 19] {
  puts "  $name"
}

# the lanes' clock pins against the largest transition that the lane's own constraints take there
set lane_sdc constraints/bipred_lane_func.sdc
set channel [open $lane_sdc]
set lane_text [read $channel]
close $channel
if {![regexp -line {^set_input_transition -max (\S+) \[get_ports \{clk ring_clk\}\]} $lane_text -> clock_transition]} {
  verdict 0 "$lane_sdc states no clock transition for clk and ring_clk"
}
# OpenSTA gives no slew at a hierarchical pin, so the check reads the largest slew at the leaf pins that the pin's net
# reaches inside the lane. The lane's wire can only slow the edge after the pin, so a pass holds at the pin too.
set slow_pins {}
foreach lane $lanes {
  foreach name {clk ring_clk} {
    set slew ""
    foreach pin [get_pins -of_objects [get_nets $lane/$name]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set value [get_property $pin slew_max]
      if {$slew eq "" || $value > $slew} {
        set slew $value
      }
    }
    if {$slew eq "" || $slew < 0} {
      verdict 0 "no slew at the loads of $lane/$name"
    }
    puts [format "lane clock pin %s/%s: %.1f ps at its loads in the lane (at most %s)" $lane $name $slew $clock_transition]
    if {$slew > $clock_transition} {
      lappend slow_pins [format "%s/%s %.1f ps" $lane $name $slew]
    }
  }
}

# paths
set side [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1
report_checks -path_delay $side -group_path_count 50 -format end
report_tns -$side -digits 1

set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
puts "FLAT_RESULT $check $corner $mode worst $worst total $total unannotated [llength $unannotated] lanes [llength $lanes]"

if {[llength $slow_pins]} {
  verdict 0 "[llength $slow_pins] lane clock pins over the lane's clock transition of $clock_transition ps, first [lindex $slow_pins 0]"
}
if {[llength $unannotated]} {
  verdict 0 "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}
if {$worst < 0} {
  verdict 0 "worst slack [format %.1f $worst] ps, total [format %.1f $total] ps"
}
verdict 1 "worst slack [format %.1f $worst] ps over the top and [llength $lanes] lanes, every driver annotated"
