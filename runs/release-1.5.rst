Release 1.5
===========

Release 1.5 adds the metal revision (run revision) to the engineering
sample and production, whose layouts are release 1.4's. Its figures are
those of the record run of commit ``7886f75``. Release 1.5 is commit
``9fcc983``, on which ``make release`` ran; the commits after it change only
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
     - ``7886f75``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working build
     - 71 min 31 s, with the release checkout's layout build beside it at
       first
     - SIGNOFF PASS ``hawaiite_dec`` and ``hawaiite_dec-eco`` (31 passed
       each; rebuilt, levels and record not applicable), SIGNOFF PASS
       ``hawaiite_dec-metal`` (29 passed; lock, rebuilt, levels, faults and
       record not applicable); supply currents within the DC limits on all
       three, worst 98.4%; the project's own checks passed on each: route
       check, edge strip, scan geometry and scan shift on all three, spare
       check (48 of 48 clusters whole on the base and production, 46 of 48
       on the metal revision, reach within its rule), four abstract checks
       (three cut abstracts and the metal revision's pins against
       production's), ``make metal-bench``
   * - release-1.5
     - ``9fcc983``
     - ``make release`` in a clean checkout beside the locked limits
     - 76 min 24 s; the three revisions' checks, scan shift, sign-off runs
       and supply-current checks
     - SIGNOFF PASS ``hawaiite_dec``: 32 passed; not applicable: rebuilt,
       levels; SIGNOFF PASS ``hawaiite_dec-eco``: 32 passed; not
       applicable: rebuilt, levels; SIGNOFF PASS ``hawaiite_dec-metal``: 30
       passed; not applicable: lock, rebuilt, levels, faults; record
       compared, 17, 18 and 17 figures; ``lock`` compared on the first two;
       supply currents within the DC limits on all three, worst 98.4%; the
       project's own checks passed as in the record run

The record wrote the metal revision's 15 figures to ``runs/signoff.csv``
and the other two revisions' figures unchanged, since their layouts are
release 1.4's.

The release checkout was cloned at ``b572b1a`` into an empty build folder,
and ``make gds eco metal-change metal-synth`` built the three revisions
there (14 min 38 s). Its ``6_final.def`` of each revision equals the
working build's byte for byte, and those of the engineering sample and
production equal release 1.4's. Once the record was committed as
``9fcc983``, the checkout was brought to it and ``make release`` ran; the
commits between them change the CI script, documents and run records, none
an input of a layout stage.

The metal revision's sign-off runs from a copy of the project's sign-off
inputs (``make metal-project``; README, Sign-off), which does not lie beside
the locked limits, so its ``lock`` check is N/A in both runs; the other two
revisions' runs compare the lock.

Continuous integration (``.ci/run`` on a fresh clone with an empty HOME)
passed on ``7886f75`` in 7 min 14 s, beside the record run, and on
``8257901``, after the documents, in 6 min 27 s, beside the release run.
