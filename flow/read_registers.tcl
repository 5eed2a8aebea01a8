# The hook is sourced inside a procedure, and the procedures below share
# these.
global dbu row_segments row_orients row_bottoms taken site_width row_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS
# Row segments by their bottom edge, with the spans that taps and cells
# placed so far already take.
set site_width 0
set row_height 0
set row_segments {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $row_segments]]

set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {y x0 x1} {
  set inside 0
  foreach segment [dict get $::row_segments $y] {
    lassign $segment low high
    if {$x0 >= $low && $x1 <= $high} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span low high
      if {$x0 < $high && $x1 > $low} {
        return 0
      }
    }
  }
  return 1
}

# Puts inst on the free site nearest to (x, y), searching rows outwards and
# sites along each row outwards, and holds it there for global placement.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set by_distance {}
  foreach bottom $::row_bottoms {
    lappend by_distance [list [expr {abs($bottom + $::row_height / 2 - $y)}] $bottom]
  }
  set best {}
  set best_cost 0
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry row_distance bottom
    if {$best ne {} && $row_distance >= $best_cost} {
      break
    }
    set start [expr {round(($x - $width / 2.0) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      set cost [expr {$row_distance + $step * $::site_width}]
      if {$best ne {} && $cost >= $best_cost} {
        break
      }
      set found 0
      foreach x0 [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
        if {[span_free $bottom $x0 [expr {$x0 + $width}]]} {
          set best [list $x0 $bottom]
          set best_cost $cost
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 911 "No free site for [$inst getName]"
  }
  lassign $best x0 bottom
  dict lappend ::taken $bottom [list $x0 [expr {$x0 + $width}]]
  $inst setOrient [dict get $::row_orients $bottom]
  $inst setLocation $x0 $bottom
  $inst setPlacementStatus FIRM
  odb::dbIntProperty_create $inst held_at_pin 1
  return [expr {abs($x0 + $width / 2.0 - $x) + abs($bottom + $::row_height / 2.0 - $y)}]
}

proc is_register {inst} {
  return [string match "sky130_fd_sc_hd__*df*" [[$inst getMaster] getName]]
}

# READ-CAPTURE REGISTERS
# SRAM read data is valid only after the falling edge, so it has half a
# cycle to its register. Each register that takes a macro's read data
# stands in the space that the pin faces, just outside the halo, before
# anything else is placed. Address, control and write-data registers stay
# free: held at their pins too, they made every bank bus gather from the
# macro edges and raised global routing's overflow by 77% (run data-flow).
lassign $::env(MACRO_HALO) halo_x halo_y
set reach [expr {$halo_x + 3.0}]
set placed_count 0
set worst 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_register [$load getInst]]} {
        lappend registers [$load getInst]
      }
    }

    # Outward from the macro edge nearest to the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set to_west [expr {$pin_x - [$box xMin]}]
    set to_east [expr {[$box xMax] - $pin_x}]
    set to_south [expr {$pin_y - [$box yMin]}]
    set to_north [expr {[$box yMax] - $pin_y}]
    set nearest [lindex [lsort -real [list $to_west $to_east $to_south $to_north]] 0]
    set x $pin_x
    set y $pin_y
    set step [expr {round($reach * $dbu)}]
    if {$nearest == $to_west} {
      set x [expr {[$box xMin] - $step}]
    } elseif {$nearest == $to_east} {
      set x [expr {[$box xMax] + $step}]
    } elseif {$nearest == $to_south} {
      set y [expr {[$box yMin] - $step}]
    } else {
      set y [expr {[$box yMax] + $step}]
    }
    foreach register $registers {
      if {[$register getPlacementStatus] eq "FIRM"} {
        continue
      }
      set distance [expr {double([place_near $register $x $y]) / $dbu}]
      incr placed_count
      if {$distance > $worst} {
        set worst $distance
      }
    }
  }
}
if {$placed_count == 0} {
  utl::error FLW 912 "No SRAM read-capture register found"
}
puts [format "SRAM read registers: %d placed at their pins, farthest %.1f um from its target" $placed_count $worst]
