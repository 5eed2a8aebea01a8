Spare cells over the logic
==========================

Release 1.3 has no spare cells, so a logic change after the masks of a
revision are made would need every layer again. This run adds clusters of
spare gates to the base layout once global placement has spread the logic
(``flow/spares.tcl``, plan and derivation in the floorplan notes, Spare
cells) and holds release 1.3's figures with them in. The RTL stays frozen
at ``c93f4e5``. Every build below started from release 1.3's floorplan and
ran at eight layout threads. Setup and the tree-pin slew are the router's
figures on the routed base (``make check-route``) unless marked sign-off;
the north region and the windows are ``make eco-room``'s after repair.

Cover
-----

The first plan (build A) covered the bins where global placement had put
logic. Repair and the clock tree then put buffers where there had been
none, at the ends of the north strip and beside the pins, and the check
(``scripts/spare_cover.py``) failed on the tree's database::

  FAIL: 4 cells over 200 um from every complete cluster, the worst rebuffer1618 at (1548.59, 2471.12), 258.4 um

From build B on, every 10 um bin of rows is covered, so a cell anywhere
in the rows is within reach. The plan holds each bin within 170 um of a
cluster's centre from build C on. On the taken layout the farthest cell
is 188.9 um from a whole cluster.

Clock tree
----------

With the spares in, build B's slowest tree pin was 0.805 ns, on the input
of a row-clock buffer of the state array behind an ``inv_4`` that drove
509 um of wire, and sign-off's clock check failed at the typical corner::

  fail slew/func/tt_025C_1v80: 183.08 ps (at most 150), u_setpart.u_state.g_row[40].row_q[10]$_DFF_P_/CLK; 2 of 10686 pins over

The legalization round the fixed clusters moves the tree's sinks a
little, and the row clocks, which already route longer than the tree
builder estimates, took the change. The routed stage now sizes up each
tree driver whose loads read over an aim on the extracted wires, and
routes only its nets again (``tools/route_finish.tcl``, ``ROUTE_LEAF_SLEW``
and ``ROUTE_CLOCK_SLEW``). At 0.5 ns on tree pins (build C) 27 drivers were
sized and the worst tree pin fell to 0.497 ns, but the state array's
registers lost the late clock that their row-select paths had used:

::

  [INFO RCX-0910] Routed: setup slack -0.791, total -0.791, hold slack 0.044, pins at or over limits 3503.

The routed repair then added 932 buffers, 683 of them ``wire`` buffers of up
to ``buf_16``, 782 um2 in the north region. At 0.56 ns (build E on) five
drivers are sized and the routed repair starts from +0.172 ns.

North region
------------

The north region (the strip above bank 0 and the central channel beside
it) is the block's most crowded, 66.7% after repair in release 1.3. Full
clusters add 867 um2 there, seven clusters that the 200 um reach needs
whatever the pitch. Three changes were built against it:

- D: the clusters go in after the first global placement, so that the
  main global placement spreads the logic round them. The placement
  changed as a whole, and the north rose to 69.4%, with setup at +0.193 ns
  in sign-off.
- E: the clusters where the logic is crowded (the north region, and any
  100 um window over 60% at placement) hold one cell of each kind at the
  smallest drive, 86.3 in place of 123.9 um2. 25 of 48 clusters are small,
  and the north holds 604 um2 of spares. The north ends at 66.3%.
- F: as E, with an incremental global placement round the fixed clusters.
  The north rose to 67.7% and setup fell to +0.29 ns.

E is taken. Its edge strip check failed once::

  FAIL: net ring_out_data[4] wire on met2 in the north strip, (720.520, 2500.800) to (720.660, 2501.620), outside its pin lane

The ring pins stand two tracks apart, and the keep-out windows of
neighbouring pins, each widened by a full pitch, joined into one opening,
so the router brought the net down its neighbour's track. The windows are
now widened by the pitch less the wire width (``flow/edge_keepout.tcl``),
which keeps the track between two pins obstructed. Build G is E with that
change, routed again.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Clusters (um2)
     - North
     - Windows over 65%
     - Setup (ns)
     - Tree pin (ns)
     - Outcome
   * - release 1.3
     -
     - none
     - 66.7%
     - 81
     - +0.592 (sign-off)
     - 0.583
     -
   * - A
     - clusters over placed logic, 160 um
     - 46 (5,698)
     -
     -
     -
     -
     - cover check failed at the clock tree
   * - B
     - every row bin, 160 um
     - 50 (6,193)
     - 67.2%
     - 80
     - +0.677 (sign-off)
     - 0.805
     - sign-off clock slew 183 ps at typical
   * - C
     - B at 170 um, routed clock drivers at 0.5 ns
     - 48 (5,946)
     - 67.1%
     - 82
     - +0.57
     - 0.497
     - north and windows over
   * - D
     - C, clusters before the main global placement
     - 48 (5,946)
     - 69.4%
     - 70
     - +0.193 (sign-off)
     - 0.506
     - north over, setup under +0.45 ns
   * - E
     - C with small clusters where crowded, clock drivers at 0.56 ns
     - 48 (5,007)
     - 66.3%
     - 79
     - +0.700 (sign-off)
     - 0.559
     - edge strip check failed
   * - F
     - E, incremental global placement round the clusters
     - 48 (5,007)
     - 67.7%
     - 76
     - +0.29
     - 0.534
     - north over
   * - G (taken)
     - E, edge windows narrowed
     - 48 (5,007)
     - 66.4%
     - 80
     - +0.677 (sign-off)
     - 0.543
     - signed off, see below

Against release 1.3
-------------------

Sign-off figures are from the record run (``make signoff
SIGNOFF_FLAGS=--record``) on build G, both revisions SIGNOFF PASS; the
others from the project's reports on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Build G
   * - setup, slow corner, func / shift (sign-off)
     - +0.592 / +3.505 ns
     - +0.677 / +2.961 ns
   * - hold, fast corner, base / production (sign-off)
     - +0.089 / +0.069 ns
     - +0.093 / +0.073 ns
   * - tree-pin slew, slow corner / sign-off ``clk`` skew
     - 0.583 / 0.778 ns
     - 0.543 / 0.667 ns
   * - clock slew at typical; ``clk`` latency (sign-off)
     - 142 ps; 3.754 ns
     - 136 ps; 3.342 ns
   * - north region; windows over 65% (densest)
     - 66.7%; 81 (95.1%)
     - 66.4%; 80 (95.2%)
   * - global routing overflow
     - 22,183 tracks
     - 20,984 tracks
   * - ``clk`` scan chains, farthest end from its pin; chain lengths
     - 130 um; 1,488 or 1,487
     - 127 um; 1,488 or 1,487
   * - production ECO
     - 1 cell added
     - none added, resized or moved
   * - hold buffers
     - 0.95%
     - 0.48%
   * - read-capture registers, farthest; edge strip nets; ties serving no pin
     - 26.6 um; 0; 0
     - 24.8 um; 0; 0
   * - drop, worst rail; power
     - 0.148%; 120.1 mW
     - 0.150%; 120.0 mW
   * - supply current density, worst segment
     - not analysed
     - 98.4% of its DC limit (via4 onto ``vssd1`` of bank 1's west SRAM)
   * - placed cells (sign-off); spares
     - 40,778; none
     - 39,980; 549 in 48 clusters (5,007 um2)
   * - buffer chains of three or more; small cells in them
     - 359; 812
     - 333; 784

The production revision keeps every spare where the base has it (``make
check-eco``), and its abstract, views and supply-pin stage pass as in
release 1.3 (``make check-abstract``; sign-off ``frozen`` on the base).

Own checks
----------

- ``scripts/spare_cover.py`` failed on release 1.3's DEF (no spare), on
  copies with a cluster short of its ``xor``, with three clusters in four
  removed (11,529 cells over 200 um), with a spare moved by one site and
  one turned, and on a copy with ten faults (a spare not fixed, of another
  cell, with an open or rewired input, an output connected, a low net
  driven twice, an extra spare), and on unreadable, truncated and missing
  DEFs. It passed on copies without such faults. The copies are not kept.
- The placed-design check accepts only the spare flops' tied clock pins as
  register clock pins without a clock. With ``ring_clk``'s clock removed
  from the constraints it failed (892 lines of unclocked pins).
- ``scripts/current_density.py`` failed on a copy of the drop analysis with
  one met1 current raised thirty times, on a copy of the technology LEF with
  the via4 limit lowered to 2.3 mA a cut and with met4's limit deleted, on a
  current file cut short, on a segment moved off its rail, on an unreadable
  number and without the SRAM's LEF.

Not checked
-----------

- The spares were not simulated; they are tied and their outputs open, and
  sign-off's equivalence, structure and gate-level checks run on the
  netlist with them in.
- Builds A, C, D and F were not signed off; their setup is the router's
  figure.
