Metal-only change on the final layout
=====================================

This run tries the metal-only change stage (``make trial-synth
metal-change``, ``flow/metal_change.tcl``) on the production revision of
the final layout G (commit ``2c3d031``, spares-G), with two small changes
of the frozen RTL given in ``eco/trial_change.patch``. The group finder
keeps its row register, its row and its column on a search that finds no
flagged row, built with the ``mux2_2`` of spare cluster 18. The core reset
synchronizer gets a third stage, on the ``sdfrtp_1`` of cluster 26. Every
cell, fill cell and tap stays where it is, and only the changed nets are
routed. The bench was not run, since it compares with the frozen RTL.

The change was first to stand in the densest 100 um window of the central
channel, window (7, 22) at x 713.34 to 813.34 um and y 2213.60 to
2313.60 um, 92.5% of its row area in cells. That window holds only slices
of bit-wide structures: 203 state-array flops of 29 rows and 19 columns
with their 196 ``o21a`` data gates, 146 gates of the group finder's read
multiplexer, 12 of the 128 row-register flops, 100 buffers and spare
cluster 5. The RTL writes each of these as one statement over all rows or
bits, and treats none of the rows or bits in the window apart from the
others, so a change of a few gates there would be a change of one bit
without a reason. The nearest logic that a believable change can use is
the finder's control, about 700 um south. Its enable wired up to the mux
of cluster 5 and back did not route clean: 14 router violations and
antenna violations on two nets on layout E, 10 and two on G with the
stage's present routing, each time on the 1.1 to 3.8 mm nets that the
detour needs. The first change was therefore built beside its own logic,
with the spare cluster nearest it, and it does not stand in the densest
window as the release asked; that stays open.

Built beside the control, the change first left one to 27 router
violations in 21 builds on G with other clusters, rerouted neighbours,
swapped pins and no layer adjustment (two to 13 in three builds on E,
where the mux of cluster 15 also had no access to its output). In most
of them two nets met at the pins of ``_03661_``, whose inputs B1 and B2
carry the enable and ``target_none_q`` side by side: routed again from
nothing among held wires, the two could not both reach them. The stage now keeps the wires of a net that only gained pins
and adds its new branches, and routes again only the nets that lost a pin;
the change then routed with no violation in 6 s of detailed routing. The
spare flop first went on the clock leaf of stages 1 and 2, 60 um away, and
that leaf's slew at the typical corner rose to 179 ps against sign-off's
150 ps::

  fail slew/func/tt_025C_1v80: 179.09 ps (at most 150), spare_26_dff_0/CLK; 9 of 10687 pins over

On the nearest leaf, whose ``clkbuf_4`` stands 16 um from it, the worst
tree pin is 135.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Production revision G
     - Trial
   * - nets routed again; cells added, removed, resized or moved
     -
     - 9; 0, 0, 0, 0
   * - wire length
     - 2,741,220 um
     - 2,741,965 um
   * - router violations; nets with antenna violations
     - 0; 0
     - 0; 0
   * - setup slack, slow corner, func / shift
     - +0.677 / +2.961 ns
     - +0.677 / +2.889 ns
   * - hold slack, fast corner
     - +0.073 ns
     - +0.073 ns
   * - clock slew at typical, worst tree pin
     - 135.8 ps
     - 135.8 ps
   * - registers proved equal to the netlist of the patched RTL
     -
     - 10,687 of 10,687

The production figures come from the record run of spares-G.
In shift mode the worst path is the recovery of the ring counters' reset
from ``rst_n``, whose net now also reaches the new stage.

The partial sign-off (``--only frozen,equiv,timing,routing,antenna``)
passed all 12 checks in 6 min 27 s, and the run with ``drc`` and ``lvs``
added passed all 14 in 17 min 24 s. The kit's DRC deck ran its 236
rules without the density rules, and the SRAMs were black boxes in DRC
and LVS, as for every revision. The third stage holds the core in reset one clk
edge longer, so ``s_axis_tready`` first rises on edge 516 after ``rst_n``,
where the interface specification and the testbench expect edge 515; the
bench would fail on it. The rtl, structure, crossings, bench and power
checks and the scan shift simulation were not run on the trial.
