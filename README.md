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

The picture is the routed layout of release 1.3 (run scan-clock, from
`make routed-image`): the ten SRAMs in two columns of five against the west
and east core edges, and the logic and its wires in the central channel and
the channels between the rows. The supply pins are the ends of the met5
straps at the west and east die edges (doc/supply_pins.png, the north-west
corner of the final layout, from `make edge-image`).

**State: release 1.3 (commit `a46cb06`), both revisions signed off; figures from
the record run of `ccd95cc`.** The RTL is still the one frozen at commit
`c93f4e5`, and the outline, the floorplan and the utilization are those of
release 1.1. Release 1.3 rebuilds the base layout from the placement stage:
every `clk` scan chain is a loop of its own from the south scan ports, so
that it starts and ends within 130 um of its pins, and the repair on the
routed wires works setup to a margin of 0.35 ns. Setup slack rises from
+0.124 to +0.592 ns. The clock tree was traced to the state array's
row clocks, whose nets route longer and heavier than the tree builder
estimates in the crowded north; the fixes tried for it were not taken, and
its slew and skew targets stay open, as does the north region's density
(66.7%). The production revision (60 ps of hold uncertainty, 1.0 ns of
transition) is the ECO script on the routed base database (`make eco`,
`tools/eco.tcl`); on this base it adds one `buf_8` and resizes and moves
none. `make release` from a clean checkout of `a46cb06`, with an empty
build folder, ended SIGNOFF PASS on both revisions under the release bars
(runs/release-1.3.rst). Release 1.2 (`5889b31`) stays buildable.

## Targets and results

The sign-off figures of both revisions come from the record run of commit
`ccd95cc` (`make signoff SIGNOFF_FLAGS=--record`, run scan-clock) and
are in runs/signoff.csv. The project's own figures (`make check-route`,
`make eco-room`, `make check-sram-registers`, `make clock-report`,
`make buffer-chains`, `scripts/channel_cuts.py`) were measured on the same
layout, which a build from a clean checkout repeated line for line (run
scan-clock). Release 1.2's figures are given where they differ; they come
from its record run (commit `a0514bf`, run read-registers).

| Target | Specification | Measured, release 1.3 | Run |
|---|---|---|---|
| Core clock, setup | 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.592 ns (func), +3.505 ns (shift); release 1.2 +0.124 ns. The worst path runs from the group finder's row select through its fan-out to a row register; the routed repair works setup to a 0.35 ns margin (run scan-clock) | sign-off `slack` |
| Hold | 0.04 ns uncertainty, fast corner too | +0.089 ns (release 1.2: +0.103 ns) | sign-off `slack` |
| Ring clock | 40 ns, 1 ns uncertainty | met in both modes | sign-off `slack` |
| Port budgets | 6.0, 6.7 and 16 ns | met; port skew 0.31 ns | sign-off `slack`, `clocks` |
| Max transition | 1.5 ns on core nets | no pin over | sign-off `electrical` |
| Clock slew at typical | 150 ps (sign-off command) | 142 ps | sign-off `clocks` |
| Clock-tree slew, slow corner | under 0.9 ns for the production revision; 0.531 ns (release 1.1) aimed at | 0.583 ns (release 1.2: 0.817 ns); the 0.531 ns aim is not met | `make check-route`, `make check-eco` |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.148% on the worst rail, fed only at the supply pins, one point on each | sign-off `ir` |
| Supply pins | joinable by the chip | 362 met5 strap ends at the west and east die edges (180 `VDD`, 182 `VSS`), open in both revisions' abstracts | `make check-abstract`, run supply-pins |
| Signal pins | reachable by the chip | every signal pin open on its layer in both revisions' abstracts; no block wire in the strip between the core ring and the die edge but each pin's stub | `make check-abstract`, `make check-route`, `make check-eco` |
| Scan chains | each begins and ends near its own ports; chains of one clock within one flop | `clk` chains 0 to 6 of 1,488 or 1,487 flops, first and last flops 16 to 130 um from their pins (release 1.2: up to 2,212 um); `ring_clk` chain 7 ends about 1,000 um away, in the ring node | `make check-route`, `make check-eco` |
| Metal-only stage | only met5 and the supply pins change | 0 cells added, removed, resized or moved; routing of `VDD` and `VSS` changed | sign-off `frozen`, base |
| Hold buffers | under 8% of cell area | 0.95% (delay cells included) | `make check-route` |
| Decision rate | at least 97 decisions in 100 cycles | 99.64 | sign-off `bench`, run `test=workload` |
| Inverse transform | under 4,096 cycles a tile | 3,484 | sign-off `bench`, run `test=workload` |
| Cells as placed | about 37,000 | 32,087 synthesized, 40,778 placed (sign-off's count), two lanes | sign-off `size`, `placement` |
| Utilization at global placement | 48% | 47.6% | `make check-floorplan` |
| Outline | 1.6:1, fixed at RTL freeze | 1,545.60 x 2,475.20 um core (1.601), frozen | `flow/config.mk` |
| Global routing | no overflow before detailed routing | 22,183 tracks against the adjusted capacity (release 1.2: 19,736), not met | `make route` log, run scan-clock |
| Routing | no violation | 0 | `make route`, sign-off `routing` |
| DRC, LVS | kit decks | both pass (no metal fill) | sign-off `drc`, `lvs` |
| Power | | 120.1 mW at 75 MHz on the workload (estimate: SRAMs typical only) | sign-off `power` |
| Window density | 65% after repair | 81 windows of 100 um over 65%, densest 95.1% (not met) | `make eco-room` |
| Planned regions | at most 65% after repair | 66.7% in the north region (release 1.2: 69.9%), 54.4 to 60.0% elsewhere (not met) | `make eco-room` |
| Channel cuts | under 60% of the tracks | central channel 73, 101, 82, 87, 66% beside rows 1 to 5 (not met) | `scripts/channel_cuts.py` |
| SRAM registers | within 150 um of their pins | read-capture registers 26.6 um at most; 401 of 826 address, control and write-data pins over, worst 2,282.8 um (not met) | `make check-sram-registers` |
| Clock insertion and skew | sign-off skew at most 0.583 ns (release 1.1) aimed at | `clk` 3.144 to 3.912 ns (ss), 1.126 to 1.367 ns (ff) at the registers, both revisions; `ring_clk` 0.997 to 1.015 ns (ss); sign-off's `clk` skew 0.778 ns (release 1.2: 0.923 ns), not met | `make clock-report`, sign-off `clocks` |
| Production hold | 60 ps uncertainty | +0.069 ns (release 1.2: +0.083 ns) | sign-off `slack`, production |
| Production transition | 1.0 ns on core nets | no pin over | sign-off `electrical`, production |
| Production setup | closed at both corners | +0.592 ns (func, slow), +4.757 ns (func, fast) | sign-off `slack`, production |
| ECO instances | at most 3% added or resized | 1 cell added (a `buf_8`), none resized or moved, 0.002% of the base's 40,778 cells; no tie cell left serving no pin | `make eco`, sign-off `frozen` and `goals` |
| ECO limits | clock tree frozen, base cells moved only by legalization | clock trees, placement, pins and outline unchanged | sign-off `frozen`, production |
| ECO hold buffers | under 8% of cell area | 0.95% (delay cells included) | `make check-eco` |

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
- The SRAM LEF copy's gate area of 0.06 um2 has its basis in the Makefile
  and the floorplan document: it is below the 0.600 and 0.222 um2 that the
  macro's inputs drive in the kit's SPICE netlist, so antenna ratios into
  the macro are overstated.
- The locked planned size (`cells = 74000`) is a ceiling, not a target; the
  design's placed cells lie below it.

Open:

- Global routing still ends with overflow before detailed routing: 22,183
  tracks against the capacity that the flow's layer adjustments leave
  (release 1.2: 19,736). Its cause is the decoder's state array and row
  finder, which share 4,222 nets in the central channel beside the list
  row. Trials of a state array split by quadrant, layer adjustments, bank
  regions and density caps did no better (runs data-flow, route-closure,
  read-registers, scan-clock); detailed routing closes with no violation.
- Window densities and regions: 81 windows of 100 um are over 65%
  (densest 95.1%, in the state array), and the plan's north region ends at
  66.7% after repair (release 1.2: 69.9%; 1.1: 64.7%). It is 60.2% after
  placement, and the clock tree, hold buffers and repair add the rest. A
  cap of 75% on that channel during placement brought it to 51.2% but left
  detailed routing with about 15,000 violations (run scan-clock), as caps
  of 72% and 85% had in release 1.2.
- The central channel carries 66 to 101% of its tracks by the bounding-box
  count and the west edge 72 to 213%, over the plan's 60%, though detailed
  routing closes.
- SRAM registers: only the read-capture registers stand at their pins
  (26.6 um at most). 401 of the 826 address, control and write-data pins
  are over 150 um from their registers (worst 2,282.8 um, bank 0's
  `csb1`), and `make check-sram-registers` fails; it is not part of `make
  test` or `make signoff`. Holding those registers at their pins raised the
  overflow by 69 and 77% (runs data-flow, trials C and H).
- Clock tree: the slowest tree pin is 0.583 ns at the slow corner
  (release 1.2: 0.817 ns; aim 0.531 ns, release 1.1's) and sign-off's skew
  for `clk` is 0.778 ns (release 1.2: 0.923 ns; aim 0.583 ns), both not
  met. The cause is traced: each row gate of the state array clocks 64
  registers spread over about 500 by 900 um, and these nets route longer
  and about twice as heavy as the tree builder estimates, most of all in
  the crowded north, so the north arrives late. The tree builder's gate
  copies, gate copies by script, slow-corner wire estimates and a second
  balancing on the routed wires were built; none kept sign-off's clock
  slew and lowered the skew (run scan-clock). The tree is 0.44 ns later
  than release 1.2's by sign-off's latency.
- The router's own extraction reads transitions 3 to 16% lower than
  sign-off's, so the production ECO's last step relies on the open-source
  timer's read, and it buffers only drivers that are over the limit
  (tools/README.rst, run read-registers).
- The drop is read with ideal feed points, one on each supply pin; the
  chip's own grid and joins are not included. Electromigration at the strap
  ends was not analysed, and no chip router has been run against the
  abstract.
- The lane's surviving mutant (`pair_b_first` of `u_lane1`, control draw)
  is neither caught nor proved equivalent. With free inputs it changes the
  lane's output, but only for a gap inside a column line, which the
  transform control never sends; under the transform control's input rules
  the equivalence checker ends with no answer after 1,200 s and 2,400 s
  (`make lane-mutant`, runs/verification-closure.rst). The sign-off mutant
  bar is met without it.
- Power, the drop and every SRAM path rest on the SRAM's typical-only
  timing view and are estimates.

## Running

The project's test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then the unit testbenches of the decoder, the back end and the ring
(`make unit`, 22 runs in the four-state simulator, about 10 s), then the flow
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
on release 1.3, see Open), `make buffer-chains` counts chains of small buffers in both revisions, `make eco` and `make check-eco` build and
check the production revision, `make views` and `make views-eco` write the
hand-off views of each revision (GDS, LEF, Liberty and SPEF for each corner,
netlist, SDC), `make check-abstract` writes both and fails unless every
supply and signal pin is clear in each abstract, `make routed-image` draws
the routed layout (doc/routed.png), `make edge-image` draws the supply
pins at the north-west corner, `make clock-report` gives the insertion delay and skew of
both clock trees at the slow and fast corners, `make signoff`
rebuilds everything, both revisions included, and runs the sign-off command
on each with the project's own checks (`SIGNOFF_FLAGS=--record` writes the
figures to runs/signoff.csv), `make release` does the same under the release
bars and compares every figure with that record, and `make image` draws the placed
design. The layout steps always run on eight threads, so that their results
repeat.

## Tools

The project needs the `signoff` command, the sky130A PDK with its SRAM macros,
OpenROAD-flow-scripts and OpenROAD, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM simulation model, unit testbenches |
| `model/` | reference model and test-case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | flow settings and hooks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, floorplan, test plan, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and versions |
