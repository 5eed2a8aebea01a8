Release 1.1
===========

Release 1.1 is commit ``f09fa95``. Both revisions were rebuilt from a clean
checkout of it, with an empty build folder, on eight layout threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdicts
   * - record (run supply-pins)
     - ``8ebf44f``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build
     - 28 min 2 s
     - SIGNOFF PASS ``hawaiite_dec`` (31 passed; rebuilt, levels and record
       not applicable), SIGNOFF PASS ``hawaiite_dec-eco`` (31 passed;
       rebuilt, levels and record not applicable)
   * - release-1.1
     - ``f09fa95``
     - ``make release`` in a clean checkout
     - 32 min 57 s, build, both revisions' views and both sign-off runs
     - SIGNOFF PASS ``hawaiite_dec`` (32 passed; rebuilt and levels not
       applicable), SIGNOFF PASS ``hawaiite_dec-eco`` (32 passed; rebuilt
       and levels not applicable); record compared, 17 and 18 figures;
       faults 2 and 1 passed

The commits between the record and the release changed only documents
(``7caee29``) and the tools notes (``f09fa95``). The clean build's
``5_route.def`` and the ``6_final.def`` of both revisions equal the working
build's line for line apart from their headers, so the record's figures are
those of the release layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hawaiite_dec``
     - ``hawaiite_dec-eco``
   * - setup slack, slow corner
     - +0.318 ns
     - +0.313 ns
   * - hold slack, fast corner
     - +0.105 ns
     - +0.085 ns
   * - static drop, fed at the 362 supply pins
     - 0.138% (``VDD``), 0.140% (``VSS``)
     - 0.138% (``VDD``), 0.140% (``VSS``)
   * - power on the workload (estimate)
     - 119.8 mW
     - 119.9 mW
   * - wire
     - 2.68 m
     - 2.69 m
   * - cell area
     - 500,770 um2
     - 504,860 um2
   * - ``frozen``
     - against the routed DEF before the supply-pin stage: 0 cells added,
       removed, resized or moved; 2 nets rerouted
     - against the base: 735 added, 4 removed, 0 resized, 0 moved
   * - ECO cells touched (sign-off's count)
     - 
     - 1.86%

The project's own checks in the same run: route check pass on both
revisions (clock-tree slew 0.531 and 0.534 ns, hold buffers 0.19%),
floorplan check pass, the abstracts of both revisions with every supply pin
clear of obstruction (180 and 182 pins), scan shift of all eight chains pass
on both revisions, unknown-output check pass on the RTL and the netlist.
``make release`` now writes both revisions' hand-off views on the way.

Not run
-------

- The record run was not repeated from a clean checkout; the clean release
  build repeats its layout exactly (above).
- No chip was built around the views, and no chip router was run against
  the abstract.
