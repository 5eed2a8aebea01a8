# CLOCK ARRIVALS OF A ROUTED DESIGN AT ONE CORNER
set corner $::env(CLOCK_CORNER)
set db_file $::env(ROUTED_DB)
if {![file readable $db_file]} {
  puts "CLOCKS FAIL: cannot read $db_file"
  exit 1
}

foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Arrivals are reported without the constraints' OCV derates, so that the
# chip can apply its own to the insertion delay.
unset_timing_derate

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES_FILE)

# ARRIVAL AT EVERY CLOCK PIN
# The rising edge at each register and SRAM clock pin, counted from the
# clock port. Clock-gate pins are not endpoints of the tree and are left out.
set faults 0
set pins_found 0
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set arrivals [dict create registers {} SRAMs {}]
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "CLOCKS FAIL: no arrival of $name at [get_full_name $pin]"
      incr faults
      continue
    }
    set group registers
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set group SRAMs
    }
    dict lappend arrivals $group $arrival
  }

  if {[llength [dict get $arrivals registers]] == 0} {
    puts "CLOCKS FAIL: $name reaches no register"
    incr faults
  }
  set all {}
  foreach group {registers SRAMs} {
    set values [dict get $arrivals $group]
    set count [llength $values]
    incr pins_found $count
    if {$count == 0} {
      puts [format "clock %s %s %s: no pins" $corner $name $group]
      continue
    }
    lappend all {*}$values
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "clock %s %s %s: %d pins, arrival min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
      $corner $name $group $count $low $high $mean [expr {$high - $low}]]
  }
  if {[llength $all] > 0} {
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "clock %s %s together: %d pins, skew %.3f ns" $corner $name [llength $all] [expr {$high - $low}]]
  }
}

# CHECK
if {$pins_found == 0} {
  puts "CLOCKS FAIL: no clock pins found"
  exit 1
}
if {$faults > 0} {
  puts "CLOCKS FAIL: $faults faults"
  exit 1
}
puts "CLOCKS DONE $corner"
