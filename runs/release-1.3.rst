Release 1.3
===========

Release 1.3 was built from a clean checkout beside the specification's
locked limits, with an empty build folder, on eight layout threads. Its
figures are those of the record run of commit ``ccd95cc`` (run
scan-clock); the commits after it changed only documents and the run
records.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdicts
   * - record of build G1 (run scan-clock)
     - working tree before ``ccd95cc``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build
     - stopped after about 12 min
     - ``clocks`` failed on the base (192 ps at the typical corner on
       3,571 pins); the 23 other checks that had ended passed. The layout
       was rebuilt without the tree's second balancing.
   * - record (run scan-clock)
     - ``ccd95cc``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build
     - 64 min 57 s, with a clean build beside it
     - SIGNOFF PASS ``hawaiite_dec`` and ``hawaiite_dec-eco`` (31 passed
       each; rebuilt, levels and record not applicable)
   * - release-1.3
     - ``a46cb06``
     - ``make release`` in a clean checkout beside the locked limits
     - 72 min 12 s, with a continuous-integration run beside it for 8 min; both revisions' checks, scan shift and sign-off runs
     - SIGNOFF PASS hawaiite_dec: 32 passed; not applicable: rebuilt, levels;
       SIGNOFF PASS hawaiite_dec-eco: 32 passed; not applicable: rebuilt,
       levels; record compared, 17 and 18 figures; ``lock`` compared

The release checkout was cloned at ``ccd95cc`` into an empty build folder,
and ``make gds eco check-route check-floorplan check-eco check-abstract``
built both revisions there (21 min 20 s, beside the record run). Its
``6_final.def`` equals the working build's byte for byte. Once the record
was committed as ``a46cb06``, which changes only ``runs/signoff.csv``, the
checkout was brought to it and ``make release`` ran; no layout stage ran
again, since no stage's inputs had changed. Continuous integration
(``.ci/run`` on a fresh clone with an empty HOME) passed on ``d07613f`` in
8 min 15 s, beside the release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hawaiite_dec``
     - ``hawaiite_dec-eco``
   * - setup slack, slow corner (func)
     - +0.592 ns
     - +0.592 ns
   * - setup slack, slow corner (shift, recovery)
     - +3.505 ns
     - +3.506 ns
   * - hold slack, fast corner
     - +0.089 ns
     - +0.069 ns
   * - clock slew at typical
     - 141.7 ps
     - 141.7 ps
   * - ``clk`` latency / skew (sign-off)
     - 3.754 / 0.778 ns
     - 3.754 / 0.778 ns
   * - placed cells; cell area
     - 40,778; 506,452 um2
     - 40,779; 506,467 um2
   * - power; worst static drop
     - 120.1 mW; 0.148%
     - 120.1 mW; 0.148%
   * - cells added, resized, moved by the ECO
     - 
     - 1, 0, 0 (0.0025%)
   * - DRC, LVS, antenna, routing
     - pass
     - pass
