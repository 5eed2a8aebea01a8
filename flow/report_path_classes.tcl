# WORST PATHS BY CLASS
# Setup paths at the slow corner, each given to one class by its start and
# end: the decision loop, SRAM reads, SRAM address and control, ports, and
# crossings between the clocks. A placed database is estimated from
# placement with ideal clocks, a globally routed one from its routes, and a
# routed one is extracted.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
set parasitics $::env(PATHS_PARASITICS)
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
switch $parasitics {
  placement {
    estimate_parasitics -placement
    puts "Parasitics: estimated from placement, ideal clocks"
  }
  global_routing {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    puts "Parasitics: estimated from the global routes"
  }
  extracted {
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] cut_resistance.tcl]
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES_FILE)
    puts "Parasitics: extracted"
  }
}

proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
    return crossing
  }
  if {[string match "*u_macro/dout*" $start] || [string match "*u_macro/CLK*" $start]} {
    return sram_read
  }
  if {[string match "*u_macro/*" $end]} {
    return sram_address_control
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return port
  }
  if {[regexp {^u_(setpart|arith)\.} $start] && [regexp {^u_(setpart|arith)\.} $end]} {
    return decision_loop
  }
  return other
}

set classes {decision_loop sram_read sram_address_control port crossing other}
foreach class $classes {
  set count($class) 0
  set negative($class) 0
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]
  set class [path_class $start $end $start_clock $end_clock]
  set slack [get_property $path slack]
  incr count($class)
  if {$slack < 0} {
    incr negative($class)
  }
  if {![info exists worst($class)]} {
    set worst($class) [list $slack $start $end]
  }
}
foreach class $classes {
  if {![info exists worst($class)]} {
    puts [format "class %-21s endpoints 0" $class]
    continue
  }
  lassign $worst($class) slack start end
  puts [format "class %-21s endpoints %6d, negative %5d, worst %7.3f ns from %s to %s" $class $count($class) \
    $negative($class) $slack $start $end]
}
foreach class $classes {
  if {[info exists worst($class)]} {
    lassign $worst($class) slack start end
    puts "\nWORST PATH OF CLASS $class"
    set to [get_pins -quiet $end]
    if {$to eq ""} {
      set to [get_ports $end]
    }
    report_checks -path_delay max -to $to -fields {slew cap fanout} -digits 3
  }
}
puts "PATH CLASSES DONE"
