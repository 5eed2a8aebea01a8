Floorplan
=========

The block is one flat level. Its ten SRAMs stand unturned in two columns of
five, and the logic lives in the channels between them: a central channel
running north to south, four channels between the macro rows, 20 um strips
along the west and east edges and 30 um strips along the north and south
edges. Signals use met1 to met4 only, so nothing is routed over a macro, and
met5 is kept for the power grid.

.. image:: placed.png
   :width: 300

The picture shows the placement density at global placement: macros are
solid, the channels carry the cells, and the four squares where the channels
between rows meet the central channel are held at a lower density.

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
     - 20
     - port 1 control pins; rows of 16 um after the halo still get taps
   * - north and south strips
     - 30
     - port 1 data of the outer rows
   * - central channel
     - 137.1
     - what the outline leaves across
   * - channels between rows
     - 81.2 to 83.9
     - what the outline leaves upright, in whole rows
   * - halo around each macro
     - 4
     - pin access; rows are cut there, not placed around

Row segments are cut under every macro and its halo, so a cell can never be
legalized there, and taps are placed in every segment at a 14 um distance.
The four squares where the channels between rows open into the central
channel carry a partial placement blockage of 40%, because upright and level
runs cross there. The macro placer is given no halo: with one, it lays soft
blockages over the channels between rows, where the logic is planned.

Regions and cuts
----------------

We do not fence the units into regions. Placed freely, the decoder settles
around the list row, the logic of banks 1 to 3 beside its own macros and the
lanes in the south half. Bank 0's logic and the ring node are drawn to the
middle of the block, about 500 um from the north row. Fencing the units into
the regions of the plan lengthened the wiring by a quarter and more than
doubled the share of the die over capacity at global routing, and fencing the
decoder alone did not help either (see the run records).

Nets across a cut are counted from the bounding boxes of the placed nets. A
cut across the central channel or a strip counts upright runs on met2 and
met4; a cut across a channel between rows counts level runs on met3 and half
of met1, since cell pins and rails take the rest of met1. Straps are taken off
the met4 tracks. ``scripts/channel_cuts.py`` prints the table.

.. list-table:: Cuts of the first placed netlist
   :header-rows: 1

   * - Cut
     - Nets
     - Tracks
     - Share
   * - central channel beside rows 1 to 5
     - 301, 456, 360, 427, 204
     - 429
     - 70, 106, 84, 100, 48%
   * - west strip beside rows 1 to 5
     - 113, 65, 123, 41, 100
     - 65
     - 173, 100, 189, 63, 153%
   * - east strip beside rows 1 to 5
     - 17, 54, 3, 31, 64
     - 66
     - 26, 82, 5, 47, 97%
   * - channels between rows, west
     - 184, 220, 275, 232
     - 239 to 247
     - 77, 89, 115, 97%
   * - channels between rows, east
     - 183, 170, 181, 122
     - 239 to 247
     - 77, 69, 76, 51%
   * - north and south strips
     - 55, 53, 75, 74
     - 87, 88
     - 61 to 85%

Most cuts are above the 60% that the plan allows. The count by bounding box
overstates the load of a cut, but global routing of the same placement also
finds 16% of the die over its capacity, with the worst spots at the corners
where the central channel meets the channels between rows. This is the main
open risk of the floorplan.

Power grid
----------

- Core ring on met4 (upright sides) and met5 (level sides), 4 um wide with
  2 um spacing, 2 um outside the core. The ring's shapes are the block's only
  supply pins, where the chip joins it.
- met1 rails on every row, extended to the ring.
- met4 straps upright, 1.6 um at a 27.14 um pitch, in the channels and
  strips only, since the macros obstruct met4.
- met5 straps level, 1.6 um at a 27.2 um pitch, across rows and macros. Each
  crosses the SRAM's met4 supply bars (``vccd1``, ``vssd1``) on both short
  sides and drops a via onto each.

Every supply pin, those of the macros included, is checked to reach the ring
after the grid is built and again at global placement.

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
