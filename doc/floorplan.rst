Floorplan
=========

The block is one flat level. Its ten SRAMs stand unturned in two columns of
five, and the logic lives in the channels between them: a central channel
running north to south, four channels between the macro rows, 20 um strips
along the west and east edges (not beside the list row, whose macros stand
at the core edges) and 30 um strips along the north and south edges. Signals use met1 to met4 only, so nothing is routed over a macro, and
met5 is kept for the power grid.

.. image:: placed.png
   :width: 300

The picture shows the placement density at global placement: macros are
solid, the channels carry the cells, and the mouths where the channels
between rows open into the central channel are held at a lower density.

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

For the first netlist of the complete RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area after scan replacement
     - 447,438 um2
   * - free core area
     - 966,196 um2
   * - core
     - 1,543.30 x 2,469.76 um
   * - die
     - 1,569.98 x 2,496.96 um
   * - utilization at global placement
     - 47.9% (50.5% with the buffers that placement adds)

The outline follows the netlist until the RTL is frozen. Its figures are then
written into the flow settings as ``DIE_AREA`` and ``CORE_AREA``, and the hook
only reports the utilization that the frozen outline gives.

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
ends towards the outer strips. Port 0 data is on the south long edge and port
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
   * - west and east strips
     - 21.8 and 19.8
     - port 1 control pins; rows of 16 um after the halo still get taps
   * - beside the list row
     - 0.9 and 3.7
     - within the halo, since the list memories leave port 1 idle
   * - north and south strips
     - 35.0 and 27.2
     - port 1 data of the outer rows
   * - central channel
     - 135.9, and 173.0 beside the list row
     - what the outline leaves across
   * - channels between rows
     - 81.2, 73.1, 86.7, 86.7
     - what the outline leaves upright, in whole rows
   * - halo around each macro
     - 4
     - pin access; rows are cut there, not placed around

The figures are those of the second complete netlist (core 1,543.76 x
2,472.48 um). The plan's strips are 20 and 30 um and its channels equal.
The macros then move onto the grid of global routing, which takes them a
few microns off those figures:

- Global routing counts capacity in gcells of 6.9 um from the die origin,
  and a gcell that a macro edge cuts deep into is mostly lost to the channel
  beside it. Each macro moves by whole sites or rows, as little as it can,
  until the edges that face channels lie within 0.3 to 2.0 um of a gcell
  line on the macro's side. A column may narrow its outer strip by 2 um at
  most, so that the rows there keep their taps.
- The list memories never use port 1, whose control pins face the outer
  strips, so the list row stands within its halo of the core edges. The
  central channel beside it, where the decoder's nets cross the list row,
  gains 37 um. Its port 1 pins are tied off through the gap between the
  macro and the ring.

Row segments are cut under every macro and its halo, so a cell can never be
legalized there, and taps are placed in every segment at a 14 um distance.
Where the channels between rows open into the central channel, the level
runs of a whole channel half converge. The square where the channels cross,
and the last 150 um of each channel before it, carry a partial placement
blockage of 30%. The macro placer is given no halo: with one, it lays soft
blockages over the channels between rows, where the logic is planned.

Regions and cuts
----------------

We do not fence the units into regions. Placed freely, the decoder spans
the rows of quadrant 0 and the lists, from the channel below the list row
to the north strip. The logic of each bank sits where its buses to the
lanes and the pixel reader pull it, between quadrants 1 and 3, and bank 0's
logic is about 900 um south of its macros. Fencing the units into the plan's
regions, fencing the decoder, and holding each bank's logic beside its own
row all made congestion worse (see the run records).

Nets across a cut are counted from the bounding boxes of the placed nets. A
cut across the central channel or a strip counts upright runs on met2 and
met4; a cut across a channel between rows counts level runs on met3 and half
of met1, since cell pins and rails take the rest of met1. Straps are taken off
the met4 tracks. ``scripts/channel_cuts.py`` prints the table.

.. list-table:: Cuts of the final placement (second complete netlist)
   :header-rows: 1

   * - Cut
     - Nets
     - Tracks
     - Share
   * - central channel beside rows 1 to 5
     - 321, 441, 310, 430, 264
     - 436, 554 beside the list row
     - 74, 80, 71, 99, 61%
   * - west strip beside the bank rows
     - 89, 125, 39, 99
     - 71
     - 55 to 176%
   * - east strip beside the bank rows
     - 39, 115, 34, 95
     - 64
     - 53 to 178%
   * - channels between rows, west
     - 207, 180, 260, 198
     - 215 to 255
     - 87, 84, 102, 78%
   * - channels between rows, east
     - 200, 181, 135, 90
     - 215 to 255
     - 84, 84, 53, 35%
   * - north and south strips
     - 87, 94, 104, 78
     - 103, 80
     - 85 to 130%

Most cuts stay above the 60% that the plan allows. The count by bounding box
overstates the load of a cut, and detailed routing closes on this placement,
but only just: the same settings with another seed of global placement left
3,191 violations. The rows carry 350 to 490 nets each, against about 420
upright tracks at the flow's layer adjustments. That is the main open risk
of the floorplan, and it is set by the decoder, which cannot sit between
two rows, and by the three 32-bit buses that every bank brings to the
middle of the block.

Power grid
----------

- Core ring on met4 (upright sides) and met5 (level sides), 4 um wide with
  2 um spacing, 2 um outside the core. The ring's shapes are the block's only
  supply pins, where the chip joins it.
- met1 rails on every row, extended to the ring.
- met4 straps upright, 1.6 um at a 54.28 um pitch, in the channels and
  strips only, since the macros obstruct met4. Each strap carries a via
  stack down to every rail it crosses, and the stacks block met2 and met3
  tracks along the whole strap, so the straps stand at twice the met5 pitch
  and each stack takes one cut, on the tracks.
- met5 straps level, 1.6 um at a 27.2 um pitch, across rows and macros. Each
  crosses the SRAM's met4 supply bars (``vccd1``, ``vssd1``) on both short
  sides and drops a via onto each.

Every supply pin, those of the macros included, is checked to reach the ring
after the grid is built and again at global placement.

The static drop is analysed with the ring as the only feed, at 32 points a
net spread over all four of its sides, since the chip joins the block all
round the ring. With each SRAM at 5 mW and the workload's activity the drop
is 0.25% on each rail (run signoff-first-pass). Fed only at the met5 sides,
which are the block pins that the analysis takes by default, it is 3.79%,
because the rows in the middle lie 1,250 um from both. The feed points
follow the outline and are set again when it is frozen.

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

Scan
----

Every flop is replaced by its scan twin after the floorplan, with its scan
enable on ``scan_en``. After a first global placement the flops are ordered
along one path for each clock, up the west half of the block in bands of
40 um and back down the east half, so that each chain starts and ends near
the scan ports on the south edge. The ``clk`` flops are cut into chains 0 to
6 of equal length (within one flop), and the ``ring_clk`` flops form chain 7.
A chain never ends on the first stage of a synchronizer. The clock gates'
test enable is ``scan_en`` in the RTL. ``scan_en`` reaches about 10,700 scan
enables, and gets its buffer tree from timing repair after placement.

SRAM views
----------

The flow reads run-time copies of the SRAM's views, made by the Makefile in
the build folder. The Liberty copy drops the 0.04 ns slew limit on the
address and mask pins, which no cell of the kit can drive, so that repair
holds those pins to the 1.5 ns limit of the constraints instead. The LEF copy
adds a gate area to each input pin, so that antenna repair sees the nets into
the macro.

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
