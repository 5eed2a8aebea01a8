Test plan
=========

The top-level testbench (``tb/hawaiite_dec_tb.sv``) is written from the
specification and the interface specification. It drives the block at its
ports only, plays the tiles that the reference model wrote into
``tests/cases``, compares every output beat with the model's pixels and reads
the results back through the register ring. It never looks inside the design.

We run it in Verilator (``--binary --timing``) as sign-off does, and in the
four-state simulator. Each run is one plusargs entry and ends with
``BENCH PASS`` or ``BENCH FAIL``. Every mismatch is reported with ``$error``,
the simulation time and the expected and received values.

Bench structure
---------------

- ``clk`` runs at ``+period_ns`` (13.333 ns by default). ``ring_clk`` runs at
  40 ns and starts 7.37 ns late, so its edges have no fixed phase to ``clk``.
  Because 40 ns is almost exactly three ``clk`` periods, the phase drifts very
  slowly. The reset sweep therefore stretches one ``ring_clk`` low phase by
  3.1 ns at each step to move the phase on purpose.
- The source plays a list of tiles from a case, with optional random
  ``s_axis_tvalid`` gaps, and never drops ``s_axis_tvalid`` before a word is
  taken. Lists may repeat tiles or start at any tile, so that a run can
  restart at a header after a core reset.
- The sink checks each beat that it accepts against the list and checks
  ``m_axis_tlast`` on beat 2,047 of every tile. It can drive a random
  ``m_axis_tready`` and hold ``m_axis_tready`` low for four cycles while the
  last beat of each tile is offered.
- The ring is a chain of four nodes. The block takes one position (0 to 3)
  and the bench models the other three (``tb/ring_node_model.sv``) from the
  frame rules. A ring master sends each frame from the head of the chain and
  checks the frame that comes back from its end.
- A watchdog ends each run after a fixed simulation time.

Checks in every run
-------------------

These checks run throughout, whatever the run does.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Every accepted ``m_axis`` beat equals the model's, and ``m_axis_tlast``
       is high on beat 2,047 of each tile and only there
     - Interface specification, Streams; specification, Pixels
   * - A beat offered while ``m_axis_tready`` is low stays unchanged until it
       is taken
     - AXI4-Stream
   * - ``s_axis_tready`` and ``m_axis_tvalid`` are low while ``rst_n`` is
       low. After ``rst_n`` rises, ``s_axis_tready`` is low after ``clk``
       edges 1 to 514 and high after edge 515, wherever ``ring_rst_n`` has
       been high for 400 ns before edge 515
     - Interface specification, Streams and Resets; specification, Register
       ring unit
   * - ``ring_out_valid`` is low while ``ring_rst_n`` is low, and
       ``ring_out_data`` is 0 whenever ``ring_out_valid`` is low
     - Specification, Register ring unit
   * - ``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` are never
       unknown once the reset has acted
     - Four-state runs
   * - Every returned frame has the length sent, byte 0 with ``DONE`` and
       ``HOP`` as the chain gives them, read data from the target node (as far
       as the frame reaches) and every other byte unchanged
     - Interface specification, Register ring
   * - ``XFORM_MAX`` is printed as ``FIGURE transform_cycles`` and is at most
       4,095
     - Design review, finding 2

The edges after a core reset are counted from the rise of ``rst_n``, and
``s_axis_tready`` is sampled at the falling edge of ``clk`` after each one.
The bench places every rise of ``rst_n`` at least 1 ns from a ``clk`` edge, and
a rise closer than that fails the run, because its edge count would then
depend on the order of events in the simulator. The configuration reaches the
core within 400 ns of the later of the two resets, so the rise on edge 515 is
checked after power-on as well, where both resets rise together. A run fails
when it has checked no rise, and ``core_reset`` and ``reset_min`` also count
theirs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - The eight ``workload`` tiles with the input always valid and the output
       always ready. At the end ``DECISIONS``, ``TILES``, ``ERRORS`` and the
       idle ``STATUS`` are checked against the case, and ``DECODE_CYCLES`` is
       at least ``DECISIONS``. Prints ``FIGURE decision_rate_pct`` (``100 *
       DECISIONS / DECODE_CYCLES``) and fails below 97.
     - Requirements, throughput; design review, findings 2 and 12
   * - ``+test=backpressure``
     - The two ``planes`` tiles (planes 12 to 0) with 30% input gaps and 55%
       output ready, every tile-last beat held for four cycles. ``STATUS`` is
       polled while the tiles pass and must show ``READY``, ``DECODING``,
       ``TRANSFORMING`` and ``OUTPUT``, and never ``CORE_RESET``. Counters as
       in ``workload``.
     - Design review, finding 14
   * - ``+test=faults``
     - The ``faults`` case: bad ``SYNC``, ``TOP`` 13, ``STOP`` above ``TOP``,
       a short, a long and an empty tile, ``s_axis_tlast`` on a header with
       ``LENGTH`` 40 (a short tile without payload) and a ``LENGTH`` 0 header
       without ``s_axis_tlast`` (a long tile), between good ones. Every beat
       of the twelve tiles that give pixels, every input word taken, and
       ``ERRORS``, ``TILES`` and ``DECISIONS`` against the case.
     - Interface specification, Tile faults
   * - ``+test=hazard``
     - The ``hazard`` tile, which holds a significance, a sign and the
       ``x + 1`` neighbour on one bank word in consecutive decisions in every
       quadrant.
     - Design review, finding 1
   * - ``+test=ring``
     - The whole register map at reset, ``CTRL`` keeping bit 0 only,
       ``SCRATCH`` patterns, writes of all ones to every read-only and unused
       address (0x00 to 0x3F). Then, with the block at each chain position 0
       to 3, ``SCRATCH`` in every node, ``HOP`` 0 to 5, 126 and 127 (past the
       chain the frame returns with ``DONE`` clear and ``HOP`` less four),
       writes past the chain, frames with ``DONE`` set, and read and write
       frames of 1 to 5, 7, 8, 11 and 16 bytes at and behind the block, which
       must never execute. Two frames one idle cycle apart (a read after a
       write returns the new value). ``ENABLE`` cleared while tile 0 decodes:
       tile 0 finishes, tile 1 waits 3,000 cycles with ``DECISIONS`` still, and
       goes when ``ENABLE`` is set again. Counters ignore writes of 0.
     - Interface specification, Register ring and Registers
   * - ``+test=core_reset``
     - ``rst_n`` inside an input tile before any output, then inside an input
       tile and an output tile at once. After each the source restarts at a
       header, offered in the first cycle after the reset, and the sink
       expects a tile from its first beat. A ``STATUS`` read is taken on the
       first ``ring_clk`` edge after the release. A long reset while idle: the
       ring answers, ``STATUS`` shows ``CORE_RESET`` alone, the
       counters keep their values, ``SCRATCH`` can be written. After it the
       counters read 0 and a tile decodes. ``s_axis_tready`` must rise on
       edge 515 after power-on and after each of the three resets.
     - Design review, finding 3 and case 15; interface specification,
       Streams and Resets
   * - ``+test=ring_reset``
     - ``CTRL`` written 0 holds a tile, and a ring reset restores ``ENABLE``
       in the core. Ring resets inside frames: a long frame with ``DONE`` set
       whose last six bytes form a write to the block (nine positions), and a
       six-byte write to the next node (five positions). Frames at edge 4 after
       the release (taken) and at edge 3 (lost, no reply). Ring resets at ten
       points of a ``CTRL`` write. Three ``workload`` tiles stream through all
       of it with input gaps and output back-pressure. A last ring reset with
       the block idle: the counters are back in the ring before edge 11.
     - Design review, finding 4; specification, Register ring unit
   * - ``+test=reset_min``
     - A sweep of 282 steps. Each step writes ``CTRL`` = 0 (twice for the
       other request parity) and asserts ``rst_n``, ``ring_rst_n`` or
       both at their minimum lengths, at a point from 3 cycles before to 20
       cycles after the node takes the frame, in half-cycle steps. The
       point is placed before the frame is sent, so the early points are
       reached at any ``clk`` period. After it
       ``CTRL`` must read 0 (core reset alone) or 1 (ring reset), and the core
       must act on that value: it decodes the ``small`` tile when ``CTRL`` is
       1 and not when it is 0. Then a reset while a second ``workload`` tile
       is decoding into buffer set B, and two other tiles after it.
       ``s_axis_tready`` must rise on edge 515 after power-on and all 190
       core resets.
     - Design review, findings 3 and 5; specification, Register ring unit;
       interface specification, Resets
   * - ``+test=backpressure +case=faults +seed=2``
     - The ``faults`` case with input gaps and output back-pressure.
     - Interface specification, Tile faults
   * - ``+test=backpressure +case=hazard +repeat=3 +seed=3``
     - The ``hazard`` tile three times under back-pressure, so that it decodes
       while the one before it is read out.
     - Design review, finding 1

Figures from the specification
------------------------------

The bench uses these figures. They are given in the specification section
Register ring unit and the interface specification section Resets, except the
last two, which are the requirements' targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - minimum ``rst_n`` low time
     - 200 ns
   * - minimum ``ring_rst_n`` low time
     - 80 ns
   * - first edge that may sample byte 0 after ``ring_rst_n`` rises
     - edge 4
   * - ``clk`` edge after the rise of ``rst_n`` on which ``s_axis_tready``
       rises
     - 515
   * - configuration in the core after the later of the two resets rises
     - 400 ns
   * - status back in the ring after a ring reset
     - 400 ns
   * - status refresh latency (the bench waits 12 ``ring_clk`` periods)
     - 440 ns
   * - decision rate
     - at least 97 in 100 cycles
   * - inverse transform time
     - at most 4,095 cycles

Results
-------

All ten runs pass on the current RTL in Verilator and in the four-state
simulator. The four-state runs were repeated from three random start states
of the block for ``workload``, ``core_reset``, ``ring_reset`` and
``reset_min``. The ten Verilator runs take about 8 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Beats checked
     - Ring frames
     - Simulated time
   * - ``workload``
     - 16,384
     - 7
     - 1,035 us
   * - ``backpressure``
     - 4,096
     - 395
     - 939 us
   * - ``faults``
     - 24,576
     - 7
     - 683 us
   * - ``hazard``
     - 2,048
     - 7
     - 137 us
   * - ``ring``
     - 4,096
     - 708
     - 797 us
   * - ``core_reset``
     - 8,893
     - 45
     - 932 us
   * - ``ring_reset``
     - 6,144
     - 99
     - 453 us
   * - ``reset_min``
     - 6,144
     - 1,006
     - 3,191 us
   * - ``backpressure`` on ``faults``
     - 24,576
     - 330
     - 778 us
   * - ``backpressure`` on ``hazard``
     - 6,144
     - 142
     - 311 us

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - ``decision_rate_pct``
     - 99.71
     - at least 97
   * - ``transform_cycles``
     - 3,484
     - at most 4,095

Before the RTL existed, the bench was run against a behavioural stand-in of
the top with faults placed in it one at a time: a node that parses before an
idle cycle, a node that writes long frames, a node that forwards ``HOP``
unchanged, ``s_axis_tready`` high before the clear has ended, ``ENABLE``
ignored, a core that keeps its default configuration after a reset, an early
``m_axis_tlast``, a beat that changes while held, and counters cleared while
the core is in reset. Each was caught by at least one run. A corrupted expected
beat, a wrong error count in a case's info file and a flipped payload bit
were each caught on the RTL. The edge check of ``s_axis_tready`` failed with
its expected edge moved to 514 and to 516, and with ``rst_n`` released on a
``clk`` edge.

The sign-off mutant check catches all 30 mutants of its whole-design draw and
19 of the 20 in its control draw. A reset synchronizer that releases the core
one edge early is caught by the edge check after power-on, and a block that
misses ``s_axis_tlast`` on a good header by the ``faults`` case. The survivor
loads a lane's pair-order flag (``pair_b_first`` of ``u_lane1``) in every
cycle instead of only with the high word. The sign-off tool neither caught it
nor finished its proof, and the control draw's bar (14 of 20) is met without
it.

The mutant is not equivalent at the lane's own ports. The lane copies the
flag into every cycle that carries no sample pair (a bubble), and the
mutant's extra loads change the value that a bubble takes. In a column pass
a bubble inside a line is read as a neighbour by the pairs around it.
``make lane-mutant LANE_FEED=ports`` compares the mutant with the frozen lane
under free inputs, and the equivalence checker finds a difference in 4 s. A
simulation of both lanes side by side gave the same result: one idle cycle
inside a column line, with ``in_first`` high in it, changed 3 of the 16
output words, and the same stream in a row pass changed none. The
specification forbids that input (Back end, section Lane: no bubble inside a
line). By reading ``lift_ctrl``, it issues every read of a pass on
consecutive cycles with no stall, so no input at the block's ports produces
the input and the top-level testbench cannot catch the mutant.

``make lane-mutant`` feeds both lanes by the transform control's input rules
instead (``tb/lane_rules.sv``). The checker found no difference there, but
no proof either: it ended with no answer (exit 2) after budgets of 1,200 s
and 2,400 s.
The mutant therefore stays an undecided survivor, not a proved equivalent
one. The back-end unit testbench checks the input rules on every word that
``lift_ctrl`` sends, so the assumption behind the check is exercised in
simulation, though not proved.

Unknown outputs after reset
---------------------------

``make xsim`` runs ``tb/reset_x_tb.sv`` in the four-state simulator, once on
the RTL and once on the synthesized netlist with the kit's cell models, with
``clk`` at 13.333 ns. Each revision whose logic differs from that netlist
gets the same two runs on its own logic. ``make xsim-80`` runs the RTL and
the 80 MHz grade's netlist with ``clk`` at 12.5 ns (``+period_ns``), and
``make xsim-metal`` runs the metal revision's patched RTL and the netlist
synthesized from it. ``make signoff`` runs all three targets, and ``make
check-80`` runs the grade's. Every register starts unknown. Both resets fall together and each rises after its
minimum low time, 200 ns for ``rst_n`` and 80 ns for ``ring_rst_n``. The
inputs stay idle with ``m_axis_tready`` high, and one read of ``STATUS`` goes
round the ring 1,500 cycles after the release.

From its reset's release on, ``s_axis_tready``, ``m_axis_tvalid`` and
``m_axis_tlast`` are sampled at every falling edge of ``clk`` for 4,000
cycles (fewer ``ring_clk`` cycles at 12.5 ns), and ``ring_out_valid`` and ``ring_out_data`` at every falling edge
of ``ring_clk``, since the data is 0 while the valid is low. ``m_axis_tdata``
is sampled while ``m_axis_tvalid`` is high.
An unknown bit fails the run. A run also fails when every control output was
already known before the reset, because the start was then not unknown, and
when the read does not return ``STATUS`` as 0x00000002.

.. list-table::
   :header-rows: 1

   * - Design
     - ``clk`` period
     - ``clk`` cycles
     - ``ring_clk`` cycles
     - Unknown
     - ``s_axis_tready`` rises on edge
     - ``STATUS``
   * - RTL
     - 13.333 ns
     - 3,999
     - 1,336
     - 0
     - 515
     - 0x00000002
   * - synthesized netlist (engineering sample and production)
     - 13.333 ns
     - 3,999
     - 1,336
     - 0
     - 515
     - 0x00000002
   * - metal revision, patched RTL
     - 13.333 ns
     - 3,999
     - 1,336
     - 0
     - 515
     - 0x00000002
   * - metal revision, netlist of the patched RTL
     - 13.333 ns
     - 3,999
     - 1,336
     - 0
     - 515
     - 0x00000002
   * - RTL, 80 MHz grade
     - 12.5 ns
     - 3,999
     - 1,253
     - 0
     - 515
     - 0x00000002
   * - 80 MHz grade's netlist
     - 12.5 ns
     - 3,999
     - 1,253
     - 0
     - 515
     - 0x00000002

The figures come from ``make xsim``, ``make xsim-metal`` and ``make
xsim-80`` at commit ``c47a9f8`` (run unknown-outputs). Each pair of runs
takes under 5 s. With the asynchronous reset of the 42
registers of the output unit cut in the netlist, ``m_axis_tvalid`` and
``m_axis_tlast`` stayed unknown after every edge and ``STATUS`` came back with
bit 4 unknown, and the check failed. It failed as well on the RTL with the
reset of ``m_axis_tlast`` alone removed, and on the netlist with only that
register's reset tied off (run record Own checks on bad inputs). ``make
xsim-metal`` failed in the same way on the patched RTL with that reset
removed and on the metal revision's netlist with it tied off, and ``make
xsim-80`` on the grade's netlist with it tied off (run unknown-outputs).

Not covered
-----------

- Saturation of the error counts at 255 and the wrap of the tile counts need
  hundreds of tiles. The unit testbench of the register ring covers them.
- The simulator has no metastability, and the two clocks keep a nearly fixed
  phase except where the reset sweep moves it, so the crossings are exercised
  at the phases that the bench produces and no others.
- That ``STATUS`` to ``TILES`` come from one snapshot is not checked at this
  level, because each register is a separate frame.
- The bench holds ``scan_en`` and ``test_mode`` low. Scan shift is checked
  on the netlist instead (Checks on the layout).
- The 80 MHz grade's sign-off runs all ten bench runs, and its gate
  simulation, with ``+period_ns=12.5`` from its own design description
  (``designs/hawaiite_dec_80.json``), so the workload, the reset runs and
  the 40 to 12.5 ns ratio of the clocks are tried at the grade's period;
  ``make test`` runs its bench too.
- ``reset_min`` passes at ``clk`` periods from 13.333 ns to 40 ns. From
  50 ns on, where ``clk`` is slower than ``ring_clk`` and outside the
  specification, the design's own crossing assertion in ``ring_core_link``
  fails, so the bench is not run there.

Unit testbenches
----------------

``make unit`` runs the three unit testbenches in the four-state simulator,
each run from an unknown start (the testbench README, section Unit
testbenches, lists the runs). A run passes only with its pass line and no
failure line in its log, and a crash, a build error, a watchdog or a run over
300 s fails the target. ``make test`` includes it.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Runs
     - Result
     - Figures
   * - ``decoder_tb``
     - 5 cases
     - all pass
     - decision rate 99.64 on ``workload``, 99.79 on ``planes``
   * - ``backend_tb``
     - 8
     - all pass
     - ``transform_cycles`` 3,484 in every run; lane input rules held on
       every pair
   * - ``ring_tb``
     - 9
     - all pass
     - refresh latency 270.2 ns (bound 440 ns), configuration after a reset
       245.7 to 272.4 ns (bound 400 ns)

The 22 runs took 9.2 s and 12.9 s in two runs from an empty build folder on
four threads. The target failed as it should on four bad inputs: a ring run
with an unknown test name (``BENCH FAIL``, exit 0 of the simulator), a ring
build without its design sources, decoder runs held to 0.3 s of wall clock,
and a back-end run whose ``lift_ctrl`` copy dropped one lane word.

Checks on the layout
--------------------

Some rules of the specification are met in the layout, not in simulation.
They are listed here with the check that holds each one.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
     - State
   * - Slew under 0.9 ns at every clock-tree pin at the slow corner, so that
       the production revision's 1.0 ns limit holds without touching the tree
       (design review case 16)
     - ``make check-route``: every pin of the clock network on the routed
       design at the slow corner, in the functional mode, with extracted
       parasitics; it also fails on estimated parasitics and on a register
       or macro clock pin left unmeasured
     - 0.531 ns over 14,739 pins on the routed layout of run
       route-floorplan; the scan-shift mode is not measured separately;
       fails on a weakened inverter of the ``clk`` tree (2.080 ns, run
       record Own checks on bad inputs)
   * - No planned region above 65% cell density after repair, so that the
       production ECO's buffers can be legalized
     - ``make eco-room``: cell area over row area in each planned region of
       the routed layout, with the 100 um windows and the nets and hold
       endpoints that the ECO would face; it reports and does not fail
     - 64.7% at most (north strip and central channel beside quadrant 0);
       74 windows of 100 um over 65%
   * - The production ECO adds or resizes at most 3% of the instances, keeps
       the clock trees and the base placement, and its hold buffers stay
       under 8% of the cell area
     - ``make eco`` counts the cells that it adds, resizes and removes
       (no fillers, taps, decaps or macros) and lists the start cells that
       it leaves unconnected; sign-off's ``frozen`` check and goal on the
       production revision; ``make check-eco`` for hold-buffer area and
       clock-tree slew
     - 766 added (31 of them antenna diodes), none resized, 1.97% of
       38,787 cells, and 4 tie cells left unconnected; sign-off's count
       735 added and 4 removed, 1.86%; hold buffers 0.19% with every delay
       cell counted; ``make check-eco`` fails on 8.31% of added delay cells
       (run record Own checks on bad inputs)
   * - Scan shift through every chain
     - ``make scan-sim``, a shift simulation of the netlist written from the
       placed design (below)
     - passes at global placement, 10,686 flops in eight chains

``make scan-sim`` writes the netlist of the global placement, or of the stage
given as ``SCAN_DB``, and ``scripts/scan_chains.py`` follows each chain from
``scan_in`` to ``scan_out`` through the scan data pins, buffers, inverters and
delay cells. It fails when a chain breaks, branches or ends elsewhere, when a
scan flop is on no chain or a flop is not a scan flop, when a flop of a chain
is clocked from another port or on the falling edge, and when the lengths
differ from those that the stitch recorded. The lengths and the number of
inversions of each chain go to ``tb/scan_shift_tb.sv``.

The testbench holds ``scan_en``, ``test_mode`` and both resets high and
starts every register unknown. ``clk`` runs at 40 ns and ``ring_clk`` at
48 ns, 8 ns late, so that a chain that crosses the clocks loses its pattern.
Each chain takes a pseudo-random pattern for two chain lengths and 64 cycles
more. After edge ``n`` its ``scan_out`` must equal the bit that was on its
``scan_in`` before edge ``n - L + 1``, where ``L`` is the traced length, from
edge ``L`` on. Every bit is compared in four states.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Bits compared
     - Mismatches
   * - 0 to 5
     - ``clk``
     - 1,488 each
     - 1,553 each
     - 0
   * - 6
     - ``clk``
     - 1,487
     - 1,552
     - 0
   * - 7
     - ``ring_clk``
     - 271
     - 336
     - 0

The netlist and the run take about 3 s. A netlist of a routed trial of the
same flow, with its clock trees and hold buffers, passed as well. The check
failed on three faults placed in the netlist. A flop of chain 2 clocked from
``ring_clk`` was found by the trace, and the simulation alone gave 640
mismatches on that chain. A flop of chain 2 with its scan enable tied low
passed the trace and failed in simulation. A scan data pin cut from the chain
was found by the trace.


Metal revision
--------------

The metal revision adds ``REVISION`` at 0x09 (interface specification,
Registers). Its bench is the testbench and ring node model with
``eco/revision_bench.patch`` applied to copies; the locked files stay as
they are. The patch adds to ``+test=ring``, on every node of the chain:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - 0x09 reads 0x00000001 and 0x0A still reads 0, before the whole map
     - start of the ring run
   * - 0x09 reads 0x00000001 in the whole map, at reset and after writes of
       all ones to every read-only and unused address
     - ``check_register_map``
   * - a write of 0000000e to 0x09 leaves it at 1
     - after the writes of all ones
   * - 0x09 at hop counts 0 to 5, 126 and 127, with the block at each chain
       position (the models at their own positions)
     - ``chain_checks``

The patched bench passes on the patched RTL and fails on the frozen RTL at
the first of these reads (``make metal-bench``; run revision). The
metal revision's sign-off runs all ten bench runs with the patched bench,
and its gate simulation, coverage and mutants too.
