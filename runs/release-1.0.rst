Release 1.0
===========

Release 1.0 is commit ``01ad395``. Both revisions were rebuilt from clean
checkouts, with an empty build folder, on eight layout threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdicts
   * - record
     - ``da0764d``
     - ``make signoff SIGNOFF_FLAGS=--record``, after the build of the
       first release attempt in the same checkout (8 min 21 s)
     - 27 min 16 s
     - SIGNOFF PASS ``hawaiite_dec`` (30 passed; frozen, rebuilt, levels
       and record not applicable), SIGNOFF PASS ``hawaiite_dec-eco`` (31
       passed; rebuilt, levels and record not applicable)
   * - release-1.0
     - ``01ad395``
     - ``make release``
     - 36 min 35 s, build and both sign-off runs
     - SIGNOFF PASS ``hawaiite_dec`` (31 passed; frozen, rebuilt and levels
       not applicable), SIGNOFF PASS ``hawaiite_dec-eco`` (32 passed;
       rebuilt and levels not applicable); record compared, 17 and 18
       figures; faults 2 and 1 passed

The first release attempt on ``da0764d`` gave ``--release`` and ``--record``
to one sign-off run, which the command refuses::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make release`` now runs under the release bars alone, and the record is
written by ``make signoff SIGNOFF_FLAGS=--record``. The record run wrote the
same figures that ``runs/signoff.csv`` already held, so the file did not
change: the layout of both revisions is the one of runs route-floorplan and
eco-production. The base DEF of the clean build equals the working build's,
line for line apart from its header.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hawaiite_dec``
     - ``hawaiite_dec-eco``
   * - setup slack, slow corner
     - +0.334 ns
     - +0.329 ns
   * - hold slack, fast corner
     - +0.105 ns
     - +0.085 ns
   * - power on the workload (estimate)
     - 119.8 mW
     - 119.9 mW
   * - wire
     - 2.68 m
     - 2.69 m
   * - cell area
     - 500,770 um2
     - 504,860 um2
   * - ECO cells touched (sign-off's count)
     - 
     - 1.86%

The project's own checks in the same runs: route check pass on both
revisions (clock-tree slew 0.531 ns, hold buffers 0.19%), floorplan check
pass, scan shift of all eight chains pass on both revisions, unknown-output
check pass on the RTL and the netlist.

``make views views-eco`` in the same checkout after the release run wrote
the GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of both
revisions in 1 min 54 s. The engineering sample's LEF equals the one of the
working build byte for byte.

Not checked
-----------

- The views are not compared with earlier ones beyond the LEF, and no
  sign-off check reads them.
- The lane's surviving mutant stays undecided (run record Verification
  closure).
