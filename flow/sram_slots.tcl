# Returns a dict from {unit side} to each SRAM instance, found by its master
# and named by the unit and buffer in its path: buffer A and list memory 0
# stand west, buffer B and list memory 1 east.
proc sram_slots {} {
  set slots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_bank[0-3])\.u_sram_([ab])\.} $name -> unit buffer]} {
      set side [expr {$buffer eq "a" ? "west" : "east"}]
    } elseif {[regexp {^(u_lists)\.(?:u_sram|g_memory\[)([01])} $name -> unit index]} {
      set side [expr {$index == 0 ? "west" : "east"}]
    } else {
      utl::error FLW 904 "SRAM $name belongs to no planned row"
    }
    dict set slots [list $unit $side] $inst
  }
  if {[dict size $slots] != 10} {
    utl::error FLW 901 "Expected 10 SRAMs in their planned places, found [dict size $slots]"
  }
  return $slots
}
