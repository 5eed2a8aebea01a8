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

The picture is the routed layout of run route-floorplan: the ten SRAMs in two
columns of five against the west and east core edges, and the logic and its
wires in the central channel and the channels between the rows. The supply
pins are the ends of the met5 straps at the west and east die edges
(doc/supply_pins.png, the north-west corner of the final layout, from
`make edge-image`).

**State: release 1.1, both revisions signed off.** The RTL is frozen at
commit `c93f4e5` and the outline with it. The engineering-sample revision
(base figures) routes with no violation, and a metal-only stage on the
routed database then brings its supply pins to the west and east die edges
(run supply-pins). The whole sign-off command on it ends SIGNOFF PASS. The
production revision (60 ps of hold uncertainty, 1.0 ns of transition) is an
ECO script on the routed base database (`make eco`, `tools/eco.tcl`) that
adds 766 cells, 1.97% of the base's 38,787 (fillers, taps and macros left
out), and resizes and moves none; its own sign-off configuration ends
SIGNOFF PASS as well. `make release` from a clean checkout passes the
release bars on both (doc/release.rst).

## Targets and results

Release 1.1 is commit `f09fa95`; release 1.0 is commit `01ad395`
(doc/release.rst). The sign-off figures of both revisions come from the
record run of commit `8ebf44f` (`make signoff SIGNOFF_FLAGS=--record`,
runs/supply-pins.rst), are in runs/signoff.csv, and were compared by the
release run of `f09fa95` from a clean checkout (runs/release-1.1.rst), whose
layout equals the record's line for line. The cells and signal wiring are those of runs
route-floorplan (base) and eco-production (production), which every build
repeats exactly; the supply pins and the drop fed at them are those of run
supply-pins. Figures from other runs on the same layout name their run in
the last column.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.318 ns (func), +2.668 ns (shift); +0.334 ns in release 1.0, 16 ps lost to the coupling of one margin net under the new strap ends (run supply-pins) | sign-off `slack` |
| Hold | 0.04 ns uncertainty, fast corner too | +0.105 ns | sign-off `slack` |
| Ring clock | 40 ns, 1 ns uncertainty | met in both modes | sign-off `slack` |
| Port budgets | 6.0, 6.7 and 16 ns | met; port skew 0.23 ns | sign-off `slack`, `clocks` |
| Max transition | 1.5 ns on core nets | no pin over | sign-off `electrical` |
| Clock slew at typical | 150 ps (sign-off command) | 138 ps | sign-off `clocks` |
| Clock-tree slew, slow corner | under 0.9 ns for the production revision | 0.531 ns | `make check-route` |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.138% (`VDD`), 0.140% (`VSS`), fed only at the supply pins, one point on each | sign-off `ir`, run supply-pins |
| Supply pins | joinable by the chip | 362 met5 strap ends at the west and east die edges (180 `VDD`, 182 `VSS`), open in both revisions' abstracts | `make check-abstract`, run supply-pins |
| Metal-only stage | only met5 and the supply pins change | 0 cells added, removed, resized or moved; li1 to via4, signal pins, clock trees and outline unchanged; routing of `VDD` and `VSS` changed | sign-off `frozen`, base |
| Hold buffers | under 8% of cell area | 0.19% (delay cells included) | `make check-route` |
| Decision rate | at least 97 decisions in 100 cycles | 99.64 | sign-off `bench`, run `test=workload` |
| Inverse transform | under 4,096 cycles a tile | 3,484 | sign-off `bench`, run `test=workload` |
| Cells as placed | about 37,000 | 32,087 synthesized, 38,787 placed (sign-off's count), two lanes | sign-off `size`, `placement` |
| Utilization at global placement | 48% | 47.6% | `make check-floorplan` |
| Outline | 1.6:1, fixed at RTL freeze | 1,545.60 x 2,475.20 um core (1.601), frozen | `flow/config.mk` |
| Global routing | no overflow before detailed routing | 16,210 tracks against the adjusted capacity, 4 against the unadjusted (not met) | run route-closure |
| Routing | no violation | 0 | `make route`, sign-off `routing` |
| DRC, LVS | kit decks | both pass (no metal fill) | sign-off `drc`, `lvs` |
| Power | | 120 mW at 75 MHz on the workload (estimate: SRAMs typical only) | sign-off `power` |
| Room for the ECO | regions at most 65% after repair | 64.7% at most; 606 pins from 1.0 to 1.5 ns; no hold endpoint within 20 ps | `make eco-room`, run route-floorplan |
| Window density | 65% (plan) | 74 windows of 100 um over 65%, densest 93.3% (not met) | `make eco-room`, runs route-floorplan and route-closure |
| Clock insertion and skew | | `clk` 2.622 to 3.178 ns (ss), 0.959 to 1.157 ns (ff) at the registers; `ring_clk` 1.099 to 1.110 ns (ss) | `make clock-report`, run clock-report |
| Production hold | 60 ps uncertainty | +0.085 ns | sign-off `slack`, production |
| Production transition | 1.0 ns on core nets | no pin over | sign-off `electrical`, production |
| Production setup | closed at both corners | +0.313 ns (func, slow), +3.958 ns (func, fast) | sign-off `slack`, production |
| ECO instances | at most 3% added or resized | 766 cells added (707 buffers, 18 clock buffers, 10 tie cells, 31 antenna diodes), none resized or moved, 1.97% of the base's 38,787 cells; sign-off's count, without the diodes, 735 added and 4 removed (tie cells left unconnected), 1.86% of 39,553 placed cells | `make eco`, sign-off `frozen` and `goals` |
| ECO limits | clock tree frozen, base cells moved only by legalization | clock trees, placement, pins and outline unchanged | sign-off `frozen`, production |
| ECO hold buffers | under 8% of cell area | 0.19% (delay cells included) | `make check-eco` |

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
  sign-off faults (runs/own-checks.rst).
- Integration notes (doc/integration.rst) and release notes
  (doc/release.rst).
- The production revision: the ECO script, its own sign-off configuration
  (`signoff/hawaiite_dec_eco.toml`, with a `[frozen]` table against the base
  layout and the 3% goal) and the count of cells it touched, reconciled
  cell by cell with sign-off's count (runs/eco-production.rst).
- Supply pins that the chip can join (release 1.1): a metal-only stage on
  the routed database (`flow/supply_pins.tcl`) runs the met5 straps on to
  the west and east die edges, whose ends are the supply pins; the abstract
  is open over them; the drop analysis is fed there alone and reads 0.14%;
  sign-off's `frozen` check shows that nothing below met5 changed
  (runs/supply-pins.rst).
- The SRAM LEF copy's gate area of 0.06 um2 has its basis in the Makefile
  and the floorplan document: it is below the 0.600 and 0.222 um2 that the
  macro's inputs drive in the kit's SPICE netlist, so antenna ratios into
  the macro are overstated.
- The locked planned size (`cells = 74000`) is a ceiling, not a target; the
  design's 38,787 placed cells lie below it.

Open:

- Global routing still ends with overflow before detailed routing: 16,210
  tracks against the capacity that the flow's layer adjustments leave (4
  against the unadjusted capacity). Its cause is the decoder's state array
  and row finder, which share 4,222 nets in the central channel beside the
  list row. Lower adjustments measured from the router's own use (4,140
  tracks) left the router stalled at 7 violations, and bank regions or a
  density cap on the state array made wire and overflow worse (run
  route-closure). Detailed routing closes with no violation.
- Window densities: the planned regions are under 65%, but 74 of the 100 um
  windows are over it (densest 93.3%, in the state array), for the same
  cause. Spreading the state array lengthened the wire by 14% and nearly
  tripled the overflow. The ECO found room for its 766 cells without moving
  a base cell (design review case 26).
- Bank 0's logic stands beside the other banks, about 1,000 um from its own
  SRAMs, because it shares more nets with the other banks, the transform
  and the pixel output (up to 138, 129 and 131 a pair) than its 177 with
  the SRAMs. Regions beside each bank's SRAMs cost 17% of wire and four
  times the overflow, so the placer's choice is kept (run route-closure).
- The central channel carries 63 to 96% of its tracks by the bounding-box
  count, over the plan's 60%, though detailed routing closes (design review
  case 27).
- The drop is read with ideal feed points, one on each supply pin; the
  chip's own grid and joins are not included, and of the partial feeds
  only the west edge alone was run (0.40%; doc/integration.rst, Power). Electromigration at the strap
  ends was not analysed (0.37 mA on average against 16.3 mA for a strap),
  and no chip router has been run against the abstract, whose signal pins
  still lie under the obstruction of their layers (runs/supply-pins.rst).
- The production ECO leaves four base tie cells with no connection, which
  sign-off counts as removed, and six ties that drive only an antenna
  diode (runs/eco-production.rst).
- The lane's surviving mutant (`pair_b_first` of `u_lane1`, control draw)
  is neither caught nor proved equivalent. With free inputs it changes the
  lane's output, but only for a gap inside a column line, which the
  transform control never sends; under the transform control's input rules
  the equivalence checker ends with no answer after 1,200 s and 2,400 s
  (`make lane-mutant`, runs/verification-closure.rst). The sign-off mutant
  bar is met without it.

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
room left for the production ECO, `make eco` and `make check-eco` build and
check the production revision, `make views` and `make views-eco` write the
hand-off views of each revision (GDS, LEF, Liberty and SPEF for each corner,
netlist, SDC), `make check-abstract` writes both and fails unless every
supply pin is clear in each abstract, `make edge-image` draws the supply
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
