Drop with the feed on two sides
===============================

The sign-off configuration feeds the drop analysis at 32 points a net, on
all four sides of the supply ring, because the chip joins the block all
round. Fed only at the ring's met5 sides, which the analysis takes by
default, the earlier layout of run route-final read 3.79%. We measured the
same on the final layout of run route-floorplan, to state what the chip's
feed must be.

A copy of the sign-off configuration, not kept in the repository, left only
the 14 met5 points of each net (north and south sides, 7 each) and ran
``signoff run COPY --only ir``::

  FAIL  ir           0 of 2 items passed, 229 s
        fail drop/VDD: 3.6343 % (at most 3), 65.4 mV at u_bank1.u_sram_b.u_macro (1217.39, 1255.47)
        fail drop/VSS: 3.4925 % (at most 3), 62.9 mV at u_bank1.u_sram_a.u_macro (355.81, 1255.47)

.. list-table:: Static drop, 5 mW for each SRAM, typical corner (1.80 V)
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
   * - 32 points a net, all four sides (sign-off on the same layout)
     - 0.21% (3.9 mV)
     - 0.21% (3.8 mV)
   * - 14 points a net, met5 sides only
     - 3.63% (65.4 mV)
     - 3.49% (62.9 mV)

The worst drop lies at the SRAMs of quadrant 1, halfway between the north
and south sides, where the met5 straps run 1,250 um to either feed. Fed on
two sides the block alone misses the specification's 3% on both rails, so
the integration notes require the chip to join the ring on all four sides.

Not checked
-----------

- The production layout was not run with this feed. Its drop fed all round
  is also 0.21% on each rail.
- Both figures rest on the SRAMs' typical-only power and the 5 mW added to
  each, and feed ideal points on the ring.
