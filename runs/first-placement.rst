First placement of the complete RTL
===================================

The first complete RTL synthesized to 31,510 cells (10,642 flops, 109 clock
gates) and 380,223 um2 of cells, and met 13.333 ns by the synthesis estimate
with 0.31 ns to spare. Scan replacement brings the cells to 445,473 um2, so
the outline came out at 1,542.84 x 2,469.76 um of core, with a central
channel of 136.6 um and channels of 81.8 um between rows. The flow from
synthesis to global placement with its checks and the equivalence proof took
39 s on four threads.

.. list-table:: Cells by unit (synthesis of the first complete RTL)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - ``u_setpart``
     - 13,449
     - 4,798
     - 64
     - 165,386
   * - ``u_lane0``, ``u_lane1``
     - 3,926, 3,898
     - 1,399 each
     - 1 each
     - 48,553, 48,478
   * - ``u_arith``
     - 1,785
     - 286
     - 32
     - 15,207
   * - ``u_ring``
     - 1,441
     - 609
     - 0
     - 21,828
   * - ``u_stream_in``
     - 1,155
     - 281
     - 0
     - 13,369
   * - ``u_bank0`` to ``u_bank3``
     - 896, 803, 813, 738
     - 315 each
     - 2 each
     - 10,411, 9,787, 9,743, 9,394
   * - ``u_pixel_out``
     - 866
     - 327
     - 1
     - 12,347
   * - ``u_lift_ctrl``
     - 381
     - 128
     - 0
     - 4,473
   * - ``u_lists``
     - 340
     - 151
     - 2
     - 4,340
   * - top level and reset synchronizers
     - 1,009
     - 4
     - 0
     - 6,907
   * - total
     - 31,500 and 10 SRAMs
     - 10,642
     - 109
     - 380,223

The plan expects about 35,000 cells before the clock tree and repair, and the
netlist has 31,500: ``u_setpart`` alone is 13,400 cells against 11,000
planned, and the two lanes 7,800 against 10,000.

Results
-------

- Utilization at global placement 47.9% by the plan's measure. Timing-driven
  global placement adds 4,600 buffers (25,800 um2), which would bring it to
  50.5%; they are counted as repair.
- The floorplan, placed-design and equivalence checks pass, and the early
  sign-off run passes lock, sdc, constrained, exceptions and taps in both
  modes. The equivalence proof needs ``golden_x: dont_care``: the RTL reads
  past the end of arrays in the list reader and writer (``words_q``,
  ``last_q``, ``fifo_data_q``, ``second_q``, ``first_q``, ``fill_q``), which
  leaves x in the reference; with x held to one value the proof had not
  ended after 300 s.
- With the flow's constraints and ideal clocks, before repair, the worst
  setup slack was -0.96 ns (a lane's adder chain behind a scan flop driving
  2.2 ns of slew), and -3.39 ns after the scan chains were rebalanced (a row
  read of the state array's group finder, over long wires).

Congestion
----------

Global routing of the placement, after legalization and without repair,
overflows::

  met2   214580   140152   65.31%
  met3   161478   113480   70.28%
  16% of the die asks for more than detailed routing can fill, up to 452% near (676.2, 910.8) um.
  Total wirelength: 4170944 um

The worst spots are at the corners where the central channel meets the
channels between rows, beside the macros' port 0 control pins. Counting the
nets across each channel cut by their bounding boxes puts most cuts above the
60% of tracks that the plan allows (the central channel beside the list row
and quadrant 2 at 100 to 106%, the west strip up to 189%).

We tried four changes against the same netlist, one global placement each.
Single runs differ by several points (the baseline gave 11% and 16% of the
die over capacity in two runs), so only large differences count.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - Wire (m)
     - Die over capacity
   * - free, density 0.65, timing-driven (kept)
     - -3.39
     - 4.17
     - 16%
   * - units fenced to the plan's regions
     - -0.07
     - 5.27
     - 37%
   * - decoder units fenced to the list row's channels
     - -15.14
     - 4.48
     - 23%
   * - density 0.55
     - -0.28
     - 4.43
     - 13%
   * - not timing-driven
     - -21.81
     - 4.20
     - 17%

None is a clear gain, so the flow stays free, timing-driven, at a density of
0.65. Fencing the plan's regions pulls the decoder's 13,500 cells away from
the channels that the banks and lanes share, and their nets then cross the
whole block.

Not checked
-----------

No detailed placement, clock tree, repair or routing was run in the flow, so
there is no hold, DRC or routed timing figure yet. The global routing above
is an experiment on the legalized global placement, outside the flow. IR drop
is not analysed.
