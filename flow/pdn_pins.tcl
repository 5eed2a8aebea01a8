set block [ord::get_db_block]

# SUPPLY PINS
# The chip joins the block at its ring, so the ring's shapes are the only
# supply pins; the straps that pdngen promoted lose theirs.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# GRID CHECK
# Every supply pin, the SRAMs' included, must reach the ring.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
