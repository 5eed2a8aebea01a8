Clock arrivals for integration
==============================

The chip team needs the insertion delay and skew of both clock trees at each
corner, at the SRAM clock pins as well as at the registers. Sign-off's own
clock figures count the registers of this level only, so we added
``flow/report_clocks.tcl`` and ``make clock-report``. For each corner the
script opens the final database in its own session, reads the functional
constraints without their driving cells, extracts the routed wires with the
kit's RC rules for the corner (maximum at ss_100C_1v60, minimum at
ff_n40C_1v95), and reads the rising-edge arrival at every register and SRAM
clock pin of each clock. The constraints' derates are left out, and the
clock pins see a sharp edge, so the figures are those of the trees alone.

The run read the final databases of runs route-floorplan and
eco-production::

  make clock-report CLOCK_DB=.../base/6_final.odb
  make clock-report CLOCK_DB=.../eco/6_final.odb

  clock ss_100C_1v60 clk registers: 10415 pins, arrival min 2.622 max 3.178 mean 2.850 ns, skew 0.556 ns
  clock ss_100C_1v60 clk SRAMs: 20 pins, arrival min 2.614 max 3.035 mean 2.790 ns, skew 0.421 ns
  clock ss_100C_1v60 clk together: 10435 pins, skew 0.563 ns
  clock ss_100C_1v60 ring_clk registers: 271 pins, arrival min 1.099 max 1.110 mean 1.103 ns, skew 0.011 ns
  clock ss_100C_1v60 ring_clk SRAMs: no pins

.. list-table:: Arrivals (ns), engineering sample / production
   :header-rows: 1

   * - Clock and pins
     - Corner
     - Earliest
     - Latest
     - Mean
     - Skew
   * - ``clk``, 10,415 registers
     - ss_100C_1v60
     - 2.622 / 2.624
     - 3.178 / 3.181
     - 2.850 / 2.853
     - 0.556 / 0.557
   * - ``clk``, 20 SRAM pins
     - ss_100C_1v60
     - 2.614 / 2.616
     - 3.035 / 3.035
     - 2.790 / 2.793
     - 0.421 / 0.419
   * - ``ring_clk``, 271 registers
     - ss_100C_1v60
     - 1.099 / 1.100
     - 1.110 / 1.111
     - 1.103 / 1.104
     - 0.011 / 0.011
   * - ``clk``, 10,415 registers
     - ff_n40C_1v95
     - 0.959 / 0.959
     - 1.157 / 1.158
     - 1.053 / 1.054
     - 0.198 / 0.198
   * - ``clk``, 20 SRAM pins
     - ff_n40C_1v95
     - 0.966 / 0.967
     - 1.108 / 1.108
     - 1.023 / 1.024
     - 0.141 / 0.141
   * - ``ring_clk``, 271 registers
     - ff_n40C_1v95
     - 0.423 / 0.423
     - 0.431 / 0.431
     - 0.426 / 0.426
     - 0.008 / 0.008

The earliest and latest ``clk`` arrivals equal the clock-tree path figures
at zero input slew in the Liberty views of the engineering sample (2.614 and
3.178 ns at the slow corner, 0.959 and 1.157 ns at the fast one). The
production trees are the ECO's frozen copies, and differ by 3 ps at most
through the extraction of the wires around them. Sign-off gave a clock
latency of 3.198 ns and a skew of 0.583 ns for ``clk`` at the slow corner on
the same base layout, with its own settings and without the SRAM pins.

Checks on bad inputs
--------------------

The script fails when it cannot read the database, when no clock reaches a
register, and when it finds no clock pins at all. With a database path that
does not exist, ``make clock-report`` stopped at once::

  CLOCKS FAIL: cannot read .../no-such/6_final.odb
  make: *** [Makefile:251: clock-report] Error 1

Given a file that is not a database the tool stopped with ORD-0054, and
given constraints with no clock it printed ``CLOCKS FAIL: no clock pins
found``. Each exited with status 1.

Not checked
-----------

- The typical corner, the scan-shift mode and the falling edge were not
  reported. The SRAMs read on the falling edge, whose arrival the views
  carry.
- Clock-gate clock pins are not endpoints here, and their arrivals were not
  reported.
- The skew is the spread of arrivals over a group, not the skew between
  launching and capturing registers of timed paths, which sign-off judges.
