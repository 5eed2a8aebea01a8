define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES_FILE)

# TRANSITION
# Pins that production's 1.0 ns limit would catch
set over_10 0
set over_15 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  if {$slew > 1.5} {
    incr over_15
  } elseif {$slew > 1.0} {
    incr over_10
  }
}
puts [format "pins with slew over 1.5 ns: %d" $over_15]
puts [format "pins with slew from 1.0 to 1.5 ns: %d" $over_10]

# HOLD
# Endpoints that 60 ps of hold uncertainty, 20 ps more, would catch
set near 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.02] {
  incr near
}
puts [format "hold endpoints within 20 ps at the fast corner: %d" $near]
report_worst_slack -min

# DENSITY BY REGION
# Windows of 100 um over the core, cells without fill, taps or macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set window [expr {100 * $dbu}]
array set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *tap* [$master getName]] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {($x - [$core xMin]) / $window}],[expr {($y - [$core yMin]) / $window}]"
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[info exists cell_area($key)]} {
    set cell_area($key) [expr {$cell_area($key) + $size}]
  } else {
    set cell_area($key) $size
  }
}
# Free area of each window: rows minus nothing else, since rows stop at macros.
array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {$x + $window}]} {
    set x1 [expr {min($x + $window - (($x - [$core xMin]) % $window), [$box xMax])}]
    set key "[expr {($x - [$core xMin]) / $window}],[expr {([$box yMin] - [$core yMin]) / $window}]"
    set size [expr {double($x1 - $x) * ([$box yMax] - [$box yMin])}]
    if {[info exists row_area($key)]} {
      set row_area($key) [expr {$row_area($key) + $size}]
    } else {
      set row_area($key) $size
    }
    set x [expr {$x1 - $window}]
  }
}
set worst 0.0
set worst_key ""
set over 0
foreach key [array names cell_area] {
  if {![info exists row_area($key)] || $row_area($key) < 0.25 * $window * $window} {
    continue
  }
  set density [expr {$cell_area($key) / $row_area($key)}]
  if {$density > 0.65} {
    incr over
  }
  if {$density > $worst} {
    set worst $density
    set worst_key $key
  }
}
puts [format "windows of 100 um over 65%% cell density: %d; densest %.1f%% at window %s" $over [expr {100 * $worst}] $worst_key]

# DENSITY BY PLANNED REGION
# The plan's regions, bounded by the macro rows: the north strip with the
# central channel beside quadrant 0; the channels on both sides of the list
# row with the central channel beside it; the channels from quadrant 1 to
# quadrant 3 with the central channel beside quadrants 1 and 2; the central
# channel beside quadrant 3 with the south strip.
source [file join [file dirname [info script]] sram_slots.tcl]
set slots [sram_slots]
proc row_span {slots unit} {
  set box [[dict get $slots [list $unit west]] getBBox]
  return [list [$box yMin] [$box yMax]]
}
set central_x0 [[[dict get $slots {u_bank0 west}] getBBox] xMax]
set central_x1 [[[dict get $slots {u_bank0 east}] getBBox] xMin]
lassign [row_span $slots u_bank0] bank0_y0 bank0_y1
lassign [row_span $slots u_lists] lists_y0 lists_y1
lassign [row_span $slots u_bank1] bank1_y0 bank1_y1
lassign [row_span $slots u_bank2] bank2_y0 bank2_y1
lassign [row_span $slots u_bank3] bank3_y0 bank3_y1
set x0 [$core xMin]
set x1 [$core xMax]
set regions [list \
  north [list [list $x0 $bank0_y1 $x1 [$core yMax]] [list $central_x0 $bank0_y0 $central_x1 $bank0_y1]] \
  decoder [list [list $x0 $lists_y1 $x1 $bank0_y0] [list $x0 $bank1_y1 $x1 $lists_y0] [list $central_x0 $lists_y0 $central_x1 $lists_y1]] \
  middle [list [list $x0 $bank2_y1 $x1 $bank1_y0] [list $x0 $bank3_y1 $x1 $bank2_y0] [list $central_x0 $bank2_y0 $central_x1 $bank1_y1]] \
  south [list [list $central_x0 $bank3_y0 $central_x1 $bank3_y1] [list $x0 [$core yMin] $x1 $bank3_y0]]]

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      return 1
    }
  }
  return 0
}
set region_over 0
foreach {name boxes} $regions {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *tap* [$master getName]] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[in_boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $boxes]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $boxes]} {
      set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
  }
  set density [expr {$rows > 0 ? $cells / $rows : 1.0}]
  if {$density > 0.65} {
    incr region_over
  }
  puts [format "region %s: cells %.0f um2 on %.0f um2 of rows, density %.1f%%" $name \
    [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] [expr {100 * $density}]]
}
puts "regions over 65% cell density: $region_over"
