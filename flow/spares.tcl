# SPARE CELLS
# Clusters of spare gates for metal-only changes, placed where the logic
# stands once global placement has spread it. Each cluster is fixed at legal
# sites before repair and legalization, so that every later stage places and
# routes round it, and its cells are marked dont_touch, so that no repair
# resizes, moves or removes them. Every input is tied low through the
# cluster's own tie cell and every output is left open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set bin [expr {10 * $dbu}]

# CLUSTER MIX
# Kind, master and count, the widest first so that a cluster packs tightly.
# The tie cell stands between two small gates, a site apart from each: a
# conb_1 abutting some cells breaks npc.2, and a gap of one site holds no
# other cell. Where the logic is crowded a cluster holds one cell of each
# kind at the smallest drive, 86.3 um2 in place of 123.9 um2.
set full_mix {
  dff   sky130_fd_sc_hd__sdfrtp_1 1
  xor   sky130_fd_sc_hd__xor2_2   1
  aoi   sky130_fd_sc_hd__a22oi_2  1
  mux   sky130_fd_sc_hd__mux2_2   1
  oai   sky130_fd_sc_hd__o21ai_2  1
  nand2 sky130_fd_sc_hd__nand2_2  2
  nor2  sky130_fd_sc_hd__nor2_2   2
  buf   sky130_fd_sc_hd__buf_4    1
}
set full_tie {inv_0 sky130_fd_sc_hd__inv_2 tie_0 sky130_fd_sc_hd__conb_1 inv_1 sky130_fd_sc_hd__inv_2}
set small_mix {
  dff   sky130_fd_sc_hd__sdfrtp_1 1
  mux   sky130_fd_sc_hd__mux2_1   1
  xor   sky130_fd_sc_hd__xor2_1   1
  aoi   sky130_fd_sc_hd__a22oi_1  1
  buf   sky130_fd_sc_hd__buf_4    1
  oai   sky130_fd_sc_hd__o21ai_1  1
  nor2  sky130_fd_sc_hd__nor2_1   1
}
set small_tie {inv_0 sky130_fd_sc_hd__inv_1 tie_0 sky130_fd_sc_hd__conb_1 nand2_0 sky130_fd_sc_hd__nand2_1}

# LOGIC BY BIN
# Cell area in bins of 10 um, from the global placement. Cells that the
# placer left over a macro, in bins without rows, are left out of the
# weights, since legalization takes them to the rows at its edge.
array set row_bin {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set iy [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
  for {set ix [expr {[$box xMin] / $bin}]} {$ix <= ([$box xMax] - 1) / $bin} {incr ix} {
    set span [expr {min(($ix + 1) * $bin, [$box xMax]) - max($ix * $bin, [$box xMin])}]
    set area [expr {double($span) * [$box dy]}]
    set row_bin($ix,$iy) [expr {[info exists row_bin($ix,$iy)] ? $row_bin($ix,$iy) + $area : $area}]
  }
}
array set logic {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {![info exists row_bin($key)]} {
    continue
  }
  if {[info exists logic($key)]} {
    set logic($key) [expr {$logic($key) + $area}]
  } else {
    set logic($key) $area
  }
}
# Every bin with rows is to be covered, since repair and later changes put
# cells where global placement left none, at the pins and on long nets.
# Empty bins weigh almost nothing in the quantiles.
set bins {}
foreach key [lsort -dictionary [array names row_bin]] {
  lassign [split $key ,] ix iy
  set area [expr {[info exists logic($key)] ? $logic($key) : 1.0}]
  lappend bins [expr {$ix * $bin + $bin / 2}] [expr {$iy * $bin + $bin / 2}] $area
}

# Distance from each bin to its nearest centre, and the farthest bin.
proc spare_farthest {bins centres} {
  set worst -1
  set worst_at {}
  foreach {x y area} $bins {
    set near Inf
    foreach {cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $near} {
        set near $distance
      }
    }
    if {$near > $worst} {
      set worst $near
      set worst_at [list $x $y]
    }
  }
  return [list $worst {*}$worst_at]
}

# CLUSTER CENTRES
# The logic's regions in turn: the central channel, the channels between the
# macro rows and the north and south strips, each arm of these on its own.
# Where a region still holds logic beyond the reach of every centre so far,
# its clusters stand on the middle line of that logic, as many as a greedy
# cover along it needs, at the quantiles of its cell area if those cover it
# too. Centres are added at the farthest bin until the reach holds.
proc spare_near {x y centres} {
  set near Inf
  foreach {cx cy} $centres {
    set near [expr {min($near, abs($x - $cx) + abs($y - $cy))}]
  }
  return $near
}

proc spare_region {bins centres reach box axis} {
  lassign $box x0 y0 x1 y1
  set open {}
  foreach {x y area} $bins {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && [spare_near $x $y $centres] > $reach} {
      if {$axis eq "x"} {
        lappend open [list $x $y $area]
      } else {
        lappend open [list $y $x $area]
      }
    }
  }
  if {![llength $open]} {
    return {}
  }
  set across [lmap item $open {lindex $item 1}]
  set low [tcl::mathfunc::min {*}$across]
  set high [tcl::mathfunc::max {*}$across]
  set middle [expr {($low + $high) / 2}]
  set step [expr {$reach - ($high - $low) / 2}]
  set open [lsort -integer -index 0 $open]

  # Greedy cover along the middle line
  set greedy {}
  set left $open
  set last [lindex $open end 0]
  while {[llength $left]} {
    lappend greedy [expr {min([lindex $left 0 0] + $step, $last)}]
    set kept {}
    foreach item $left {
      lassign $item a c
      if {[spare_near_line $a $c $greedy $middle] > $reach} {
        lappend kept $item
      }
    }
    set left $kept
  }

  # Quantiles of the cell area, where they cover
  set total 0.0
  foreach item $open {
    set total [expr {$total + [lindex $item 2]}]
  }
  set count [llength $greedy]
  set quantiles {}
  set sum 0.0
  set next 0
  foreach item $open {
    set sum [expr {$sum + [lindex $item 2]}]
    while {$next < $count && $sum >= ($next + 0.5) / $count * $total} {
      lappend quantiles [lindex $item 0]
      incr next
    }
  }
  set covered 1
  foreach item $open {
    lassign $item a c
    if {[spare_near_line $a $c $quantiles $middle] > $reach} {
      set covered 0
      break
    }
  }
  set chosen [expr {$covered && [llength $quantiles] == $count ? $quantiles : $greedy}]
  set result {}
  foreach along $chosen {
    if {$axis eq "x"} {
      lappend result $along $middle
    } else {
      lappend result $middle $along
    }
  }
  return $result
}

proc spare_near_line {a c positions middle} {
  set near Inf
  foreach along $positions {
    set near [expr {min($near, abs($a - $along) + abs($c - $middle))}]
  }
  return $near
}

source [file join [file dirname [info script]] sram_slots.tcl]
set slots [sram_slots]
set core [$block getCoreArea]
set central_x0 [[[dict get $slots {u_bank0 west}] getBBox] xMax]
set central_x1 [[[dict get $slots {u_bank0 east}] getBBox] xMin]
set macro_rows {}
foreach unit {u_bank3 u_bank2 u_bank1 u_lists u_bank0} {
  set box [[dict get $slots [list $unit west]] getBBox]
  lappend macro_rows [$box yMin] [$box yMax]
}
set regions [list [list $central_x0 [$core yMin] $central_x1 [$core yMax]] y]
set channel_y0 [$core yMin]
foreach {row_y0 row_y1} [concat $macro_rows [list [$core yMax] [$core yMax]]] {
  foreach {arm_x0 arm_x1} [list [$core xMin] $central_x0 $central_x1 [$core xMax]] {
    lappend regions [list $arm_x0 $channel_y0 $arm_x1 $row_y0] x
  }
  set channel_y0 $row_y1
}
set centres {}
foreach {box axis} $regions {
  lappend centres {*}[spare_region $bins $centres $reach $box $axis]
}
while {1} {
  lassign [spare_farthest $bins $centres] worst x y
  if {$worst <= $reach} {
    break
  }
  lappend centres $x $y
}

# North to south, then west to east, for readable cluster numbers.
set ordered {}
foreach {cx cy} $centres {
  lappend ordered [list $cx $cy]
}
set ordered [lsort -command {apply {{a b} {
  if {[lindex $a 1] != [lindex $b 1]} {
    return [expr {[lindex $a 1] > [lindex $b 1] ? -1 : 1}]
  }
  return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}}} $ordered]

# FREE SITES
# Each row's spans taken by fixed cells (taps, earlier clusters) and hard
# blockages. Placed cells are legalized round the clusters later.
set rows {}
array set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  lappend rows_at([$box yMin]) [llength $rows]
  lappend rows [dict create x0 [$box xMin] x1 [$box xMax] y0 [$box yMin] y1 [$box yMax] \
    origin $origin_x site [[$row getSite] getWidth] orient [$row getOrient] taken {}]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach index $rows_at([$box yMin]) {
    set row [lindex $rows $index]
    if {[dict get $row x0] < [$box xMax] && [dict get $row x1] > [$box xMin]} {
      dict lappend row taken [list [$box xMin] [$box xMax]]
      lset rows $index $row
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [[$blockage getBBox] getBox]
  set index 0
  foreach row $rows {
    if {[dict get $row y0] < [$box yMax] && [dict get $row y1] > [$box yMin]} {
      dict lappend row taken [list [$box xMin] [$box xMax]]
      lset rows $index $row
    }
    incr index
  }
}

# Left edge of the free span nearest the target in one row, or an empty
# list.
proc spare_slot {row target width} {
  set site [dict get $row site]
  set origin [dict get $row origin]
  set gap_start [dict get $row x0]
  set best {}
  set best_cost Inf
  foreach span [concat [lsort -integer -index 0 [dict get $row taken]] [list [list [dict get $row x1] [dict get $row x1]]]] {
    lassign $span taken_x0 taken_x1
    set low $gap_start
    set high [expr {$taken_x0 - $width}]
    set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
    set high [expr {$origin + (($high - $origin) / $site) * $site}]
    if {$high >= $low} {
      set x [expr {$origin + round(double($target - $width / 2 - $origin) / $site) * $site}]
      set x [expr {max($low, min($high, $x))}]
      set cost [expr {abs($x + $width / 2 - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $x
      }
    }
    set gap_start [expr {max($gap_start, $taken_x1)}]
  }
  return $best
}

# CROWDED PLACES
# The north region (the strip above bank 0 and the central channel beside
# it) is the block's most crowded, and every cluster there is small, as is
# any cluster whose 100 um window holds over SPARE_CROWDED of cell area at
# placement.
set bank0_box [[dict get $slots {u_bank0 west}] getBBox]
set north_boxes [list [list [$core xMin] [$bank0_box yMax] [$core xMax] [$core yMax]] \
  [list $central_x0 [$bank0_box yMin] $central_x1 [$bank0_box yMax]]]
proc spare_crowded {x y} {
  upvar north_boxes north_boxes logic logic row_bin row_bin bin bin block block
  foreach box $north_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  set cells 0.0
  set rows 0.0
  set ix [expr {$x / $bin}]
  set iy [expr {$y / $bin}]
  for {set i [expr {$ix - 5}]} {$i < $ix + 5} {incr i} {
    for {set j [expr {$iy - 5}]} {$j < $iy + 5} {incr j} {
      if {[info exists logic($i,$j)]} {
        set cells [expr {$cells + $logic($i,$j)}]
      }
      if {[info exists row_bin($i,$j)]} {
        set rows [expr {$rows + $row_bin($i,$j)}]
      }
    }
  }
  return [expr {$rows > 0 && $cells / $rows > $::env(SPARE_CROWDED)}]
}

# CLUSTERS
# Each piece of a cluster takes the free span nearest the centre in the rows
# within 30 um of it.
set small_clusters 0
set band [expr {30 * $dbu}]
set spare_cells 0
set spare_area 0.0
set cluster 0
foreach centre $ordered {
  lassign $centre cx cy
  set pieces {}
  set small [spare_crowded $cx $cy]
  foreach {kind master_name count} [expr {$small ? $small_mix : $full_mix}] {
    for {set j 0} {$j < $count} {incr j} {
      lappend pieces [list ${kind}_$j $master_name]
    }
  }
  lappend pieces [expr {$small ? $small_tie : $full_tie}]
  incr small_clusters $small
  set members {}
  foreach piece $pieces {
    set width 0
    set site [dict get [lindex $rows 0] site]
    foreach {name master_name} $piece {
      set width [expr {$width + [[[ord::get_db] findMaster $master_name] getWidth]}]
    }
    set width [expr {$width + (([llength $piece] / 2) - 1) * $site}]
    set best_cost Inf
    set best {}
    set index 0
    foreach row $rows {
      set row_y [expr {([dict get $row y0] + [dict get $row y1]) / 2}]
      if {abs($row_y - $cy) <= $band} {
        set x [spare_slot $row $cx $width]
        if {$x ne ""} {
          set cost [expr {abs($x + $width / 2 - $cx) + abs($row_y - $cy)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $x]
          }
        }
      }
      incr index
    }
    if {$best eq ""} {
      utl::error FLW 920 "No free sites for spare cluster $cluster near ([expr {$cx / $dbu}], [expr {$cy / $dbu}])"
    }
    lassign $best index x
    set row [lindex $rows $index]
    dict lappend row taken [list $x [expr {$x + $width}]]
    lset rows $index $row
    foreach {name master_name} $piece {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
      $inst setOrient [dict get $row orient]
      $inst setLocation $x [dict get $row y0]
      $inst setPlacementStatus FIRM
      lappend members $inst
      incr spare_cells
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
      set x [expr {$x + [$master getWidth] + $site}]
    }
  }

  # TIE NET
  set net [odb::dbNet_create $block spare_${cluster}_low]
  $net setSigType SIGNAL
  foreach inst $members {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      [$inst findITerm LO] connect $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  incr cluster
}
global_connect

# HOLD
# Set once every pin is joined, since a dont_touch cell takes no new
# connection.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# COVER AT PLACEMENT
lassign [spare_farthest $bins $centres] worst
puts "SPARES: $small_clusters small clusters where the logic is crowded"
puts [format "SPARES: %d clusters, %d cells, %.0f um2 (%.2f%% of the %.0f um2 of cells at global placement)" \
  $cluster $spare_cells [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
puts [format "SPARES: row bins within %.0f um of a cluster centre (reach %.0f um)" [expr {double($worst) / $dbu}] $::env(SPARE_REACH)]
