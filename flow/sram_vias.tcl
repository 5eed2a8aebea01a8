source [file join [file dirname [info script]] pdn_pins.tcl]

# SRAM BAR VIAS
# Each met5 strap crosses an SRAM supply bar with a single via4 cut, which
# the 80 MHz grade's current overloads. Each such via becomes a column of
# SRAM_VIA_CUTS cuts along the bar, whose met5 widens the strap over the
# bar alone. The column is moved along the bar, never past its ends, where
# a strap crosses near one.
set block [ord::get_db_block]
set cuts $::env(SRAM_VIA_CUTS)
set bars {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

set replaced 0
set kept 0
array set column_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getViaGenerateRule] getName] ne "M4M5_PR"} {
        continue
      }
      set params [$via getViaParams]
      if {[$params getNumCutRows] != 1 || [$params getNumCutCols] != 1} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set bar {}
      foreach candidate $bars {
        lassign $candidate x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set bar $candidate
          break
        }
      }
      if {$bar eq {}} {
        incr kept
        continue
      }
      lassign $bar x0 y0 x1 y1

      # One via definition for each column: the bar's width, and the cut
      # pitch and enclosures of the single cut.
      set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
      set half [expr {($cuts * $pitch - [$params getYCutSpacing]) / 2 + [$params getYBottomEnclosure]}]
      set name "[$via getName]_column$cuts"
      if {![info exists column_vias($name)]} {
        set column [odb::dbVia_create $block $name]
        $column setViaGenerateRule [$via getViaGenerateRule]
        $params setNumCutRows $cuts
        $params setXTopEnclosure [$params getXBottomEnclosure]
        $params setYTopEnclosure [$params getYBottomEnclosure]
        $column setViaParams $params
        set column_vias($name) $column
      }
      set column_y [expr {min(max($y, $y0 + $half), $y1 - $half)}]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $column_vias($name) $x $column_y $type
      incr replaced
    }
  }
}
puts "SRAM BAR VIAS: $replaced columns of $cuts cuts, $kept other met4-met5 vias of one cut"
if {$replaced == 0} {
  error "no SRAM bar via found"
}
