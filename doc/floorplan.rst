Floorplan
=========

The block is one flat level. Its ten SRAMs stand unturned in two columns of
five, each column against its core edge, and the logic lives in the
channels between them: a central channel running north to south, four
channels between the macro rows and strips along the north and south edges.
Signals use met1 to met4 only, so nothing is routed over a macro, and met5
is kept for the power grid.

.. image:: placed.png
   :width: 300

The picture shows the placement density at global placement: macros are
solid and the channels carry the cells.

Outline
-------

Utilization is the area of the standard cells over the core area that the
macros leave, measured at global placement with the scan flops in and before
the clock tree and timing repair. It counts the synthesized cells, each flop
as the scan flop that replaces it, in their placed sizes, and the taps. The
target is 48%.

The outline is derived from the synthesized netlist by the floorplan's first
hook (``flow/outline.tcl``):

- cell area after scan replacement ``A``;
- taps take one site in every 28 um of row, 1.64% of the row area;
- free core area ``F = A / (0.48 - 0.0164)``;
- core area ``F`` plus ten macros of 683.10 x 416.54 um (2,845,385 um2);
- width ``W = sqrt(core area / 1.6)``, height ``1.6 W``, snapped to whole
  sites and rows;
- the ring takes 13.3 um on each side between core and die.

The outline was derived once more from the netlist of the frozen RTL
(commit ``c93f4e5``) and is now fixed. Its figures stand in the flow
settings as ``DIE_AREA`` and ``CORE_AREA``, and the hook only reports the
utilization that they give.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Value
   * - cell area after scan replacement
     - 451,876 um2
   * - free core area
     - 980,284 um2
   * - core
     - 1,545.60 x 2,475.20 um (1.601:1), from (13.34, 13.60)
   * - die
     - 1,572.28 x 2,502.40 um
   * - utilization at global placement
     - 47.6% (49.6% with the buffers that placement adds)

Macro rows
----------

Rows run north to south in the order of the data flow. Buffer A of each
quadrant and list memory 0 stand in the west column, buffer B and list memory
1 in the east column.

.. list-table::
   :header-rows: 1

   * - Row
     - Unit
     - West
     - East
   * - 1 (north)
     - ``u_bank0``
     - buffer A, MY
     - buffer B, R0
   * - 2
     - ``u_lists``
     - memory 0, MY
     - memory 1, R0
   * - 3
     - ``u_bank1``
     - buffer A, MY
     - buffer B, R0
   * - 4
     - ``u_bank2``
     - buffer A, MY
     - buffer B, R0
   * - 5 (south)
     - ``u_bank3``
     - buffer A, R180
     - buffer B, MX

The macro's port 0 address and control pins lie on its west short side and
its port 1 control pins on the east short side. Mirroring the west column
turns every port 0 control end towards the central channel, and the port 1
ends towards the core edges. Port 0 data is on the south long edge and port
1 data on the north one, so the north row faces port 1 north and the south
row, flipped, faces it south. Every other data edge faces a channel between
rows.

The scripts find the macros by their master and place them by the unit and
buffer in the instance path: ``u_bank<q>.u_sram_a|b.u_macro`` and
``u_lists.u_sram0|1.u_macro`` or ``u_lists.g_memory[0|1].u_sram.u_macro``.

Channels
--------

.. list-table::
   :header-rows: 1

   * - Space
     - Width (um)
     - Reason
   * - beside the columns, at the west and east core edges
     - 0.9 and 0.0
     - within the halo; port 1 control pins are reached from outside the
       core
   * - north and south strips
     - 24.1 and 27.2
     - port 1 data of the outer rows
   * - central channel
     - 178.5
     - what the outline leaves across
   * - channels between rows
     - 86.7, 81.2, 86.7, 86.7
     - what the outline leaves upright, in whole rows
   * - halo around each macro
     - 4
     - pin access; rows are cut there, not placed around

The figures are those of the frozen outline (core 1,545.60 x 2,475.20 um).
The plan's strips are 30 um and its channels equal. The macros then move
onto the grid of global routing, which takes them a few microns off those
figures. Global routing counts capacity in gcells of 6.9 um from the die
origin, and a gcell that a macro edge cuts deep into is mostly lost to the
channel beside it. Each macro moves by whole sites or rows, as little as it
can, until the edges that face channels lie within 0.3 to 2.0 um of a gcell
line on the macro's side. Columns move inwards only, within their halo.

Row segments are cut under every macro and its halo, so a cell can never be
legalized there, and taps are placed in every segment at a 14 um distance.
The macro placer is given no halo: with one, it lays soft blockages over the
channels between rows, where the logic is planned.

Columns at the core edges
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan stood the bank columns 20 um off the west and east core edges, so
that port 1's control pins on the outer short sides had a strip of rows.
Placed with the current RTL, those strips carried 64 to 154 upright nets
each on 68 to 71 tracks, and the placer filled them with state-array flops
far from the read multiplexer. Every column now stands within its halo of
the core edge, as the list row did from the start, and the central channel
is 178.5 um wide beside every row instead of 136.9 um.

Port 1 has eleven control pins. Five lie on the long edges (``addr1[0:1]``
and ``clk1`` on the port 1 data edge, ``addr1[7:8]`` on the other), where a
channel meets them. Six lie on the outer short side: ``addr1[2:6]`` 68 to
97 um above the port 0 edge and ``csb1`` 20 um below the port 1 edge. The
macros stand 0.9 um (west) and 0.0 um (east) inside the core, and the core
ring fills the 13.3 um between core and die on met4 at these sides. The nets
to those pins therefore run outside the core, under the ring, on met2
upright and met3 level, from the nearest channel, and no cell can stand
there. The eight bank macros give 48 such nets, six beside each macro, and
the router also takes that margin for other nets (up to 27 beside one
macro, against about 19 met2 tracks at the flow's adjustment).

Placement density
~~~~~~~~~~~~~~~~~

Global placement aims at a density of 0.80, and its routability pass
spreads the cells of crowded places by inflating them, which raises its
target to about 0.99 elsewhere. Where the channels between rows open into
the central channel, the level runs of a whole channel half converge. The
square where the channels cross, and the last 150 um of each channel
before it, carry a partial placement blockage that holds them at 90%.

At the plan's 0.65, with the mouths held at 30%, the placer spread the state
array over the north strip and round quadrant 0, and global routing of the
current RTL lacked 62,098 tracks. A high target keeps each unit compact:
with the columns at the edges and the mouths at 90%, global routing lacks
about 16,000 tracks, the wire is 28% shorter, and detailed routing closes
with no violation. Without any mouth blockage, detailed routing stalled at
80 to 120 violations beside the list row's inner corners (run
route-floorplan). The density of each planned region stays under 65%
(below).

Regions and cuts
----------------

We do not fence the units into regions. Placed freely, the decoder's state
array and group search fill the central channel beside quadrant 0 and the
list row and the middle of the channels on both sides of the list row, with
the arithmetic decoder in the central channel below them. The lanes sit
round quadrants 2 and 3, and the logic of each bank where its buses to the
lanes and the pixel reader pull it, between quadrants 1 and 3, so bank 0's
logic is about 1,000 um south of its macros. The outer ends of the channels
between rows stay nearly empty. Fencing the units into the plan's regions,
fencing the decoder, and holding each bank's logic beside its own row all
made congestion worse (see the run records).

State array and SRAM registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow that global routing leaves lies mostly beside the state array:

::

  [INFO GRT-9010] 8575 gcell edges exceed the adjusted capacity by 16210 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (621.0, 1476.6) (648.6, 1504.2) um: 146% of what detailed routing can fill; 9.1% of the die is above 100%.

Its 4,096 flops feed one 32-to-1 row read, so the array and the group
finder share 4,222 nets in one place. We tried splitting the read by
quadrant, so that each quadrant could stand apart with only its selected
half rows going to the finder, and holding each SRAM's port and
read-capture registers at its pins (run data-flow, design review cases 30
to 36). None of the eight trials did better at global routing. A quadrant
needs about 36,000 um2, and the only regions of that size are the central
channel beside a row, which is the only upright path through the block,
or a channel between rows, 683 um long and 75 um high, where the
quadrant's row and column nets span the whole channel. The placer keeps
every other cell out of a region. Holding all 818 SRAM registers at their
pins makes every bank bus gather from pins spread over 180 to 387 um of
the macro edge, and raised the overflow by 69%. The array's read
therefore stays as it is, and only the read-capture registers are held at
their pins.

Read-capture registers
~~~~~~~~~~~~~~~~~~~~~~

SRAM read data is valid only after the falling edge, so it has half a
cycle to its register. Before the first global placement,
``flow/read_registers.tcl`` finds each macro's read-data pins (``dout1`` of
the banks, ``dout0`` of the list memories) and puts every register that
takes one on the nearest free site just outside the halo, in the space that
the pin faces. The 316 registers are held there through global placement
and legalized with the rest afterwards. In release 1.1 these registers
stood where the buses to the lanes and the pixel reader meet, up to
2,000 um from their pins, and the reads were the worst setup paths
(+0.318 ns). Held at the pins, they raise the setup slack to +0.895 ns in
trial G, at the cost of 21% more overflow at global routing, which
detailed routing still closes. Holding the address, control and
write-data registers at their pins as well raised the overflow by a
further 77%, so they stay free (run data-flow). The repair on the routed
wires holds transitions to 0.9 ns for the production revision's sake (see
Clock tree and repair below).

The density of each planned region is its cell area over its row area,
taps and fillers left out, on the routed layout of release 1.3 (``make
eco-room``, run scan-clock; release 1.2's in brackets, run read-registers).
The west and east strips of the plan no longer exist.

.. list-table:: Density by planned region, routed layout
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Rows (um2)
     - Density
   * - north strip and central channel beside quadrant 0
     - 67,500
     - 101,185
     - 66.7% (69.9%)
   * - channels above and below the list row, central channel beside it
     - 163,967
     - 301,552
     - 54.4% (53.8%)
   * - channels from quadrant 1 to quadrant 3, central channel beside
       quadrants 1 and 2
     - 211,743
     - 380,790
     - 55.6% (56.6%)
   * - central channel beside quadrant 3, south strip
     - 63,242
     - 105,389
     - 60.0% (54.0%)

The north region is still over the plan's 65%. With the read-capture
registers at their pins the placer keeps half of the state array in the
central channel beside quadrant 0, where the region stands at 60.2% after
placement, and the clock tree, hold buffers and repair add about six
points. Holding that channel at a partial density of 75% during placement
brought it to 51.2% but left global routing 37,296 tracks short and
detailed routing with about 15,000 violations (run scan-clock), as caps of
72% and 85% had done in release 1.2 (run read-registers). Smaller windows
are denser: 81 of the 100 um windows are over 65%, the densest at 95.1%,
inside the state array (release 1.2: 74, 99.0%).

Nets across a cut are counted from the bounding boxes of the placed nets. A
cut across the central channel or a column's edge counts upright runs on
met2 and met4; outside the core the ring leaves met2 only. A cut across a
channel between rows counts level runs on met3 and half of met1, since cell
pins and rails take the rest of met1. Straps are taken off the met4 tracks.
``scripts/channel_cuts.py`` prints the table.

.. list-table:: Cuts of the routed layout of release 1.3 (run scan-clock)
   :header-rows: 1

   * - Cut
     - Nets
     - Tracks
     - Share
   * - central channel beside rows 1 to 5
     - 418, 575, 468, 496, 378
     - 572
     - 73, 101, 82, 87, 66% (release 1.2: 77, 96, 84, 88, 57%)
   * - west edge beside rows 1 to 5
     - 47, 33, 68, 36, 23
     - 32
     - 72 to 213%
   * - east edge beside rows 1 to 5
     - 14, 8, 5, 2, 12
     - 29
     - 7 to 48%
   * - channels between rows, west
     - 156, 187, 245, 121
     - 239 to 255
     - 61, 78, 96, 47%
   * - channels between rows, east
     - 121, 74, 139, 61
     - 239 to 255
     - 47, 31, 55, 24%
   * - north and south strips
     - 40, 43, 60, 48
     - 71, 80
     - 56 to 75%

The central channel beside every row stays above the 60% that the plan
allows, by this count, and so does the west edge beside every row. The count by bounding box overstates the load of a cut, and detailed
routing closes on this layout with no violation. The rows carry the decoder's
runs to the banks, the banks' SRAM nets (bank 0's logic stands four rows
from its macros) and the three 32-bit buses that every bank brings to the
lanes.

Power grid
----------

- Core ring on met4 (upright sides) and met5 (level sides), 4 um wide with
  2 um spacing, 2 um outside the core. At the floorplan the ring's shapes are
  the grid's supply pins; after detailed routing they give way to the strap
  ends (below).
- met1 rails on every row, extended to the ring.
- met4 straps upright, 1.6 um at a 54.28 um pitch, in the channels only,
  since the macros obstruct met4. Each strap carries a via
  stack down to every rail it crosses, and the stacks block met2 and met3
  tracks along the whole strap, so the straps stand at twice the met5 pitch
  and each stack takes one cut, on the tracks.
- met5 straps level, 1.6 um at a 27.2 um pitch, across rows and macros,
  ending on the outer edge of the ring. Each crosses the SRAM's met4 supply
  bars (``vccd1``, ``vssd1``) on both short sides and drops a via onto each.

This grid is built at the floorplan (``flow/pdn.tcl``, ``flow/pdn_pins.tcl``)
and is the same as in release 1.0. Every supply pin, those of the macros
included, is checked to reach the ring after the grid is built and again at
global placement.

Supply pins at the die edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed routing a metal-only stage (``flow/supply_pins.tcl``) draws
each met5 strap on through the ring to the west and east die edges and makes
each strap end, from the die edge to the core edge, a pin of its net: 180
``VDD`` and 182 ``VSS`` pins, 13.34 x 1.60 um, alternating every 13.6 um.
The ring stays as drawn but is no longer a pin, because ``VSS`` lies inside
``VDD`` on both of its layers and the chip could not reach it. Signals stop
at met4, so the stage touches no signal track, and each strap already met
its own net's ring side through via4. Sign-off's ``frozen`` check on the
base revision, against the routed database before the stage, shows every
cell, connection, clock tree, signal pin and wire from li1 to via4
unchanged (run supply-pins). The stage comes after routing, not in the
floorplan's grid, so that the signed-off cells and wiring stay as they are:
a trial that drew the same straps at the floorplan rebuilt every later stage
differently (run edge-pins).

The static drop is analysed with one ideal feed point on each of these pins,
where the chip joins the block. With each SRAM at 5 mW and the workload's
activity the drop is 0.138% on ``VDD`` and 0.140% on ``VSS`` (run
supply-pins): each strap is fed at both its ends, about 786 um from the
middle of the block. Release 1.0 fed the ring at 32 points a net all round
(0.21%, a feed that no pin offered); fed only at the ring's met5 sides it
read 3.63% (``VDD``) and 3.49% (``VSS``), because the middle rows lie
1,250 um from both (run ir-met5).

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``s_axis_*``
     - west
     - mouth of the channel between the list row and quadrant 1
   * - ``m_axis_*``
     - east
     - mouth of the channel between quadrants 1 and 2
   * - ``ring_*``
     - north
     - above the central channel
   * - ``clk``
     - south
     - middle of the edge
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - below the central channel

Pins stand 10 um back from the macro edges at a channel mouth, on met3 on the
west and east edges and on met2 on the north and south edges.

No signal wire runs between the core ring's outer edge and the die edge,
where the chip's own routing meets the block, but each pin's own stub.
Before global routing ``flow/edge_keepout.tcl`` lays obstructions on met1
to met4 over that strip (1.34 um deep on the west and east edges, 1.60 um
on the north and south), with a window over each signal pin on its own
layer, widened by one track pitch to each side. ``make check-route`` fails
on any other wire or via there (``scripts/edge_wires.py``).

Scan
----

Every flop is replaced by its scan twin after the floorplan, with its scan
enable on ``scan_en``. After a first global placement the flops are stitched
by location (``flow/scan_stitch.tcl``). All scan ports stand together on
the south edge below the central channel, so each ``clk`` chain is a loop
of its own that starts and ends there:

- The ``clk`` flops are sorted by their bearing from the middle of the
  south edge, west to east, and cut into chains 0 to 6 of equal count
  (within one flop). Each chain is thus a wedge of the block.
- A chain runs outward through the western half of its wedge and back
  through the eastern half, in bands of 40 um of distance from that point,
  alternating direction in each band.
- The ``ring_clk`` flops form chain 7 along one path up the west half of
  the block and down the east half. They sit in the ring node, about
  1,000 um from the scan ports, so chain 7 keeps that path.
- A chain never ends on the first stage of a synchronizer.

``make check-route`` and ``make check-eco`` trace every chain in the final
DEF (``scripts/scan_geometry.py``) and fail when a ``clk`` chain's first or
last flop lies more than 300 um from its pin, or when chains of one clock
differ by more than one flop. Release 1.2 cut one block-wide path into
seven pieces, so its chains ended up to 2,212 um from their ports, and
twelve scan nets crossed the block.

The clock gates' test enable is ``scan_en`` in the RTL. ``scan_en`` reaches
about 10,700 scan enables, and gets its buffer tree from timing repair after
placement.

Spare cells
-----------

The chip carries four decoders, so a logic change after the base layers are
made must go in through the metal layers, on gates that already stand near
the logic that changes. The base layout therefore holds clusters of spare
cells over all of the block's logic.

The mix follows the functions that the synthesized netlist uses most
(``synth/hawaiite_dec.v`` of the frozen RTL, counted over all drive
strengths): 10,686 flops, of which 870 have a reset or a set and 1,349 an
enable, that is a 2:1 mux in front of the D pin; 10,303 AND-OR and OR-AND
gates (``o21a`` 4,244, ``a22oi`` 2,333, ``a22o`` 1,654, ``o21ai`` 1,296,
``a21oi`` 776); 1,847 two-input NAND and 1,035 two-input NOR gates; 1,673
inverters; and 714 XOR and XNOR gates.
A non-inverting ``o21a`` or ``a22o`` is the inverting gate and an inverter.

.. list-table:: Spare clusters
   :header-rows: 1

   * - Kind
     - Full cluster
     - Small cluster
   * - ``inv``
     - 2 ``inv_2``
     - 1 ``inv_1``
   * - ``nand2``
     - 2 ``nand2_2``
     - 1 ``nand2_1``
   * - ``nor2``
     - 2 ``nor2_2``
     - 1 ``nor2_1``
   * - ``aoi``
     - ``a22oi_2``
     - ``a22oi_1``
   * - ``oai``
     - ``o21ai_2``
     - ``o21ai_1``
   * - ``mux``
     - ``mux2_2``
     - ``mux2_1``
   * - ``xor``
     - ``xor2_2``
     - ``xor2_1``
   * - ``buf``
     - ``buf_4``
     - ``buf_4``
   * - ``dff``
     - ``sdfrtp_1``, the design's scan flop with reset
     - ``sdfrtp_1``
   * - ``tie``
     - ``conb_1``
     - ``conb_1``
   * - Area
     - 123.9 um2
     - 86.3 um2

The gates of a full cluster are of drive 2 and its buffer of drive 4, since
a spare is wired to logic up to 200 um away, farther than the gate that it
stands in for. Where the logic is crowded a cluster is small: one cell of
each kind at the smallest drive, with the same buffer and flop. That is
every cluster in the north region, the block's most crowded (60.2% at
placement and 66.7% after repair in release 1.3, the only region over the
plan's 65%), and every cluster whose 100 um window holds over 60% of cell
area at placement (``SPARE_CROWDED``). Full clusters in the north raised the
region to 67.1 and 67.2% (run spares).

The count follows from one rule: every standard cell lies within 200 um
(Manhattan, to the farthest cell of the cluster) of a cluster that holds
every kind. The clusters are planned so that every 10 um bin of rows lies
within 170 um of a cluster's centre, since a cell lies within 10 um of its
bin's centre and a cluster's farthest cell within about 14 um of its own.

- In the central channel, 178 um wide, a cluster on the middle line reaches
  170 - 89 = 81 um along the channel, so clusters stand at most 162 um
  apart, 16 of them over the channel's 2,475 um.
- In a channel between macro rows, 87 um high, a cluster reaches 127 um
  along it, so each 683 um arm needs three, less what the central
  channel's clusters cover.
- The north and south strips, 24 and 27 um high, need two an arm.

This gives 48 clusters, 25 of them small, 5,007 um2 or 1.06% of the
standard-cell area at placement. The figure is not aimed at. It is what the
200 um reach costs, and it lies within the 1 to 2% usual for spare cells.

Placement is by ``flow/spares.tcl``, once global placement has spread the
logic and before repair, legalization and the clock tree. It takes the
regions in turn (the central channel, then the arms of each channel between
rows and of the strips) and covers what earlier clusters leave out of
reach. In a region, the clusters stand on the middle line, as many as a
greedy cover along it needs, and at the quantiles of the placed cell area
along the line where those cover it too, so that they follow the logic.
Each cell of a cluster takes the free span of row nearest the cluster's
centre, in rows within 30 um of it, and is fixed there. The tie cell stands
between two of the cluster's small gates with one empty site on each side,
since a ``conb_1`` abutting some cells breaks npc.2 and a single site holds
no other cell.

Every input of a cluster, the flop's clock, reset, scan data and scan
enable too, is on the net ``spare_<cluster>_low`` from the cluster's own
tie cell, so its flop is held in reset and never toggles, and every output
is open. The spares are named ``spare_<cluster>_<kind>_<index>``, marked
dont_touch and go in after the scan stitch, so they stay out of the chains,
and no later repair, the clock tree or the production ECO can move, resize
or remove them. The placed-design check accepts the spare flops' tied clock
pins as the only register clock pins without a clock.
``scripts/spare_cover.py``, in ``make check-route`` and ``make check-eco``,
measures the largest distance from any standard cell to the nearest whole
cluster and fails over 200 um. It also fails when a spare is missing,
moved, of another cell or rewired against the placed design (the base) or
the base (the production revision).

Spares on a metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal stepping uses spares, and a spare that one stepping has wired
serves no later one. On a metal revision (``make check-metal``) the check
therefore counts free spares only:

- A spare that the revision's change file names is used. It may be rewired,
  and its tie cell's ``HI`` output may drive a net, but it must stand where
  the production revision has it, as the same cell, and it must differ from
  a free spare (a change file that names a spare it leaves tied fails).
- Every other spare must be free: tied and open, as placed. A spare rewired
  without being named fails.
- A cluster counts for reach while each logic kind still has a free cell in
  it, and the distance to it is taken over its free cells only.
- Every standard cell must lie within 400 um of such a cluster.

The limit is twice the plan's reach. A stepping takes its gates from the
clusters beside its logic, and the cells that those clusters served lose the
plan's 200 um. They must still find a whole cluster within one more reach,
so that a later stepping there needs at most twice the wire that the plan
allows. Cells away from a used cluster keep their base figure, since their
clusters are checked unchanged. The rule bars a stepping from emptying two
neighbouring clusters, which in a channel can be the only whole clusters
for the cells between them. The count of cells over the plan's 200 um is
reported beside it.

The rule was seen to fail on the metal revision built on clusters 24 and
25 (run revision, plan A): 840 cells over 400 um, the worst 643.1 um at
the west end of the channel at y 1,000 um, whose west arm holds only those
two clusters. The metal revision on clusters 25 and 26 passes at 365.6 um, with
959 cells over the plan's 200 um, all in the channel between the two used
clusters (x 304 to 630 um, y 967 to 1040 um) and each within 154 um of a
used spare.

Clock tree and repair
---------------------

Both trees are built from their clock pins after placement, with leaves
aimed at 0.17 ns of slew at the slow corner and the root nets on a
non-default rule. The tree is balanced on placement estimates, which read
the nets of the state array's row clocks at about half their routed
capacitance. Each of the 64 row gates clocks 64 registers spread over
about 500 by 900 um, and routing round the crowded north lengthens these
nets most, so the registers in the north arrive up to 0.6 ns after those
in the south (run scan-clock). Copies of the row gates for groups of their
registers made the skew worse. Balancing the tree again on the extracted
wires took the register skew to 0.51 ns only by weakening the leaves past
sign-off's 150 ps at the typical corner, so the tree stays as built.

The routed repair works setup to a margin of 0.35 ns and holds transitions
to 0.9 ns. The transition aim is a choice made for the production
revision, whose ECO may only add cells round a frozen placement and must
end under 1.0 ns in sign-off, which reads 3 to 8% more than the router's
extraction. Its cost is buffering of long nets that a looser aim would
leave; in release 1.2 it cost up to 0.72 ns on the worst path. The setup
margin gives that back where it matters: without it the worst path, a row
select of the group finder fanned out through ``buf_2`` cells, was at
+0.24 ns by the router's reading, and with it sign-off reads +0.592 ns.
Barring the two smallest buffers from all repairs instead left chains of
``buf_4`` on the longest nets and raised the north region to 70.3%, so it
was not taken.

80 MHz grade
------------

The 80 MHz grade is laid out again from synthesis at 12.5 ns with this
floorplan: the same outline, macro columns, channels, regions, spare plan,
scan chains and grid plan. Every difference applies to the grade alone and
stands in its own settings (``flow/config_80.mk``, ``tools/grade_80.mk``):

- Its constraints hold 60 ps of hold uncertainty and a 1.0 ns transition
  limit from synthesis on, so the grade needs no ECO stage.
- Every signal pin is put where production has it, shape for shape, before
  the main global placement (``flow/pins_production.tcl``, written from
  production's final layout by ``make pins-production``). The pin placer,
  run on the grade's own first placement, moved 109 pins by a track or
  more, and the grade must drop into production's slot.
- Each strap crossing of an SRAM supply bar holds a column of three via4
  cuts in place of one (``flow/sram_vias.tcl``, after the grid is built).
  The column's met5 is the bar's 1.74 um wide and 4.8 um long, so the
  strap widens over the bar alone, and near a bar's end the column moves
  inward along the bar. The strap ends, supply pins and abstract stay as
  they are. At 75 MHz the bank 1 ``vssd1`` via carries 2.45 mA in one cut
  against 2.49 mA, so every such via over 93.7% of its limit would fail at
  80/75 of that current.
- The clock tree is bounded to 0.2 ns of skew. At 12.5 ns the tree builder
  otherwise spends skew on timing and built 2,814 clock nets against
  1,551, and the extra wire kept detailed routing from closing (run
  grade-80).
- After detailed routing, a clock net over its slew aim whose driver has
  no larger size is routed again alone. A leaf of the state array's row 21
  had followed a global route of about 2,000 um round the bank 0 SRAM.

SRAM views
----------

The flow reads run-time copies of the SRAM's views, made by the Makefile in
the build folder. The Liberty copy drops the 0.04 ns slew limit on the
address and mask pins, which no cell of the kit can drive, so that repair
holds those pins to the 1.5 ns limit of the constraints instead. The LEF copy
adds a gate area of 0.06 um2 to each input pin, so that antenna repair sees
the nets into the macro; the kit's LEF gives none. The figure is below the
gate area that each input really drives. ``scripts/sram_gate_area.py``
traces every input pin of the macro through the kit's SPICE netlist to the
transistor gates that it reaches:

.. list-table:: Gate area behind the SRAM's inputs (kit's SPICE netlist)
   :header-rows: 1

   * - Pins
     - Total gate area a pin drives
     - Smallest single gate
   * - ``din0``, ``addr0``, ``addr1``, ``wmask0``, ``csb0``, ``csb1``,
       ``web0``
     - 0.600 um2
     - 0.150 um2
   * - ``clk0``, ``clk1``
     - 0.222 um2
     - 0.054 um2

No input reaches a source or drain. The antenna ratio is the metal area on
a net over the total gate area on it, so with 0.06 um2 the flow reads each
ratio into the macro 3.7 (clock) to 10 times (other inputs) above the real
one and repairs earlier than the layout needs. The smallest input of any hd
cell in the kit's LEF is 0.126 um2. The netlist was read; the macro's layout
was not compared with it.

Checks
------

``make check-place`` reads the placed design with each mode's constraints
and fails on a gap in the constraints, a name that matches nothing, a macro
that is not fixed, leaves the core, is off grid or overlaps another, and a
supply pin that is on no net or does not reach the ring.
``make check-floorplan`` (``scripts/check_floorplan.py``) holds the placed
design and the flow settings to this document: utilization 48% within one
point, the 1.6 aspect, the macro rows, orientations and edge distances, rows
cut under the halos, the pin edges, the eight chains and their clocks, and
signals on met1 to met4 with supplies on met4 and met5 above the rails.
