set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AFTER SCAN REPLACEMENT
# Every flop is counted as the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set scan_name [regsub {__(e?)df} [$master getName] {__s\1df}]
  if {$scan_name ne [$master getName]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# Utilization is cell area over the core area that the macros leave. Taps
# take one site in every two TAP_DISTANCE of row (checkerboard), counted as
# cell area.
set site_width 0.46
set row_height 2.72
set tap_share [expr {$site_width / (2.0 * $::env(TAP_DISTANCE))}]
set target $::env(TARGET_UTILIZATION)
set aspect $::env(CORE_ASPECT)

if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set core_width [expr {$x1 - $x0}]
  set core_height [expr {$y1 - $y0}]
  puts "Outline: frozen core $core_width x $core_height um"
} else {
  set free_area [expr {$cell_area / ($target - $tap_share)}]
  set core_width [expr {sqrt(($free_area + $macro_area) / $aspect)}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]
  set space_x [expr {ceil($::env(RING_SPACE) / $site_width) * $site_width}]
  set space_y [expr {ceil($::env(RING_SPACE) / $row_height) * $row_height}]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $space_x $space_y \
    [expr {$space_x + $core_width}] [expr {$space_y + $core_height}]]
  set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
    [expr {2 * $space_x + $core_width}] [expr {2 * $space_y + $core_height}]]
  puts "Outline: core sized from the netlist"
}

set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline: core %.2f x %.2f um, free %.0f um2, expected utilization %.1f%% with taps" \
  $core_width $core_height $free_area [expr {100 * ($cell_area / $free_area + $tap_share)}]]
