set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SRAMS BY NAME
# Rows from north to south.
source [file join [file dirname [info script]] sram_slots.tcl]
set rows {u_bank0 u_lists u_bank1 u_bank2 u_bank3}
set slots [sram_slots]
set master [[lindex [dict values $slots] 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# CHANNELS
# The columns stand MACRO_EDGE_SPACE off the west and east core edges and the
# outer rows MACRO_STRIP off the north and south edges. The central channel
# and the four channels between rows take the rest.
set edge_space $::env(MACRO_EDGE_SPACE)
set strip $::env(MACRO_STRIP)
set row_count [llength $rows]
set central [expr {$core_x1 - $core_x0 - 2 * $macro_width - 2 * $edge_space}]
set between [expr {($core_y1 - $core_y0 - 2 * $strip - $row_count * $macro_height) / ($row_count - 1)}]
puts [format "Macros: central channel %.2f um, channels between rows %.2f um" $central $between]
if {$central < 100 || $between < 60} {
  utl::error FLW 902 "The core is too small for the channels"
}

# PLACEMENT
# The west column is mirrored, so that port 0's address and control pins
# face the central channel on both sides. The north row keeps port 1 facing
# north, and the south row is flipped so that its port 1 faces south.
set site_width 0.46
set row_height 2.72
set west_x [expr {$core_x0 + $edge_space}]
set east_x [expr {$core_x1 - $edge_space - $macro_width}]
set east_x [expr {$core_x0 + floor(($east_x - $core_x0) / $site_width) * $site_width}]
for {set row 0} {$row < $row_count} {incr row} {
  set unit [lindex $rows $row]
  set top [expr {$core_y1 - $strip - $row * ($macro_height + $between)}]
  set y [expr {$top - $macro_height}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  if {$row == $row_count - 1} {
    set west_orient R180
    set east_orient MX
  } else {
    set west_orient MY
    set east_orient R0
  }
  foreach side {west east} x [list $west_x $east_x] orient [list $west_orient $east_orient] {
    set inst [dict get $slots [list $unit $side]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macros: %-30s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
  }
}

# CHANNEL MOUTHS
# Where the channels between rows open into the central channel, the upright
# and level runs cross. Partial blockages there keep the placer from filling
# these squares as densely as the rest.
set central_x0 [expr {$west_x + $macro_width}]
set central_x1 $east_x
for {set row 0} {$row < $row_count - 1} {incr row} {
  set channel_top [expr {$core_y1 - $strip - $row * ($macro_height + $between) - $macro_height}]
  set channel_bottom [expr {$channel_top - $between}]
  create_blockage -region [list $central_x0 $channel_bottom $central_x1 $channel_top] \
    -max_density $::env(MOUTH_DENSITY)
}
