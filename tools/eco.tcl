# PRODUCTION ECO
# Hold buffers for 60 ps of hold uncertainty and repair of every net over
# the production transition limit, on the routed base database. The clock
# trees and the cells already placed stay where they are, and the repair on
# the routed wires routes each round incrementally.

# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# PRODUCTION CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(CUT_RESISTANCE_TCL)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# START STATE
# Masters and connections of the cells, for the count at the end. Macros
# and cells without a signal pin (fillers, taps, decaps) are not counted.
proc counted_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc connected {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

array set start_master {}
array set start_connected {}
foreach inst [$block getInsts] {
  if {[counted_cell $inst]} {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_connected([$inst getName]) [connected $inst]
  }
}

# FROZEN CLOCK TREES
# Every clock net and every cell that drives one keep their place, size and
# wires.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr clock_cells
    }
  }
}
puts "ECO: clock-tree cells and nets held: $clock_cells drivers"

# PLACEMENT
# Fillers make room for the new cells. Every other cell is locked, so that
# legalization moves only the cells that the ECO adds or resizes.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR ON THE ROUTED WIRES
# Transitions are held to ECO_MAX_TRANSITION in this extraction, since
# sign-off's reads up to a fifth more on long routed nets.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -skip_layers \
  -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)] \
  -route_args [list -output_drc $::env(ECO_DRC_REPORT)]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# FILLERS AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CELLS TOUCHED
# Antenna diodes are counted, and also given apart, since sign-off's count
# leaves them out. A start cell whose every signal pin lost its net (a tie
# cell whose loads went to new ties) stays placed but is listed by name.
set added 0
set diodes 0
set resized 0
set unconnected {}
array set seen {}
foreach inst [$block getInsts] {
  if {![counted_cell $inst]} {
    continue
  }
  set name [$inst getName]
  set seen($name) 1
  if {![info exists start_master($name)]} {
    incr added
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    }
    continue
  }
  if {$start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$start_connected($name) && ![connected $inst]} {
    lappend unconnected $name
  }
}
set removed 0
foreach name [array names start_master] {
  if {![info exists seen($name)]} {
    incr removed
  }
}
set start_count [array size start_master]
set touched [expr {$added + $resized}]
puts [format "ECO: %d cells at the start (no fillers, taps, decaps or macros); added %d (%d antenna diodes), resized %d, removed %d, left unconnected %d" \
  $start_count $added $diodes $resized $removed [llength $unconnected]]
foreach name [lsort $unconnected] {
  puts "ECO: left unconnected: $name"
}
puts [format "ECO: touched %d cells, %.2f%% of the start" $touched [expr {100.0 * $touched / $start_count}]]

write_db $::env(ECO_OUT_DB)
