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
source $::env(CUT_RESISTANCE_TCL)
set_max_transition $::env(ROUTE_MAX_TRANSITION) [current_design]
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTE_RCX_RULES) -exact] \
  -route_args [list -output_drc $report]
route_again $report
