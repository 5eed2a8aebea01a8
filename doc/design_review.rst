Design review
=============

The architecture plan was reviewed against the requirements before any design
work. Each finding below was worked as a concrete failing case, the plan was
fixed, and a test or run now covers it. Later changes to the architecture are
listed after the first table with the same columns.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A coefficient becomes significant, its sign follows in the next cycle and
       its x + 1 neighbour in the same word in the one after. Both later reads
       see the old word, so the last write loses the earlier bits.
     - serious
     - Each bank ORs the bits of every command still in its pipeline into the
       read data and never uses port 1 data of a word that port 0 writes on
       the same edge.
     - bench run ``test=hazard`` (the case holds the sequence in every
       quadrant), and every other run that decodes a tile
   * - 2
     - The transform time rested on unstated rules. A one-column lane halves
       the rate of levels 3 and 2, and a sample-level row pass splits words,
       for about 4,400 cycles.
     - serious
     - Every pass moves whole words of two x-neighbours and column passes take
       both columns of a word. The transform section of the specification
       tabulates port use per bank and pass.
     - ``FIGURE transform_cycles`` in the workload run, held by the goal on
       ``bench_max_transform_cycles``
   * - 3
     - A reset of one clock domain alone loses or tears a crossing transfer,
       or leaves the core on defaults while the ring reads back written
       values.
     - serious
     - Out-of-reset levels cross through ``sync_2ff``, configuration and status
       are resent when the other side leaves reset, transfers in flight are
       dropped and restarted, and crossing data is held in holding registers.
     - bench runs ``test=core_reset``, ``test=ring_reset`` and
       ``test=reset_min``
   * - 4
     - A frame that starts on the first ``ring_clk`` edge after ``ring_rst_n``
       rises loses bytes in the reset synchronizer, and a data byte is then
       taken as a hop count.
     - serious
     - Frames are bursts separated by an idle cycle, a node waits for an idle
       cycle after reset, a short frame never executes, and the earliest legal
       frame is specified.
     - bench run ``test=ring_reset`` (earliest legal frame and one cycle
       before it, ring reset in mid-frame)
   * - 5
     - Buffer set B is never cleared after reset, so the second tile after
       power-up keeps stale bits.
     - serious
     - All eight bank SRAMs are cleared together after every core reset, and
       no tile starts before the clear ends.
     - bench run ``test=reset_min`` (two tiles after a reset) and the
       sign-off gate simulation from random and all-ones start states
   * - 6
     - Turned by 90 degrees, the SRAMs' met4 supply bars run parallel to the
       met5 straps and never connect.
     - serious
     - The macros stand unturned in two columns of five in a tall outline, so
       met5 straps cross the bars.
     - run floorplan-scratch (all ten SRAMs joined to the grid once the met5
       straps cross them), the CI check for unconnected supplies, and the
       sign-off grid and macro checks
   * - 7
     - About 232 long nets cross the cut east of the lanes against 189 met3
       tracks.
     - serious
     - Long runs go north to south in the central channel on met2 and met4,
       and the nets across every channel cut are counted against 60% of its
       tracks.
     - runs first-placement and detail-placement (cut counts and
       global-route overflow; still open)
   * - 8
     - The decoder units needed 126% of their strip and the lanes 117% of
       theirs.
     - serious
     - A region table with every region at 65% or less.
     - run first-placement (region fences tried against free placement)
   * - 9
     - The core was sized before scan replacement, which puts the placed
       design at 52 to 54% on a frozen outline.
     - serious
     - The core is sized from the area after scan replacement, and
       utilization is measured at global placement.
     - run first-placement (47.9% at global placement) and the floorplan
       check script in CI
   * - 10
     - The decision-loop budget counted 0.7 ns of flop overhead where a scan
       flop takes 1.0 to 1.35 ns at ss.
     - minor
     - Budget restated as about 11 ns of logic and wire.
     - run detail-placement (every path of the loop above the +0.58 ns worst
       slack at the slow corner)
   * - 11
     - A 17 um edge strip leaves rows with no room for taps.
     - minor
     - Outer strips of 20 um, north and south strips of 30 um.
     - run first-placement and the tap check of ``signoff run --early`` in
       CI
   * - 12
     - The 512-cycle clear before the first tile brings eight tiles of 8,000
       decisions to 96.8 decisions in 100 cycles.
     - minor
     - The decision rate counts from the first decision of the run to its
       last.
     - ``FIGURE decision_rate_pct``, held by the goal on
       ``bench_decision_rate_pct``
   * - 13
     - Three lanes cannot reach 2,600 cycles, because levels 3 and 2 are bound
       by bank 0's ports.
     - minor
     - Estimate corrected, lane count 2 or 3.
     - cell count and ``FIGURE transform_cycles`` at the chosen lane count, in
       runs/
   * - 14
     - Swapping the lists every pass would reread the old list and lose every
       set appended.
     - minor
     - The lists swap once per plane, at the end of the set pass.
     - every bench run against the model, with tiles of three or more planes

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A core reset in mid-tile leaves the streams with no rule for the next
       tile. A decoder that restarts on word 101 of a 200-word tile decodes
       garbage, and one that drops words up to ``tlast`` loses the first good
       tile when ingest was reset too.
     - serious
     - The interface specification states that ``rst_n`` also resets the
       ingest block and the frame-buffer writer, so the first word after a
       core reset is a header and the writer expects a new tile.
     - bench run ``test=core_reset`` (reset in mid-tile on both streams)
   * - 16
     - A clock-tree pin at 1.2 ns of slew passes the base figure of 1.5 ns,
       but the production revision allows 1.0 ns and may not touch the tree.
     - serious
     - Both clock trees are built to stay under 1.0 ns, with margin, at every
       clock-tree pin at the slow corner, and this is measured before the base
       database is frozen.
     - ``make check-route``, which fails when any pin of either tree is at
       0.9 ns or more at the slow corner; 0.753 ns on the routed layout of
       run route-final, with every clock net bounded to 0.5 ns in the flow

Review of the specification's changes to the plan
-------------------------------------------------

The specification changed parts of the plan: the inverse transform runs its
passes one after another (3,484 cycles against the plan's overlapped 3,260),
the contexts are eight decision kinds in each of four quadrants, and the
frame format, register map, reset lengths, tile faults and bank timing were
fixed. The documents were reviewed again in the same way, without the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The decoder section that the specification includes did not exist, so
       the entry latency of a tile, the bubbles at pass changes and the
       moments at which ``s_axis_tready`` falls in operation were unstated.
     - serious
     - The decoder section states them.
     - the decoder section of the specification; ``FIGURE
       decision_rate_pct``
   * - 18
     - Node 1 is reset a fraction of a nanosecond before node 2 samples byte
       5 of a write to node 2. The asynchronous clear of node 1's output
       flops can leave ``ring_out_valid`` high with the data already cleared,
       and node 2 then writes a corrupted ``CTRL``.
     - serious
     - Only the arming flag, the write strobe and ``ring_out_valid`` clear
       asynchronously; the forwarded byte and the frame state change only on
       edges. A reset can drop a byte's valid but never change its bits, so
       the next node sees a short frame.
     - ring unit testbench runs ``ring_reset`` and ``both_resets``; bench run
       ``test=ring_reset`` (reset in mid-frame)
   * - 19
     - ``rst_n`` released 0.05 ns before an edge can make the synchronizer
       release one edge later, so ``s_axis_tready`` rises on edge 516.
     - minor
     - The interface defines edge 1 as the first edge at least 1 ns after the
       release and allows 515 or 516 inside that window.
     - bench runs ``test=core_reset`` and ``test=reset_min`` (exact edge,
       releases kept 1 ns from edges)
   * - 20
     - With ``ring_rst_n`` released 6.6 us after ``rst_n``, the configuration
       arrives after edge 515, against the ring section's claim that it
       never delays the first tile.
     - minor
     - The claim is limited to ``ring_rst_n`` rising within about 6.4 us of
       ``rst_n``; the interface already gave the condition.
     - bench run ``test=reset_min`` (combined resets)
   * - 21
     - During a core reset ``STATUS`` read 0x3, ``READY`` together with
       ``CORE_RESET``, and kept stale busy flags.
     - minor
     - Bits 4:1 of ``STATUS`` read 0 while ``CORE_RESET`` is 1.
     - bench run ``test=core_reset``; ring unit testbench run ``core_reset``
   * - 22
     - The rule that a group is split exactly when one of its state bits is
       set fails for streams that decode a significant 2 x 2 set with four
       insignificant coefficients.
     - minor
     - The specification limits the rule to conforming encoders and states
       the outcome for other streams, which the decision order already
       defines.
     - not covered by a directed tile; short tiles' zero bits may produce it
   * - 23
     - Two status registers read 280 ns apart can come from different
       snapshots, against the interface's "consistent set".
     - minor
     - The interface says that each value comes from one whole snapshot and
       that separate reads may not.
     - wording only

Review of the floorplan change
------------------------------

The current RTL did not route on the plan's floorplan (run
route-floorplan). The floorplan changed in three ways: both macro columns
stand within their halo of the core edges, the partial blockages at the
channel mouths are gone, and global placement aims at a density of 0.80.
The change was reviewed like the plan, with the requirements, the plan and
the changed floorplan only.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The floorplan put port 1's outer control pins 13 um from the ring.
       The macro stands 0.9 um (west) and 0.0 um (east) inside the core, so
       those nets run outside the core, under the met4 ring, in the 14 um
       between die edge and macro, where no cell can stand. The router also
       took that margin for other nets: 27 beside quadrant 0's east macro,
       against about 19 met2 tracks after the flow's adjustment.
     - minor
     - The floorplan states the margin as it is. Detailed routing closes
       there, and the nets' buffers stand in the channels.
     - sign-off ``routing``, ``drc`` and ``electrical`` on the routed layout
   * - 25
     - 37 of the 48 outer port 1 control pins have their driver more than
       400 um away (``u_bank0`` ``addr1[2:6]`` from about 1,100 um), and the
       SRAM data inputs of quadrant 0 likewise, against the plan's flops at
       the macro. Sign-off found 37 pins over 1.5 ns of transition on such
       nets.
     - serious
     - The bank logic stays where its buses pull it (fencing it made
       congestion worse). The flow now extracts the routed wires with the
       kit's slow-corner rules and via resistance, repairs them to 1.25 ns,
       and repairs 30% below the transition limit before routing.
     - sign-off ``electrical`` (no pin over) and ``slack`` on the routed
       layout of run route-floorplan
   * - 26
     - At a density of 0.80 the placer's routability target rose to 0.99.
       In 100 um windows, 91 of 154 were over 65% after the clock tree and
       51 over 80%, so the production ECO's buffers would be legalized into
       crowded rows.
     - serious
     - The plan's regions, which the 65% rule names, stay under it (64.7%
       at most). The base flow's margins (hold 0.1 ns, transition 1.25 ns on
       the routed wires) leave the ECO 606 pins between 1.0 and 1.5 ns and
       no hold endpoint within 20 ps. The window figures are recorded. The
       production ECO legalized its 766 cells with every base cell locked.
     - ``make eco-room``; sign-off ``frozen`` on the production revision
       (run eco-production)
   * - 27
     - With the new track counts the central channel still carries 80% of
       its tracks beside the list row and 78% beside quadrant 2 by the
       bounding-box count, over the plan's 60%.
     - minor
     - Not met by that count, which overstates a cut's load. The cuts are
       recounted on the new placement in the floorplan, and detailed
       routing closes.
     - ``scripts/channel_cuts.py``; detailed routing
   * - 28
     - The floorplan cited a routed result with no run record behind it.
     - minor
     - The run record was written.
     - run route-floorplan
   * - 29
     - The supply pins were the core ring's shapes, with ``VSS`` inside
       ``VDD`` on both ring layers and the abstract obstructing the whole
       outline, so the chip could reach only ``VDD``. The drop analysis fed
       32 points a net all round the ring, which no pin offered; fed at the
       ring's met5 sides alone the drop was 3.63% and 3.49%, over 3%.
     - serious
     - A metal-only stage after detailed routing runs the met5 straps on to
       the west and east die edges and makes their ends the supply pins
       (180 ``VDD``, 182 ``VSS``); the abstract is cut open over them, and
       the drop is fed there alone (0.138% and 0.140%). The floorplan's grid
       and every cell and signal wire stay as in release 1.0.
     - sign-off ``frozen`` on the base revision against the routed layout
       before the stage, ``ir``, ``drc`` and ``lvs``; ``make
       check-abstract`` (run supply-pins)

Review of the state-array split
-------------------------------

Release 1.1 starts detailed routing with overflow, leaves 74 windows of
100 um over 65% and crowds the central channel, all beside the state array,
whose 4,096 flops feed one 32-to-1 row read (run route-closure). The plan
of a change was reviewed before any RTL was written, with the requirements
and the plan only. It split the array into four quadrant arrays of 32 x 32
flops, each with its own row gates and 16-to-1 read, held by a region in
the central channel beside its own bank's row, and placed every SRAM port
register at its pin. The trials that followed are in run data-flow. The
split did not cut the overflow in any trial and was not taken. Of the
placement, only the read-capture registers at their pins were kept. The
fixes below are those that the trials carried.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The row select pairs quadrants 0 and 2 and quadrants 1 and 3. Beside
       their own banks' rows each pair stands two rows apart, so at least
       82, 82, 146 and 82 new nets cross the four cuts of the central
       channel (19 to 34% of their 426 tracks after adjustment), which run
       at 63 to 96% already. No net joins a quadrant to its bank.
     - serious
     - Each pair in neighbouring places with the group finder between
       the pairs: quadrants 0, 2, 1 and 3 beside bank 0, the list
       memories, bank 1 and bank 2 (trial A), or quadrants 0 and 2 in the
       channel north of the list row and 1 and 3 in the channel south of
       it (trial B).
     - trials A and B (run data-flow)
   * - 31
     - A region across the central channel beside a row leaves no site
       within 150 um for the port 0 registers of its macros if it keeps
       other cells out, and pushes repair and clock buffers into the
       crossings.
     - moderate
     - Seen in trial A: the placer kept every other cell out of the
       regions, exclusive and inclusive alike, and the rest of the logic
       moved into the channels between rows. SRAM registers that stand
       inside a region join its group.
     - trials A and B
   * - 32
     - Port 1 address pins on the macros' outer short sides face the core
       edge inside the halo, where no site lies.
     - moderate
     - Such a register goes to the nearest free site in the adjoining
       channel or strip. The farthest stood 115 um from its target.
     - trial C; ``make check-sram-registers``
   * - 33
     - 64 row gates become 128 and the flops change their names, so an
       equivalence check that pairs registers by name cannot pair them.
     - moderate
     - Gates read as enables. A second form of the RTL kept every flop's
       name (half-row gates in the array, a read module per quadrant). The
       top-level proofs of both forms against release 1.1's RTL ended
       without an answer, at 966 s for the second.
     - ``make rtl-equivalence`` on the trial RTL (run data-flow)
   * - 34
     - A quadrant row enable that compares only ``set_y[4:0]`` also sets
       (3, 5) on a set at (3, 37), and the row select must interleave the
       quadrants' half rows.
     - minor
     - The trial RTL compares ``{set_y[5], set_x[5]}`` with the quadrant
       and builds ``read_bits`` from east and west halves of row 2r + 1,
       then of row 2r.
     - decoder unit bench on the trial RTL (all five cases pass, 99.64
       decisions in 100 cycles on the workload)
   * - 35
     - The finder and the set registers may be pulled 420 to 840 um from
       the engine, adding up to 0.62 ns to paths whose slack the plan does
       not give.
     - moderate
     - Measured after the clock tree of each trial: worst setup slack +0.50
       to +0.64 ns, against +0.84 ns for release 1.1's layout at the same
       step.
     - trials C, E and F
   * - 36
     - The production ECO is not planned for; about 300 more buffers could
       be needed at 1.0 ns.
     - minor
     - Not reached: no trial went past global routing.
     - none

The review found no fault in the read path (+5.75 ns of slack with the
finder at one end), the set path to the row gates and flops (+7.0 ns), the
gates' enable hold, the finder's cycle counts, scan shift and hold in
shift, mode changes, resets alone and together, a set and a clear in one
cycle, a set on the half row not written, or the area of the regions
(52 to 53% full). These figures are its own estimates, from assumed delays
per millimetre and per multiplexer level.

Review of the 80 MHz grade's budget
-----------------------------------

The 80 MHz grade (``hawaiite_dec-80``) is laid out again from the frozen
RTL with ``clk`` at 12.5 ns, production's hold uncertainty and transition
limit, the same port budgets and its own locked limits. Its budget was
reviewed against the requirements before the grade was laid out, with the
four findings below. The runs that cover them are those of release 1.6's
record run (run release-1.6), in which each passed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - The grade's bench and workload would run at 75 MHz. The sign-off
       command passes the first clock period of the design description to
       every bench run, ``+period_ns=13.333`` from the root one, and its
       power check fails when the main clock is slower than
       1.01 x 12.5 ns. The drop and current analyses would rest on 75 MHz
       activity, and no run would try the 40 to 12.5 ns ratio of the clocks.
     - serious
     - The grade has its own design description,
       ``designs/hawaiite_dec_80.json``, with ``clk`` at 12.5 ns, named by
       the ``design`` key of its sign-off configuration, so every bench run
       gets ``+period_ns=12.5``.
     - the grade's sign-off ``bench``, ``gatesim``, ``power`` and ``ir``,
       with 12.5 ns on the command line of each run
   * - 38
     - Each crossing of a met5 strap over an SRAM supply bar holds a single
       via4 cut, and its current rises with the clock by 80/75. The bank 1
       ``vssd1`` via goes from 98.4% to 105% of its DC limit and a bank 2
       ``vccd1`` via from 95.0% to 101.4%. Every via above 93.7% at 75 MHz
       fails.
     - serious
     - Every strap crossing of an SRAM supply bar, on both nets and all ten
       macros, gets a column of three via4 cuts along the bar in place of
       one, with the strap widened on met5 over the bar alone
       (``flow/sram_vias.tcl``). Three cuts are rated for 7.47 mA, against
       about 2.6 mA on the worst via. The strap ends, the supply pins and
       the abstract stay as they are.
     - the project's supply current-density check on the grade's final
       layout (``make signoff`` runs ``scripts/current_density.py`` on it),
       with its worst segment and via, and sign-off ``grid`` and ``ir``
   * - 39
     - The shared part of the sign-off configuration included the 75 MHz
       limits. A grade configuration that included it too would set
       ``max_slew_ns``, ``max_delay_ns``, ``cells``, ``ir_drop_pct`` and the
       SRAM power twice, which the sign-off command rejects as an error.
     - minor
     - Each of the four configurations includes its own locked limits
       beside the shared part, and the shared part holds no limit.
     - ``signoff validate`` on the four configurations, and their whole
       runs
   * - 40
     - The chip-facing reset figures were those of the 75 MHz parts. At
       13.333 ns the configuration never delays the first tile when
       ``ring_rst_n`` rises within about 6.4 us of ``rst_n``, but at 12.5 ns
       the window is 515 x 12.5 - 400 = 6.04 us. With ``ring_rst_n``
       released 6.2 us after ``rst_n``, the configuration can arrive as
       late as 6.6 us, and ``s_axis_tready`` then rises up to 13 edges after
       edge 515 (6.44 us).
     - minor
     - The integration notes give the grade's own figures (section Resets,
       80 MHz grade): the reset window, the 12.5 ns bound on crossing and
       reset-input paths and the status refresh bound.
     - the grade's bench runs ``test=core_reset`` and ``test=ring_reset``
       at 12.5 ns, and the integration notes
