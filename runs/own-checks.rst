Own checks on bad inputs
========================

The project's own checks of the routed base layout (``make check-route``),
of the production revision (``make check-eco``) and of unknown outputs after
reset (``make xsim``) were each run by their make target on bad inputs. The
layouts are those of the main build at commit ``c90e73d``: the base
revision's ``5_route.odb``, which is the layout of run route-floorplan, and
the production revision's ``6_final.odb``. Every bad input sits in a build
folder of its own (``$BAD`` below) that holds the kit views and the one bad
database or netlist. The ``-o`` option keeps make from building it again, so
the routed checks make their report afresh from that database with
``flow/report_route.tcl`` in the place-and-route tool and then run
``scripts/check_route.py`` on it::

  make check-route BUILD=$BAD -o $BAD/results/sky130hd/hawaiite_dec/base/5_route.odb
  make check-eco BUILD=$BAD -o $BAD/results/sky130hd/hawaiite_dec/eco/6_final.gds
  make xsim BUILD=$BAD -o $BAD/synth/hawaiite_dec.v

A report can also be judged as it is, with ``-o route`` in place of the
database. Every case ran twice, with the checks of commit ``c90e73d`` and
with the changed ones below. The unchanged layouts pass both. make exits with
status 2 whenever a recipe fails, and ``check_route.py`` exits with 1.

The databases were damaged by short odb scripts run in the place-and-route
tool, which swap a master, clear net types or add cells. They are not part
of the repository. The slew figures are read at the slow corner with the
kit's extraction rules, as the target reads them.

Routed design
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Input
     - Check of ``c90e73d``
     - Changed check
   * - Base layout as built
     - pass, 0.531 ns, hold buffers 0.16%
     - pass, 0.531 ns over 14,739 pins, hold buffers 0.19%
   * - ``clkbuf_1_0_0_clk``, the first-level ``clkinv_16`` of the ``clk``
       tree, swapped for ``clkinv_1``
     - fail (exit 2), 2.080 ns at ``clkbuf_2_0_0_clk/A``
     - fail (exit 2), the same
   * - The same, with the clock type cleared on 1,987 of the 2,010 clock
       nets, leaving the 23 of ``ring_clk``
     - **pass** (exit 0), 0.318 ns at ``clkbuf_2_0_0_ring_clk/A``
     - fail (exit 2), 2.080 ns at ``clkbuf_2_0_0_clk/A``
   * - Clock type cleared on all 2,010 clock nets, tree unchanged
     - fail (exit 2), no clock-pin slew line
     - pass, 0.531 ns, since the timer's clock network is measured
   * - Extraction rules missing (``KIT_RCX`` names no file)
     - **pass** (exit 0), 0.581 ns on estimated parasitics
     - fail (exit 2), parasitics estimated
   * - Database cut off after 50 MB
     - fail (exit 2), the report step stops
     - fail (exit 2), the same
   * - Report without its cell and area line, judged with ``-o route``
     - fail (exit 2)
     - fail (exit 2)
   * - 0.3 pF on the ``clk`` port in ``constraints/func.sdc``
     - fail (exit 2), 2.463 ns at ``clkbuf_0_clk/A``
     - fail (exit 2), the same

The weakened inverter, with the changed check::

  Parasitics: extracted
  clock pin slew max 2.080 ns at clkbuf_2_0_0_clk/A over 14739 pins
  register clock pins 10706, 0 of them not measured
  cells 51101, area 516148 um2, hold buffers 1002 um2 (0.19%), filler 372741 um2
  FAIL: clock-tree pin slew 2.080 ns
  ROUTE CHECK FAIL
  make: *** [Makefile:202: check-route] Error 1

The same inverter with the clock types cleared, with the check of
``c90e73d``::

  clock pin slew max 0.318 ns at clkbuf_2_0_0_ring_clk/A
  clock-tree pin slew 0.318 ns at clkbuf_2_0_0_ring_clk/A (limit 0.9 ns)
  ROUTE CHECK PASS

Missing extraction rules, with the changed check::

  Parasitics: estimated from the global routes
  FAIL: parasitics estimated from the global routes, not extracted from the routed wires
  ROUTE CHECK FAIL

The cut database and the report without its area line::

  [ERROR ORD-0054] odb file .../base/5_route.odb is invalid: the file ends early or is damaged (at byte 49999990)
  make: *** [Makefile:143: route] Error 1

  FAIL: no cell and hold-buffer area line in the report
  ROUTE CHECK FAIL

Production revision
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Input
     - Check of ``c90e73d``
     - Changed check
   * - Production layout as built
     - pass, 0.534 ns, hold buffers 0.16%
     - pass, 0.534 ns, hold buffers 0.19%
   * - 4,600 delay cells (``dlygate4sd3_1``, 10.0 um2 each, unplaced and
       unconnected) added as ``hold_extra_*``
     - fail (exit 2), 8.28%
     - fail (exit 2), 8.31%
   * - The same cells added as ``delay_extra_*``
     - **pass** (exit 0), 0.15%
     - fail (exit 2), 8.31%
   * - 0.3 pF on the ``clk`` port in ``constraints/production.sdc``
     - fail (exit 2), 2.463 ns at ``clkbuf_0_clk/A``
     - fail (exit 2), the same

The added hold buffers, with the changed check::

  cells 56467, area 566307 um2, hold buffers 47046 um2 (8.31%), filler 368652 um2
  hold buffers 8.31% of cell area (limit 8.0%)
  FAIL: hold buffers take 8.31% of cell area
  ROUTE CHECK FAIL
  make: *** [Makefile:194: check-eco] Error 1

Unknown outputs after reset
---------------------------

``make xsim`` was run on two faults of the same register, ``m_axis_tlast``
of the pixel output. It is clocked by the output unit's gated clock, which
stays off while no pixel leaves, so without its reset it holds its unknown
start value.

- RTL: the asynchronous reset of ``m_axis_tlast`` removed in a patched copy
  of the project (``tests/faults/tlast_without_reset.patch``). The RTL run
  fails, and make stops before the netlist run (exit 2).
- Netlist: in a copy of the synthesized netlist, ``RESET_B`` of
  ``\u_pixel_out.m_axis_tlast$_DFF_PP0_`` tied to ``1'b1``. The RTL run
  passes and the netlist run fails (exit 2).

::

  ERROR: tb/reset_x_tb.sv:113: core outputs unknown after edge 0: tready 0 tvalid 0 tlast x tdata 0xxx0xxx
  ...
  core: 3999 cycles checked, 3999 with an unknown output, s_axis_tready high after edge 515
  ring: 1336 cycles checked, 0 with an unknown output, STATUS read 00000002
  XSIM FAIL
  make: *** [Makefile:307: xsim] Error 1

The netlist fault gives the same lines with ``tdata xxxxxxxx`` and stops at
line 308. The clean RTL and netlist pass as before.

Weaknesses found and mended
---------------------------

- The clock pins were taken from the nets that the database marks as clock
  nets. Where that type is lost on part of the tree, those pins go
  unmeasured and the check passes with a 2.080 ns pin in the tree. The
  report now takes every pin through which the timer carries a clock, as
  well as every pin of a clock-typed net, prints the number of pins measured
  and counts the register and macro clock pins left out. The check fails on
  any such pin and on a missing line. On the layouts as built the figure is
  unchanged.
- The report falls back to parasitics estimated from the global routes when
  extraction refuses, and the check passed on them. It now fails unless the
  report says that the parasitics were extracted.
- Hold buffers were counted by the name that the repair gives them. Delay
  cells under any other name were not counted, and 8.3% of them passed as
  0.15%. Every delay cell now counts as a hold buffer, because synthesis uses
  none. This adds the 16 delay cells that buffer input ports, so both
  revisions read 0.19% where they read 0.16%.

Faults in the sign-off configuration
------------------------------------

Three of these inputs are entered as ``[[fault]]``, each caught by the own
check that its command runs. No sign-off check is named for them. The bench
and the gate simulations run in two states, so no sign-off check sees an
unknown output. Sign-off holds slew to the limit of the constraints (1.5 ns
in the base revision), so a clock pin between 0.9 and 1.5 ns passes there. Whether its electrical
check also fails on the 0.3 pF port load was not tried. Each command takes
the built netlist or database as it is, so the copy is not built again, and
the RTL run alone catches the reset fault.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Patch
     - Command
   * - base
     - ``tests/faults/tlast_without_reset.patch``
     - ``make xsim``
   * - base
     - ``tests/faults/clock_port_load.patch``
     - ``make check-route``
   * - production
     - ``tests/faults/production_clock_port_load.patch``
     - ``make check-eco``

``signoff run signoff/hawaiite_dec.toml --only faults`` and the same on
``signoff/hawaiite_dec_eco.toml`` judged all three, each on a clean copy and
a patched one, and passed them in 32 s and 31 s. The build folder of that
run held only the kit views, the synthesized netlist and the two routed
databases::

  PASS  faults       2 of 2 items passed, 32 s
          pass tlast_without_reset: the command exited with 2 and printed 'core outputs unknown after edge'
          pass clock_port_load: the command exited with 2 and printed 'FAIL: clock-tree pin slew'
  PASS  faults       1 of 1 items passed, 31 s
          pass production_clock_port_load: the command exited with 2 and printed 'FAIL: clock-tree pin slew'

The weakened inverter and the added hold buffers are not entered. Both need
the place-and-route tool to change a built database, and a fault's build
step would then name that tool in the sign-off configuration.

Abstract and feed points (release 1.1)
--------------------------------------

Two scripts came with the supply pins of release 1.1 (run supply-pins), and
each was run on bad inputs from the main build of commit ``8ebf44f``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - ``scripts/abstract_pins.py check`` on the cut abstract
       (``views/hawaiite_dec.lef``)
     - pass: 180 and 182 pins at the die edge, 0 within spacing of an
       obstruction
   * - the same on the abstract as the tool writes it
       (``views/uncut/hawaiite_dec.lef``), every layer obstructed over the
       outline
     - fail, status 1: 180 and 182 pins within spacing of an obstruction
   * - the same on a copy of the cut abstract with one met5 obstruction
       rectangle widened by 1.34 um over one pin (``RECT 12 2459.2 ...``)
     - fail, status 1: 1 ``VDD`` pin within spacing of an obstruction
   * - ``scripts/supply_sources.py`` on the final base DEF
     - 180 ``VDD`` and 182 ``VSS`` points
   * - the same on the routed DEF before the supply-pin stage, whose supply
       pins are the ring shapes
     - fail, status 1: ``net VDD has no pin at the die edge``

Not checked
-----------

- A plain buffer added for hold under a name other than ``hold`` is still
  not counted. The ECO's count of added instances and the sign-off goal of
  3% bound how many cells it adds, not their kind.
- The added delay cells were left unplaced and unconnected. The check reads
  area only, so this does not change its verdict, but the input is not a
  legal layout.
- ``make xsim`` simulates the synthesized netlist only. The routed
  netlists, with their scan chains, clock trees and hold buffers, are not
  run from an unknown state, and ``scan_out`` is not checked.
- The reset testbench sends no pixels and holds ``m_axis_tready`` high. A
  register whose unknown value reaches an output only with traffic or
  back-pressure is not seen there, and ``m_axis_tdata`` is checked only
  while ``m_axis_tvalid`` is high.
- Both routed checks read the functional mode only.
- The faults were judged with a build folder that held only what their
  commands read. With the main build, the faults check copies the build
  folder, and each entry lists the large file that it needs.
