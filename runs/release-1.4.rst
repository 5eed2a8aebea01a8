Release 1.4
===========

Release 1.4 was built from a clean checkout beside the specification's
locked limits, with an empty build folder, on eight layout threads. Its
figures are those of the record run of commit ``bc9b7e2`` (run spares);
the commits after it changed only documents, the run records and the trial
metal-only change, which is not part of the release.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Time
     - Verdicts
   * - record, first try
     - ``2c3d031``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build
     - stopped after about 3 min
     - ``make check-floorplan`` failed: "48 scan flops are in no chain", the
       spare flops. The floorplan and scan-shift checks were changed to leave
       out the spare flops whose clock and scan pins are on their cluster's
       low net (``bc9b7e2``); ``make scan-sim`` had the same fault.
   * - record (run spares)
     - ``bc9b7e2``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build
     - 61 min 26 s, with the release checkout's layout build beside it
     - SIGNOFF PASS ``hawaiite_dec`` and ``hawaiite_dec-eco`` (31 passed
       each; rebuilt, levels and record not applicable); supply currents
       within the DC limits on both, worst 98.4%
   * - release-1.4
     - ``ec7aa11``
     - ``make release`` in a clean checkout beside the locked limits
     - 54 min 3 s; both revisions' checks, scan shift, sign-off runs and supply-current checks
     - SIGNOFF PASS hawaiite_dec: 32 passed; not applicable: rebuilt, levels;
       SIGNOFF PASS hawaiite_dec-eco: 32 passed; not applicable: rebuilt,
       levels; record compared, 17 and 18 figures; ``lock`` compared; supply
       currents within the DC limits on both, worst 98.4%

The release checkout was cloned at ``2c3d031`` into an empty build folder,
and ``make gds eco`` built both revisions there (13 min 23 s, beside the
record run). Its ``6_final.def`` of each revision equals the working
build's byte for byte. Once the record was committed as ``ec7aa11``, the
checkout was brought to it and ``make release`` ran. The commits between
them change the floorplan and scan-shift checks, the spare map's header
and ``runs/signoff.csv``, none an input of a layout stage, so no layout
stage ran again. Continuous integration (``.ci/run`` on a fresh clone with
an empty HOME) passed on ``f3f475e`` in 9 min 37 s, beside the release run, and on
``6086bf3``, after the trial stage and the documents, in 6 min 52 s. The
trial, rebuilt by ``make trial-synth metal-change`` from the committed
files in the working build, gave a final DEF identical to the one signed
off in run metal-change, and its frozen, equiv, routing and antenna checks
passed again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hawaiite_dec``
     - ``hawaiite_dec-eco``
   * - setup slack, slow corner (func)
     - +0.677 ns
     - +0.677 ns
   * - setup slack, slow corner (shift)
     - +2.961 ns
     - +2.961 ns
   * - hold slack, fast corner
     - +0.093 ns
     - +0.073 ns
   * - clock slew at typical
     - 135.8 ps
     - 135.8 ps
   * - ``clk`` latency / skew (sign-off)
     - 3.342 / 0.667 ns
     - 3.342 / 0.667 ns
   * - placed cells, spares among them; cell area
     - 39,980, 549; 509,095 um2
     - 39,980, 549; 509,095 um2
   * - power; worst static drop
     - 120.0 mW; 0.150%
     - 120.0 mW; 0.150%
   * - worst supply segment against its DC limit
     - 98.4%
     - 98.4%
   * - cells added, resized, moved by the ECO
     -
     - 0, 0, 0
   * - DRC, LVS, antenna, routing
     - pass
     - pass
