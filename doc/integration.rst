Integration notes
=================

Hawaiite-DEC is delivered as one flat hard block, which the chip places four
times, one decoder for each downlink channel. It runs on ``clk`` at 75 MHz
and ``ring_clk`` at 25 MHz, holds ten SRAMs and about 40,000 placed cells on
a die of 1,572.28 x 2,502.40 um, and is joined to the chip by its signal
pins, its supply pins at the west and east edges and the register ring that
chains the four copies.

These notes give what the chip team needs to place, supply, clock, reset,
test and time the block. Figures that follow from the routed layout name the
run that measured them, and change when the layout is rebuilt: run spares
for release 1.4's cells, spare cells, scan chains, production revision,
clock arrivals and supply currents, run scan-clock for the signal pins,
which release 1.4 keeps, and run supply-pins for the supply pins, which
release 1.4 builds by the same stage. Their records are in ``runs/``.

Revisions
---------

The three 75 MHz revisions have the same outline, pins, macro placement,
cells and clock trees. The production revision is the engineering sample with
buffers added by an ECO script where it needs them, so that it meets the
production stepping's 60 ps of hold uncertainty and 1.0 ns of transition.
The metal revision is the production revision with spare cells and metal
alone changed, which adds the ``REVISION`` register (interface
specification, Registers); its masks differ from production's in the metal
and via layers only. The 80 MHz grade is a production part on masks of its
own: the frozen RTL synthesized and laid out again at 12.5 ns with
production's floorplan, hold uncertainty and transition limit, and with
production's outline, macro columns, signal and supply pins and abstract, so
that it drops into the same slot of the chip. Its cells, clock trees and
wiring are its own.

.. list-table::
   :header-rows: 1
   :widths: 18 22 32 28

   * - Revision
     - Figures
     - Built by
     - Commit
   * - engineering sample
     - hold uncertainty 40 ps, transition 1.5 ns
     - ``make gds``: synthesis (``tools/synth.tcl``), then the flow with the
       settings and hooks in ``flow/`` up to detailed routing, the
       metal-only supply-pin stage (``flow/supply_pins.tcl``) and the
       flow's last steps up to the merged GDS; layout in
       ``results/sky130hd/hawaiite_dec/base/6_final.*`` under the build
       folder
     - release 1.4 (run spares)
   * - production
     - hold uncertainty 60 ps, transition 1.0 ns
     - ``make eco``: the ECO script ``tools/eco.tcl`` on the routed base
       database with ``constraints/production.sdc``, then the flow's last
       steps; layout in ``results/sky130hd/hawaiite_dec/eco/6_final.*``
     - release 1.4 (run spares)
   * - metal revision
     - as production; ``REVISION`` reads ``STEPPING`` 1
     - ``make metal-change``: the change file ``eco/revision_change.tcl`` on
       the routed production database (``flow/metal_change.tcl``), then the
       flow's last steps; layout in
       ``results/sky130hd/hawaiite_dec/metal/6_final.*``; netlist to compare
       with from the patched RTL (``make metal-synth``)
     - release 1.5 (run revision)
   * - 80 MHz grade
     - ``clk`` at 12.5 ns; hold uncertainty 60 ps, transition 1.0 ns
     - ``make grade-80``: synthesis at 12.5 ns and the flow with
       ``flow/config_80.mk`` over production's settings, in a build folder
       of its own (``build/flow-80``); layout in
       ``results/sky130hd/hawaiite_dec/base/6_final.*`` there
     - release 1.6 (run grade-80)

On release 1.4's base the ECO adds, resizes and moves no cell, and leaves
every clock net, clock-tree cell and spare cell as it was: the base already
holds the production hold margin and every transition under 1.0 ns, since
its repair holds transitions to 0.9 ns and hold with a margin (run spares).
On the bases of releases 1.3 and 1.2 it added one ``buf_8`` (runs
scan-clock and read-registers), and on release 1.1's 766 (run
eco-production). The supply pins come with the base. ``make signoff`` builds the four revisions from a clean
checkout and runs the sign-off command on each, with
``signoff/hawaiite_dec.toml`` for the engineering sample,
``signoff/hawaiite_dec_eco.toml`` for production and
``signoff/hawaiite_dec_metal.toml`` for the metal revision, whose design
description (``designs/hawaiite_dec_metal.json``) names the patched RTL and
testbench that ``make metal-source`` writes into the build folder, and
``signoff/hawaiite_dec_80.toml`` for the 80 MHz grade, whose description
(``designs/hawaiite_dec_80.json``) runs every bench at 12.5 ns.

Abstract
--------

The abstract (``hawaiite_dec.lef``) is a ``CLASS BLOCK`` macro of
1,572.28 x 2,502.40 um. The figures below are for the block placed unturned,
with the origin at its lower left corner. The core is 1,545.60 x 2,475.20 um from (13.34, 13.60), and the
supply ring lies in the 13.3 um between core and die edge. The pins and the
outline are the same in the four revisions (``make views-metal`` and
``make views-80`` compare the metal revision's and the grade's abstracts
with production's). The supply pins are listed under
Power.

Signal pins
~~~~~~~~~~~

Every signal pin touches the die edge. Places are the pin centres in um from
the die origin, y on the west and east edges and x on the north and south
edges. Buses run from bit 31 (or 7) at the first place to bit 0 at the last.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 26 18

   * - Edge
     - Pins, in order
     - Layer
     - Place (um)
     - Pin size (um)
   * - west
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tdata[31:0]``
     - met3
     - y 1,474.58 to 1,520.82 at a 1.36 pitch
     - 0.80 x 0.30
   * - east
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tdata[31:0]``
     - met3
     - y 976.82 to 1,023.06 at a 1.36 pitch
     - 0.80 x 0.30
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - met2
     - x 707.71 to 725.19 at a 0.92 pitch
     - 0.14 x 0.485
   * - south
     - ``clk``
     - met2
     - x 786.37
     - 0.28 x 2.0
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - met2
     - x 707.71 to 865.03, as below
     - 0.14 x 0.485

.. list-table:: South pins other than ``clk``, west to east
   :header-rows: 1

   * - x (um)
     - Pin
   * - 707.71, 708.63, 709.55, 710.47
     - ``rst_n``, ``scan_in[7]``, ``test_mode``, ``scan_out[7]``
   * - 738.99
     - ``scan_in[0]``
   * - 763.83
     - ``scan_en``
   * - 771.19, 772.11, 773.95, 774.87
     - ``scan_out[3]``, ``scan_out[2]``, ``scan_in[1]``, ``scan_out[0]``
   * - 779.47, 784.07
     - ``scan_in[2]``, ``scan_in[3]``
   * - 786.83, 787.75
     - ``scan_out[1]``, ``scan_in[4]``
   * - 793.27, 794.19
     - ``scan_in[5]``, ``scan_out[4]``
   * - 802.47
     - ``scan_out[5]``
   * - 819.95, 824.55
     - ``scan_in[6]``, ``scan_out[6]``

The placer sets each pin's place inside its edge's region from the cells
that it drives, so the places above are those of release 1.3's layout, which
release 1.4 keeps, since its spares go in after the pins are placed. In
release 1.2 the east group stood 2.72 um higher and the south test pins
were in another order, since each scan chain then ended wherever a cut of
one block-wide path fell.

Routing blockage
~~~~~~~~~~~~~~~~

Inside the block, signals use met1 to met4 and the supplies met4 and met5,
with met5 straps across the whole block. The abstract obstructs li1, met1 to
met5 and the wells over the whole outline, except for an opening at every
pin on the pin's own layer, so that the chip's router can reach each pin
from outside the block:

- A supply pin is open on met5 from the die edge to the core edge (x 0 to
  13.34 um at the west edge, 1,558.94 to 1,572.28 um at the east), and
  1.6 um above and below it.
- A signal pin is open on its own layer (met2 on the north and south
  edges, met3 on the west and east) from the die edge to 0.28 um (met2) or
  0.40 um (met3) past its inner end, and by the same distance to each side.

Each clearance is the largest figure in the layer's spacing table of the
technology LEF. That LEF sets ``USEMINSPACING OBS OFF``, so a router keeps
the wide-metal spacing from the obstruction, and metal that the chip adds
in an opening can lie only on the pin. The chip routes nothing across the
block on any layer and goes round it. ``make views`` cuts the openings, and
``make check-abstract`` fails unless every pin of both revisions is open.
The lines of one supply pin and its opening are quoted in run supply-pins.

The block's own wires come close to its edges. Between the macro columns and
the west and east die edges there is only the 13.3 um margin under the
supply ring, and the nets to the SRAMs' outer control pins run there on met2
and met3, together with other nets that the router put there (design review
case 24). They stay inside the ring's outer edge: obstructions on met1 to
met4 keep every signal wire out of the strip between the ring's outer edge
and the die edge, 1.34 um deep at the west and east edges and 1.60 um at the
north and south, apart from each signal pin's own stub, and ``make
check-route`` and ``make check-eco`` fail on any other wire or via there.
On release 1.4's layout of both revisions the check found no net in the
strip (run spares), so no block wire but a pin's stub lies nearer
the die edge than 1.34 um (west, east) or 1.60 um (north, south). In
release 1.1, 222 nets had wire in the margin and came as near as 0.16 um.

These distances are above the minimum spacing of each layer, so a chip wire
may run along the outline, and two copies may abut; where two copies abut
at their west and east edges, their supply pins meet pins of the same net
at the same heights. The block's met4 wires in the margin run under the met5
strap ends, which added 12 fF to one of them and took 16 ps from the setup
slack of release 1.1 (run supply-pins). A chip wire that needs more than the
minimum spacing to its neighbour (wide metal) must stand off the outline by
the difference. The margin itself is full and is never a
routing channel for the chip.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
ends of its met5 straps at the west and east die edges: 362 pins on met5,
each 13.34 um long (from the die edge to the core edge) and 1.60 um wide,
180 of ``VDD`` and 182 of ``VSS``. The straps alternate between the nets
every 13.6 um up each edge and run across the whole block, so each pin at
the west edge has a twin of the same net at the same height at the east
edge.

.. list-table:: Supply pins (um from the die origin)
   :header-rows: 1

   * - Net
     - Layer
     - x (west / east)
     - y of the pin's lower edge
   * - ``VDD``
     - met5
     - 0 to 13.34 / 1,558.94 to 1,572.28
     - 40.00 + 27.2 k, k = 0 to 89 (40.00 to 2,460.80)
   * - ``VSS``
     - met5
     - 0 to 13.34 / 1,558.94 to 1,572.28
     - 26.40 + 27.2 k, k = 0 to 90 (26.40 to 2,474.40)

The chip joins each pin on met5 at the die edge, with a strap of the same
net and at least the pin's width that ends on the pin. The north and south
edges carry no supply pin. The core ring (``VDD`` outside, ``VSS`` inside,
met5 along the north and south sides and met4 along the west and east
sides) is still drawn and joins every strap to its net, but it is no longer
a pin, and the chip need not reach it. The pins were added by a metal-only
stage on the routed database (run supply-pins); the ring was the only supply
pin of release 1.0.

The drop analysis feeds the grid only where the chip can join it: one ideal
point on each pin, 0.67 um inside the die edge.

.. list-table:: Static drop inside the block, 5 mW for each SRAM, workload activity, typical corner (1.80 V)
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
     - Run
   * - one point on each supply pin (180 and 182), release 1.4
     - 0.149% (2.69 mV)
     - 0.150% (2.70 mV)
     - spares
   * - the same, release 1.3
     - 0.146% (2.63 mV)
     - 0.148% (2.66 mV)
     - scan-clock
   * - the same, release 1.2
     - 0.152% at most on either rail (2.74 mV)
     -
     - read-registers
   * - one point on each supply pin, release 1.1
     - 0.138% (2.49 mV)
     - 0.140% (2.52 mV)
     - supply-pins
   * - release 1.0: 32 points a net all round the ring, which no pin
       offered
     - 0.21% (3.9 mV)
     - 0.21% (3.8 mV)
     - route-floorplan
   * - release 1.0: 14 points a net on the ring's met5 sides only
     - 3.63% (65.4 mV)
     - 3.49% (62.9 mV)
     - ir-met5

The specification's limit of 3% per rail covers the whole path from the
chip's supply to the block's cells, since the drops of the two levels add.
Fed at its pins, the block takes 0.15% of it, which leaves 2.85% (51.3 mV)
to the chip's grid and its joins up to the pins. The drop is an estimate,
because the SRAMs' power rests on their typical-only view and the 5 mW that
the specification assumes for each. A chip that joins only some of the pins
raises the drop: fed at the west edge's pins alone it is 0.40% on each rail
(7.2 mV, at the SRAMs of the east column; run supply-pins). Other partial
feeds were not analysed.

The power of one block on the workload is 120.0 mW at 75 MHz in the
engineering sample of release 1.4 (run spares; release 1.3: 120.1 mW). The
SRAMs account for 91.6 mW of it, their Liberty power and the
specification's 5 mW each, so the figure is an estimate. The 80 MHz grade
draws 128.7 mW at 80 MHz on the same workload, 97.8 mW of it in the SRAMs
at the specification's 5.34 mW each, and its static drop is 0.154% on the
worst rail (its record run, run release-1.6).

Each segment of the grid in sign-off's drop analysis is held to the
technology LEF's average DC current-density limits after each revision's
sign-off run (``scripts/current_density.py`` in ``make signoff``; ``make
current-density`` reads the last run again). The currents are the
analysis' own, at sign-off's power and feed. A wire piece is held to the
width of the shape that it lies on, and a via to its cut count, against
the LEF's figures for a 90 C junction: 2.8 mA/um on met1 and met2, 6.8 on
met3 and met4, 10.17 on met5, and 0.29, 0.48, 0.48 and 2.49 mA a cut on
via, via2, via3 and via4. Every revision passes. The worst segment is the
single-cut via4 where a met5 strap crosses the outer ``vssd1`` bar of the
west SRAM of bank 1, at 2.45 mA against 2.49 mA (ratio 0.984, run spares),
and on ``VDD`` the same via at bank 2's SRAM (0.950). The analysis draws
each SRAM's whole current at one node of that bar, so about half of it
passes one via. The supply pins' own vias reach 0.093 of the limit, the
strap ends 0.155, the SRAM bars 0.230 and the rails and their vias 0.144.
The 80 MHz grade holds three via4 cuts at every such crossing, and at its
own workload and power the worst is the same bank 1 crossing with 3.38 mA
in three cuts (ratio 0.452); its SRAM bars reach 0.262 and its strap ends
0.210 (run release-1.6). RMS limits, signal nets, the inside of the SRAMs and the met2 and met3
pieces of the rail stacks, which the analysis does not model as wires,
are not covered.

Clocks
------

``clk`` (75 MHz, 13.333 ns) clocks the whole core and all ten SRAMs.
``ring_clk`` (25 MHz, 40 ns) clocks the ring node, its registers and scan
chain 7. The two clocks are asynchronous and every path between them is a
handshake or a two-flop synchronizer inside the block, so the chip needs no
phase relation between them. Both trees are built inside the block from its
clock pin, and clock gates sit only inside.

The arrivals below are the rising edge at every register and SRAM clock
pin, counted from a sharp edge at the block's clock pin, without derates,
on the routed layout with extracted wires (``make clock-report`` on
release 1.4's layout, both revisions, run spares). The production
revision gives the same figures, since its trees are the same.

.. list-table:: Clock arrival, engineering sample (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Pins
     - Earliest
     - Latest
     - Mean
     - Skew
   * - ``clk``, registers
     - ss_100C_1v60
     - 10,415
     - 2.930
     - 3.540
     - 3.152
     - 0.610
   * - ``clk``, SRAMs
     - ss_100C_1v60
     - 20
     - 2.720
     - 3.341
     - 3.065
     - 0.621
   * - ``ring_clk``, registers
     - ss_100C_1v60
     - 271
     - 1.123
     - 1.153
     - 1.136
     - 0.030
   * - ``clk``, registers
     - ff_n40C_1v95
     - 10,415
     - 1.055
     - 1.266
     - 1.142
     - 0.211
   * - ``clk``, SRAMs
     - ff_n40C_1v95
     - 20
     - 0.986
     - 1.198
     - 1.106
     - 0.212
   * - ``ring_clk``, registers
     - ff_n40C_1v95
     - 271
     - 0.438
     - 0.448
     - 0.443
     - 0.010

Skew here is the latest arrival less the earliest in the group. Taken
together, registers and SRAMs of ``clk`` spread over 0.821 ns at the slow
corner and 0.279 ns at the fast one (release 1.3: 0.878 and 0.281 ns). The
registers of the state array and the north of the block arrive last: the
row clocks' nets there route longer and heavier than the tree builder
estimates. Since release 1.4 the drivers of the tree whose loads read over
0.56 ns (0.24 ns at register clock pins) on the routed wires are sized up,
and the tree is 0.35 ns earlier than release 1.3's at the slow corner
(run spares). A slower edge at the clock pin adds delay, as the Liberty
views' clock-tree path tables give (at the slow corner, 0.11 ns more for a
0.22 ns edge).

The sign-off command reports its own figures for the same trees, a clock
latency of 3.342 ns and a skew of 0.667 ns for ``clk`` at the slow
corner (its record run on release 1.4's layout, run spares; release 1.3:
3.754 and 0.778 ns). They count the registers of this level only, not the
SRAM clock pins, and are taken with the sign-off command's own settings,
so they differ from the figures above. On the 80 MHz grade the same
figures are 3.612 ns and 0.908 ns at 12.5 ns, with a port skew of 0.27 ns
against production's 0.18 ns (run release-1.6); its tree is its own, built
with a bound of 0.2 ns of skew on the tree builder's estimate.

Port timing
~~~~~~~~~~~

The port budgets were closed in ``constraints/func.sdc`` to the
specification's locked limits, with every external delay counted from the
mean clock arrival at the block's registers. The chip must therefore clock
the neighbouring logic (the ingest block, the frame-buffer writer and the
neighbouring ring nodes) about one mean insertion delay after the block's
clock pin, which is what balancing the chip's tree to the Liberty views'
clock-tree paths gives.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
     - Load, driver
   * - ``s_axis_*``
     - ``clk``
     - 6.0 ns in and out
     - 10 fF, ``sky130_fd_sc_hd__buf_2``
   * - ``m_axis_*``
     - ``clk``
     - 6.7 ns in and out
     - 20 fF, ``sky130_fd_sc_hd__buf_2``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns in and out
     - 10 fF, ``sky130_fd_sc_hd__buf_2``
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 7 ``ring_clk``)
     - 6.0 ns in and out
     - 10 fF, ``sky130_fd_sc_hd__buf_2``
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asserted asynchronously, released through a synchronizer
     - ``sky130_fd_sc_hd__buf_2``

Setup uncertainty is 0.4 ns on ``clk`` and 1.0 ns on ``ring_clk``, and hold
uncertainty 40 ps (60 ps in production). The transition limit is 1.5 ns
(1.0 ns in production).

The Liberty views carry the timing at the pins, referred to the block's
clock pin. The table gives the range over each group's bits, read from the
views of the engineering sample with a sharp clock edge, a 0.22 ns data edge
and the loads above. Negative setup times are normal here, because the
capture registers see the clock about 2.8 ns (slow) after the pin.

.. list-table:: Timing at the pins, engineering sample views (ns)
   :header-rows: 1

   * - Pins
     - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - setup / hold
     - -1.67 to -0.41 / 0.99 to 2.03
     - -0.69 to -0.29 / 0.48 to 0.82
   * - ``s_axis_tready``
     - clock to output
     - 4.15 to 4.23
     - 1.46 to 1.49
   * - ``m_axis_tready``
     - setup / hold
     - 0.46 to 0.51 / 1.75 to 1.82
     - -0.01 to 0.10 / 0.64 to 0.70
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - clock to output
     - 3.54 to 4.83
     - 1.26 to 1.67
   * - ``ring_in_data``, ``ring_in_valid``
     - setup / hold
     - 2.51 to 7.98 / -2.09 to -0.30
     - 0.70 to 2.35 / -0.64 to -0.09
   * - ``ring_out_data``, ``ring_out_valid``
     - clock to output
     - 2.58 to 3.46
     - 0.90 to 1.15
   * - ``clk``
     - clock-tree path, sharp edge
     - 2.61 to 3.18
     - 0.96 to 1.16
   * - ``ring_clk``
     - clock-tree path, sharp edge
     - 1.10 to 1.11
     - 0.42 to 0.43
   * - ``clk``
     - minimum period
     - 13.09
     - 6.33

The production views differ by under 20 ps on the stream ports. On the
ring, the ECO's buffers raise the setup time of ``ring_in_data`` at the slow
corner to 8.41 ns at most and take its hold time down to -0.71 ns at most,
and the clock to output of ``ring_out_data`` reaches 3.35 ns at most. Their
minimum period of ``clk`` is 12.84 ns at the slow corner. Every path into
or out of an SRAM, and so the minimum period, rests on the SRAM's
typical-only view and is an estimate.

Resets
------

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the ring node
(``ring_clk``). Each is asserted asynchronously and released through a
two-stage synchronizer in its own domain, and ``test_mode`` bypasses both
synchronizers. Both clocks must run while either reset is low. ``ring_clk``
may stop while both are high, and the configuration (and with it
``s_axis_tready`` after a core reset) and the status copies then wait until
it runs again.

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Reset
     - Minimum low time
     - Own domain
     - Other domain
   * - ``rst_n``
     - 200 ns
     - Every tile in the block is dropped, the core counters restart at
       zero and the eight bank SRAMs are cleared (512 cycles).
       ``s_axis_tready`` rises on the 515th ``clk`` edge after the release.
     - The ring goes on forwarding and executing frames. ``CTRL`` and
       ``SCRATCH`` keep their values, ``STATUS`` to ``TILES`` keep the last
       core values and ``CORE_RESET`` reads 1 until the core has sent new
       ones.
   * - ``ring_rst_n``
     - 80 ns
     - ``CTRL`` returns to 0x00000001 and ``SCRATCH`` to 0. The node neither
       parses nor forwards until it has seen ``ring_in_valid`` low for one
       cycle.
     - The core goes on decoding with the configuration it has, until the
       ring's reset value of ``CTRL`` reaches it like a write.

``rst_n`` must also reset the ingest block and the frame-buffer writer, so
that the first word that ``s_axis`` offers after the reset is a tile header
and the writer expects a tile from its first beat. The count of 515 edges
holds when ``ring_rst_n`` has been high for at least 400 ns before that
edge. The Hawaiite-DEC interface, section Resets, gives the exact edge
rules.

80 MHz grade
~~~~~~~~~~~~

The 80 MHz grade (``hawaiite_dec-80``) runs ``clk`` at 12.5 ns and
``ring_clk`` at 40 ns, with the port budgets of the 75 MHz parts, and takes
the production revision's place in the chip. The minimum reset lengths and
the count of 515 edges above hold for it as written, since the clear counts
``clk`` edges and every ``clk`` term of the lengths only gets shorter. The
figures below follow from the core period and change with it. The grade's
layout figures are not in these notes yet.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 75 MHz parts (13.333 ns)
     - 80 MHz grade (12.5 ns)
   * - Latest rise of ``ring_rst_n`` after ``rst_n`` at which the
       configuration never delays the first tile
     - about 6.4 us
     - about 6.0 us
   * - Configuration in the core, and status back in the ring, after the
       later of the two resets rises
     - 400 ns
     - 400 ns
   * - ``set_max_delay`` on every path between the clocks and from
       ``rst_n`` and ``ring_rst_n``
     - 13.3 ns
     - 12.5 ns
   * - Status refresh latency, bound
     - 440 ns
     - 432.5 ns
   * - Decisions per second on the workload
     - 74.73 million
     - 79.71 million

- ``ring_rst_n`` must rise at least 400 ns before edge 515, which falls
  between 514 x 12.5 + 1 = 6,426 ns and 515 x 12.5 + 1 = 6,438.5 ns after
  ``rst_n`` rises, so the window is 6.03 to 6.04 us depending on where the
  release falls against the clock (6.45 to 6.47 us at 13.333 ns, given as
  about 6.4 us).
- The 400 ns bound is ten ``ring_clk`` periods with the crossing paths
  counted at 13.3 ns (the Hawaiite-DEC specification, section Register ring
  unit, Resets), and it holds at 12.5 ns because every part of it that
  counts ``clk`` periods only gets shorter.
- Every crossing and reset-input path is bounded to one core period with no
  hold check, which the grade's functional and shift constraints set to
  12.5 ns.
- The earliest-frame rule in the Register ring section below keeps its
  13.3 ns, because a release that precedes an edge by 13.3 ns also
  precedes it by more than the grade's 12.5 ns bound on that path.
- The refresh bound is nine ``clk`` and eight ``ring_clk`` periods (the
  Hawaiite-DEC specification, section Register ring unit, Status refresh
  latency), 9 x 12.5 + 8 x 40 = 112.5 + 320 = 432.5 ns against
  9 x 13.333 + 320 = 440 ns at 75 MHz. It depends on ``clk`` through the
  input register, the core's side of the handshake and the two crossing
  paths, and none of its ``ring_clk`` terms changes.
- Decisions per second are the workload's rate of 99.64 decisions in 100
  cycles (``bench_decision_rate_pct`` of the three 75 MHz revisions in
  ``runs/signoff.csv``) times the clock, 0.9964 x 75.0 MHz = 74.73 million
  and 0.9964 x 80 MHz = 79.71 million a second. The grade's own sign-off
  bench at 12.5 ns gives the same 99.64 (run release-1.6), since the rate
  counts cycles.

Test
----

Every flop is a scan flop, in eight chains whose ports all stand on the
south edge. No chain crosses between the clocks. The ``clk`` flops are
split by their bearing from the middle of the south edge into seven wedges,
chain 0 the westernmost and chain 6 the easternmost, and each chain runs
out through its wedge and back, so that its first and last flops lie near
its own pins. The ``ring_clk`` flops sit in the ring node at the west edge,
and chain 7 runs there and back. Figures are from release 1.4's layout
(run spares). The spare flops are in no chain. The 80 MHz grade's chains
are stitched the same way on its own placement, with the same lengths
(1,488, 1,487 and 271 flops), and its scan shift passes through all eight
(``make check-80``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
     - scan_in to first flop, last flop to scan_out (um)
   * - 0 to 5
     - ``clk``
     - 1,488 each
     - ``scan_in[n]``, ``scan_out[n]``
     - 127 at most
   * - 6
     - ``clk``
     - 1,487
     - ``scan_in[6]``, ``scan_out[6]``
     - 28, 18
   * - 7
     - ``ring_clk``
     - 271
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,281, 993

The block has two modes. In functional operation (``func``) ``scan_en`` and
``test_mode`` are both low. In scan shift (``shift``) both are high, and
both clocks run at 25 MHz (40 ns). ``scan_en`` is the enable of every scan
flop and the test enable of every clock gate, and ``test_mode`` bypasses the
reset synchronizers. The chip's test controller must hold both low in
functional operation, drive every ``scan_in`` to a defined level, and hold
``rst_n`` and ``ring_rst_n`` high through a shift. The ``scan_out`` pins
are flop outputs that toggle in functional operation. The four copies can
share ``scan_en`` and ``test_mode``.

The chain order is the one that the netlist of each revision holds.
``make signoff`` shifts a pattern through every chain of the routed netlist
of each revision (``make scan-sim``), and all eight chains passed on both
revisions of release 1.4 (run spares).

Spare cells
-----------

A logic change after the base layers of a revision are made goes in through
the metal layers, on spare gates placed over the block's logic. The base
layout holds 48 clusters of them, 549 cells and 5,007 um2, 0.99% of the
other standard-cell area (floorplan notes, Spare cells). A full cluster
holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, an ``a22oi_2``, an
``o21ai_2``, a ``mux2_2``, an ``xor2_2``, a ``buf_4`` and an ``sdfrtp_1``.
The 25 small clusters, in the north region and wherever the logic is
crowded, hold one cell of each kind at drive 1, with the same buffer and
flop. Every standard cell of the engineering sample and production lies
within 188.9 um (Manhattan, to the farthest cell of the cluster) of a whole
cluster (run spares). Those two revisions use no spare. The metal revision
uses 18 spares of clusters 25 and 26, and 531 stay free; counting free
spares only, every cell there lies within 365.6 um of a whole cluster, the
metal revision's rule being 400 um (floorplan notes, Spares on a metal
revision), and the 959 cells over 200 um lie between the two used clusters
(run revision). The 80 MHz grade has spares of its own, placed by the same
plan on its own placement: 48 clusters, all whole, 546 cells and 4,970
um2, with every standard cell within 188.9 um of a whole cluster (``make
check-80``, run release-1.6). The spare map is the 75 MHz revisions'.

- Each spare is named ``spare_<cluster>_<kind>_<index>``, with the kinds
  ``inv``, ``nand2``, ``nor2``, ``aoi``, ``oai``, ``mux``, ``xor``,
  ``buf``, ``dff`` and ``tie``.
- Every input of a cluster is on the net ``spare_<cluster>_low``, driven by
  the LO pin of its ``conb_1``, and every output is open. The flop's clock,
  reset, scan data and scan enable are tied too, so it is held in reset and
  never toggles. It is in no scan chain.
- The spares are fixed and marked dont_touch. ``make check-route`` and
  ``make check-eco`` fail if one is missing, moved, of another cell or
  rewired since placement, and the production revision holds them exactly
  as the base. ``make check-metal`` holds the metal revision's spares to
  production's: those that the change file names may be rewired, every
  other one must still be free.

.. include:: spare_map.rst

Metal-only changes
~~~~~~~~~~~~~~~~~~

A logic change after the masks of a revision are made is built as a
metal-only change of that revision, as the metal revision is. The RTL
change and its test change are patches in ``eco/``, which make applies to
copies of the sources and of the testbench (``make metal-source``); the
copy of the RTL is synthesized as the base is (``make metal-synth``). The
change file (``eco/revision_change.tcl``) lists, one a line, the pins to
disconnect, the nets to connect them to and the nets to route again, on
spare cells and on existing cells. ``make metal-change`` applies it to a
copy of the routed production database with ``flow/metal_change.tcl``:
every untouched net is held as it is, a net that lost a pin or that the file
names is routed again, and a net that only gained pins keeps its wires and
gets its new branches. ``make check-metal`` runs the routed-design checks
and the spare check, ``make views-metal`` writes the views and compares the
abstract's pins with production's, and ``make signoff-metal`` signs the
revision off with ``signoff/hawaiite_dec_metal.toml``: its frozen check
shows that no cell was added, removed, resized or moved and no base layer
or clock-tree connection changed, and its equivalence check proves the
layout equal to the patched RTL's netlist.

Two lessons of the metal revision (run revision) hold for any change:

- Spares stand 100 um or more from most logic, and the smallest gates of
  the design cannot drive that far within production's 1.0 ns at the slow
  corner, nor can a small spare's ``a22oi``, ``o21ai`` or ``xor2``. Take a
  signal where a buffer, an inverter or a larger gate drives it, and end
  every spare path that runs back to the logic in a ``mux2``, an
  inverter or the cluster's ``buf_4``.
- A pin can lie under held wires with no way onto it (``DRT-0073``) or
  short to its neighbour; the change file then names the nets over it to
  be routed again (``reroute``).

Metal revision and STEPPING
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal revision reads ``REVISION`` = 0x00000001 (interface
specification, Registers). Its change uses 18 of the 549 spares, all of
clusters 25 and 26 but their flops: 16 gates and the two tie cells, whose
high outputs now drive nets too (spare map above). Cluster 26 holds the
decode of address 0x09, on the address bits' buffered nets, and cluster 25
the gates of the four ``STEPPING`` bits.

Each ``STEPPING`` bit is set by one pin in cluster 25, marked ``STEPPING``
in ``eco/revision_change.tcl``. On ``spare_25_low``, the LO output of the
cluster's tie cell, the bit reads 1; on ``spare_25_high``, its HI output, it
reads 0.

.. list-table::
   :header-rows: 1

   * - Bit
     - Pin
     - Metal revision (``STEPPING`` 1)
   * - 0
     - ``spare_25_oai_0/A2``
     - ``spare_25_low`` (1)
   * - 1
     - ``spare_25_nor2_0/B``
     - ``spare_25_high`` (0)
   * - 2
     - ``spare_25_mux_0/A0``
     - ``spare_25_high`` (0)
   * - 3
     - ``spare_25_aoi_0/B2``
     - ``spare_25_high`` (0)

A later stepping sets ``STEPPING`` to any value from 0 to 15 by a change
file that starts from the metal revision's change and moves those four pins
between the two nets, a patch that sets ``STEPPING`` in
``eco/revision.patch`` and the expected value in
``eco/revision_bench.patch``, and a new sign-off configuration whose frozen
check starts from the revision it changes. The two tie nets reach all four
pins within cluster 25, so such a change routes only the tie nets and the
pins' short stubs, on met1 to met4.

Register ring
-------------

The four decoders form one chain on ``ring_clk``. The chip's ring master
drives ``ring_in`` of the first block, each block's ``ring_out`` drives
``ring_in`` of the next, and ``ring_out`` of the last block returns to the
master. ``ring_clk`` and ``ring_rst_n`` go to all four blocks.

- A frame carries a hop count ``HOP``, the number of nodes still to pass
  before its target. The first block after the master is reached with
  ``HOP`` 0, the fourth with ``HOP`` 3. Each node forwards a frame one
  ``ring_clk`` edge after it receives each byte, so a frame returns to the
  master four edges after it left.
- A frame that passed its target returns with ``DONE`` set. One with
  ``HOP`` of 4 or more returns with ``DONE`` clear and ``HOP`` less four.
- After ``ring_rst_n`` rises, edge 1 is the first ``ring_clk`` edge at least
  13.3 ns later. ``ring_in_valid`` must be low on edge 3, and byte 0 of the
  first frame may arrive on edge 4. A master that cannot place the release
  against its clock should start on edge 5. When the whole chain is reset
  together, the same rule holds for every node.

Between two blocks the ring has the whole 40 ns period less the clock to
output of the sending block, the setup of the receiving one and the 1.0 ns
of uncertainty. At the slow corner that leaves about 27 ns for the wire and
for the skew between the two blocks' ``ring_clk`` pins.

Hand-off views
--------------

``make views``, ``make views-eco``, ``make views-metal`` and ``make
views-80`` write the views of each revision from its final database, one
session for each corner, with the constraints without their driving cells,
so that each Liberty view holds only its own corner's delays. They land in
``views``, ``views-eco`` and ``views-metal`` under the build folder and in
``views`` under the grade's build folder (``build/flow-80``), and ``make
signoff`` builds all four. The grade's Liberty views are timed with its own
constraints, at 12.5 ns. The abstract is cut open over every pin by
``scripts/abstract_pins.py``, which fails unless every pin at the die edge
is then clear of obstruction; for the metal revision and the grade it also
fails unless the abstract has production's size and every pin with the
same use and shapes (seen to fail on a pin moved by 0.14 um and on a pin
removed).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
   * - layout
     - ``hawaiite_dec.gds``, with the SRAM layouts
     - none
   * - abstract
     - ``hawaiite_dec.lef``, with the obstruction cut open over each pin on
       its own layer (``uncut/hawaiite_dec.lef`` is the abstract as the tool
       writes it, for reference only)
     - none (written with the slow corner)
   * - timing
     - ``hawaiite_dec_ss_100C_1v60.lib``, ``hawaiite_dec_tt_025C_1v80.lib``,
       ``hawaiite_dec_ff_n40C_1v95.lib``
     - each its own
   * - parasitics
     - ``hawaiite_dec_ss_100C_1v60.spef`` (maximum RC),
       ``hawaiite_dec_tt_025C_1v80.spef`` (nominal),
       ``hawaiite_dec_ff_n40C_1v95.spef`` (minimum)
     - each its own
   * - netlist
     - ``hawaiite_dec.v``
     - none
   * - constraints
     - ``hawaiite_dec.sdc``, functional mode (production adds its own hold
       uncertainty and transition limit)
     - none

The SPEF files use the kit's RC rules for their corner. The SRAMs have a
typical view only, so every Liberty view takes the SRAM's typical timing.
The constraints refer each port delay to the clock pin of one register
inside the block (``-reference_pin``), so they serve the block's own timing
and are not chip constraints.

Limitations
-----------

- The drop analysis feeds one ideal point on each supply pin. The drop on
  the chip's own grid and in its joins to the pins is not included; of the
  partial feeds only the west edge alone was run (0.40%).
- The supply pins lie at the west and east edges only. A chip grid must
  bring both nets to each of those edges on met5, at the pins' heights.
- Power (120.0 mW), the drop, every path through an SRAM and the views'
  minimum periods rest on the SRAM's typical-only view and are estimates.
- The window densities are over the plan's 65% in 80 windows of 100 um
  (densest 95.2%), and the plan's north region ends at 66.4%.
- Global routing ends with 20,984 tracks of overflow before detailed
  routing, which closes with no violation.
- The central channel carries 66 to 98% of its tracks by the bounding-box
  count, over the plan's 60% (design review case 27).
- The address, control and write-data registers of the SRAMs are up to
  2,284 um from their pins; only the read-capture registers stand at them.
- The supply grid's currents are held to the DC limits only, and its worst
  via stands at 98% of its limit.
- No metal fill is drawn.
- The hand-off constraints refer their port delays to a register inside
  the block and cover the functional mode only. Scan shift is
  timed in sign-off with ``constraints/shift.sdc``, which is not handed off,
  and no capture mode is constrained.
- The clock-tree slew limit of 0.9 ns is measured in the functional mode
  only.
