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
# Both columns stand within their halo of the west and east core edges, and
# the outer rows MACRO_STRIP off the north and south edges. The central
# channel and the four channels between rows take the rest.
lassign $::env(MACRO_HALO) halo_x halo_y
set strip $::env(MACRO_STRIP)
set row_count [llength $rows]
set central [expr {$core_x1 - $core_x0 - 2 * $macro_width}]
set between [expr {($core_y1 - $core_y0 - 2 * $strip - $row_count * $macro_height) / ($row_count - 1)}]
puts [format "Macros: central channel %.2f um, channels between rows %.2f um" $central $between]
if {$central < 100 || $between < 60} {
  utl::error FLW 902 "The core is too small for the channels"
}

# GCELL ALIGNMENT
# Global routing counts its capacity in gcells of 6.9 um from the die
# origin, and a gcell that a macro edge cuts deep into is mostly lost to the
# channel beside it. Each macro therefore moves by whole sites or rows, as
# little as it can, until its edges facing the channels lie just inside a
# gcell: the west column's east edge and every row's top edge up to 1.5 and
# 2.0 um past a gcell line, the east column's west edge 0.3 to 1.5 um short
# of one or just past one. Columns move inwards only, within their halo.
# Returns the value nearest to start, in steps of step between least and
# most, whose edge at offset from it lies between low and high in its gcell
# (across the gcell line where low is above high).
proc on_gcell_phase {start step least most offset low high} {
  set gcell 6.9
  for {set k 0} {$k < 32} {incr k} {
    foreach value [list [expr {$start + $k * $step}] [expr {$start - $k * $step}]] {
      set phase [expr {fmod($value + $offset, $gcell)}]
      set inside [expr {$low <= $high ? $phase >= $low && $phase <= $high : $phase >= $low || $phase <= $high}]
      if {$value >= $least && $value <= $most && $inside} {
        return $value
      }
    }
  }
  utl::error FLW 903 "No place near $start puts the macro edge on the gcell grid"
}

# PLACEMENT
# The west column is mirrored, so that port 0's address and control pins
# face the central channel on both sides. The north row keeps port 1 facing
# north, and the south row is flipped so that its port 1 faces south. Port
# 1's control pins face the core edges and are reached through the space
# between the macro and the ring, where met2 runs upright and met3 level.
set site_width 0.46
set row_height 2.72
set west_x [on_gcell_phase $core_x0 $site_width $core_x0 [expr {$core_x0 + $halo_x}] $macro_width 0.3 1.5]
set east_x [expr {$core_x0 + floor(($core_x1 - $macro_width - $core_x0) / $site_width) * $site_width}]
set east_x [on_gcell_phase $east_x $site_width [expr {$east_x - $halo_x}] $east_x 0 5.4 1.0]

set row_bottoms {}
for {set row 0} {$row < $row_count} {incr row} {
  set unit [lindex $rows $row]
  set top [expr {$core_y1 - $strip - $row * ($macro_height + $between)}]
  set y [expr {$top - $macro_height}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  set y [on_gcell_phase $y $row_height $core_y0 $core_y1 $macro_height 0.5 2.0]
  lappend row_bottoms $y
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
# Where the channels between rows open into the central channel, the level
# runs of a whole channel half converge. Partial blockages over the square
# where the channels cross and MOUTH_REACH into each channel keep the placer
# there below the target that its routability pass raises elsewhere.
set central_x0 [expr {$west_x + $macro_width}]
set central_x1 $east_x
set reach $::env(MOUTH_REACH)
for {set row 0} {$row < $row_count - 1} {incr row} {
  set channel_top [lindex $row_bottoms $row]
  set channel_bottom [expr {[lindex $row_bottoms [expr {$row + 1}]] + $macro_height}]
  create_blockage -region [list [expr {$central_x0 - $reach}] $channel_bottom [expr {$central_x1 + $reach}] $channel_top] \
    -max_density $::env(MOUTH_DENSITY)
}
