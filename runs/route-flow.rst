Clock tree, routing and GDS
===========================

The flow now runs from the legalized placement through the clock trees,
repair at both corners, global routing, antenna repair, detailed routing,
repair on the routed wires, filler cells and metal fill to a merged GDS.
Each stage has its make target (``make cts``, ``make route``, ``make gds``),
redone when the content of its inputs changes. On the second complete
netlist with the floorplan of the congestion record, detailed routing
closes with no violation, and timing is met at both corners on extracted
parasitics.

Stages
------

- Clock tree: both clocks, aiming at 0.25 ns of slew at the register pins
  at the slow corner, with every net of the tree bounded to 0.5 ns
  (``flow/cts_setup.tcl``), and a non-default rule on the root nets only.
  The SRAM clock pins are sinks of the register tree.
- Repair after the tree (``flow/cts_repair.tcl``): the constraints are read
  again with the tree built, so that the port budgets count from the mean
  clock arrival, then slew and load repair, setup and hold repair at the
  slow and fast corners with a hold margin of 0.1 ns, and legalization.
- Global routing with capacity adjustments of 0.45, 0.35, 0.1 and 0.1 on
  met1 to met4 (``flow/route_setup.tcl``), the flow's repair on the global
  routes, and antenna diodes with a margin of 30% below the allowed ratios
  (``flow/antennas.tcl``).
- Detailed routing. While violations remain, the router is started again
  with a new seed, up to three times. Setup and hold are then repaired on
  the extracted wires, each round routed and kept only if it gains
  (``tools/route_finish.tcl``).
- Filler cells, metal fill on met1 to met4, the final report and the
  merged GDS.

Results
-------

.. list-table:: Final flow, second complete netlist, first seed
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Routing
     - Cell area (um2)
   * - detailed placement, ideal clocks, slow corner
     - -0.24
     - -0.93
     - +0.59
     - 9% of the die over (check with 0.2 on all layers)
     - 492,819
   * - clock tree and repair, both corners
     - +0.77
     - 0.00
     - +0.10
     -
     - 510,154
   * - global routing and repair
     -
     -
     -
     - 13% of the die over, 37,478 tracks
     - 519,272
   * - detailed routing, extracted, both corners
     - +0.21
     - 0.00
     - +0.10
     - 0 violations, 0 antenna violations
     - 522,770
   * - fill and GDS
     -
     -
     -
     - 0 violations after fill
     - 522,770

The final design has 51,577 cells (fillers not counted) and uses 53.8% of
the core area that the macros leave. Hold buffers take 6,158 um2, 1.18% of
the cell area.

- The worst setup paths at the end are the lanes' adder chains
  (``u_lane1.e14_s[8]`` +0.21 ns, ``u_lane0.e4_sum[17]`` +0.23 ns). At
  placement, before any timing repair, four endpoints of ``u_lane1.e5_part1``
  missed by 0.24 ns with ideal clocks, and repair after the tree closed them.
- The worst hold paths are scan data into the state array rows
  (``u_setpart.u_state.g_row[9].row_q[0]`` SCD, +0.10 ns at the fast
  corner), held to the margin by repair.
- Clock ``clk``: 1,360 tree cells, latency 3.01 to 3.17 ns and skew 0.16 ns
  at the tree's estimate. On the routed wires the register latencies span
  3.30 to 4.08 ns (mean 3.59 ns) at the slow corner, and the SRAM clock
  pins lie within that span (3.36 to 4.01 ns). ``ring_clk``: 21 tree cells,
  latency 1.31 ns, skew 7 ps.
- The largest slew at any pin of the clock networks at the slow corner is
  0.753 ns, under the 0.9 ns that the tree must keep. Without the bound on
  every net of the tree it was 0.928 ns, inside a gated branch of the state
  array, since the tree's own aim holds only the register pins.
- Antenna repair put 215 diodes and 103 repeaters on the global routes, and
  the router cured the rest.

.. list-table:: Run times, eight threads
   :header-rows: 1

   * - Stage
     - Time
   * - floorplan and placement
     - about 1 min
   * - clock tree and repair
     - 22 s
   * - global routing, repair and antennas
     - 28 s
   * - detailed routing and repair on the routed wires
     - 11 min 36 s
   * - fill, final report and GDS
     - 16 s

Not checked
-----------

- Sign-off has not been run on the routed design. Its KLayout DRC and LVS,
  its own extraction and its IR drop with the ring as the only feed are
  open. The final report's IR figure (0.35%) feeds the grid at every top
  strap.
- At the typical corner the register clock pins see up to 0.206 ns of slew,
  and 4,338 of 10,700 are above 0.15 ns, which the sign-off clock check will
  not pass. A tree aimed at 0.16 ns at the slow corner reached 0.160 ns at
  the register pins with 2,419 cells (1,360 now), but global routing then
  overflowed on 14% of the die and detailed routing stopped near 2,700
  violations after two new starts, so the aim stays at 0.25 ns until the
  rows have more room.
- The routing closes on the first seed of global placement only. With the
  second seed the same flow left 3,191 violations (see the congestion
  record).
- The netlist is the second complete one (31,597 cells). The RTL has
  changed since, and a new netlist will place differently.
