read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# The database as routed, for the check that only met5 and the supply pins
# change here
write_def $::env(START_DEF)

set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Straps on met5 that cross the whole core, with their net
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "SUPPLY PINS: net $net_name has no port"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met5 || [$shape getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[$shape xMin] > [$core xMin] || [$shape xMax] < [$core xMax]} {
        error "SUPPLY PINS: $net_name strap at y [um [$shape yMin]] does not cross the core"
      }
      lappend straps [list $swire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $shape]
    }
  }
  if {[llength $straps] == 0} {
    error "SUPPLY PINS: net $net_name has no met5 strap"
  }

  # The ring's shapes stop being pins. VSS lies inside VDD on both ring
  # layers, so the chip could reach only the VDD ring from outside.
  set old_pins [llength [$bterm getBPins]]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # Each strap is drawn again from die edge to die edge, as one shape, and
  # each end is a pin. The straps ended at the ring's outer edge, 1.34 um
  # inside the die. No via is added, because each strap already meets its
  # own net's met4 ring side through via4, and no signal runs on met5.
  set pins 0
  foreach strap $straps {
    lassign $strap swire x1 y1 x2 y2 shape
    if {$x1 > [$die xMin] || $x2 < [$die xMax]} {
      odb::dbSBox_create $swire $met5 [$die xMin] $y1 [$die xMax] $y2 STRIPE
      odb::dbSBox_destroy $shape
      incr added
    }
    foreach {px1 px2} [list [$die xMin] [$core xMin] [$core xMax] [$die xMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 $px1 $y1 $px2 $y2
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  set first [lindex $straps 0]
  puts "SUPPLY PINS: $net_name [llength $straps] straps, $pins pins at the die edge in place of $old_pins ring pins, first strap at y [um [lindex $first 2]] to [um [lindex $first 4]]"
}
puts "SUPPLY PINS: $added met5 straps redrawn from die edge to die edge, in place of ring edge to ring edge"

# Both nets stay in one piece, fed from their new pins
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $::env(PINS_DB)
puts "SUPPLY PINS DONE"
