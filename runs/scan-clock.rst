Scan loops, the routed clock tree and slack on long nets
========================================================

Release 1.2 kept a setup margin of +0.124 ns and a clock tree that was
slower and wider than release 1.1's. Its worst path ran from a state-array
register through seven buffers to ``scan_out[2]``, because one block-wide
scan path had been cut into seven chains wherever the cuts fell. Its
slowest clock-tree pin read 0.817 ns at the slow corner and sign-off's
``clk`` skew was 0.923 ns. The RTL stays frozen at ``c93f4e5``, so every
change below is in the layout flow. The builds were judged at global
routing and on the routed layout with the project's own reports (``make
check-route``, ``make clock-report``, ``make eco-room``), and the one
taken was then signed off.

Scan chains
-----------

``flow/scan_stitch.tcl`` now sorts the ``clk`` flops by their bearing from
the middle of the south edge, where all scan ports stand, and cuts them
into seven wedges of equal count. Each chain runs out through the western
half of its wedge and back through the eastern half in bands of 40 um, so
it starts and ends near its own ports. The ``ring_clk`` chain and the
synchronizer rule are unchanged. ``scripts/scan_geometry.py`` traces each
chain in a DEF. It failed on release 1.2's layout (7 faults, ends up to
2,212 um from their pins) and is part of ``make check-route`` and ``make
check-eco``, with a limit of 300 um on the ``clk`` chains.

.. list-table:: Chains, release 1.2 against the taken build (base revision)
   :header-rows: 1

   * - Chain
     - Flops
     - Scan wire, 1.2 (um)
     - Scan wire, 1.3 (um)
     - Pin to first / last flop, 1.2 (um)
     - Pin to first / last flop, 1.3 (um)
   * - 0
     - 1,488
     - 34,690
     - 45,590
     - 567 / 675
     - 16 / 35
   * - 1
     - 1,488
     - 33,466
     - 31,651
     - 681 / 1,813
     - 28 / 24
   * - 2
     - 1,488
     - 30,536
     - 28,401
     - 1,550 / 2,184
     - 130 / 70
   * - 3
     - 1,488
     - 30,735
     - 29,728
     - 2,119 / 2,212
     - 65 / 97
   * - 4
     - 1,488
     - 31,509
     - 28,221
     - 2,102 / 1,502
     - 64 / 109
   * - 5
     - 1,488
     - 31,576
     - 34,905
     - 1,477 / 556
     - 65 / 58
   * - 6
     - 1,487
     - 29,113
     - 47,043
     - 582 / 569
     - 22 / 19
   * - 7 (``ring_clk``)
     - 271
     - 9,507
     - 7,868
     - 1,297 / 987
     - 1,280 / 994

The scan wire is the sum of the half-perimeters of the two-point
connections along a chain. The ``clk`` chains carry 245.5 mm against
221.6 mm: the two outer wedges lie along the south edge and are long and
thin. The ring chain's flops sit in the ring node, about 1,000 um from the
south ports, so its ends stay far from its pins. The scan shift simulation
of all eight chains passes on both revisions of the taken build (``make
signoff``).

Clock tree
----------

Release 1.2's slowest tree pin was the input of a leaf buffer behind row
gate 58 of the state array. Its net ran 2,291 um for a half-perimeter of
547 um, along the north core edge and down the west edge, a detour of the
router round the crowded north of the block. Each of the 64 row gates
clocks 64 registers spread over about 500 by 900 um, since the placer
keeps each register by its column, so every row's tree has long nets.
Comparing the tree at the clock-tree stage (placement estimates) with the
routed and extracted tree of the first build:

- every register arrived later once routed, by 0.11 to 1.08 ns (mean
  0.62 ns, standard deviation 0.16 ns);
- the largest gains were in the cells of the row gates' trees, up to
  0.29 ns each, whose nets extracted at about twice the estimated wire
  capacitance (routed 1.3 to 1.7 times the estimated length, and about 20%
  more capacitance per um);
- registers in the state array and the north arrived 0.4 to 0.6 ns after
  those in the south.

The tree is therefore balanced on wires that routing makes heavier, and
most of all in the crowded north. Four ways of fixing that were built:

- The tree builder's own copies of clock gates (build A) made only 20
  copies, raised the estimated latency by 0.45 ns and left the routed skew
  at 0.881 ns.
- Copies of every gate whose registers spread wider than 400 or 300 um,
  made by a script before the tree (builds C and C2, 213 and 439 copies),
  each still got a tree of several levels, and the routed skew rose to
  1.563 and 1.910 ns.
- Wire estimates at sign-off's slow-corner values (build B2) raised the
  global-routing overflow to 25,649 tracks, and detailed routing did not
  converge (60 to 75 violations after the last start).
- Balancing the tree again on the routed and extracted wires
  (``repair_clock_tree``) worked once the probe and low-power cells were
  barred in that stage too. In build B1, without the bar, its round used
  ``probe_p_8`` cells that the router could not reach and was undone. With
  the bar (builds D1 and G1) one round took the register skew from 0.765
  to 0.512 ns by the tool's reading, but it did so with weaker leaves:
  sign-off's ``clocks`` check of build G1 read 192 ps at the typical
  corner on 3,571 register clock pins, over its 150 ps. Held to 0.25 ns
  of leaf slew (build I1) or judged by skew alone (build F1), every round
  was undone, so the balancing is not in the flow.

The taken build keeps the tree as built. Its register skew is 0.768 ns at
the slow corner by ``make clock-report`` (release 1.2: 0.884 ns), and its
slowest tree pin is 0.583 ns, at a leaf buffer of the state array's rows
(release 1.2: 0.817 ns). Both targets, 0.583 ns of sign-off skew and
0.531 ns of tree-pin slew, are missed.

Routed repair and long nets
---------------------------

The base repair on the routed wires holds transitions to 0.9 ns. This is
kept as a choice: the production ECO may only add cells round a frozen
placement and must end under 1.0 ns in sign-off, which reads 3 to 8% more
than the router's extraction on most nets (run read-registers). Its cost
there was up to 0.72 ns on one path (builds 6 and 7 of that run), through
chains of small buffers on long nets.

Two ways of repairing long nets to suit them were built:

- Barring ``buf_1``, ``buf_2``, ``clkbuf_1`` and ``clkbuf_2`` from every
  repair (build E1) gave a shorter tree (mean arrival 2.70 ns) and less
  overflow (19,971 tracks), but the repairs then used ``buf_4`` chains
  with 0.65 to 0.78 ns a stage on the longest nets (setup +0.14 ns by the
  router), and the north region rose to 70.3%.
- A setup margin of 0.35 ns in the routed repair (``ROUTE_SETUP_MARGIN``)
  has it rebuffer and resize, on the extracted wires, every path that the
  earlier repairs left under that margin. Without it (build D1) the worst
  path was a decoded row select of the group finder, fanned out through
  seven ``buf_2`` cells of about 1 ns each, at +0.24 ns. With it the
  router read +0.61 ns in build G1 and +0.36 ns in the taken build I,
  and sign-off +0.592 ns.

``make buffer-chains`` counts chains of three or more buffers and
inverters that drive only the next one: 358 chains of 1,433 cells in
release 1.2, 846 of them of strength 1 or 2, and 359 chains of 1,391 cells
in the taken build, 812 of them of strength 1 or 2. The margin mends the
paths that need it, not every chain.

North region
------------

The north region (the strip above bank 0 and the central channel beside
it) holds half of the state array. A partial blockage at 75% over that
channel during global placement (build F2) brought the region from 60.2%
to 51.2% at placement, but global routing then lacked 37,296 tracks and
detailed routing still had about 15,000 violations after its fifth pass,
so it was stopped. Release 1.2's run recorded caps of 72% and 85% with the
same result. The region ends at 66.7% in the taken build (release 1.2:
69.9%). It stands at 60.2% after placement, and the clock tree and the
repairs add about six points there (in build D1 the region held 3,455 um2
of clock-tree cells and 1,425 um2 of hold buffers). The lowest figure of
this run was 65.1%, in build A, whose tree needed hold buffers of 0.21% of
the cell area against 1.03%.

Builds
------

Every build ran at eight layout threads. Setup and the tree-pin slew are
the router's figures on the routed base (``make check-route``); skew is
``make clock-report``'s, registers and SRAMs of ``clk`` together at the
slow corner; the north region is ``make eco-room``'s after repair.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Overflow (tracks)
     - Setup (ns)
     - Tree pin (ns)
     - Skew (ns)
     - North
   * - release 1.2
     - 
     - 19,736
     - +0.124 (sign-off)
     - 0.817
     - 0.920
     - 69.9%
   * - A
     - scan wedges, tree builder's gate copies
     - 21,009
     - +0.29
     - 0.583
     - 0.881
     - 65.1%
   * - B1
     - A, tree balanced on routed wires, probe cells free
     - as A
     - +0.23
     - 0.582
     - round undone
     - 
   * - B2
     - scan wedges, slow-corner wire estimates
     - 25,649
     - 
     - 
     - 
     - stopped in detailed routing
   * - C
     - scan wedges, gate copies by 400 um
     - 23,953
     - +0.69
     - 
     - 1.563
     - 
   * - C2
     - gate copies by 300 um
     - 23,247
     - +0.60
     - 
     - 1.910
     - 
   * - D1
     - scan wedges, tree balanced on routed wires
     - 22,183
     - +0.24
     - 0.571
     - 0.691
     - 66.1%
   * - E1
     - D1, no ``buf_1``, ``buf_2``, ``clkbuf_1``, ``clkbuf_2``
     - 19,971
     - +0.14
     - 0.882
     - 0.818
     - 70.3%
   * - F1
     - D1, setup margin 0.35 ns, tree judged by skew
     - 22,183
     - +0.35
     - 0.580
     - 0.877
     - 66.7%
   * - F2
     - F1, north channel at 75%
     - 37,296
     - 
     - 
     - 
     - stopped in detailed routing
   * - G1
     - D1, setup margin 0.35 ns
     - 22,183
     - +0.61
     - 0.572
     - 0.714
     - 66.4%
   * - I1
     - G1, tree balanced to 0.25 ns of leaf slew
     - 22,183
     - 
     - 
     - round undone
     - 
   * - I (taken)
     - G1 without the balancing on routed wires
     - 22,183
     - +0.36
     - 0.583
     - 0.878
     - 66.7%

Build G1's record run was stopped once sign-off's ``clocks`` check had
failed (all other checks of the base that had ended, 23 of them, passed).
I1 was stopped after its round was undone, since its layout is then that
of build I. Two builds were stopped during their tree repair, to free the
cores: D2
(build A's tree with the routed balancing, where the tool kept a round at
0.516 ns and then one at 0.636 ns) and H (the same with the setup margin).
In build E1 two input pins of the compressed stream were left 440 um from
their first cells, and the production ECO, which skipped nets with a port,
left them at 1.10 to 1.17 ns. The ECO now puts a ``buf_8`` at such a pin.
In build G1 one net, an ``inv_6`` driving a lane register and a read
register's scan input about 500 um apart, read 1.009 ns at the lane
register in sign-off's ``electrical`` check of the production revision.
In build I both loads of that net were over (1.020 and 1.008 ns by the
open-source timer). The ECO now moves every load but the worst to a
``buf_8`` beside the driver of a net with only loads over the limit. It
adds that one cell on build I, and the partial sign-off of the production
revision then passed (``electrical``, ``slack``, ``frozen``).

Sign-off
--------

The record run of commit ``ccd95cc`` (``make signoff
SIGNOFF_FLAGS=--record``, 65 min with other work beside it) rebuilt nothing,
passed the project's own checks and the scan shift simulation of all eight
chains on both revisions, and ended:

::

  SIGNOFF PASS hawaiite_dec: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS hawaiite_dec-eco: 31 passed; not applicable: rebuilt, levels, record
  setup/func/ss_100C_1v60 0.59166 ns (at least 0), u_setpart.u_finder.target_row_q[3]$_DFF_P_/Q to u_setpart.u_finder.row_bits_q[89]$_DFFE_PP_/D
  hold/func/ff_n40C_1v95 0.088751 ns (at least 0), u_setpart.u_state.g_row[40].row_q[19]$_DFF_P_/Q to u_setpart.u_state.g_row[34].row_q[19]$_DFF_P_/SCD
  slew/func/tt_025C_1v80 141.75 ps (at most 150), u_setpart.u_state.g_row[5].row_q[17]$_DFF_P_/CLK; 0 of 10686 pins over
  eco_touched_pct 0.0024522 (at most 3)

.. list-table:: Sign-off figures against releases 1.2 and 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - setup, slow corner, base (func / shift)
     - +0.318 / +2.668 ns
     - +0.124 / +2.526 ns
     - +0.592 / +3.505 ns
   * - hold, fast corner, base / production
     - +0.105 / +0.085 ns
     - +0.103 / +0.083 ns
     - +0.089 / +0.069 ns
   * - ``clk`` latency / skew (sign-off)
     - 
     - 3.312 / 0.923 ns
     - 3.754 / 0.778 ns
   * - clock slew at typical
     - 
     - 138 ps
     - 142 ps
   * - port skew, slow corner
     - 
     - 0.225 ns
     - 0.313 ns
   * - placed cells; cell area
     - 38,787
     - 40,163; 505,566 um2
     - 40,778; 506,452 um2
   * - wire length
     - 
     - 2.833 m
     - 2.819 m
   * - cells added by the ECO
     - 766
     - 1
     - 1
   * - power; worst static drop
     - 119.8 mW; 0.140%
     - 120.2 mW; 0.152%
     - 120.1 mW; 0.148%
   * - DRC, LVS, antenna, both revisions
     - pass
     - pass
     - pass

Release 1.1's figures are from its record run (run supply-pins), release
1.2's from run read-registers. The hold margin is 14 ps smaller than in
release 1.2 in both revisions, and the tree is 0.44 ns later by
sign-off's latency, which moves the port budgets' reference; every port
check passes. The layout of a clean checkout of ``ccd95cc``, built with an
empty build folder, gave a final DEF identical to this one (run
release-1.3).

Not checked
-----------

- The address, control and write-data registers of the SRAMs stay free:
  401 of 826 pins lie over 150 um from their register (worst 2,282.8 um,
  ``u_bank0.u_sram_a.u_macro/csb1``). ``make check-sram-registers`` fails
  as before and is not part of ``make signoff``. The read-capture
  registers stand within 26.6 um of their pins.
- Global routing lacks 22,183 tracks (release 1.2: 19,736). 81 windows of
  100 um are over 65% (densest 95.1%), and the central channel's cuts carry
  73, 101, 82, 87 and 66% of their tracks beside rows 0 to 4
  (``scripts/channel_cuts.py``), the west edge 72 to 213%. Detailed
  routing closes with no violation in its first start.
- The clock targets of 0.531 ns of tree-pin slew and 0.583 ns of skew
  (release 1.1's figures) are missed, and so is the north region's 65%.
