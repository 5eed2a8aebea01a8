Congestion of the placed design
===============================

The legalized placement met timing at the slow corner with ideal clocks, but
global routing asked for more than detailed routing can fill on 15% of the
die, up to four times the capacity of a gcell. We traced the overflow to its
places and nets, changed the floorplan and the power grid where the
capacity was being lost, and took the result through detailed routing. The
overflow fell by 45% in the placement check, and detailed routing went from
about 52,000 violations, with no end in sight, to none. The margin is thin:
the same settings with another seed of global placement left 3,191
violations. What is left is set by the nets that must cross the macro rows,
which no placement setting we tried changes.

Where the overflow is
---------------------

The congestion report and a picture of the placed cells by unit, with the
overflowing gcells marked, showed two kinds of hot spot:

- level runs at the mouths of the channels between rows, in the last 300 um
  of each channel before it opens into the central channel (worst at the
  channel between quadrants 1 and 2, beside ``u_bank1``'s west macro);
- upright runs in the central channel beside the list row, quadrant 1 and
  quadrant 2, and in the 20 um strips beside the bank rows.

Counting nets by their bounding boxes (``scripts/channel_cuts.py``) put the
central channel at 87 to 108% of its tracks beside rows 1 to 3. Those
counts see only the nets that the repair buffers left, so we also counted
the logical nets, with the repair buffers taken out, that cross the middle
of each macro row anywhere, in the central channel or a strip
(``scripts/row_crossings.py``):

.. list-table:: Logical nets across each macro row, final placement
   :header-rows: 1

   * - Row
     - Decoder inside
     - Bank or list to its own SRAMs
     - Bank buses
     - Lanes inside
     - Ring and other
     - Total
   * - 0, ``u_bank0``
     - 264
     - 67
     - 2
     - 0
     - 19
     - 352
   * - 1, ``u_lists``
     - 242
     - 163
     - 13
     - 0
     - 23
     - 441
   * - 2, ``u_bank1``
     - 76
     - 205
     - 54
     - 0
     - 132
     - 467
   * - 3, ``u_bank2``
     - 4
     - 82
     - 238
     - 79
     - 85
     - 488
   * - 4, ``u_bank3``
     - 0
     - 146
     - 33
     - 243
     - 16
     - 438

A row can take about 420 upright runs at the flow's layer adjustments (a
central channel of 136 um and two strips of 20 um, on met2 and met4, less
the straps), and the clock tree adds its own. The same count on the
placement before our changes was 309, 439, 394, 521 and 362: the changes
below gave the rows more room, not fewer nets.

- ``u_setpart`` is 13,600 cells (166,000 um2 before scan) and fits in no
  band between two rows, so it spans the rows of quadrant 0 and the lists,
  with about 250 of its own nets across each.
- Each bank has about 150 nets to the middle of the block (transform read
  and write data, pixel read data, three addresses, the command bus). Its
  logic sits where those pull it, which for ``u_bank0`` is beside quadrant 1,
  about 900 um south of its macros, so 150 to 200 nets between ``u_bank0``
  and its SRAMs cross the list row and quadrant 1's row.
- The lanes straddle the south row.

Changes
-------

Each change was judged on the same netlist (31,597 cells, 380,942 um2), by
the overflow of global routing in the placement check (one adjustment of
0.2 on all layers, as ``flow/report_place.tcl`` runs it). Placements of one
netlist differ a lot with the seed of global placement, so the strap pitch
and the via stacks were judged with two seeds.

- Gcell alignment (``flow/macros.tcl``). The global router's gcells are
  6.9 um from the die origin, and the macro edges cut them at 4.3 to 5.7 um,
  so the gcell along each channel edge was mostly lost. Macros now move by
  whole sites or rows, as little as they can (at most 5.4 um here), until
  each edge that faces a channel lies within 0.3 to 2.0 um of a gcell line
  on the macro's side. This took most of the level overflow.
- Mouth blockages reach 150 um into each channel at 30% (were the crossing
  squares alone at 40%), so that fewer cells sit where a channel's level
  runs converge.
- met4 straps every 54.28 um, twice the met5 pitch (were 27.14). A strap
  carries a via stack down to every rail it crosses, and those stacks block
  met2 and met3 tracks along the whole strap. In the central channel this
  took five straps down to two or three.
- The via stacks from the rails to the met4 straps take one cut each and
  stand on the met2 and met3 tracks (``-max_columns 1 -ongrid``).
- The list row stands within its halo of the core edges, which widens the
  central channel beside it from 136 to 173 um. The list memories never use
  port 1, whose control pins face the outer strips, so those strips carry
  only the tie-offs. This row had the most violations left after the other
  changes, and it was judged by detailed routing (below), with two seeds.

.. list-table:: Global routing of the placement, same netlist
   :header-rows: 1

   * - Placement
     - Seed
     - WNS (ns)
     - Die over capacity
     - Overflow, level
     - Overflow, upright
   * - before (floorplan of the first placement)
     - 1
     - +0.51
     - 11%
     - 9,280
     - 17,378
   * - gcell alignment, mouth blockages
     - 1
     - +0.26
     - 10%
     - 3,471
     - 20,142
   * - same
     - 2
     - +0.36
     - 12%
     - 9,933
     - 23,721
   * - and straps at 54.28 um
     - 1
     - +0.20
     - 9%
     - 3,452
     - 11,786
   * - same
     - 2
     - +0.28
     - 11%
     - 8,605
     - 17,987
   * - and one-cut via stacks
     - 1
     - -0.40
     - 10%
     - 3,751
     - 10,724
   * - same
     - 2
     - +0.91
     - 10%
     - 5,878
     - 12,283

Overflow is in tracks summed over the overflowing gcell edges. The last
pair and the final flow differ only in how far the north row moves onto the
gcell grid (0.0 against 5.4 um down), after the rows were made to move as
little as they can.

Tried and not kept
------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow, against its reference
     - Why not kept
   * - each bank's logic held to the central channel beside its row
     - at least 58,800 against 37,400
     - the bank buses then cross the rows in place of the SRAM nets, and
       the central channel fills
   * - list row north, banks 0 to 3 below it
     - 27,100 and 33,100 against 15,200 and 26,600 (two seeds)
     - the decoder then straddles quadrant 0's row instead
   * - list row north, north strip 70 um
     - 43,100 against 32,700
     - channels shrink and timing fails (-1.52 ns)
   * - central channel held to 45% beside each row
     - 47,000 against 23,600
     - cells move into the channels, whose level runs then overflow
   * - mouth blockages reaching 300 um at 40%
     - 44,200 against 37,400 (150 um at 30%: 32,700)
     - the cells pile up at the far ends of the channels
   * - straps at 81.42 and 108.56 um
     - 15,700 and 27,000 against 15,200
     - no better than 54.28 um, with fewer feeds to the rails
   * - straps 0.8 um wide
     - 27,500 against 15,200
     - no gain seen in one seed
   * - placement density 0.55 or 0.45, routability off
     - 35,200 against 37,400
     - density is held at the floor that the cells need, and routability
       cannot be turned off, so these runs changed nothing that matters

Detailed routing
----------------

Detailed routing of the whole flow (clock tree, repair, global routing with
the adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, antenna diodes):

.. list-table::
   :header-rows: 1

   * - Placement
     - Seed
     - Global routing, die over capacity
     - Violations at the end
   * - before (first netlist)
     - 1
     - 19%
     - 51,718 after 12 rounds, stopped
   * - gcell alignment, mouth blockages, straps
     - 1
     - 15%
     - 10,944
   * - and one-cut via stacks
     - 1
     - 15%
     - 11,720
   * - same
     - 2
     - 13%
     - 1,505 at best, back to 9,000 on each new start, stopped
   * - and rows moved as little as they can
     - 1
     - 18%
     - 4,601
   * - same
     - 2
     - 15%
     - 10,160
   * - and the list row at the core edges
     - 1
     - 13%
     - 30, and none after one new start of the router
   * - same
     - 2
     - 14%
     - 3,191
   * - same, with the clock tree's slew bound (final)
     - 1
     - 13%
     - none

The violations are shorts and spacing on met1 to met4. Before the list row
moved, 65% of them lay in the central channel beside the list row and most
of the rest at the mouths of the channel below it. The 30 left on the
routing with the wider channel lay in the east strip beside quadrant 1,
where the ring node's logic meets the macro's port 1 pins, and at the west
edge beside quadrant 1.

What is left
------------

One seed in two routed clean, so the rows need some 10 to 20% fewer
crossing nets, or that much more room, before the layout can be taken as
robust. Within the fixed outline the floorplan has no such reserve left: the
bank rows' strips carry the port 1 pins, and every channel is already as
wide as the rows allow. The crossings come from the structure of the design:

- the decoder is a sixth larger than planned and cannot sit between two
  rows;
- every bank brings three 32-bit buses and three addresses to the middle,
  so a bank away from the lanes costs 150 crossings at every row between.

Buses shared by the banks of a column (one read bus for each lane and one
for the pixel reader, one write bus for each lane, each passing the banks
in turn), or a decoder small enough for one band, would remove about that
many crossings. Both are changes of the RTL and the architecture, not of
the layout.

Not checked
-----------

The counts of nets across the rows are our own, from the placed DEF, and
count a net once whatever its route. The overflow figures come from single
placements, and two seeds of one setting differed by up to 70%, so only
large differences count. The routings that kept shorts could not be
extracted, so their timing is unknown. The clean one is in the record of
the routing flow.
