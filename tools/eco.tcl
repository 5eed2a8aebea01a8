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

# A cell serves a pin when one of its signal nets reaches a port or a pin
# of another cell that is not an antenna diode.
proc serves_pin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getId] != [$inst getId] && [[$other_inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        return 1
      }
    }
  }
  return 0
}

array set start_master {}
array set start_serves {}
foreach inst [$block getInsts] {
  if {[counted_cell $inst]} {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_serves([$inst getName]) [serves_pin $inst]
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

# TIE CELLS
# Every tie cell and its nets are held too. Left free, the repair gives SRAM
# pins on tie nets new ties of their own, round after round, and the locked
# tie behind each keeps no load or its antenna diode alone.
set tie_cells 0
foreach inst [$block getInsts] {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  if {$outputs == 0 || $inputs > 0} {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
  incr tie_cells
}
puts "ECO: tie cells and their nets held: $tie_cells cells"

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
# sign-off's reads up to a fifth more on long routed nets. Every net is
# priced exactly (-exact), as sign-off's extraction does: with the default
# selective pricing, which reads most nets quickly, sign-off found 16 pins
# at 1.00 to 1.07 ns that this repair had read under 0.9 ns.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -skip_layers \
  -extract_args [list -ext_model_file $::env(ECO_RCX_RULES) -exact] \
  -route_args [list -output_drc $::env(ECO_DRC_REPORT)]

# LAST PINS OVER THE LIMIT
# The repair above reads transitions by this tool's extraction, which read
# 3 to 16% less than sign-off's on some nets: on one, a buf_2 driving
# 500 um along the east core edge beside the ring, 0.9 ns here and 1.05 ns
# in sign-off. The open-source timer, given the layout as DEF, extracts and
# times it as sign-off does (it read the same 1.046 ns there) and lists the
# pins over the production limit. Each net whose driver is over the limit
# gets a buf_8 beside the driver, which then drives all its loads, and only
# the nets touched are routed again. A net that such a buffer already drives is not
# buffered again; up to three passes are made.
proc pins_over_limit {report} {
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  close $stream
  set unique {}
  foreach pin $pins {
    if {$pin ni $unique} {
      lappend unique $pin
    }
  }
  return $unique
}

proc open_slew_report {work} {
  set block [ord::get_db_block]
  write_def $work/eco.def
  set script [open $work/slew.tcl w]
  puts $script "foreach lef {$::env(ECO_LEFS)} { read_lef \$lef }"
  puts $script "read_def $work/eco.def"
  puts $script "foreach lib {$::env(SLOW_LIB_FILES)} { read_liberty \$lib }"
  puts $script "set ::clock_tree_built 1"
  puts $script "foreach sdc {$::env(ECO_SDC)} { read_sdc \$sdc }"
  puts $script "set_propagated_clock \[all_clocks\]"
  puts $script "source $::env(CUT_RESISTANCE_TCL)"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)"
  puts $script "write_spef $work/eco.spef"
  puts $script "read_spef $work/eco.spef"
  puts $script "report_check_types -max_slew -violators -digits 4 > $work/slew.rpt"
  close $script
  file delete $work/eco.spef $work/slew.rpt
  exec openroad -exit -no_init -threads 8 $work/slew.tcl > $work/slew.log 2>@1
  if {![file exists $work/eco.spef] || ![file exists $work/slew.rpt]} {
    error "ECO: the open-source timer wrote no extraction or no slew report (see $work/slew.log)"
  }
  return $work/slew.rpt
}

set work $::env(ECO_DRC_REPORT).open
file mkdir $work
set dbu [$block getDbUnitsPerMicron]
foreach pass {1 2 3} {
  set pins [pins_over_limit [open_slew_report $work]]
  set nets {}
  set ports {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
        dict set ports [[$bterm getNet] getName] $bterm
      }
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          dict set ports [$net getName] $bterm
        }
      }
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [[$driver getMaster] getType] ne "BLOCK" && ![string match eco_slew* [$driver getName]]} {
        set entry [expr {[dict exists $nets [$net getName]] ? [dict get $nets [$net getName]] : [dict create driver $other loads {}]}]
        if {[$iterm isOutputSignal]} {
          dict set entry weak 1
        } else {
          dict lappend entry loads $iterm
        }
        dict set nets [$net getName] $entry
      }
    }
  }
  set weak [llength [lmap {name entry} $nets { if {[dict exists $entry weak]} { set name } else { continue } }]]
  puts "ECO: pass $pass: [llength $pins] pins over the limit by the open-source timer, on [dict size $nets] nets, $weak with the driver over, [dict size $ports] behind an input pin"
  if {[dict size $nets] == 0 && [dict size $ports] == 0} {
    break
  }
  global_route -start_incremental
  set changed {}

  # An input pin's net whose cells stand far from the pin is driven by the
  # constraints' driving cell over all that wire. It gets a buf_8 at the
  # pin, legalized to the nearest free site inside the core.
  dict for {name bterm} $ports {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] \
      -location [list $x $y] -buffer_name eco_slew -net_name eco_slew]
    puts "ECO: buf_8 at pin [$bterm getName] on $name"
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend changed [$iterm getNet]
      }
    }
  }
  dict for {name entry} $nets {
    # Only a driver that is over the limit itself, too weak for its net,
    # gets the buffer, beside it. A net with only loads over the limit has
    # too long a wire: a buffer beside its driver, or halfway to the loads
    # and legalized to the nearest free site, made such nets worse (run
    # read-registers), so it is left and listed.
    set driver [dict get $entry driver]
    # A net with only loads over the limit sheds every load but the worst
    # one to a buf_8 beside its driver, so that the driver keeps only the
    # wire to that load. A net with a single load is left and listed.
    if {![dict exists $entry weak]} {
      set worst [[lindex [dict get $entry loads] 0] getName]
      set others {}
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getName] ne $worst
            && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
          lappend others [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] [$iterm getName]]]
        }
      }
      if {[llength $others] == 0} {
        puts "ECO: left, only loads over the limit: $name"
        continue
      }
      lassign [$driver getAvgXY] - x y
      set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $others \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slew -net_name eco_slew]
      puts "ECO: buf_8 beside [[$driver getInst] getName] takes [llength $others] other loads of $name"
      lappend changed [$block findNet $name]
      foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend changed [$iterm getNet]
        }
      }
      continue
    }
    lassign [$driver getAvgXY] - x y
    set place beside
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_slew -net_name eco_slew]
    puts "ECO: buf_8 $place [[$driver getInst] getName] on $name"
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend changed [$iterm getNet]
      }
    }
  }
  detailed_placement
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
}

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
# leaves them out. A new cell that serves no pin, or a start cell that no
# longer does, is listed by name. Sign-off counts a start cell with no
# connected signal pin as removed, although it stays placed.
set added 0
set diodes 0
set resized 0
set idle {}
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
    if {![serves_pin $inst]} {
      lappend idle $name
    }
    continue
  }
  if {$start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$start_serves($name) && ![serves_pin $inst]} {
    lappend idle $name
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
puts [format "ECO: %d cells at the start (no fillers, taps, decaps or macros); added %d (%d antenna diodes), resized %d, removed %d, serving no pin %d" \
  $start_count $added $diodes $resized $removed [llength $idle]]
foreach name [lsort $idle] {
  puts "ECO: serving no pin: $name"
}
puts [format "ECO: touched %d cells, %.2f%% of the start" $touched [expr {100.0 * $touched / $start_count}]]

write_db $::env(ECO_OUT_DB)
