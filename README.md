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

The picture is the routed layout of run route-final: the ten SRAMs in two
columns of five, the logic and its wires in the channels between them, with
the list row (second from the north) set against the core edges to widen the
central channel beside it.

**State: not signed off.** The RTL is complete and passes its testbench,
coverage and mutant bars. The block has been routed to GDS with no router
violation and taken through a whole sign-off run, which ends SIGNOFF OPEN:
26 checks pass and rtl, clocks and electrical stand in `signoff/pending`. The
layout of the current RTL does not yet route clean.

## Targets and results

Figures come from commit `1a6c4f2`. Layout figures come from the routed
layout of run route-final (runs/route-flow.rst), whose netlist predates the
last rework of the decoder's group search; the whole sign-off run on it is in
runs/signoff-first-pass.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.380 ns (func), +1.398 ns (shift) | sign-off, route-final |
| Hold | 0.04 ns uncertainty, fast corner too | +0.087 ns | sign-off, route-final |
| Ring clock | 40 ns, 1 ns uncertainty | met (slack check passes in both modes) | sign-off, route-final |
| Port budgets | 6.0, 6.7 and 16 ns | met; port skew 0.18 ns | sign-off, route-final |
| Max transition | 1.5 ns on core nets | 8 pins over, worst 1.809 ns (SRAM data input) | sign-off, route-final (open) |
| Clock slew at typical | 150 ps (sign-off command) | 190 ps | sign-off, route-final (open) |
| Clock-tree slew, slow corner | under 0.9 ns for the production revision | 0.753 ns | `make check-route`, route-final |
| Static IR drop | 3% per rail, 5 mW per SRAM | 0.25% (fed all round the ring) | sign-off `ir`, route-final |
| Hold buffers | under 8% of cell area | 1.18% | `make check-route`, route-final |
| Decision rate | at least 97 decisions in 100 cycles | 99.64 | bench run `test=workload` |
| Inverse transform | under 4,096 cycles a tile | 3,484 | bench run `test=workload` |
| Cells as placed | about 37,000 | 36,528 at legalization, 39,711 routed, two lanes | runs/detail-placement.rst, route-final |
| Utilization at global placement | 48% | 47.9% | `make check-floorplan` |
| Outline | 1.6:1, fixed at RTL freeze | 1,543.30 x 2,469.76 um core (1.600); not frozen | `make floorplan` |
| Routing | no violation | 0 on route-final; 2,668 on the current RTL | runs/route-flow.rst |
| DRC, LVS | kit decks | both pass (no metal fill) | sign-off `drc`, `lvs`, route-final |
| Power | | 120 mW at 75 MHz on the workload (estimate: SRAMs typical only) | sign-off `power` |

## Closed and open

Closed:

- Specification, interface, floorplan, test plan and review table (`doc/`),
  reference model and test cases (`model/`, `tests/cases/`).
- RTL of every unit at full size (`rtl/`) and the self-checking testbench
  (`tb/`): lock, design, bench, coverage (98.8% of lines) and mutants (30 of
  30, 19 of 20 in control logic) pass in CI.
- Constraints for both modes (`constraints/`), floorplan, power grid, scan
  replacement and stitching, placement, clock trees, repair, routing and GDS
  (`flow/`), with the scan shift simulation of all eight chains, the
  four-state reset check, the floorplan check, the early sign-off run and the
  equivalence proof of the placed netlist in CI.

Open (each in `signoff/pending` or below):

- Routing of the current RTL's layout ends with 2,668 violations; the rows
  between the SRAMs carry more crossing nets than the fixed outline leaves
  room for (runs/route-congestion.rst, runs/bank-bus.rst). Until it routes,
  the `rtl` check judges an older layout and fails.
- Clock slew at typical (190 ps against 150 ps) and eight pins over the
  1.5 ns transition limit.
- RTL freeze, the frozen outline, recorded sign-off figures
  (`runs/signoff.csv`) and the production-revision ECO.
- The locked planned size (`cells = 74000`) is twice the requirements'
  figure of about 37,000 cells. It is kept unchanged, as every locked limit
  is, and the design is sized to the requirements.
- The drop analysis feeds the grid at 32 points all round the ring, as the
  chip joins the block there; with only the block pins (the ring's met5
  sides) it reads 3.79%.

## Running

The project's test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
then the flow through global placement with its checks (constraints of both
modes against the placed design, the floorplan and scan targets, the early
sign-off run and the equivalence proof of the placed netlist).

Other targets: `make model` regenerates the test cases, `make detail-place`
legalizes the placement and reports its timing and congestion, `make cts`,
`make route` and `make gds` take the layout on, `make views` writes the
hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC),
`make signoff` rebuilds everything and runs the sign-off command with the
project's own checks, and `make image` draws the placed design.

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
| `doc/` | specification, interface, floorplan, test plan, review table |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and versions |
