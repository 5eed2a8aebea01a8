foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS
# Every endpoint is timed and every input and output has its budget.
set report $::env(CHECK_REPORT)
check_setup -verbose > $report
if {[file size $report] > 0} {
  lappend faults "constraints leave gaps, see $report"
}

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
