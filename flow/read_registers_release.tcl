# READ-CAPTURE REGISTERS
# Held where the floorplan put them through global placement, then free
# for legalization and repair like every other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbIntProperty_find $inst held_at_pin] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "SRAM read registers: $released released after global placement"
