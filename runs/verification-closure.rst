Verification closure
====================

Three items of the verification were open on the frozen RTL: the one mutant
that the sign-off mutant check leaves alive, the bench run ``reset_min``,
which broke at ``clk`` periods above about 14 ns, and the unit testbenches,
which were run by hand. The RTL was not changed for any of them.

Surviving mutant of the lane
----------------------------

The survivor is number 101 of the control draw::

  survivor 101 (control): rtl/lane.sv:146: 'word_valid & word_high' stuck at 1 as the
  condition of 'if (word_valid & word_high) begin', in the logic of u_lane1.pair_b_first

It loads ``pair_b_first`` on every edge of the lane clock instead of only with
a high-band word. The sign-off run on this checkout (``signoff run
signoff/hawaiite_dec.toml --only design,bench,coverage,mutants -j 4``) passed
all four checks and left the same survivor, with the bar of the control draw
met without it.

``make lane-mutant`` writes the mutant from ``rtl/lane.sv`` by a text edit,
synthesizes it and compares it with the frozen lane in the equivalence
checker, from a core reset of two edges with ``scan_en`` held at 0.
``LANE_FEED=ports`` leaves every lane input free. ``LANE_FEED=rules`` (the
default) feeds the lane through ``tb/lane_rules.sv``, which allows only what
the transform control sends: word pairs of a low and a high word, no gap
inside a line, ``in_first`` on the pair after a gap, and ``lane_column``
moving only while the lane holds no word. ``LANE_MUTANT=none`` checks the
flow itself and ``LANE_MUTANT=pair_b_first_row`` is a real fault (pair B
opens a line in a row pass too), for the check to find.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Feed
     - Verdict
     - Exit
     - Time
   * - none
     - ports
     - equivalent
     - 0
     - 2.4 s
   * - none
     - rules
     - equivalent
     - 0
     - 2.4 s
   * - ``pair_b_first_row``
     - rules
     - not equivalent, ``out_word[0]``
     - 1
     - 4.8 s
   * - ``pair_b_first``
     - ports
     - not equivalent, ``out_word[16]``
     - 1
     - 4.1 s
   * - ``pair_b_first``
     - rules
     - no answer, budget of 1,200 s used up
     - 2
     - 18 min 35 s
   * - ``pair_b_first``
     - rules, ``LANE_BUDGET_S=2400``
     - no answer, budget of 2,400 s used up
     - 2
     - 33 min 42 s

The longer run ended with::

  diagnosis: no trace: no run was found that reaches a case in which the designs part
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
  share at 2021 s; no-proof no relation between the registers was found

The difference under free inputs is real. Besides the cycle after a high
word, the flag is copied into every cycle that carries no sample pair, so a
bubble takes the mutant's flag instead of the last pair's. A bubble's
``first`` decides whether its own ``DELTA`` and ``BETA`` steps use its
neighbour, and in a column pass the pairs two places around a bubble read
its results when the bubble lies inside a line. A throw-away simulation of
both lanes side by side, not kept, confirmed it: one to three idle cycles in
the middle of an eight-pair column line, with ``in_first`` high in them,
changed 2 to 4 of the 16 output words, and the same streams in a row pass
changed none. The specification forbids such a gap (Back end, section Lane),
and ``lift_ctrl`` issues the reads of a pass on consecutive cycles with no
stall, so the top-level testbench cannot reach the difference.

Under the input rules the checker found no difference and no proof, so the
mutant stays an undecided survivor. Two drafts of the rules came first. One
let ``lane_column`` change in any cycle and gave a difference in 3 s, which
we take to come from a pass changing inside a line, as the transform control
never does. A replay of its inputs in simulation, with inputs and clock
changing on the same steps, showed no difference by the end of the trace, so
that cause is not confirmed. The other draft let ``lane_column`` change after
31 idle cycles, which the control does not match (it changes the pass when
the last word comes out, 23 cycles after it went in), and ran out of its
budget in the same way (1,091 s).

The back-end unit testbench now checks the same rules on every word that
``lift_ctrl`` sends to either lane. They held in all eight runs (21,504 pairs
and 47 moves of ``lane_column`` in the workload run). A copy of ``lift_ctrl``
that dropped the lane words of cycle 100 of a transform failed with ``lane 0:
a low word without its high word``, and one that flipped ``lane_column`` in
cycle 200 failed with ``lane_column moved with 23 and 0 words in the lanes``.

The equivalence checker's search ran on about six cores with ``threads: 4``,
so ``tools/lane_mutant.sh`` holds it to as many cores as it asks for.

Minimum resets at long clock periods
------------------------------------

The fault was in the testbench. Each step of the sweep placed its reset
``offset`` cycles of ``clk`` from the ``ring_clk`` edge on which the node
takes the idle cycle after a ``CTRL`` write, and computed that time after the
frame had been sent, one ``ring_clk`` period before the edge. The first point
is 3 cycles before the edge, which lies 40 + 0.1 P - 3 P ns after the
computation for a ``clk`` period P. That is negative above 13.79 ns. Up to
14.14 ns the bench's rule of 1 ns from every clock edge moved the point past
the ``ring_clk`` edge, so the run passed with its first point shifted. Above
that the delay stayed negative and Verilator stopped::

  %Error: .../verilated_timing.cpp:76: %Error: Encountered process that should've been
  resumed at an earlier simulation time. Missed a time slot?

The design was not at fault. The specification gives the minimum lengths as
200 ns for ``rst_n`` and 80 ns for ``ring_rst_n``, derived from ``ring_clk``
periods and the 13.3 ns bound on the crossing paths, and a slower ``clk``
only gives the core's synchronizers more time. After the fix the design
passed the whole sweep at every period tried from 13.333 ns to 40 ns.

The fix places the reset before the frame goes out: the bench waits for a
``ring_clk`` edge, computes the edge that takes the idle cycle from the frame
length, and runs the frame and the reset side by side. It fails a step if
the idle cycle is taken at another time; with the projection moved one
``ring_clk`` period late, every step failed with ``the idle cycle after the
frame was taken at 8547.370 ns, not at 8587.370 ns``. Projecting edges
500 ns ahead exposed a second fault: ``#(period_ns / 2.0)`` is rounded to the 1 ps
precision, so the real period was 13.334 ns, and a projection with 13.333 ns
drifted far enough to release ``rst_n`` 0.974 ns after a ``clk`` edge, which
the edge check rejects. The bench now projects ``clk`` edges with the period
measured between the last two edges. The watchdog of the run grows with the
period (600 us per ns), since at 40 ns the run takes 7.9 ms of the old 8 ms.

.. list-table:: ``+test=reset_min`` in Verilator
   :header-rows: 1

   * - ``clk`` period
     - Before
     - After
   * - 13.333 ns
     - pass, 3,190.9 us
     - pass, 3,190.9 us
   * - 14 ns
     - pass, 3,306.2 us (first point shifted)
     - pass, 3,306.2 us
   * - 14.2 ns
     - stops on a negative delay
     - not run
   * - 15 ns
     - stops on a negative delay
     - pass, 3,480.7 us
   * - 20 ns
     - stops on a negative delay
     - pass, 4,364.4 us
   * - 26.667 ns
     - stops on a negative delay
     - pass, 5,544.8 us
   * - 40 ns
     - stops on a negative delay
     - pass, 7,901.2 us
   * - 50 ns
     - stops on a negative delay
     - assertion ``cfg_held`` of ``ring_core_link`` fails

Runs at 13.5, 16, 18 and 30 ns passed too, all with 282 steps and 191 rises
of ``s_axis_tready`` on edge 515. From 50 ns on ``clk`` is slower than
``ring_clk``; the design's assertion that the held configuration bit is
stable for three ``clk`` cycles before it is taken then fails (at 27.8 us at
50 ns, at 0.84 us at 80 ns). That lies outside the specification's clocks
and is not a fault of the design. All ten bench runs pass at 13.333 ns in
Verilator and in the four-state simulator after the change, ``reset_min`` in
the four-state simulator at 20 ns as well, and the sign-off bench check
passes.

Unit testbenches
----------------

``make unit`` builds and runs the decoder, back-end and ring testbenches in
the four-state simulator through the ``simulate`` macro: 5 decoder cases, 8
back-end runs and 9 ring runs. The Verilator scripts that ran them by hand
were removed; ``tb/unit/backend_runs.py`` keeps the back-end run list and
writes each run's commands and plusargs. Every run passed, with the same
figures as the Verilator runs before (decision rate 99.64 on ``workload``,
3,484 transform cycles, refresh latency 270.2 ns, configuration after a
reset 245.7 to 272.4 ns). The simulator starts every register and SRAM word
unknown, where the Verilator scripts started them random.

From an empty build folder, ``make unit BUILD=<empty folder> NUM_CORES=4``
took 9.2 s (user 19.9 s), and 12.9 s in a second run after the last edits,
so ``make test`` now runs it. The target failed on
each bad input that was tried:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - ``UNIT_RING_RUNS=no_such_test:7.0``
     - ``BENCH FAIL`` with exit 0 of the simulator; no pass line
   * - ``UNIT_RING_SOURCES=tb/unit/ring_tb.sv``
     - build error, ``ring_tb: failed``
   * - ``SIM_WALL_S=0.3`` on the decoder
     - the ``planes`` run was stopped by the time limit
   * - ``lift_ctrl`` dropping lane words, and flipping ``lane_column``
     - the back-end runs' lane input rules, then the pixel checks

Not done
--------

- The lane mutant is neither proved equivalent nor caught. Under the input
  rules the equivalence checker gave no answer with budgets of 1,200 s and
  2,400 s, and no test at the block's ports can reach the only input that
  shows it. ``make lane-mutant`` therefore fails (exit 2) and is not part of
  ``make test``.
- The block was not run with ``clk`` slower than ``ring_clk`` beyond the
  ``reset_min`` runs above; the specification runs ``clk`` at 75 MHz.
- The whole sign-off run was not repeated; only design, bench, coverage and
  mutants were (lock is not applicable in this checkout).
- ``reset_min`` was not run above 40 ns, and the other bench runs were not
  run at periods other than 13.333 ns.
