# the committed constraints, read again to catch names that match nothing
utl::teeStringBegin
read_sdc $::env(BIPRED_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-(0363|0364|0365|0366|0367|0471)\].*$} $sdc_log]

# endpoints that no clock or budget reaches
# A hardened block's asynchronous pin has no check in its view, so a set_max_delay to it counts. Until the chains are
# stitched, scan outputs have no path, as signoff's early run allows.
proc bounded {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  return [llength [find_timing_paths -to $object -path_delay max]]
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unconstrained 0
set listing 0
foreach line [split $setup_log \n] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {![env_var_exists_and_non_empty SCAN_STITCH_TCL] && [string match {scan_out\[*\]} $endpoint]} {
      continue
    }
    if {[bounded $endpoint]} {
      continue
    }
    puts "gate: unconstrained endpoint $endpoint"
    incr unconstrained
  } else {
    set listing 0
  }
}
set unclocked [regexp -line {register/latch pins? with no clock} $setup_log]

# macros placed, fixed and legal
set illegal 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "gate: macro [$inst getName] is [$inst getPlacementStatus]"
    incr illegal
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "gate: $message"
  incr illegal
}

# supply nets reach every instance, after the cells that placement and repair added join theirs
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "gate: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "gate: $net: $message"
    incr unconnected
  }
}

puts "gate: unmatched constraints $unmatched, unconstrained endpoints $unconstrained, unclocked registers $unclocked, illegal macros $illegal, unconnected supplies $unconnected"
if {$unmatched || $unconstrained || $unclocked || $illegal || $unconnected} {
  error "gate: the placed design fails the flow's gate"
}
