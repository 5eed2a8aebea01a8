Room for the production ECO
===========================

The production revision raises hold uncertainty to 60 ps and cuts the
transition limit to 1.0 ns, by an ECO that may touch at most 3% of the
instances, moves cells only by legalization and leaves the clock trees
alone. ``flow/report_eco_room.tcl`` measured what such an ECO would face on
the routed layout of run route-final, with the flow's extraction rules at
the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - pins with a slew from 1.0 to 1.5 ns at the slow corner
     - 974
   * - pins over 1.5 ns (flow's extraction; sign-off's finds 8)
     - 0
   * - hold endpoints within 20 ps of failing at the fast corner
     - 0 (worst hold slack +0.10 ns)
   * - windows of 100 um over 65% cell density
     - 61, the densest at 78.8%
   * - slew at every clock-tree pin, slow corner
     - 0.753 ns at most (``make check-route``)

The 974 pins would need about that many buffers or resized drivers, 1.9% of
the 51,577 instances, inside the 3% allowance, and the clock-tree pins are
already under 1.0 ns. The extra 20 ps of hold uncertainty finds no endpoint
within reach. The dense windows are the open point: the plan keeps every
region at 65% or less after repair so that ECO buffers can be legalized, and
61 windows of the central channel and the channel mouths are over that.

Not checked: the shift mode, and the figures at sign-off's own extraction,
which differs from the flow's (8 pins over 1.5 ns there against none here).
