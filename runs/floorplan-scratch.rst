Floorplan on a stand-in netlist
===============================

Before the RTL was complete we brought up the floorplan, power grid, pins and
scan steps on a stand-in: the block's real ports, the ten SRAM wrappers under
their real instance paths and a few hundred flops, in the plan's core of
1,550 x 2,480 um.

SRAM supplies
-------------

The first grid had a macro grid of its own over each SRAM, with met5 straps
and vias to the macro's met4 bars. Its straps stopped at the macro halo and
never met the core grid, so every SRAM was an island::

  Cut off from the main part of net VDD: 10 part(s) with 0 cell and 10 block pins.
  The largest: (34.260, 46.240) - (717.360, 462.780) um ... u_bank3.u_sram_a.u_macro/vccd1

The fix lets the core grid's met5 straps run on over the macros, which have
no met5 obstruction, and keeps only the met4-to-met5 vias in the macro grid.
The grid check then reported every shape of VDD and VSS connected.

Soft blockages of the macro placer
----------------------------------

With a halo of 4 um, the flow's macro placer, which finds every macro fixed
and places none, still laid 34 soft blockages: over the macros and halos, but
also over both halves of each channel between rows and over the outer strips
beside the north and south rows. That would have left the logic only the
central channel. The placer now gets no halo; the halo is kept by cutting the
rows, and no blockage remains but the four partial ones at the channel
mouths.

Checks on bad inputs
--------------------

Both checks were seen to fail. The floorplan check, given a DEF with one
macro turned and one scan output cut from its chain::

  FAIL u_bank2.u_sram_b.u_macro stands S, expected N
  FAIL chain 3 does not end at scan_out[3]
  FLOORPLAN CHECK FAIL

The placed-design check, given constraints with a load on a missing port and
one output delay removed, stopped on both the timer's warning and the gap::

  [WARNING STA-0366] port 'no_such_port' not found.
  FAULT: constraints leave gaps, see build/flow/scratch/bad.rpt

On the stand-in the floorplan check fails only on utilization (5.8%), as it
must with a netlist a tenth of the real size.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - SRAM supplies reaching the ring
     - 0 of 20
     - 20 of 20
   * - soft blockages over channels
     - 34
     - 0
