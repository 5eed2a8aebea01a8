Release 1.6
===========

Release 1.6 adds the 80 MHz grade (run grade-80) to the three 75 MHz
revisions, whose layouts are release 1.5's. Its figures are those of the
record run of commit ``ba58fcc``. ``make release`` ran on commit
``8445560``, which adds the record; the commits after it change only
documents and run records.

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
     - ``ba58fcc``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build
     - 119 min 18 s, with the release checkout's two layout builds beside
       it for its first hour
     - SIGNOFF PASS ``hawaiite_dec`` and ``hawaiite_dec-eco`` (31 passed
       each; rebuilt, levels and record not applicable), SIGNOFF PASS
       ``hawaiite_dec-metal`` and ``hawaiite_dec-80`` (30 passed each;
       rebuilt, levels, faults and record not applicable); supply currents
       within the DC limits on all four, worst 98.4% on the 75 MHz
       revisions and 45.2% on the grade; the project's own checks passed
       on each: route check, edge strip, scan geometry and scan shift on
       all four, spare check (48 of 48 clusters whole on the base,
       production and grade, reach within the metal revision's rule), the
       floorplan check on the base and the grade, five abstract checks
       (four cut abstracts, and the metal revision's and the grade's pins
       against production's), ``make metal-bench``
   * - release-1.6
     - ``8445560``
     - ``make release`` in a clean checkout beside the locked limits
     - 125 min 18 s; the four revisions' checks, views, scan shift, sign-off
       runs and supply-current checks
     - SIGNOFF PASS ``hawaiite_dec``: 32 passed; not applicable: rebuilt,
       levels; SIGNOFF PASS ``hawaiite_dec-eco``: 32 passed; not
       applicable: rebuilt, levels; SIGNOFF PASS ``hawaiite_dec-metal``: 31
       passed; not applicable: rebuilt, levels, faults; SIGNOFF PASS
       ``hawaiite_dec-80``: 31 passed; not applicable: rebuilt, levels,
       faults; record compared on all four (17, 18, 17 and 17 figures);
       ``lock`` compared on all four; supply currents within the DC limits
       on all four, worst 98.4% and 45.2% on the grade; the project's own
       checks passed as in the record run

The record wrote the grade's 15 figures to ``runs/signoff.csv`` and left
the other three revisions' rows as release 1.5 wrote them. The metal
revision's ``lock`` check passed (2 of 2 items), since it now runs from
the project's root.

Every bench run of the grade's sign-off ran at 12.5 ns, for example::

  cd /work/main && prlimit --fsize=50000000 --core=0 --stack=1000000000 .../bench/obj/bench +verilator+seed+1 +test=core_reset +period_ns=12.5

So did the 80 gate-simulation runs and the workload run that gives the
power check its activity (``+test=workload +period_ns=12.5``), and the
power check's constraints create ``clk`` at 12.5 ns. The grade's power is
128.7 mW and its drop 0.154% on the worst rail.

The release checkout was cloned at ``ba58fcc`` into an empty build folder,
and ``make gds eco metal-change metal-synth metal-source`` (13 min 5 s)
and ``make grade-80`` (62 min 47 s) built the four revisions there, side by
side and beside the record run. Each ``6_final.def`` equals the working
build's byte for byte, and those of the three 75 MHz revisions equal
release 1.5's.

Once the record was committed as ``8445560``, the checkout was brought to
it and ``make release`` ran there; the commits between ``ba58fcc`` and
``8445560`` change documents and run records, none an input of a layout
stage, so no stage ran again.

Continuous integration (``.ci/run`` on a fresh clone with an empty HOME)
passed on ``2dc0932``, after the documents, in 7 min 50 s, beside the
release run.

The grade has no ``[[fault]]`` of its own, so its ``faults`` check is not
applicable. Its project checks are the base revision's scripts, which were
seen to fail on bad inputs (run own-checks), and its abstract check was
seen to fail on a moved pin (run grade-80).
