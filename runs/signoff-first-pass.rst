First whole sign-off run
========================

The sign-off command ran whole, in both modes and at every corner, on the
routed layout of run route-final (``signoff run signoff/hawaiite_dec.toml
-D layout=build/flow-route-final``). That layout was built from the netlist
of the second complete RTL, before the decision-loop rework of the group
search in ``u_setpart``, because the layout of the current RTL does not
route clean (below). The run took 13 minutes.

First run
---------

::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 8 pins over; worst u_bank0.u_sram_a.u_macro/din0[23] 1.809 ns (at most 1.5), rebuffer1075/A 1.612 ns (at most 1.5)
  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 190.09 ps (at most 150), u_setpart.u_state.g_row[26].row_q[36]$_DFF_P_/CLK; 2214 of 10680 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.7936 % (at most 3), 68.3 mV at u_bank1.u_sram_a.u_macro (376.73, 1255.47)
  FAIL  rtl          5 of 6 items passed
        fail registers: 141 of 10674 registers' next states differ from the RTL: u_setpart.u_finder.from_column_q[0], ...
  FAIL  lvs          9 of 10 items passed
        fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, ...
  FAIL  drc          2 of 3 items passed
        fail gds/wires: (the same five fill layers)
  ERROR record       runs/signoff.csv has no row for hawaiite_dec
  SIGNOFF FAIL hawaiite_dec (not signed off): 23 passed; failed: rtl, ir, drc, lvs, clocks, electrical, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim
(from three random starts and all ones, on the synthesized and the final
netlist), size, equiv, structure, crossings, placement, macros, grid,
routing (no router violation), antenna, power, corners, parasitics, slack,
sdc, constrained, exceptions and goals.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func / shift
     - +0.380 / +1.398 ns
   * - hold slack, fast corner
     - +0.087 ns
   * - clock latency, skew, port skew
     - 3.73, 0.79, 0.18 ns
   * - clock slew at typical
     - 190 ps
   * - placed cells, cell area
     - 39,711, 507,923 um2
   * - wire length, vias
     - 3.37 m, 484,957
   * - power at 75 MHz on the workload
     - 120.0 mW, of which 91.6 mW in the SRAMs (5 mW each added)
   * - decision rate, transform time
     - 99.64 in 100, 3,484 cycles

Causes and fixes
----------------

- drc and lvs: the stock stream-out wrote the metal fill to layers that are
  not the fill layers, so the GDS lacked the database's fill. No density
  rule is asked for, so the flow no longer fills. Streamed again without
  fill, drc (3 of 3) and lvs (10 of 10) pass.
- ir: the block pins are the ring's met5 sides only, so the analysis fed
  the grid from the north and south edges and the middle rows, 1,250 um
  away, dropped 3.79%. The chip joins the block all round its ring, so the
  configuration now feeds it at 32 points on all four sides. The drop is
  then 0.25% (4.5 mV) on each rail, and ir passes.
- clocks: the trees aim at 0.25 ns of slew at the slow corner, which gives
  190 ps at typical. A tree aimed at 0.16 ns met it at the registers but
  needed 2,419 tree cells against 1,360 and left about 2,700 router
  violations (run route-clock-aim). Open.
- electrical: eight pins, mostly the SRAM data inputs of bank 0, are over
  1.5 ns after the last routing repair. Open.
- rtl: the layout is older than the RTL. The current RTL's layout, from the
  same flow, ends detailed routing with 2,668 violations after its new
  starts, so it could not be judged. Three other global-placement seeds left
  about 13,100, 7,200 and 1,100 before they were stopped, so the routing is
  not a matter of the seed. Open, with the routing record.
- record: no recorded figures yet.

Second run
----------

The whole run was repeated on the same layout after both fixes, with
``--record``::

  SIGNOFF OPEN hawaiite_dec (not signed off): 26 passed; open: rtl, clocks,
  electrical; not applicable: frozen, rebuilt, levels, faults, record

drc, lvs and ir now pass, and the three open checks are the rows of
``signoff/pending``. Its 15 main figures are in ``runs/signoff.csv``, which
the command wrote.

Not checked
-----------

The SRAM timing and power rest on the kit's typical view, so those figures
are estimates. After the two fixes, drc and lvs, and power and ir, were run
again on their own on the same layout, and the whole run was repeated to
record its figures in runs/signoff.csv.
