Release 1.2
===========

Release 1.2 was rebuilt from clean checkouts, with an empty build folder,
on eight layout threads. Its figures are those of the record run of commit
``a0514bf`` (run read-registers); the commits after it changed only
documents and the run records.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdicts
   * - record (run read-registers)
     - ``a0514bf``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build
     - 46 min 20 s, with other checks running beside it
     - SIGNOFF PASS ``hawaiite_dec`` (31 passed; rebuilt, levels and record
       not applicable), SIGNOFF PASS ``hawaiite_dec-eco`` (31 passed;
       rebuilt, levels and record not applicable)
   * - release, first try
     - ``b868142``
     - ``make release`` in a clean checkout under ``/var/cache``
     - stopped after 44 min, during the production revision's sign-off
     - SIGNOFF PASS ``hawaiite_dec`` (31 passed; lock, rebuilt and levels
       not applicable; record compared, 17 figures). The checkout did not
       lie beside the specification's locked limits, so sign-off's
       ``lock`` check compared nothing; the run was stopped and run again
       from a checkout that does.
   * - release-1.2
     - ``5889b31``
     - ``make release`` in a clean checkout beside the locked limits
     - 70 min 48 s, with a continuous-integration run beside it for 7 min; build, both revisions' views and both sign-off runs
     - SIGNOFF PASS hawaiite_dec: 32 passed; not applicable: rebuilt, levels; SIGNOFF PASS hawaiite_dec-eco: 32 passed; not applicable: rebuilt, levels; record compared, 17 and 18 figures; faults 2 and 1 passed

The clean builds' ``5_route.def`` and the ``6_final.def`` of both
revisions equal the working build's line for line apart from their
headers, so the record's figures are those of the release layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hawaiite_dec``
     - ``hawaiite_dec-eco``
   * - setup slack, slow corner (func)
     - +0.124 ns
     - +0.124 ns
   * - setup slack, slow corner (shift)
     - +2.526 ns
     - +2.526 ns
   * - hold slack, fast corner
     - +0.103 ns
     - +0.083 ns
   * - static drop, worst rail, fed at the 362 supply pins
     - 0.152%
     - 0.152%
   * - power on the workload (estimate)
     - 120.2 mW
     - 120.2 mW
   * - placed cells (sign-off's count)
     - 40,163
     - 40,164
   * - cells added by the ECO (sign-off's count)
     - 
     - 1 added, 0 resized, removed or moved
   * - clock slew at typical
     - 138 ps
     - 138 ps
   * - DRC, LVS
     - pass
     - pass
