set started [clock milliseconds]
set_thread_count $::env(METAL_THREADS)
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]

proc fail {message} {
  error "METAL CHANGE: $message"
}

# CHANGE FILE
# One operation a line, in order: "disconnect INSTANCE PIN", "connect
# INSTANCE PIN NET" or "reroute NET"; a hash starts a comment. A net that
# does not exist yet is made by the first connect that names it. reroute
# routes an unchanged net again, for a pin that its wires shut in.
set changed [dict create]
set lost [dict create]
set instances [dict create]
set held_flags {}
set operations 0
set stream [open $::env(METAL_CHANGE)]
set line_number 0
foreach line [split [read $stream] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 0} {
    continue
  }
  lassign $words operation inst_name pin_name net_name
  set sizes {disconnect 3 connect 4 reroute 2}
  if {![dict exists $sizes $operation] || [llength $words] != [dict get $sizes $operation]} {
    fail "line $line_number: cannot read '$line'"
  }
  if {$operation eq "reroute"} {
    set net [$block findNet $inst_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      fail "line $line_number: no signal net $inst_name"
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_flags $net
    }
    dict set changed $inst_name $net
    dict set lost $inst_name 1
    incr operations
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "line $line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "line $line_number: no pin $pin_name on $inst_name"
  }
  dict set instances $inst_name $inst

  # A dont_touch cell or net takes no new connection, so the flag is lifted
  # for the edit and set again at the end.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_flags $inst
  }
  set old_net [$iterm getNet]
  if {$operation eq "disconnect"} {
    if {$old_net eq "NULL"} {
      fail "line $line_number: $inst_name/$pin_name is not connected"
    }
    if {[$old_net isDoNotTouch]} {
      $old_net setDoNotTouch 0
      lappend held_flags $old_net
    }
    dict set changed [$old_net getName] $old_net
    dict set lost [$old_net getName] 1
    $iterm disconnect
  } else {
    if {$old_net ne "NULL"} {
      fail "line $line_number: $inst_name/$pin_name is still on [$old_net getName]"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      puts "METAL CHANGE: new net $net_name"
    }
    if {[$net isSpecial]} {
      fail "line $line_number: $net_name is a supply net"
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_flags $net
    }
    dict set changed $net_name $net
    $iterm connect $net
  }
  incr operations
}
close $stream
foreach object $held_flags {
  $object setDoNotTouch 1
}

# CHECKS
# Every net that the change touches keeps one driver and at least one load,
# and every input of a touched cell is connected. A net left with its
# driver alone loses its wires, and one left with no pin is removed.
set idle {}
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset changed $name
    puts "METAL CHANGE: net $name removed"
  } elseif {$drivers == 1 && $loads == 0} {
    lappend idle $name
    puts "METAL CHANGE: net $name keeps its driver alone"
  } elseif {$drivers != 1} {
    fail "net $name has $drivers drivers and $loads loads"
  }
}
dict for {name inst} $instances {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "input [$iterm getName] is left open"
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
dict for {name inst} $instances {
  lassign [$inst getLocation] x y
  puts [format "METAL CHANGE: cell %s (%s) at (%.2f, %.2f)" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "METAL CHANGE: $operations operations on [dict size $instances] cells, [dict size $changed] nets changed"

# HELD NETS
# The router moves wires of nets that it was not asked to route, clock
# trunks too, whatever their wire type or dont_touch. Every net but the
# changed ones is therefore made special for the routing, with a copy of
# its wires as special shapes, which the router keeps as they are. The
# routed wires are detached meanwhile and attached again afterwards.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set swire NULL
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
  }
  $net setSpecial
  lappend held [list $net $wire $swire]
}

# A net that lost a pin is routed again from nothing, since its old wires
# still reach that pin. A net that only gained pins keeps its wires and the
# router adds the new branches: routed again whole, such a net found no
# way back to its old pins at one crowded cell of the group finder's
# control (run metal-change).
dict for {name net} $changed {
  if {[$net getWire] ne "NULL" && [dict exists $lost $name]} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "METAL CHANGE: [llength $held] nets held"

# ROUTING OF THE CHANGED NETS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_[string toupper $layer])
}
global_route -allow_congestion -verbose

proc violation_count {report} {
  if {![file exists $report]} {
    fail "the router wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

set report $::env(METAL_DRC_REPORT)
detailed_route -output_drc $report -verbose 1
foreach seed {3 5 7} {
  if {[violation_count $report] == 0} {
    break
  }
  detailed_route -or_seed $seed -droute_end_iter 64 -verbose 1 -output_drc $report
}
set violations [violation_count $report]
set antenna_nets [check_antennas -report_file $report.antenna]

# RESTORE
# No held net may have gained a wire, and every changed net must have one.
set gained 0
foreach entry $held {
  lassign $entry net wire swire
  if {[$net getWire] ne "NULL"} {
    incr gained
    odb::dbWire_destroy [$net getWire]
  }
  if {$swire ne "NULL"} {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}
set unrouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {$name in $idle} {
    continue
  }
  set layers {}
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  puts [format "METAL CHANGE: net %s routed, %.1f um on %s" $name [expr {double($length) / $dbu}] \
    [expr {[llength $layers] ? [join $layers ", "] : "no layer"}]]
  if {$wire eq "NULL"} {
    incr unrouted
  }
}
puts "METAL CHANGE: $violations router violations, $antenna_nets nets with antenna violations, $gained held nets routed, $unrouted changed nets without wires"
if {$violations > 0 || $antenna_nets > 0 || $gained > 0 || $unrouted > 0} {
  fail "the routed change is not clean"
}

write_db $::env(METAL_OUT_DB)
puts [format "METAL CHANGE: %.1f s from reading the database to writing it" \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "METAL CHANGE DONE"
