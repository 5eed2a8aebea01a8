foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS
# Every endpoint is timed and every input and output has its budget. The
# spare flops are the only registers without a clock, since their clock pins
# stay tied low until a metal-only change uses them.
set report $::env(CHECK_REPORT)
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
  -generated_clocks -clock_gating > $report
check_setup -verbose -no_clock > $report.clocks
set unclocked {}
set spare_clocks 0
set channel [open $report.clocks]
foreach line [split [read $channel] \n] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line] || [string trim $line] eq ""} {
    continue
  }
  set pin [string trim $line]
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[regexp {^spare_\d+_dff_\d+/CLK$} $pin] && $net ne "" && [regexp {^spare_\d+_low$} [get_full_name $net]]} {
    incr spare_clocks
  } else {
    lappend unclocked $line
  }
}
close $channel
if {[file size $report] > 0 || [llength $unclocked]} {
  set out [open $report a]
  puts $out [join $unclocked \n]
  close $out
  lappend faults "constraints leave gaps, see $report"
}
puts "Spare flops with their clock pins tied low: $spare_clocks"

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid and clear
# of the others.
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
# Every supply pin of a cell or macro is on its net, and the grid joins the
# macros to the ring. Cells are not on their rows before legalization, so
# the grid is checked as at the floorplan.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend faults "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net: $message"
  }
}

if {[info exists ::env(PLACED_DEF)]} {
  write_def $::env(PLACED_DEF)
}

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "Placed design checked: [expr {[llength $boxes] / 2}] macros, no faults"
