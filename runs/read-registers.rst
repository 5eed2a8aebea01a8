Read registers at the SRAM pins and the edge strip kept clear
=============================================================

Release 1.1 routes signal wires between the core ring and the die edge
(51 nets in that strip, one of them a 952 um run on met4 0.5 um from the
east die edge), and its worst setup paths are SRAM reads into registers
that stand up to 2,000 um from their pins. Its base repair also left 46
tie cells driving only an antenna diode, and the production ECO ten more.
Release 1.2 keeps release 1.1's RTL and floorplan and changes four things
in the layout flow:

- ``flow/read_registers.tcl`` holds the 316 read-capture registers at the
  SRAMs' read-data pins through global placement (run data-flow, trial G).
- ``flow/edge_keepout.tcl`` obstructs met1 to met4 between the ring's outer
  edge and the die edge before global routing, with a window over each
  signal pin, and ``make check-route`` and ``make check-eco`` run
  ``scripts/edge_wires.py`` on the final DEF of each revision.
- The routed repair of the base (``tools/route_finish.tcl``) and the
  production ECO (``tools/eco.tcl``) hold every tie cell and its nets.
- The routed repair of the base holds transitions to 0.9 ns, both repairs
  price every net exactly, and the ECO ends by buffering each driver that
  a sign-off-like extraction reads over 1.0 ns (section Transition limits
  of the repairs below).

The abstract is now open over every signal pin as well (``make
check-abstract``), and the file headers of release 1.1's scripts moved into
comments and the parsers' help.

Keep-out alone
--------------

The keep-out was first run on release 1.1's placement, with the tie cells
held. Detailed routing closed with no violation, and the edge check passed,
but the repair on the routed wires ended at +0.254 ns by its own estimate
(release 1.1: +0.453 ns), and sign-off's ``slack`` check failed:

::

  fail setup/func/ss_100C_1v60: -0.1978 ns (at least 0), u_bank0.u_sram_a.u_macro/dout1[28] to u_bank0.u_sram_a.q1[28]$_DFF_P_/D

The read of bank 0's buffer A crossed about 1,000 um through seven
buffers, three of them ``buf_2`` driving 90 to 165 fF. Release 1.1's margin
on these reads depended on where the router happened to put them, and
1,000 um of wire after the falling edge leaves little to spare.

With the read registers at their pins
-------------------------------------

With the 316 read-capture registers held at their pins as well (trial G,
then the committed flow, with the base repair still at 1.25 ns: build 1
below), detailed routing closed with no violation and the same layout came
out of both builds line for line. Sign-off's worst setup path was then in
the transform, not at an SRAM:

::

  setup/func/ss_100C_1v60 | 0.89504 ns (at least 0), u_lift_ctrl.pass[0]$_DFFE_PP0P_/Q to u_lane1.e17_sum[17]$_DFF_P_/D
  EDGE WIRES PASS: 0 nets in the strip (0 with no pin there, 0 leaving their pin lane)
  ECO: 39423 cells at the start (no fillers, taps, decaps or macros); added 388 (17 antenna diodes), resized 0, removed 0, serving no pin 0

The placement moved the state array a little further north, and the plan's
north region (north strip and the central channel beside bank 0) ends at
69.7% cell density after repair, over the 65% that release 1.1 met
(64.7%). Two trials held that region's central part at a partial density
of 72% and 85% during placement. Global routing then lacked 32,008 and
33,800 tracks against 19,736, because the array moved into the mouth of
the list row's channel, so neither was taken. The production ECO found
room for its 388 cells without moving a base cell.

Transition limits of the repairs
--------------------------------

The first record run of this layout (``make signoff SIGNOFF_FLAGS=--record``,
with the base repair holding transitions to 1.25 ns as in release 1.1)
ended SIGNOFF PASS on the base and SIGNOFF FAIL on the production revision:

::

  fail slew/func/ss_100C_1v60: 475 pins over; worst u_setpart.u_finder._04633_/A1 1.267 ns (at most 1)

The production ECO had left 1,453 pins over its aim of 0.9 ns. The base
had 852 pins between 1.0 and 1.5 ns, against release 1.1's 606, and the
ECO may only add cells round a frozen placement. The builds that followed
were each judged by sign-off's ``electrical`` and ``slack`` checks on both
revisions (``signoff run ... --only electrical,slack``, with ``frozen``,
``antenna`` and ``routing`` added where the ECO changed its method).
"Quick" is the router's default pricing of the extraction, which reads
most nets roughly (about 2% off, 5% on small nets, couplings to ground)
and only those near a limit exactly; "exact" prices every net.

.. list-table::
   :header-rows: 1

   * - Build
     - Base repair
     - ECO
     - Sign-off, base
     - Sign-off, production
   * - 1 (record)
     - 1.25 ns, quick
     - 0.9 ns, quick; 388 cells (0.98%)
     - pass; setup +0.895 ns
     - 475 pins over 1.0 ns, worst 1.267 ns
   * - 2
     - 1.0 ns, quick
     - 0.9 ns, quick; 366 cells (0.92%)
     - pass; +0.838 ns
     - 16 pins over, worst 1.069 ns; +0.837 ns
   * - 3
     - 1.0 ns, quick
     - 0.8 ns, quick; 1,565 cells (3.94%)
     - as build 2
     - not run: over the 3% that the ECO may touch
   * - 4
     - 0.8 ns, quick
     - 0.9 ns, quick; 1,041 cells (2.64%)
     - 146 pins over 1.5 ns, worst 5.372 ns; 33 over their capacitance
     - 40 pins over, worst 1.883 ns; +0.255 ns
   * - 5
     - 1.0 ns, quick
     - 0.9 ns, exact; 616 cells (1.55%)
     - as build 2
     - 4 pins over, worst 1.166 ns; +0.826 ns
   * - 6
     - 1.0 ns, exact
     - 0.9 ns, exact; 310 cells (0.78%)
     - pass; +0.843 ns
     - 21 pins over, worst 1.047 ns; +0.844 ns
   * - 7
     - 0.9 ns, exact
     - 0.9 ns, exact; no cell
     - pass; +0.124 ns
     - 2 pins over (one net), 1.046 ns; +0.124 ns
   * - 10
     - as build 7
     - as build 7, then a ``buf_8`` beside the driver of each net with a
       pin over 0.9 ns by the open-source timer (32 nets)
     - as build 7
     - 1 pin over: ``u_bank0.u_sram_b.u_macro/din0[29]`` at 1.282 ns, which
       read 0.950 ns before; ``frozen`` and ``antenna`` pass
   * - 11
     - as build 6
     - as build 6, then a ``buf_8`` beside the driver of each net with a
       pin over 1.0 ns by the open-source timer (10 nets)
     - as build 6
     - 2 pins over, worst ``u_bank0.u_sram_a.u_macro/din0[16]`` at
       1.343 ns; ``frozen`` and ``antenna`` pass
   * - 12
     - as build 6
     - as build 11, with the ``buf_8`` halfway to the loads on the five
       nets whose driver was under the limit
     - as build 6
     - not run: the open-source timer read ``din0[16]`` at 1.697 ns
   * - 13
     - as build 7
     - as build 7, then a ``buf_8`` beside each driver that is over
       1.0 ns by the open-source timer
     - pass; +0.124 ns
     - pass; +0.124 ns; the record run

Builds 8 and 9 (not in the table) tried the ECO on build 7's base with
rounds kept for any gain, and with its last buffers chosen by the router's
own exact extraction: neither changed the net that sign-off failed, since
the router read it under 0.9 ns.

What the builds showed:

- Both repairs read transitions lower than sign-off. With quick pricing,
  the ECO read every one of build 2's 16 pins under 0.9 ns. With exact
  pricing the gap shrank to 3 to 8% on most nets, but on the net that
  failed in build 7, a ``buf_2`` driving 500 um along the east core edge
  beside the ring, the router read 0.9 ns and sign-off 1.046 ns. The
  open-source timer, given the ECO's layout as DEF with sign-off's rules
  and via resistance, read 1.046 ns there and matched sign-off's list pin
  for pin in build 11.
- Weak drivers need a larger cell, which the ECO may not make of a base
  cell. In build 5 two ``nand4_1`` gates of the group finder reached 1.14
  and 1.17 ns into 37 fF; exact pricing in the base repair (build 6)
  resized them there.
- A tighter aim does not converge on this layout. The base repair at
  0.8 ns (build 4) never came under it (4,914 pins over after six rounds)
  and left nets far over 1.5 ns in sign-off; the ECO at 0.8 ns (build 3)
  needed 3.94% of the cells. At 0.9 ns with exact pricing (build 7) the
  base repair came within 72 pins of its aim, but its buffer chains on
  long nets took the setup slack from +0.843 to +0.124 ns. Its worst path
  runs from a state-array flop through seven ``buf_2`` and ``buf_4``
  stages to ``scan_out[2]``.
- A buffer beside a driver that is over the limit mends its net. Where
  only the loads are over, the wire is too long, and a buffer beside the
  driver (build 11) or halfway (build 12) made the net worse, rerouted
  into a longer path: the SRAM pin ``din0[16]`` rose from under 1.0 to
  1.34 and 1.70 ns.

The taken flow is build 13: the base repair holds 0.9 ns with every net
priced exactly, and the ECO prices exactly, then buffers the drivers that
the open-source timer reads over 1.0 ns.

Results
-------

Figures of the record run of build 13 (``make signoff
SIGNOFF_FLAGS=--record`` at commit ``a0514bf``, runs/signoff.csv) and of
the project's checks on the same build, against release 1.1's record.
Both revisions ended SIGNOFF PASS (31 checks passed each; rebuilt, levels
and record not applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func, slow corner, base
     - +0.318 ns (SRAM read of bank 1)
     - +0.124 ns (state array to ``scan_out[2]``)
   * - setup slack, shift, slow corner, base
     - +2.668 ns
     - +2.526 ns
   * - hold slack, fast corner, base / production
     - +0.105 / +0.085 ns
     - +0.103 / +0.083 ns
   * - setup slack, func, slow corner, production
     - +0.313 ns
     - +0.124 ns
   * - clock slew at typical (sign-off ``clocks``)
     - 138 ps
     - 138 ps
   * - clock skew (sign-off), ``clk``, slow corner
     - 0.583 ns
     - 0.923 ns
   * - clock-tree pin slew, slow corner (``make check-route``)
     - 0.531 ns
     - 0.817 ns
   * - hold buffers (``make check-route``)
     - 0.19%
     - 0.49%
   * - static drop, worst rail
     - 0.140%
     - 0.152%
   * - power, workload
     - 119.8 mW
     - 120.2 mW
   * - placed cells (sign-off's count), base
     - 38,787
     - 40,163
   * - cell area (sign-off), base
     - 500,767 um2
     - 505,566 um2
   * - routed wire (sign-off)
     - 2.682 m
     - 2.833 m
   * - global routing overflow, adjusted capacity
     - 16,210 tracks
     - 19,736 tracks (11.1% of the die over 100%)
   * - windows of 100 um over 65%
     - 74, densest 93.3%
     - 74, densest 99.0%
   * - planned regions after repair (``make eco-room``)
     - 64.7% at most
     - 69.9% (north), 53.8 to 56.6% elsewhere
   * - central channel cuts, rows 1 to 5
     - 71, 96, 89, 89, 63%
     - 77, 96, 84, 88, 57%
   * - signal nets in the strip outside the ring, base / production
     - 51 / not checked
     - 0 / 0
   * - read-capture registers, pin to register
     - up to 2,014 um
     - 46.8 um at most (medians 9.6 to 13.1 um)
   * - address, control and write-data registers over 150 um
     - not measured
     - 402 of 826 pins, worst 2,272.9 um
   * - tie cells driving no pin, base / production
     - 46 / 56
     - 0 / 0
   * - production ECO, cells added (script)
     - 766 (1.97%)
     - 1 (0.003%), a ``buf_8``; no hold buffer was needed

The production ECO found every hold endpoint already over the 60 ps
uncertainty (its repair started at +0.082 ns by its own timing), and the
base's transitions under its aim but for one net, so it added one cell:

::

  ECO: pass 1: 2 pins over the limit by the open-source timer, on 1 nets, 1 with the driver over
  ECO: buf_8 beside load_slew7551 on net6894
  ECO: pass 2: 0 pins over the limit by the open-source timer, on 0 nets, 0 with the driver over
  ECO: 40163 cells at the start (no fillers, taps, decaps or macros); added 1 (0 antenna diodes), resized 0, removed 0, serving no pin 0

Not checked
-----------

- The address, control and write-data registers stay free and are up to
  2,273 um from their pins (``make check-sram-registers`` fails on 402 of
  826 pins), so that target stays open.
- The clock-tree pin slew rose to 0.817 ns at the slow corner, at a leaf
  buffer of the state array's row clocks, against the 0.9 ns that the
  project's check allows, and sign-off's clock skew for ``clk`` from 0.583
  to 0.923 ns; their cause was not traced.
- The ECO's last step buffers only drivers that are over the limit. A net
  whose loads alone are over is listed and left (none in build 13), since
  both placements of a buffer that were tried made such nets worse.
- Builds 2 to 13 were judged by partial sign-off runs; only builds 1 and 13
  went through the whole sign-off command.
- Only one placement seed was run for each trial and build.
