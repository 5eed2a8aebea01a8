Routing the current RTL
=======================

The current RTL, with the decision-loop rework of the decoder, ended
detailed routing with 2,668 violations on the committed flow (run
route-current-rtl), and other placement seeds did no better. Its global
routing lacked 62,098 tracks, against 37,478 for the older netlist that
routed clean, and the wire was 13% longer (4.85 m against 4.27 m).

Cause
-----

A picture of the legalized cells by unit showed the decoder's state array
(8,637 cells, 29% of the cell area) spread in a ring round quadrant 0: over
the north strip, the central channel beside quadrant 0, the 20 um strips on
both sides of that row and the channel below it. Its 128-bit read
multiplexer then gathers flops from up to 1,000 um apart. The wire inside
``u_setpart.u_state`` was 160,700 um against 50,600 um in the older layout,
and the detailed router's violations lay along the whole channel below
quadrant 0 and at the ends of the strips:

::

  Short met2 775, Short met4 489, Metal Spacing met3 453 ... (signal against signal)
  channel between quadrant 0 and the list row: about 1,200 of 4,132
  mouth of the channel between quadrants 1 and 2: about 1,400

The strips beside the bank rows carried 64 to 154 upright nets each on 68
to 71 tracks, and the partial blockages at the channel mouths took about
106,000 um2 out of the placer's reach, so that its smallest feasible density
was 0.63 for a target of 0.65.

Trials at global routing
------------------------

Each trial ran from the floorplan to global routing (two minutes) on the
same netlist. Overflow is the total congestion of the global router with
the flow's layer adjustments, and WNS is at the legalized placement with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Wire (m)
     - WNS (ns)
   * - committed flow (columns 20 um off the edges, mouth blockages, density 0.65)
     - 62,098
     - 4.85
     - +0.36
   * - row order with the list row third
     - 46,808
     - 4.57
     - +0.31
   * - columns at the core edges
     - 57,244
     - 4.61
     - -0.11
   * - and placement without timing
     - 52,119
     - 4.42
     - -4.63
   * - and the list row third
     - 34,861
     - 4.14
     - +0.85
   * - and density 0.72
     - 35,343
     - 4.02
     - +0.70
   * - columns at the edges, mouth blockages at 60%
     - 36,227
     - 4.07
     - +0.51
   * - columns at the edges, no mouth blockage (90%)
     - 29,944
     - 3.92
     - +0.88
   * - and the list row third
     - 37,067
     - 4.10
     - +0.75
   * - and density 0.60
     - 28,672
     - 4.10
     - -1.17
   * - and density 0.72
     - 26,143
     - 3.64
     - +0.75
   * - and density 0.80
     - 15,487
     - 3.49
     - +0.74
   * - and density 0.80, clock tree aimed at 0.18 ns
     - 16,139
     - 3.51
     - +0.74

Moving the columns against the core edges widens the central channel from
136.9 to 178.5 um beside every row and takes away the strips that the state
array spilled into. The mouth blockages then cost more than they gave. A
higher placement density keeps each unit compact, and the placer's
routability pass spreads the cells where global routing finds crowding (its
target rose to 0.99 in the 0.80 trial). Moving the list row to the middle
did not help once the columns stood at the edges.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Violations by iteration
     - End
   * - columns at the edges, no mouth blockage, density 0.72
     - 22,625, 24,127, 15,799, 8,750 ... 202, 195, 183
     - stopped after 18 iterations
   * - and density 0.80
     - 15,757, 13,245, 4,226, 1,745 ... 11, 8 ... 0
     - 0 violations, detailed routing 3 min 31 s on six threads;
       setup +0.61 ns, hold +0.09 ns on extracted wires
   * - and the clock tree aimed at 0.17 ns, repair 30% below the
       transition limit
     - 16,493, 13,646, 3,577, 1,350, 567, 151, 5 ... 0
     - 0 violations; setup +0.76 ns, hold +0.10 ns
   * - the same without any mouth blockage, capacitance repair 20% below
       its limit
     - 23,231, 25,180, 16,035, 8,404 ... 94, 117, 94 ... 77, 116, 87
     - stopped after about 60 iterations and three new starts; every
       violation lay beside the inner corners of the list row
   * - the same with the mouths held at 90%
     - 17,049, 13,826, 3,651, 1,401, 648, 235, 202, 144, 11 ... 0
     - 0 violations; setup +0.57 ns, hold +0.09 ns

The first routed runs stood at six threads and the later ones at eight.
The layout steps now always run on eight threads, since their results
depend on the thread count.

Sign-off on the routed trials
-----------------------------

``signoff run --only clocks,electrical,slack`` on the layout with the tree
aimed at 0.17 ns::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/ss_100C_1v60: 37 pins over; worst antbuf6266/A 2.228 ns
        fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew6661/X 373.9 fF
  PASS  slack        45 of 45 items passed
  FAIL  clocks       16 of 18 items passed
        fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row

The clock slew at the typical corner now passes (its pending rows go), and
setup and hold hold at +0.72 and +0.12 ns. The transitions did not: the
flow extracted the routed wires with the platform's rules and no via
resistance, and repaired only to the limit. Read with the kit's slow-corner
rules and no via resistance, one of the worst nets gave 1.37 ns where
sign-off gave 1.64 ns, and 1.42 ns with the kit's via resistance. The flow
now extracts the routed wires with the kit's rules and via resistance and
repairs them to 1.25 ns, and the repair before routing aims 30% (slew) and
20% (capacitance) below the limits. With the kit's rules alone the run with
the mouths at 90% still left three pins over (worst 1.644 ns).

Final layout
------------

With the outline frozen, the mouths at 90% and the routed repair on the
kit's rules and via resistance, the flow took the frozen RTL to GDS on eight
threads: global routing lacked 16,210 tracks, detailed routing closed in
3 min 35 s, and the repair on the routed wires found 266 pins at or over
its limits and routed its rounds clean.

::

  Route: 0 violations
  worst slack max 0.41      (flow's extraction, slow corner)
  worst slack min 0.09
  clock pin slew max 0.531 ns at clkbuf_3_1__f_u_setpart_u_state__00006_/A
  cells 51101, area 516174 um2, hold buffers 842 um2 (0.16%)

.. image:: ../doc/routed.png
   :width: 300

The whole sign-off run on it (``signoff run signoff/hawaiite_dec.toml
--record``, 13 minutes)::

  SIGNOFF PASS hawaiite_dec: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Before (run route-final, older netlist)
     - After
   * - setup slack, slow corner, func / shift
     - +0.380 / +1.398 ns
     - +0.334 / +2.668 ns
   * - hold slack, fast corner
     - +0.087 ns
     - +0.105 ns
   * - clock slew at typical
     - 190 ps
     - 138 ps
   * - pins over 1.5 ns
     - 8
     - 0
   * - port skew
     - 0.18 ns
     - 0.23 ns
   * - static IR drop, fed all round the ring
     - 0.25%
     - 0.21%
   * - power on the workload
     - 120.0 mW
     - 119.8 mW
   * - wire
     - 3.37 m
     - 2.68 m
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The worst setup paths at the slow corner are SRAM reads into their read
registers, which the macro's typical-only view makes estimates:
``u_bank1.u_sram_b.u_macro`` to ``u_bank1.u_sram_b.q1[5]`` at +0.334 ns and
``u_lists.g_memory[0].u_sram.u_macro`` to ``q0[13]`` at +0.419 ns. The worst
hold paths at the fast corner run from the transform control into the
lanes (``u_lift_ctrl.tag_first[4]`` to ``u_lane0.word_first``, +0.105 ns)
and from scan data into a lane register (+0.115 ns).

The room for the production ECO on this layout (``make eco-room``): 606 pins
between 1.0 and 1.5 ns at the slow corner, none over, no hold endpoint
within 20 ps at the fast corner, every planned region at 64.7% or less, and
74 windows of 100 um over 65% (densest 93.3%).

Checks on bad inputs
--------------------

The floorplan check now expects every column within its halo of the core
edge. Given the placed DEF of the committed flow before this change, it
failed::

  FAIL utilization 46.7% is not 48.0% within 1.0 points
  FAIL u_bank0.u_sram_a.u_macro is 21.84 um off the west core edge, expected 0 to 4.0
  ...
  FLOORPLAN CHECK FAIL

Not met
-------

- Global routing ends with overflow before detailed routing (16,210 tracks
  short against the capacity that the layer adjustments of 0.45, 0.35, 0.1
  and 0.1 leave; 9% of the die above 100%), where the flow should start
  detailed routing only without. Detailed routing closes in its first
  start.

Not checked
-----------

- The ECO room was measured with one extraction, the kit's slow-corner
  rules, at both corners; hold at the fast corner is therefore read on
  slightly larger wire capacitance than sign-off uses there.
- The trials at global routing ran once each; the seeds of global placement
  were not varied on the final settings.
- The nets that run in the margin between macro and die edge (design
  review case 24) were not checked against the chip's own routing near the
  block's edge.
