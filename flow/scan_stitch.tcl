set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {int(40 * $dbu)}]

# Returns the clock port that reaches a register's clock pin, through
# buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# SCAN FLOPS BY CLOCK
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    utl::error FLW 921 "[$inst getName] is a falling-edge scan flop, which needs a lockup latch"
  }
  set root [clock_root $clock_pin]
  if {![dict exists $flops $root]} {
    utl::error FLW 922 "[$inst getName] is clocked from '$root', not clk or ring_clk"
  }
  set bounds [$inst getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  dict lappend flops $root [list $inst $x $y]
}

# ORDER BY LOCATION
# The scan ports stand together at the middle of the south edge, so each
# chain of clk is a loop of its own from there and back: the flops are
# taken in order of their bearing from the middle of the south edge, west
# to east, and cut into chains of equal count, each a wedge of the block.
# A chain runs out through the western half of its wedge and back through
# the eastern half, in bands of 40 um of distance from that point,
# alternating direction in each band, so that it starts and ends near its
# own ports.
set ::apex_x $middle_x
set ::apex_y [$die yMin]

proc bearing {entry} {
  lassign $entry inst x y
  return [expr {atan2($y - $::apex_y, $x - $::apex_x)}]
}

proc distance_band {entry band} {
  lassign $entry inst x y
  return [expr {int(hypot($x - $::apex_x, $y - $::apex_y) / $band)}]
}

# Orders the entries of one half wedge along bands of distance, outward
# or back, alternating the direction of bearing in each band.
proc band_order {entries band outward} {
  set keyed {}
  foreach entry $entries {
    set row [distance_band $entry $band]
    set angle [bearing $entry]
    set step [expr {$row % 2 ? -$angle : $angle}]
    lappend keyed [list [expr {$outward ? $row : -$row}] $step [lindex $entry 0]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Cuts the entries, west to east by bearing, into the given number of
# wedges whose counts differ by one at most, and orders each as a loop.
proc wedge_chains {entries count band} {
  set keyed [lmap entry $entries { list [bearing $entry] $entry }]
  set keyed [lsort -real -decreasing -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  set first 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count)}]
    set wedge [lmap entry [lrange $keyed $first [expr {$first + $length - 1}]] { lindex $entry 1 }]
    incr first $length
    set half [expr {($length + 1) / 2}]
    set out [band_order [lrange $wedge 0 [expr {$half - 1}]] $band 1]
    set back [band_order [lrange $wedge $half end] $band 0]
    lappend chains [concat $out $back]
  }
  return $chains
}

# The ring_clk chain keeps its path through the whole block: up the west
# half in bands of 40 um and back down the east half.
proc path_key {entry middle_x band} {
  lassign $entry inst x y
  set half [expr {$x >= $middle_x}]
  set row [expr {$half ? -($y / $band) : $y / $band}]
  set step [expr {$row % 2 ? -$x : $x}]
  return [list $half $row $step]
}

proc path_order {entries middle_x band} {
  set keyed [lmap entry $entries { list {*}[path_key $entry $middle_x $band] [lindex $entry 0] }]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 3 }]
}

# A chain never ends on the first stage of a synchronizer, so such a flop
# trades places with the one before it.
proc end_chain {chain} {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [regexp {\.stage1\$} [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

set chains [lmap chain [wedge_chains [dict get $flops clk] $::env(SCAN_CORE_CHAINS) $band] { end_chain $chain }]
lappend chains [end_chain [path_order [dict get $flops ring_clk] $middle_x $band]]

# STITCH
# scan_in feeds the first flop and each flop's output the next one's scan
# data. scan_out leaves its tie-off, which is then removed as dead logic,
# for the last flop's output.
set index 0
foreach chain $chains {
  set input [$block findBTerm [format {scan_in[%d]} $index]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [format {scan_in[%d]} $index]]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $net
    }
  }

  set output [$block findBTerm [format {scan_out[%d]} $index]]
  $output disconnect
  $output connect $net
  puts "Scan: chain $index has [llength $chain] flops"
  incr index
}
eliminate_dead_logic
