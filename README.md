# Hawaiite-DEC

Hawaiite-DEC is the set-partitioned image decoder of one downlink channel of a
ground-station image decompressor. Compressed 64 x 64 tiles arrive on a 32-bit
AXI4-Stream, an adaptive binary arithmetic decoder resolves one decision per
cycle for a set-partition engine, and a three-level inverse 9/7 lifting
transform on two lanes rebuilds 12-bit pixels, which leave two per beat on a
second AXI4-Stream. Configuration and status sit on a daisy-chained register
ring. The block is one flat level on sky130hd at 75 MHz, with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros: two for the set lists and eight for
the double-buffered coefficient banks.

<img src="doc/routed.png" alt="Routed design" width="260">

The picture is the routed base layout of releases 1.4 and 1.5 (run spares,
from `make routed-image`; the other two revisions differ from it in a few
nets only): the ten SRAMs in two columns of five against the west
and east core edges, and the logic and its wires in the central channel and
the channels between the rows. The supply pins are the ends of the met5
straps at the west and east die edges (doc/supply_pins.png, the north-west
corner of the final layout, from `make edge-image`).

**State: release 1.6 adds a fourth revision, the 80 MHz grade
(`hawaiite_dec-80`), signed off beside the three 75 MHz revisions; figures
from the record run of `ba58fcc`. `make release` from a clean checkout of
`8445560` ended SIGNOFF PASS on all four revisions under the release bars,
every figure compared with the record and every lock check compared (run
release-1.6). Since then the four-state reset check also runs on the
grade's netlist and on the metal revision's patched RTL and netlist, and
`make signoff` on `994a0d6` passed on all four revisions with every figure
equal to the record (run unknown-outputs); no layout changed.**
The RTL is still
the one frozen at commit `c93f4e5`, and the three 75 MHz revisions are
rebuilt unchanged, their final DEFs equal byte for byte. The grade is a
production part on masks of its own: the frozen RTL synthesized and laid out
again at a 12.5 ns core clock, under production's 60 ps of hold uncertainty
and 1.0 ns transition limit from synthesis on, with production's floorplan,
macro columns, spares, scan chains, signal and supply pins and abstract, so
that it drops into the same slot of the chip. Its own settings are three:
every strap crossing of an SRAM supply bar holds three via4 cuts in place of
one, the clock tree is bounded to 0.2 ns of skew, and every signal pin is put
where production has it (floorplan notes, 80 MHz grade). Four layouts were
built (run grade-80). The metal revision is now signed off from the
project's root beside the locked limits with its own design description
(run design-key). Release 1.5 (`9fcc983`) was the release before; releases
1.4 (`ec7aa11`), 1.3 (`a46cb06`) and 1.2 (`5889b31`) stay buildable.

## Targets and results

The sign-off figures of the three 75 MHz revisions come from the record run
of commit `ba58fcc` (`make signoff SIGNOFF_FLAGS=--record`, run
release-1.6), which left their rows in runs/signoff.csv as release 1.5's
record run of `7886f75` wrote them; the engineering-sample and production
figures equal release 1.4's record (run spares), since their layouts are the
same, line for line. The 80 MHz grade's figures are in the next table. The project's own figures (`make check-route`, `make
check-eco`, `make eco-room`, `make check-sram-registers`, `make
clock-report`, `make buffer-chains`, `scripts/channel_cuts.py`) were
measured on release 1.4's layout, which a build from a clean checkout of
`b572b1a` repeated line for line, the metal revision's too (run
release-1.5). Release 1.3's figures are given where they
differ; they come from its record run (commit `ccd95cc`, run scan-clock).

| Target | Specification | Measured, release 1.4 | Run |
|---|---|---|---|
| Core clock, setup | 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.677 ns (func), +2.961 ns (shift); release 1.3 +0.592 ns. The routed repair works setup to a 0.35 ns margin | sign-off `slack` |
| Hold | 0.04 ns uncertainty, fast corner too | +0.093 ns (release 1.3: +0.089 ns) | sign-off `slack` |
| Ring clock | 40 ns, 1 ns uncertainty | met in both modes | sign-off `slack` |
| Port budgets | 6.0, 6.7 and 16 ns | met; port skew 0.18 ns (release 1.3: 0.31 ns) | sign-off `slack`, `clocks` |
| Max transition | 1.5 ns on core nets | no pin over | sign-off `electrical` |
| Clock slew at typical | 150 ps (sign-off command) | 136 ps | sign-off `clocks` |
| Clock-tree slew, slow corner | under 0.9 ns for the production revision; 0.531 ns (release 1.1) aimed at | 0.543 ns (release 1.3: 0.583 ns); the 0.531 ns aim is not met | `make check-route`, `make check-eco` |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.150% on the worst rail, fed only at the supply pins, one point on each | sign-off `ir` |
| Supply current density | the technology LEF's DC limits | every grid segment of both rails in the four revisions within its limit; worst a single-cut via4 onto an SRAM's `vssd1` bar, 2.45 of 2.49 mA (98.4%) | `scripts/current_density.py` in `make signoff` |
| Supply pins | joinable by the chip | 362 met5 strap ends at the west and east die edges (180 `VDD`, 182 `VSS`), open in the four revisions' abstracts | `make check-abstract`, run supply-pins |
| Signal pins | reachable by the chip | every signal pin open on its layer in the four revisions' abstracts; no block wire in the strip between the core ring and the die edge but each pin's stub | `make check-abstract`, `make check-route`, `make check-eco` |
| Scan chains | each begins and ends near its own ports; chains of one clock within one flop | `clk` chains 0 to 6 of 1,488 or 1,487 flops, first and last flops 16 to 127 um from their pins; `ring_clk` chain 7 ends about 1,000 um away, in the ring node; the spare flops are in no chain | `make check-route`, `make check-eco` |
| Spare cells | a whole cluster within 200 um of every standard cell | 48 clusters (23 full, 25 small), 549 cells, 5,007 um2 (0.99% of the design's cell area); farthest standard cell 188.9 um from a whole cluster; unchanged from placement to the base and production layouts, which use none | `make check-route`, `make check-eco` |
| Spares on the metal revision | reach over free spares within the metal revision's rule of 400 um (floorplan notes) | 18 used (16 gates and two tie cells of clusters 25 and 26), 531 free; every cell within 365.6 um of a whole cluster of free spares, 959 cells over the plan's 200 um, all between the two used clusters; every other spare as production has it | `make check-metal` |
| Metal-only stage | only met5 and the supply pins change | 0 cells added, removed, resized or moved; routing of `VDD` and `VSS` changed | sign-off `frozen`, base |
| Hold buffers | under 8% of cell area | 0.48% (delay cells included; release 1.3: 0.95%) | `make check-route` |
| Unknown outputs after reset | no control output unknown after reset, four-state | none on the RTL and the base netlist, nor on the metal revision's patched RTL and its netlist; `s_axis_tready` rises on edge 515 (commit `c47a9f8`) | `make xsim`, `make xsim-metal`, run unknown-outputs |
| Decision rate | at least 97 decisions in 100 cycles | 99.64 | sign-off `bench`, run `test=workload` |
| Inverse transform | under 4,096 cycles a tile | 3,484 | sign-off `bench`, run `test=workload` |
| Cells as placed | about 37,000 | 32,087 synthesized; 39,980 placed (sign-off's count), of which 39,431 are the design's and 549 spares; two lanes | sign-off `size`, `placement`, `make check-route` |
| Utilization at global placement | 48% | 47.6% | `make check-floorplan` |
| Outline | 1.6:1, fixed at RTL freeze | 1,545.60 x 2,475.20 um core (1.601), frozen | `flow/config.mk` |
| Global routing | no overflow before detailed routing | 20,984 tracks against the adjusted capacity (release 1.3: 22,183), not met | `make route` log, run spares |
| Routing | no violation | 0 | `make route`, sign-off `routing` |
| DRC, LVS | kit decks | both pass (no metal fill) | sign-off `drc`, `lvs` |
| Power | | 120.0 mW at 75 MHz on the workload (estimate: SRAMs typical only) | sign-off `power` |
| Window density | 65% after repair | 80 windows of 100 um over 65%, densest 95.2% (release 1.3: 81, 95.1%; not met) | `make eco-room` |
| Planned regions | at most 65% after repair | 66.4% in the north region (release 1.3: 66.7%), 54.5 to 60.9% elsewhere (not met) | `make eco-room` |
| Channel cuts | under 60% of the tracks | central channel 72, 98, 79, 85, 66% beside rows 1 to 5 (not met) | `scripts/channel_cuts.py` |
| SRAM registers | within 150 um of their pins | read-capture registers 24.8 um at most; 401 of 826 address, control and write-data pins over, worst 2,284.1 um (not met) | `make check-sram-registers` |
| Clock insertion and skew | sign-off skew at most 0.583 ns (release 1.1) aimed at | `clk` 2.930 to 3.540 ns (ss), 1.055 to 1.266 ns (ff) at the registers, both release 1.4 revisions (`make clock-report` was not run on the metal revision, whose trees sign-off's `frozen` check holds to production's); `ring_clk` 1.123 to 1.153 ns (ss); sign-off's `clk` skew 0.667 ns (release 1.3: 0.778 ns), not met | `make clock-report`, sign-off `clocks` |
| Production hold | 60 ps uncertainty | +0.073 ns (release 1.3: +0.069 ns) | sign-off `slack`, production |
| Production transition | 1.0 ns on core nets | no pin over | sign-off `electrical`, production |
| Production setup | closed at both corners | +0.677 ns (func, slow), +4.865 ns (func, fast) | sign-off `slack`, production |
| ECO instances | at most 3% added or resized | none added, resized or moved (release 1.3: one `buf_8`); no tie cell left serving no pin | `make eco`, sign-off `frozen` and `goals` |
| ECO limits | clock tree frozen, base cells moved only by legalization | clock trees, placement, spares, pins and outline unchanged | sign-off `frozen`, production; `make check-eco` |
| ECO hold buffers | under 8% of cell area | 0.48% (delay cells included) | `make check-eco` |
| Metal revision | spares and metal only; sign-off with production's limits | `REVISION` at 0x09 reads 1; 0 cells added, removed, resized or moved, 33 nets routed again on met1 to met4, base layers, clock trees, ports, pins and outline as production; equivalent to the patched RTL (10,686 registers); setup +0.677 ns (func), +2.960 ns (shift), +4.865 ns (func, fast), hold +0.073 ns, no pin over 1.0 ns, drop 0.150%, worst supply via 98.4% of its DC limit, as production; the patched bench with the workload goals (99.64 decisions in 100 cycles), coverage, mutants, crossings, power, DRC and LVS pass | `make signoff-metal` (`signoff/hawaiite_dec_metal.toml`), run revision |
| Metal revision's abstract | pins as production | 112 pins with the same use and shapes, same size; every pin open | `make views-metal`, `make check-abstract` |
| Patched testbench | fails on the frozen RTL at the `REVISION` read | `REVISION of the metal revision: register 09 reads 00000000, expected 00000001` at 8,668 ns; passes on the patched RTL | `make metal-bench`, in `make test` |

### 80 MHz grade beside production

From the record run of `ba58fcc` (`make signoff SIGNOFF_FLAGS=--record`, run
release-1.6) and, for the project's own checks, `make check-80` in the same
run. The grade's limits are the specification's for it: 12.5 ns in func, 40
ns for both clocks in shift and for `ring_clk`, 60 ps of hold uncertainty,
1.0 ns transition, 12.5 ns on crossings and reset inputs, 5.34 mW per SRAM.

| Figure | Production, 13.333 ns | 80 MHz grade, 12.5 ns | Check |
|---|---|---|---|
| Setup, func, slow / fast corner | +0.677 / +4.865 ns | +0.417 / +4.108 ns | sign-off `slack` |
| Setup, shift, slow / fast corner | +2.961 / +9.565 ns | +0.896 / +8.390 ns | sign-off `slack` |
| Hold, 60 ps uncertainty | +0.073 ns | +0.081 ns | sign-off `slack` |
| Transitions over 1.0 ns | none | none | sign-off `electrical` |
| Slowest clock-tree pin, slow corner (under 0.9 ns) | 0.543 ns | 0.538 ns | `make check-eco`, `make check-80` |
| Clock slew at the registers, typical | 136 ps | 136 ps | sign-off `clocks` |
| `clk` skew / port skew | 0.667 / 0.18 ns | 0.908 / 0.27 ns (over production's, not met as an aim) | sign-off `clocks` |
| Global-route overflow | 20,984 tracks | 25,119 tracks (not met) | `make grade-80` log |
| Cells placed (sign-off) / synthesized | 39,980 / 32,097 | 42,620 / 32,169 | sign-off `placement`, `size` |
| Hold buffers, share of cell area (under 8%) | 0.48% | 1.00% | `make check-eco`, `make check-80` |
| Power on the workload | 120.0 mW at 75 MHz | 128.7 mW at 80 MHz | sign-off `power` |
| Static drop, worst rail | 0.150% | 0.154% | sign-off `ir` |
| Worst supply via / segment against the DC limit | 98.4% (one via4 cut on a bank 1 `vssd1` bar) / 23.0% (met4 `vccd1` bar) | 45.2% (three cuts on a bank 1 `vssd1` bar) / 26.2% (met4 `vssd1` bar) | `scripts/current_density.py` in `make signoff` |
| Spares, reach | 549, 188.9 um | 546, 188.9 um | `make check-eco`, `make check-80` |
| Utilization at global placement | 47.6% | 47.7% | `make check-floorplan`, `make check-80` |
| Decisions per 100 cycles; per second | 99.64; 74.7 million | 99.64; 79.7 million | sign-off `bench` at each period |
| Unknown outputs after reset, four-state | none (RTL and base netlist, 13.333 ns) | none (RTL and the grade's netlist, 12.5 ns; commit `c47a9f8`) | `make xsim`, `make xsim-80` |
| Abstract | 112 pins | the same 112 pins and size as production's | `make views-80` |
| Signal and supply pins, pin order, outline | | as production's | sign-off `frozen` against production's final layout |

## Closed and open

Closed:

- Specification, interface, floorplan, test plan and review table (`doc/`),
  reference model and test cases (`model/`, `tests/cases/`).
- RTL of every unit at full size (`rtl/`), frozen, and the self-checking
  testbench (`tb/`): lock, design, bench, coverage and mutants pass in CI.
- Constraints for both modes (`constraints/`), floorplan, power grid, scan
  replacement and stitching, placement, clock trees, repair, routing, GDS and
  hand-off views (`flow/`, `make views`), with the scan shift simulation of
  all eight chains, the four-state reset check, the floorplan check, the
  early sign-off run and the equivalence proof of the placed netlist in CI.
- The whole sign-off run on the routed layout of the frozen RTL, in both
  modes at every corner. Flat timing across levels does not apply, since the
  block is a single level; sign-off's `levels` check is not applicable for
  the same reason.
- The unit testbenches of the decoder, the back end and the ring under
  `make unit`, run by `make test`, and the bench run `reset_min` at `clk`
  periods from 13.333 to 40 ns after a fix of the testbench
  (runs/verification-closure.rst).
- The project's own checks (`make check-route`, `make check-eco`,
  `make xsim`) were each seen to fail on bad inputs, and three of them are
  sign-off faults (runs/own-checks.rst). The edge-strip check was seen to
  fail on release 1.1's layout (51 nets), and the abstract check on an
  uncut LEF and on a widened shape over a pin (run read-registers).
- Integration notes (doc/integration.rst) and release notes
  (doc/release.rst).
- The production revision: the ECO script, its own sign-off configuration
  (`signoff/hawaiite_dec_eco.toml`, with a `[frozen]` table against the base
  layout and the 3% goal) and the count of cells it touched
  (runs/eco-production.rst for release 1.1, run read-registers for 1.2).
- Supply pins that the chip can join (release 1.1): a metal-only stage on
  the routed database (`flow/supply_pins.tcl`) runs the met5 straps on to
  the west and east die edges, whose ends are the supply pins; the drop
  analysis is fed there alone; sign-off's `frozen` check shows that nothing
  below met5 changed (runs/supply-pins.rst).
- Release 1.2: the read-capture registers at the SRAM pins (at most 46.8 um
  from them, against up to 2,014 um in release 1.1); no signal wire in the
  strip between the core ring and the die edge but each pin's stub, checked
  on both revisions; every signal pin open in the abstract; no tie cell
  left serving no pin in either revision (release 1.1: 46 and 56); the
  scripts' headers moved into comments and the parsers' help.
- Release 1.3: every `clk` scan chain is a loop of its own from the south
  scan ports, its first and last flops 16 to 130 um from its pins
  (release 1.2: up to 2,212 um), checked in both revisions by `make
  check-route` and `make check-eco`, which failed on release 1.2's layout;
  the routed repair works setup to a 0.35 ns margin, so setup rises to
  +0.592 ns (release 1.1: +0.318 ns); the production ECO buffers input
  pins' nets at the pin and splits wire-limited nets; `make buffer-chains`
  counts chains of small buffers (run scan-clock).
- Release 1.4: 48 clusters of spare cells, fixed after global placement
  over every region where logic stands, small where the logic is crowded,
  with every standard cell within 188.9 um of a whole cluster, checked in
  both revisions with the spares unchanged since placement (run spares); a
  trial metal-only change on the production revision, on spares alone and
  with only its nets routed again, signed off for equivalence with the
  patched RTL, the frozen base layers, timing, routing and the decks (run
  metal-change); the supply grid's currents against the technology LEF's
  DC limits on both rails of both revisions in `make signoff`; the clock
  tree's drivers sized up on the routed wires, so that the slowest tree
  pin is 0.543 ns and sign-off's skew 0.667 ns, under release 1.3's.
- Release 1.5: the metal revision, with the `REVISION` register, made on
  the production revision's spares and metal alone and signed off in full
  with its own configuration and production's limits; its spare accounting
  (free and used spares in the spare map, reach over free spares held to
  the metal revision's rule, seen to fail on the plan that emptied clusters
  24 and 25), its abstract held to production's pins, the patched bench
  seen to fail on the frozen RTL, and the trial of release 1.4 retired
  (run revision).
- Release 1.6: the 80 MHz grade, synthesized and laid out at 12.5 ns with
  production's floorplan, signed off in full with its own configuration,
  design description and locked limits; its grid with three via4 cuts at
  every strap crossing of an SRAM supply bar; its pins and abstract equal to
  production's (`make views-80`, seen to fail on a pin moved by 0.14 um);
  its routed-design checks (`make check-80`: clock-tree slew, hold-buffer
  area, edge strip, scan chains, spare reach, floorplan); the worst setup
  paths by class (`make path-classes`); each configuration including its
  own limits; the metal revision signed off from the project's root with
  its lock check compared (runs grade-80, design-key).
- The four-state reset check on every revision's own logic: the 80 MHz
  grade's netlist at 12.5 ns (`make xsim-80`, also in `make check-80`) and
  the metal revision's patched RTL and its netlist (`make xsim-metal`), both
  in `make signoff` beside the base run, each seen to fail on a register
  whose reset was cut (run unknown-outputs).
- The SRAM LEF copy's gate area of 0.06 um2 has its basis in the Makefile
  and the floorplan document: it is below the 0.600 and 0.222 um2 that the
  macro's inputs drive in the kit's SPICE netlist, so antenna ratios into
  the macro are overstated.
- The locked planned size (`cells = 74000`) is a ceiling, not a target; the
  design's placed cells lie below it.

Open:

- Global routing still ends with overflow before detailed routing: 20,984
  tracks against the capacity that the flow's layer adjustments leave
  (release 1.3: 22,183). Its cause is the decoder's state array and row
  finder, which share 4,222 nets in the central channel beside the list
  row. Trials of a state array split by quadrant, layer adjustments, bank
  regions and density caps did no better (runs data-flow, route-closure,
  read-registers, scan-clock); detailed routing closes with no violation.
- Window densities and regions: 80 windows of 100 um are over 65%
  (densest 95.2%, in the state array), and the plan's north region ends at
  66.4% after repair (release 1.3: 66.7%; 1.1: 64.7%), with 604 um2 of spare
  cells in it. It is about 60% after placement, and the clock tree, hold
  buffers and repair add the rest. Full spare clusters there took it to
  67.2%, and the spares placed before the main global placement to 69.4%
  (run spares). A
  cap of 75% on that channel during placement brought it to 51.2% but left
  detailed routing with about 15,000 violations (run scan-clock), as caps
  of 72% and 85% had in release 1.2.
- The central channel carries 66 to 98% of its tracks by the bounding-box
  count and the west edge 94 to 222%, over the plan's 60%, though detailed
  routing closes.
- SRAM registers: only the read-capture registers stand at their pins
  (24.8 um at most). 401 of the 826 address, control and write-data pins
  are over 150 um from their registers (worst 2,284.1 um, bank 0's
  `csb1`), and `make check-sram-registers` fails; it is not part of `make
  test` or `make signoff`. Holding those registers at their pins raised the
  overflow by 69 and 77% (runs data-flow, trials C and H).
- Clock tree: the slowest tree pin is 0.543 ns at the slow corner
  (release 1.3: 0.583 ns; aim 0.531 ns, release 1.1's) and sign-off's skew
  for `clk` is 0.667 ns (release 1.3: 0.778 ns; aim 0.583 ns), both still
  over their aims. Each row gate of the state array clocks 64 registers
  spread over about 500 by 900 um, and these nets route longer and about
  twice as heavy as the tree builder estimates, most of all in the crowded
  north (run scan-clock). The drivers sized up on the routed wires mend
  the slowest pins, but sizing every driver over 0.5 ns took the late
  clock from the row-select paths and cost 932 repair buffers (run spares).
- The router's own extraction reads transitions 3 to 16% lower than
  sign-off's, so the production ECO's last step relies on the open-source
  timer's read, and it buffers only drivers that are over the limit
  (tools/README.rst, run read-registers).
- The drop is read with ideal feed points, one on each supply pin; the
  chip's own grid and joins are not included, and no chip router has been
  run against the abstract. The grid's currents are held to the LEF's DC
  limits only (not its RMS limits), and its worst via, a single cut onto an
  SRAM's supply bar, stands at 98.4% of its limit, because the analysis
  draws each SRAM's current at one node of that bar.
- The lane's surviving mutant (`pair_b_first` of `u_lane1`, control draw)
  is neither caught nor proved equivalent. With free inputs it changes the
  lane's output, but only for a gap inside a column line, which the
  transform control never sends; under the transform control's input rules
  the equivalence checker ends with no answer after 1,200 s and 2,400 s
  (`make lane-mutant`, runs/verification-closure.rst). The sign-off mutant
  bar is met without it.
- On the metal revision the 959 cells between clusters 25 and 26 are over
  the plan's 200 um from a whole cluster of free spares (365.6 um at most),
  under the metal revision's rule of 400 um; a later change of the ring
  node's read path would find the nearest whole clusters 24 and 17, and
  cluster 25's flop and cluster 26's flop free (run revision).
- The 80 MHz grade's `clk` skew is 0.908 ns by sign-off's reading,
  over production's 0.667 ns and the 0.583 ns aimed at; its tree is bounded
  to 0.2 ns of skew on the tree builder's estimate, and routing round the
  crowded north adds the rest, as in production. Its global routing ends
  with an overflow of 25,119 tracks (production 20,984), and its detailed
  routing takes 52 minutes against production's 8, with 7, 6 and 3
  violations left after its first three starts before it closes (run
  grade-80). The grade's setup slack, +0.417 ns, is its smallest margin.
- The fall of `rst_n` reaches the ring's `core_up` synchronizer through
  two asynchronous clear arcs, of the core's reset synchronizer and of
  `core_up`. The project's timing runs leave such arcs untimed by default,
  so they hold the 13.3 ns that the specification counts for this path
  (section Register ring unit, Resets) only in pieces. With the arcs
  enabled, the path takes 6.4 ns from the pin on the three 75 MHz final
  layouts (2.63 ns of slack against 13.3 ns) and 5.8 ns on the grade's
  (2.15 ns against 12.5 ns), at the slow corner with extracted wires, in a
  probe outside `make signoff`.
- Power, the drop and every SRAM path rest on the SRAM's typical-only
  timing view and are estimates.

## Running

The project's test command, which CI runs through `.ci/run`:

    make test

It validates the four sign-off configurations, runs the sign-off command's
lock, design, bench, coverage and mutant checks, and the 80 MHz grade's lock,
design and bench at 12.5 ns, then the unit testbenches of the decoder, the back end and the ring
(`make unit`, 22 runs in the four-state simulator, about 10 s), then the
patched testbench's ring run on the patched and on the frozen RTL (`make
metal-bench`, which passes only if the second fails at the `REVISION` read),
then the flow
through global placement with its checks (constraints of both modes against
the placed design, the floorplan and scan targets, the early sign-off run and
the equivalence proof of the placed netlist). `make lane-mutant` compares the
lane's surviving mutant with the frozen lane in the equivalence checker
(`LANE_FEED=ports` with free inputs); it ends without a proof and is not part
of `make test`.

Other targets: `make model` regenerates the test cases, `make detail-place`
legalizes the placement and reports its timing and congestion, `make cts`,
`make route` and `make gds` take the layout on, `make eco-room` measures the
room left for the production ECO, `make check-sram-registers` measures
every SRAM pin's distance to its register and fails over 150 um (it fails
on release 1.3, see Open), `make buffer-chains` counts chains of small buffers in both revisions, `make spare-map` writes the spare clusters as the table in doc/spare_map.rst, `make current-density` holds the last sign-off run's supply currents to the LEF's limits again, `make xsim` starts the RTL and the synthesized netlist from unknown states and fails on an unknown control output after reset, `make xsim-metal` does so on the metal revision's patched RTL and its netlist, `make xsim-80` on the 80 MHz grade's netlist at 12.5 ns, `make metal-synth` synthesizes the metal revision's patched RTL, `make metal-change` builds the metal revision on the production revision, `make check-metal` checks it as `make check-eco` does production, with its spares held to production's and its reach over free spares, `make views-metal` writes its views and compares its abstract's pins with production's, `make signoff-metal` signs it off alone, `make grade-80` builds the 80 MHz grade in `build/flow-80`, `make check-80` checks it as `make check-route` does the base and runs `make xsim-80`, `make views-80` writes its views and compares its abstract's pins with production's, `make pins-production` writes the grade's pin file from production's final layout, `make path-classes` reports the worst setup paths by class (`PATHS_STAGE=placed`, `grt` or `routed`; `GRADE=80 BUILD=build/flow-80` for the grade), `make eco` and `make check-eco` build and
check the production revision, `make views` and `make views-eco` write the
hand-off views of each revision (GDS, LEF, Liberty and SPEF for each corner,
netlist, SDC), `make check-abstract` writes the four revisions' views and
fails unless every supply and signal pin is clear in each abstract, `make routed-image` draws
the routed layout (doc/routed.png), `make edge-image` draws the supply
pins at the north-west corner, `make clock-report` gives the insertion delay and skew of
both clock trees at the slow and fast corners, `make signoff`
rebuilds everything, the four revisions included, and runs the sign-off
command on each with the project's own checks (`SIGNOFF_FLAGS=--record` writes the
figures to runs/signoff.csv), `make release` does the same under the release
bars and compares every figure with that record, and `make image` draws the placed
design. The layout steps always run on eight threads, so that their results
repeat.

## Tools

The project needs the `signoff` command, the sky130A PDK with its SRAM macros,
OpenROAD-flow-scripts and OpenROAD, `patch`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Sign-off

The `signoff` command is the project's sign-off; only SIGNOFF PASS is signed
off. Each revision has its own configuration: `signoff/hawaiite_dec.toml`
(engineering sample), `signoff/hawaiite_dec_eco.toml` (production),
`signoff/hawaiite_dec_metal.toml` (metal revision) and
`signoff/hawaiite_dec_80.toml` (80 MHz grade). Each includes its own locked
limits (`signoff/hawaiite_dec.limits.toml`, or
`signoff/hawaiite_dec_80.limits.toml` for the grade) beside the shared
`signoff/hawaiite_dec.common.toml`, which holds none. All four run from the
project's root beside the locked limits, so each one's `lock` check compares.

Each configuration names its design description with its `design` key:
`design.json` for the first two, `designs/hawaiite_dec_metal.json` (the
patched RTL and testbench that `make metal-source` writes into the build
folder) and `designs/hawaiite_dec_80.json` (`clk` at 12.5 ns, so every bench
run gets `+period_ns=12.5`). Release 1.5 read the command (1.6d) as ignoring
the key and signed off the metal revision from a copy of the project. The
cause was the metal configuration itself, whose key stood below its `[vars]`
header, where it is a variable. Probes with a bad input given through the key
fail `design`, `bench`, `gatesim`, `coverage`, `mutants` and `rtl`, and
`equiv` reads only the top's name from it (run design-key).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM simulation model, unit testbenches |
| `model/` | reference model and test-case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | flow settings and hooks |
| `eco/` | the metal revision: RTL and testbench patches and the change file on spares |
| `designs/` | design descriptions of the metal revision and the 80 MHz grade |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, floorplan, test plan, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and versions |
