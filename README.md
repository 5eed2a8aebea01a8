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

<img src="doc/placed.png" alt="Placed design" width="260">

The picture is the placement density after global placement: the ten SRAMs in
two columns of five, the logic in the channels between them.

**State: not signed off.** The design is placed on its floorplan with timing
met at the slow corner. Clock tree, routing, GDS and the full sign-off run are
the next work.

## Targets and results

Figures come from commit `COMMIT` unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 13.333 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | +0.58 ns worst setup slack, 0 TNS, ideal clocks | `make detail-place`, runs/detail-placement.rst |
| Decision rate | at least 97 decisions in 100 cycles | 99.64 | bench run `test=workload` (sign-off bench check) |
| Inverse transform | under 4,096 cycles a tile | 3,484 | bench run `test=workload` |
| Cells as placed | about 37,000 | 36,528 plus 11,923 taps, two lanes | `make detail-place`, runs/detail-placement.rst |
| Utilization at global placement | 48% | 47.9% | `make check-floorplan` |
| Outline | 1.6:1 | 1,543.30 x 2,469.76 um core (1.600) | `make floorplan` |
| Global routing | no overflow | 9% of the die over capacity | `make detail-place` (open) |
| Hold, max transition, IR drop, DRC, LVS | specification's limits | not yet measured | needs the routed design |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`), reference model and test
  cases (`model/`, `tests/cases/`).
- RTL of every unit at full size (`rtl/`), self-checking testbench (`tb/`);
  `signoff run signoff/hawaiite_dec.toml --only lock,design,bench,coverage,mutants`
  passes.
- Constraints for both modes (`constraints/`), floorplan, power grid, scan
  replacement and stitching, placement and legalization (`flow/`); the early
  sign-off run, the floorplan check and the equivalence proof of the placed
  netlist pass in CI.

Open:

- Global routing overflows at the mouths of the channels between the SRAM
  rows. No clock tree, routing or GDS yet, so no full sign-off run.
- The locked planned size (`cells = 74000`) is twice the requirements' figure
  of about 37,000 cells. It is kept unchanged, as every locked limit is, and
  the design is sized to the requirements.

## Running

The project's test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
then the flow through global placement with its checks (constraints of both
modes against the placed design, the floorplan and scan targets, the early
sign-off run and the equivalence proof of the placed netlist).

Other targets: `make model` regenerates the test cases, `make detail-place`
legalizes the placement and reports its timing and congestion, `make image`
draws the placed design.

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
