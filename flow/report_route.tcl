# TIMING, CLOCKS AND AREA OF A ROUTED OR BUFFERED DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Routed wires are extracted. Where shorts are left the extraction may
# refuse, and the global routes stand in.
source [file join [file dirname [info script]] cut_resistance.tcl]
if {[catch {extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES_FILE)}]} {
  puts "Parasitics: estimated from the global routes"
  estimate_parasitics -global_routing
} else {
  puts "Parasitics: extracted"
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 2

# CLOCK PINS
# The largest slew at the slow corner on any pin of the clock network, from
# the clock ports through the tree to the register and macro clock pins. A pin
# is taken when the timer carries a clock through it or when its net is a
# clock net of the database, so that a lost net type or a clock that does not
# propagate leaves no pin out. Every register and macro clock pin must then be
# among those measured.
set worst 0.0
set worst_pin ""
array set measured {}
foreach pin [get_pins -hierarchical *] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set clock_net [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
  if {!$clock_net && [get_property $pin clocks] eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set measured($name) 1
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
puts [format "clock pin slew max %.3f ns at %s over %d pins" $worst $worst_pin [array size measured]]

# The spare flops' clock pins are tied low until a metal-only change uses
# them, so they are counted apart.
set register_pins 0
set missed 0
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[regexp {^spare_\d+_dff_\d+/CLK$} [get_full_name $pin]] && $net ne "NULL"
      && [regexp {^spare_\d+_low$} [$net getName]]} {
    incr spare_pins
    continue
  }
  incr register_pins
  if {![info exists measured([get_full_name $pin])]} {
    incr missed
  }
}
puts [format "register clock pins %d, %d of them not measured" $register_pins $missed]
puts [format "spare flops with their clock pins tied low: %d" $spare_pins]
report_clock_skew

# CELLS AND AREA
# Hold buffers are the cells that the repair names hold. Every delay cell
# counts as well, whatever its name, because synthesis uses none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set hold_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    set fill_area [expr {$fill_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match hold* [$inst getName]] || [string match *dly* [$master getName]]} {
    set hold_area [expr {$hold_area + $size}]
  }
}
puts [format "cells %d, area %.0f um2, hold buffers %.0f um2 (%.2f%%), filler %.0f um2" \
  $cells $area $hold_area [expr {100 * $hold_area / $area}] $fill_area]
