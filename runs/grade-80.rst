80 MHz grade
============

The 80 MHz grade (``hawaiite_dec-80``) is the frozen RTL (``c93f4e5``)
synthesized and laid out again at a 12.5 ns core clock in its own build
folder (``make grade-80``). It keeps production's floorplan scripts, macro
columns, spares, scan chains and grid plan, and reads its own constraints
(``constraints/func_80.sdc``, ``constraints/shift_80.sdc``) with 60 ps of
hold uncertainty, a 1.0 ns transition limit and 12.5 ns bounds on the
crossings and reset inputs from synthesis on, so it has no ECO stage. Its
settings over production's are in ``flow/config_80.mk`` and
``tools/grade_80.mk``. Four layouts were built, each from the paths and
logs of the one before, every layout step on eight threads.

Paths before routing
--------------------

``make path-classes`` gives the worst setup path of each class at the slow
corner, with scan flops, clock gates, 5% OCV and 0.4 ns of setup
uncertainty in. On the detailed placement the clocks are ideal. The
decision loop is every path inside the set-partition engine and the
arithmetic decoder.

.. list-table:: Worst setup slack by class at 12.5 ns, detailed placement (ns)
   :header-rows: 1

   * - Class
     - Production's placement
     - Run 1 (synthesized at 12.5 ns)
   * - decision loop
     - +0.131 (``u_arith.range_q[7]`` to ``range_q[6]``)
     - +0.671 (``u_setpart.x_q[5]`` to ``u_arith.row_q[9]``)
   * - SRAM read
     - +4.955
     - +4.949
   * - SRAM address and control
     - +8.221
     - +8.003
   * - ports
     - +1.164 (``m_axis_tready``)
     - +0.963 (``m_axis_tready``)
   * - crossings (12.5 ns bound)
     - +10.255
     - +10.387
   * - other (lanes, lifting control, ring)
     - -0.129 (``u_lane0.e2_s_part2[1]`` to ``e3_s[15]``)
     - +0.834

Production's netlist, synthesized at 13.333 ns, misses 12.5 ns in the
lanes before any repair; synthesized at 12.5 ns every class has slack at
placement, and the decision loop is the closest. No class called for a
change of the floorplan, so the grade keeps production's.

Run 1: production's settings at 12.5 ns (``c900e8b``)
-----------------------------------------------------

The tree builder made 2,814 clock nets against production's 1,551, with
242 ps of skew and 360,000 um of tree wire against 292,000 um. Most of the
new nets have one or two loads. Repair after the tree left +1.20 ns. Global
routing ended with an overflow of 25,474 (production 20,984), and detailed
routing did not close: 17 violations after the first start, 12 and 9 after
the next two, and 38 and 25 after the first round of clock-driver sizing.
The run was stopped 90 minutes into detailed routing.

Built alone on the same placed database, with only the constraints
changed, the tree gave 1,551 nets at 13.333 ns and 2,473 at 12.5 ns, and
the transition limit made no difference. The tree builder spends skew on
timing unless its skew is bounded, and at 12.5 ns it did. With a bound of
0.2 ns it built 1,676 nets with 182 ps of skew.

Run 2: the tree bounded to 0.2 ns of skew (``8d4ef81``)
-------------------------------------------------------

Repair after the tree left +0.83 ns. At global route, with the tree
propagated, the decision loop had +0.143 ns (the group finder's
``target_row_q`` to ``row_bits_q``), the other classes +0.718 ns or more.
Global routing ended at 24,419 and detailed routing closed with no
violation. Sign-off (``--only slack,electrical,clocks``):

::

  PASS  electrical   19 of 19 items passed, 159 s
  PASS  slack        45 of 45 items passed, 160 s
        fail slew/func/tt_025C_1v80: 512.43 ps (at most 150), u_setpart.u_state.g_row[21].row_q[40]$_DFF_P_/CLK; 11 of 10686 pins over

Setup was +0.354 ns (func, slow), +2.332 ns (shift) and +4.091 ns (func,
fast), hold +0.104 ns. All 11 pins over the clock-slew limit are on one
leaf of row 21, driven by an ``inv_16``. Its global route already ran east
to the die edge, north round the bank 0 SRAM and back, about 2,000 um to a
register 195 um from the driver. The routed repair sizes such drivers up,
but this one had no larger size. Routed again alone on the final database
the net took 396 um. The rest of the sign-off run on this layout passed
but ``frozen``, which found 109 signal pins moved by a track or more and 14
changes of pin order: the pin placer had put the pins by the grade's own
first placement.

Run 3: clock nets routed again (``31f3a18``)
--------------------------------------------

The hook after detailed routing now routes again, alone, a clock net over
its aim whose driver has no larger size (``ROUTE_CLOCK_REROUTE``, the grade
only). The first round found the same leaf at 2.91 times its aim and
routed it again. The run kept run 2's pins and was only used to see the
repair work.

Run 4: production's pins (``f279d22``)
--------------------------------------

``flow/pins_production.tcl``, written by ``scripts/pin_places.py`` from
production's final DEF (``make pins-production``), gives every signal pin
production's shape before the main global placement. On run 2's pin
placement it left all 110 signal pins equal to production's. The tree
built 1,860 nets with 191 ps of skew, repair after the tree left +0.76 ns
and global routing ended at 25,119. Detailed routing left 7 violations
after the first start and 6 and 3 after the next two, and closed once the
clock rounds had sized nine drivers and routed three nets again. The
routing stage took 52 minutes, against 8 for production.

Sign-off of run 4 (``--only frozen,clocks,slack,electrical``, ``f279d22``)::

  PASS  frozen       4 of 4 items passed, 130 s
  PASS  electrical   19 of 19 items passed, 378 s
  PASS  slack        45 of 45 items passed, 379 s
  PASS  clocks       16 of 16 items passed, 576 s
  figures: period_ns=12.5 setup_slack_ns=0.41741 hold_slack_ns=0.08124

.. list-table:: Run 4 beside production (sign-off, slow corner unless named)
   :header-rows: 1

   * - Figure
     - Production, 13.333 ns
     - Grade, 12.5 ns
   * - setup, func (slow / fast)
     - +0.677 / +4.865 ns
     - +0.417 / +4.108 ns
   * - setup, shift (slow / fast)
     - +2.961 ns / not recorded
     - +0.896 / +8.390 ns
   * - hold, 60 ps uncertainty
     - +0.073 ns
     - +0.081 ns
   * - clock slew at the registers, typical
     - 136 ps
     - 136 ps
   * - ``clk`` skew (sign-off) / port skew
     - 0.667 / 0.18 ns
     - 0.908 / 0.27 ns
   * - slowest clock-tree pin (``make check-route``)
     - 0.543 ns
     - 0.538 ns
   * - hold buffers, share of cell area
     - 0.48%
     - 1.00%
   * - global-route overflow
     - 20,984 tracks
     - 25,119 tracks

The grade's abstract check (``make views-80``) found 112 pins with their
use and shapes and the size of production's abstract, and failed on a copy
of the grade's abstract with ``m_axis_tdata[0]`` moved by 0.14 um::

  differs: pin m_axis_tdata[0] has other shapes
  ABSTRACT PINS FAIL: .../moved.lef differs from build/flow/views-eco/hawaiite_dec.lef in 1 pins or its size

Not met: the ``clk`` skew of 0.908 ns is over production's 0.667 ns and the
0.583 ns aimed at since release 1.1; the bound of 0.2 ns holds the tree's
own estimate, and routing round the crowded north adds the rest, as in
production.
