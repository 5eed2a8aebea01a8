# Returns the number of violations in a report of the router.
proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# The router rests once two starts in a row leave as many violations, and
# goes on from its wires only with a new seed. Up to three seeds are tried
# while violations remain.
proc route_again {report} {
  foreach seed {3 5 7} {
    set count [violation_count $report]
    puts "Route: $count violations"
    if {$count == 0} {
      return
    }
    detailed_route -or_seed $seed -droute_end_iter 64 -verbose 1 -output_drc $report
  }
}

# CELLS BARRED
# The stages up to global routing bar the platform's cells that must not
# be placed (probe cells, low-power cells); detailed routing does not, and
# the repairs below would otherwise use them.
set_dont_use $::env(DONT_USE_CELLS)

# NEW STARTS
set report $::env(REPORTS_DIR)/5_route_drc.rpt
route_again $report

# CLOCK DRIVERS
# Nets of the clock tree route longer than the tree builder estimates, most
# round the crowded north, where an inv_4 of a row clock drove 509 um of wire
# to 0.81 ns at its loads, and a leaf to 183 ps at register clock pins at the
# typical corner, over sign-off's 150 ps. Each driver whose register clock
# pins read over ROUTE_LEAF_SLEW, or whose other loads read over
# ROUTE_CLOCK_SLEW, at the slow corner on the extracted wires takes the
# smallest larger size of its kind that the excess asks for. Only the
# resized drivers are legalized, and only their nets are routed again.
source $::env(CUT_RESISTANCE_TCL)
set block [ord::get_db_block]
# Where ROUTE_CLOCK_REROUTE is 1, a net whose driver has no larger size
# loses its wires and is routed again instead. On the 80 MHz grade a leaf
# of the state array's row 21, driven by an inv_16, took a detour of about
# 2,000 um round the bank 0 SRAM to one register 195 um away, whose clock
# pin read 0.70 ns at the slow corner and 512 ps at the typical one; routed
# again alone it took 396 um.
set reroute_clocks [expr {[info exists ::env(ROUTE_CLOCK_REROUTE)] && $::env(ROUTE_CLOCK_REROUTE)}]
foreach round {1 2} {
  extract_parasitics -for_timing -ext_model_file $::env(ROUTE_RCX_RULES) -exact
  set resized {}
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set excess 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      set target [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $::env(ROUTE_LEAF_SLEW) : $::env(ROUTE_CLOCK_SLEW)}]
      set excess [expr {max($excess, $slew / $target)}]
    }
    if {$driver eq "" || $excess <= 1.0
        || ![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:inv|buf))_(\d+)$} [[$driver getMaster] getName] - kind size]} {
      continue
    }
    set needed [expr {$size * $excess}]
    set sizes {}
    foreach cell [get_lib_cells ${kind}_*] {
      if {[regexp "^${kind}_(\\d+)\$" [get_name $cell] - other] && $other > $size} {
        lappend sizes $other
      }
    }
    set choice ""
    foreach other [lsort -integer $sizes] {
      set choice ${kind}_$other
      if {$other >= $needed} {
        break
      }
    }
    if {$choice ne ""} {
      puts [format "Route: %s (%s) drives %s to %.2f times its aim, now %s" [$driver getName] [[$driver getMaster] getName] [$net getName] $excess $choice]
      lappend resized $driver $choice
    } elseif {$reroute_clocks} {
      puts [format "Route: %s drives %s to %.2f times its aim at its largest size; the net is routed again" \
        [$driver getName] [$net getName] $excess]
      lappend rerouted $net
    }
  }
  puts "Route: round $round: [expr {[llength $resized] / 2}] clock drivers resized, [llength $rerouted] clock nets routed again"
  if {![llength $resized] && ![llength $rerouted]} {
    break
  }
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set changed $rerouted
  foreach {inst cell} $resized {
    replace_cell [$inst getName] $cell
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend changed [$iterm getNet]
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
  route_again $report
}

# TIE CELLS
# Every tie cell and its nets are held through the repair below. Left free,
# it gives SRAM pins on tie nets new ties of their own, and the tie behind
# each keeps only its antenna diode.
set tie_cells 0
foreach inst [[ord::get_db_block] getInsts] {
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
puts "Route: tie cells and their nets held: $tie_cells cells"

# TIMING ON THE ROUTED WIRES
# Setup and hold at both corners on extracted parasitics, with the hold
# margin of the earlier repairs; each round is routed and kept only if it
# gains. The vias get the kit's resistance, and transitions are held to
# ROUTE_MAX_TRANSITION: on long routed nets sign-off's extraction reads up
# to a fifth more than this one. Every net is priced exactly (-exact), as
# sign-off's extraction does. With the default selective pricing two
# nand4_1 gates of the group finder read under 1.0 ns here and 1.14 and
# 1.17 ns in sign-off, and the production ECO, which may not resize a base
# cell, could not mend them.
set_max_transition $::env(ROUTE_MAX_TRANSITION) [current_design]
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX_RULES) -exact] \
  -route_args [list -output_drc $report]
route_again $report
