set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# RING OUTER EDGE
set ring {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$ring eq {}} {
        set ring $box
      } else {
        lassign $ring x0 y0 x1 y1
        set ring [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
          [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
      }
    }
  }
}
if {$ring eq {}} {
  error "EDGE KEEPOUT: no RING shape on a supply net"
}
lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {!($die_x0 < $ring_x0 && $ring_x1 < $die_x1 && $die_y0 < $ring_y0 && $ring_y1 < $die_y1)} {
  error "EDGE KEEPOUT: the ring does not lie inside the die"
}

# Side, box across the strip, and the axis that runs along the edge
set strips [list \
  [list west  $die_x0 $die_y0 $ring_x0 $die_y1 y] \
  [list east  $ring_x1 $die_y0 $die_x1 $die_y1 y] \
  [list south $die_x0 $die_y0 $die_x1 $ring_y0 x] \
  [list north $die_x0 $ring_y1 $die_x1 $die_y1 x]]

# SIGNAL LAYERS
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
    lappend layers $layer
  }
}

# PIN WINDOWS
# Each signal pin keeps a window on its own layer, its extent along the edge
# widened to each side by the track pitch less the wire width, so that its
# stub leaves it straight inwards and keeps its spacing to the obstruction.
# The track between two pins two pitches apart stays obstructed: with a full
# pitch the windows of neighbours joined, and the router brought one net
# down its neighbour's track and across to its own pin in the strip
# (ring_out_data[4], run spares).
set windows [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [lsearch -exact $layers $layer] < 0} {
        continue
      }
      set clearance [expr {[$layer getPitch] - [$layer getWidth]}]
      foreach strip $strips {
        lassign $strip side x0 y0 x1 y1 axis
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
          continue
        }
        if {$axis eq "y"} {
          set window [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          set window [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
        dict lappend windows [list $side [$layer getName]] $window
        incr pin_count
      }
    }
  }
}

# Returns the parts of the span from low to high that no window covers.
proc open_spans {low high windows} {
  set spans {}
  set start $low
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
    if {$start >= $high} {
      break
    }
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# OBSTRUCTIONS
set obstruction_count 0
foreach layer $layers {
  foreach strip $strips {
    lassign $strip side x0 y0 x1 y1 axis
    set key [list $side [$layer getName]]
    set side_windows [expr {[dict exists $windows $key] ? [dict get $windows $key] : {}}]
    if {$axis eq "y"} {
      foreach span [open_spans $y0 $y1 $side_windows] {
        odb::dbObstruction_create $block $layer $x0 [lindex $span 0] $x1 [lindex $span 1]
        incr obstruction_count
      }
    } else {
      foreach span [open_spans $x0 $x1 $side_windows] {
        odb::dbObstruction_create $block $layer [lindex $span 0] $y0 [lindex $span 1] $y1
        incr obstruction_count
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
puts [format "EDGE KEEPOUT: strip depth west %.3f, east %.3f, south %.3f, north %.3f um" \
  [expr {double($ring_x0 - $die_x0) / $dbu}] [expr {double($die_x1 - $ring_x1) / $dbu}] \
  [expr {double($ring_y0 - $die_y0) / $dbu}] [expr {double($die_y1 - $ring_y1) / $dbu}]]
puts "EDGE KEEPOUT: $obstruction_count obstructions on [llength $layers] layers, $pin_count pin windows"
