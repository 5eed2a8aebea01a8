Release notes
=============

Release 1.6
-----------

Release 1.6 adds a fourth revision, the 80 MHz grade (``hawaiite_dec-80``):
a production part on masks of its own, the frozen RTL (``c93f4e5``)
synthesized and laid out again at a 12.5 ns core clock, which drops into
production's slot in the chip with the same outline, macro columns, signal
and supply pins and abstract. The three 75 MHz revisions are rebuilt
unchanged, their final DEFs equal byte for byte. The figures come from the
record run of commit ``ba58fcc``, which passed on all four revisions.
``make release`` from a clean checkout of ``8445560`` ended SIGNOFF PASS
on ``hawaiite_dec``, ``hawaiite_dec-eco``, ``hawaiite_dec-metal`` and
``hawaiite_dec-80`` under the release bars, every figure compared with the
record (run release-1.6). Release 1.6 is commit ``8445560``.

What changed since 1.5
~~~~~~~~~~~~~~~~~~~~~~

- The grade's constraints (``constraints/func_80.sdc``,
  ``constraints/shift_80.sdc``) hold ``clk`` at 12.5 ns in func, both clocks
  at 40 ns in shift, 60 ps of hold uncertainty, a 1.0 ns transition limit
  and 12.5 ns on every crossing and reset input, from synthesis on, so the
  grade has no ECO stage. Its design description
  (``designs/hawaiite_dec_80.json``) runs every bench run at 12.5 ns.
- Every strap crossing of an SRAM supply bar holds a column of three via4
  cuts in the grade. Its worst supply via carries 45.2% of its DC limit,
  against the single cut's 98.4% at 75 MHz, which would have been 105% at
  80 MHz.
- The grade's clock tree is bounded to 0.2 ns of skew, and after detailed
  routing a clock net over its aim whose driver has no larger size is
  routed again. Its signal pins are put where production has them
  (``make pins-production``).
- The metal revision is signed off from the project's root beside the
  locked limits, with its own design description
  (``designs/hawaiite_dec_metal.json``), and its lock check now compares.
  Release 1.5's copy of the project (``make metal-project``) is retired:
  the sign-off command reads the ``design`` key, which had stood below the
  configuration's ``[vars]`` header (run design-key).
- Each configuration includes its own locked limits beside the shared
  ``signoff/hawaiite_dec.common.toml``, which holds none, and ``make test``
  validates all four.
- ``make path-classes`` reports the worst setup path of each class.

.. list-table::
   :header-rows: 1

   * - Figure
     - Production (75 MHz)
     - 80 MHz grade
   * - setup slack, func, slow / fast; shift, slow
     - +0.677 / +4.865 ns; +2.961 ns
     - +0.417 / +4.108 ns; +0.896 ns
   * - hold slack, 60 ps uncertainty
     - +0.073 ns
     - +0.081 ns
   * - pins over 1.0 ns of transition
     - none
     - none
   * - slowest clock-tree pin; ``clk`` skew
     - 0.543 ns; 0.667 ns
     - 0.538 ns; 0.908 ns
   * - global-route overflow; placed cells; hold buffers
     - 20,984 tracks; 39,980; 0.48%
     - 25,119 tracks; 42,620; 1.00%
   * - power; static drop, worst rail
     - 120.0 mW; 0.150%
     - 128.7 mW; 0.154%
   * - worst supply via against its DC limit
     - 98.4%
     - 45.2%
   * - decisions per second on the workload
     - 74.7 million
     - 79.7 million
   * - DRC, LVS
     - pass
     - pass

Open items of 1.6
~~~~~~~~~~~~~~~~~

The open items of release 1.5 stay, with their figures (the README lists
each). The metal revision's lock check, N/A in 1.5, is closed. New: the
grade's ``clk`` skew of 0.908 ns and its overflow of 25,119 tracks, and
its detailed routing, which takes 52 minutes and three starts to close.

Release 1.5
-----------

Release 1.5 adds a third revision, the metal revision: the production
revision's routed database with only spare cells and metal changed, which
adds ring register 0x09 ``REVISION`` (interface specification, Registers).
The RTL is still the one frozen at ``c93f4e5``; the RTL change and the test
change are patches in ``eco/`` that make applies to copies, and the
engineering-sample and production revisions are rebuilt unchanged. Its
sign-off figures come from the record run of commit ``7886f75``; ``make
release`` from a clean checkout of ``9fcc983`` ended SIGNOFF PASS on
``hawaiite_dec``, ``hawaiite_dec-eco`` and ``hawaiite_dec-metal`` under the
release bars, every figure compared with the record (run release-1.5).
Release 1.5 is commit ``9fcc983``.

What changed since 1.4
~~~~~~~~~~~~~~~~~~~~~~

- ``REVISION`` (read-only) at ring address 0x09: bits 3:0 ``STEPPING``,
  the other bits 0. It reads 0 on the engineering sample and on production,
  as any unused address does there, and 1 on the metal revision. Each
  ``STEPPING`` bit is set by one pin on the high or low output of cluster
  25's tie cell, so a later metal stepping can set any value from 0 to 15
  (integration notes, Metal revision and STEPPING).
- The metal revision (``make metal-change``, ``eco/revision_change.tcl``)
  uses 18 spares of clusters 25 and 26, adds, removes, resizes and moves no
  cell, and routes 33 nets again on met1 to met4; the decode of 0x09 stands
  in cluster 26 on the address bits' buffered nets and the four bits' gates
  in cluster 25, each where a buffer or an inverter drives its signal.
  Three earlier plans failed: one emptied the only two clusters of a
  channel arm and broke the reach rule below, and two broke production's
  1.0 ns transition limit on the read mux's small gates (run revision).
- The metal revision is signed off in full with its own configuration
  (``signoff/hawaiite_dec_metal.toml``): production's modes, clocks and
  limits, a frozen table against the production revision's final layout
  (base layers, clock trees, ports, pins, pin order and outline) with no
  exception, and equivalence with the patched RTL synthesized as the base
  is. It runs from a copy of the project's sign-off inputs whose ``rtl/``
  and ``tb/`` hold the patched files, since the sign-off command takes them
  from the root's ``design.json`` (README, Sign-off).
- Spare accounting: the spare map gives each cluster's spares as free or
  used in each revision; on the metal revision ``make check-metal`` counts
  free spares only and holds every cell within 400 um of a whole cluster of
  them (floorplan notes, Spares on a metal revision); the check failed on
  the plan that emptied clusters 24 and 25 (643.1 um).
- ``make views-metal`` writes the metal revision's views and fails unless
  its abstract's size and pins equal production's.
- ``make metal-bench``, in ``make test``, runs the patched testbench on the
  patched RTL and requires it to fail on the frozen RTL at the first read of
  ``REVISION``.
- The stage of metal-only changes (``flow/metal_change.tcl``) can route
  named nets again (for pins that held wires shut in), and it reports each
  changed net's layers and its own run time. Release 1.4's trial change, its
  patch and its configuration are retired; its record stays (run
  metal-change).

.. list-table::
   :header-rows: 1

   * - Figure
     - Production (1.4 and 1.5)
     - Metal revision
   * - setup slack, slow corner (func / shift); fast corner (func)
     - +0.677 / +2.961 ns; +4.865 ns
     - +0.677 / +2.960 ns; +4.865 ns
   * - hold slack, fast corner, 60 ps uncertainty
     - +0.073 ns
     - +0.073 ns
   * - pins over 1.0 ns of transition
     - none
     - none
   * - static drop, worst rail; power
     - 0.150%; 120.0 mW
     - 0.150%; 120.0 mW
   * - supply current density, worst segment against its DC limit
     - 98.4% (via4 onto an SRAM's ``vssd1`` bar)
     - 98.4% (the same via)
   * - spares used; free; reach over free spares
     - 0; 549; 188.9 um
     - 18; 531; 365.6 um
   * - cells added, removed, resized or moved; nets routed again
     - none against the base
     - none against production; 33
   * - DRC, LVS
     - pass
     - pass

The engineering sample's and production's figures are release 1.4's: their
layouts are the same, line for line.

Open items of 1.5
~~~~~~~~~~~~~~~~~

The open items of release 1.4 stay, with their figures (the README lists
each). Release 1.4's item on the trial change's place is closed as recorded.
New:

- On the metal revision 959 cells lie over the plan's 200 um from a whole
  cluster of free spares, between the two used clusters.
- The metal revision's lock check is N/A, since it runs from a copy of the
  project that does not lie beside the locked limits.

Release 1.4
-----------

Release 1.4 adds spare cells to the base layout, so that a logic change
after the masks of a revision are made can go in through the metal layers
alone, and proves it with a trial change on the production revision. The
RTL is still the one frozen at ``c93f4e5``, and the outline, the floorplan,
the pins and the utilization are those of release 1.3. Its sign-off figures
come from the record run of commit ``bc9b7e2`` (run spares); ``make
release`` from a clean checkout of ``ec7aa11`` ended SIGNOFF PASS on
``hawaiite_dec`` and ``hawaiite_dec-eco`` under the release bars, every
figure compared with the record (run release-1.4). Release 1.4 is commit
``ec7aa11``.

What changed since 1.3
~~~~~~~~~~~~~~~~~~~~~~

- 48 clusters of spare cells are fixed after global placement over every
  region where logic stands (``flow/spares.tcl``; floorplan notes, Spare
  cells). A full cluster holds two ``inv_2``, ``nand2_2`` and ``nor2_2``, an
  ``a22oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, ``buf_4`` and
  ``sdfrtp_1``; the 25 clusters in crowded places hold one cell of each
  kind at the smallest drive. Their inputs are tied low through each
  cluster's own tie cell, their outputs are open, and their flops are held
  in reset and stay out of the scan chains. ``make check-route`` and
  ``make check-eco`` fail when a standard cell lies over 200 um from a
  whole cluster or a spare changed after placement
  (``scripts/spare_cover.py``). The integration notes give the map.
- The clock tree's drivers whose loads read over 0.56 ns, or 0.24 ns at
  register clock pins, on the routed wires are sized up, and only their nets
  are routed again. The tree is 0.35 ns earlier at the slow corner.
- The edge keep-out leaves each signal pin only its own track in the strip
  between the core ring and the die edge.
- A trial metal-only change on the production revision (``eco/``,
  ``flow/metal_change.tcl``, ``make metal-change``) rewires spares only and
  routes only the nets that it changes, with its own sign-off configuration
  (run metal-change). It is not a release.
- ``make signoff`` holds the supply grid's segment currents to the
  technology LEF's DC limits on both rails of both revisions
  (``scripts/current_density.py``).
- The signal pins are where release 1.3 put them. The timing views change,
  since the clock tree is earlier, and the abstract is the same but for the
  cells under it, so the chip must take release 1.4's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup slack, slow corner, base (func / shift)
     - +0.592 / +3.505 ns
     - +0.677 / +2.961 ns
   * - hold slack, fast corner, base / production
     - +0.089 / +0.069 ns
     - +0.093 / +0.073 ns
   * - clock-tree pin slew, slow corner / sign-off's ``clk`` skew
     - 0.583 / 0.778 ns
     - 0.543 / 0.667 ns
   * - sign-off's ``clk`` latency / clock slew at typical
     - 3.754 ns / 142 ps
     - 3.342 ns / 136 ps
   * - north region density after repair; windows over 65%
     - 66.7%; 81
     - 66.4%; 80
   * - spare clusters; spare cells; farthest cell from a whole cluster
     - none
     - 48; 549 (5,007 um2); 188.9 um
   * - placed cells (sign-off), base
     - 40,778
     - 39,980, of which 549 spares
   * - cells added by the ECO
     - 1 (0.002%)
     - 0
   * - global routing overflow (adjusted capacity)
     - 22,183 tracks
     - 20,984 tracks
   * - scan chain ends, farthest from their pins (``clk`` chains)
     - 130 um
     - 127 um
   * - read-capture registers, farthest from its pin
     - 26.6 um
     - 24.8 um
   * - signal nets between the core ring and the die edge; tie cells
       serving no pin
     - 0; 0
     - 0; 0
   * - static drop, worst rail; power
     - 0.148%; 120.1 mW
     - 0.150%; 120.0 mW
   * - supply current density, worst segment against its DC limit
     - not analysed
     - 98.4% (via4 onto an SRAM's ``vssd1`` bar)
   * - DRC, LVS, both revisions
     - pass
     - pass

Open items of 1.4
~~~~~~~~~~~~~~~~~

Every item below is listed in the README with its figure and cause.

- The clock aims of release 1.1 are still missed, though both figures fell:
  the slowest tree pin is 0.543 ns (aim 0.531 ns) and sign-off's ``clk``
  skew 0.667 ns (aim 0.583 ns).
- The north region ends at 66.4%, over the plan's 65%, and 80 windows of
  100 um are over 65%.
- Global routing overflow (20,984 tracks), central-channel cuts over 60%,
  and 401 SRAM address, control and write-data pins over 150 um from their
  registers stay listed with their new figures.
- The worst via of the supply grid carries 98.4% of its DC limit.
- The lane's undecided mutant, the ideal feed points of the drop analysis
  and the estimates that rest on the SRAM's typical-only view stay as
  listed for release 1.0.

Release 1.3
-----------

Release 1.3 rebuilds the base layout from the placement stage to recover
the setup margin that release 1.2 gave up and to trace its clock tree. The
RTL is still the one frozen at ``c93f4e5``, and the outline, the floorplan
and the utilization are those of release 1.2. Its sign-off figures come
from the record run of commit ``ccd95cc`` (run scan-clock); ``make release`` from a clean checkout of
``a46cb06``, with an empty build folder, ended SIGNOFF PASS on
``hawaiite_dec`` and ``hawaiite_dec-eco`` under the release bars, every
figure compared with the record (run release-1.3). Release 1.3 is commit
``a46cb06``.

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

- Every ``clk`` scan chain is a loop of its own from the south scan ports
  (``flow/scan_stitch.tcl``): its first and last flops lie within 130 um
  of its pins, where release 1.2's chains ended up to 2,212 um away.
  ``make check-route`` and ``make check-eco`` check this on the final
  layouts (``scripts/scan_geometry.py``). The ``ring_clk`` chain is
  unchanged.
- The repair on the routed wires works setup to a margin of 0.35 ns, and
  it bars the platform's cells that must not be placed, as the earlier
  stages do. It still holds transitions to 0.9 ns.
- The production ECO buffers an input pin's net at the pin, and a net with
  only loads over 1.0 ns keeps its worst load and moves the others to a
  ``buf_8`` beside its driver.
- The clock tree was traced (floorplan document, Clock tree and repair).
  The fixes tried did not meet its targets and were not taken; the tree is
  built as in release 1.2.
- The signal pins moved with the placement: the east group now runs from
  y 976.82 to 1,023.06 um, and the south test pins are in a new order
  (integration notes, Signal pins). The clock tree is 0.53 ns later at the
  slow corner. The chip must take release 1.3's abstract and timing views.
- ``make buffer-chains`` counts chains of small buffers in both revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, slow corner, base (func / shift)
     - +0.124 / +2.526 ns
     - +0.592 / +3.505 ns
   * - hold slack, fast corner, base / production
     - +0.103 / +0.083 ns
     - +0.089 / +0.069 ns
   * - setup slack, production (func)
     - +0.124 ns
     - +0.592 ns (func, slow), +4.757 ns (func, fast)
   * - transition, production
     - no pin over 1.0 ns
     - no pin over 1.0 ns
   * - scan chain ends, farthest from their pins (``clk`` chains)
     - 2,212 um
     - 130 um
   * - clock-tree pin slew, slow corner / sign-off's ``clk`` skew
     - 0.817 / 0.923 ns
     - 0.583 / 0.778 ns
   * - ``clk`` insertion at the registers, slow corner
     - 2.739 to 3.624 ns
     - 3.144 to 3.912 ns
   * - north region density after repair
     - 69.9%
     - 66.7%
   * - placed cells (sign-off), base
     - 40,163
     - 40,778
   * - cells added by the ECO
     - 1 (0.003%)
     - 1 (0.002%)
   * - global routing overflow (adjusted capacity)
     - 19,736 tracks
     - 22,183 tracks
   * - read-capture registers, farthest from its pin
     - 46.8 um
     - 26.6 um
   * - signal nets between the core ring and the die edge; tie cells
       serving no pin
     - 0; 0
     - 0; 0
   * - static drop, worst rail; power
     - 0.152%; 120.2 mW
     - 0.148%; 120.1 mW
   * - DRC, LVS, both revisions
     - pass
     - pass

Open items of 1.3
~~~~~~~~~~~~~~~~~

Every item below is listed in the README with its figure and cause.

- The clock targets are missed: the slowest tree pin is 0.583 ns (target
  0.531 ns) and sign-off's ``clk`` skew 0.778 ns (target 0.583 ns). The row
  clocks of the state array route longer and heavier than the tree builder
  estimates, most of all in the crowded north; gate copies and a second
  balancing on the routed wires were tried (run scan-clock).
- The north region ends at 66.7% after repair, over the plan's 65%; a
  density cap there left detailed routing with about 15,000 violations.
- Global routing overflow (22,183 tracks), 81 windows of 100 um over 65%,
  central-channel cuts over 60%, and 401 SRAM address, control and
  write-data pins over 150 um from their registers stay listed with their
  new figures.
- The lane's undecided mutant, the ideal feed points of the drop analysis
  and the estimates that rest on the SRAM's typical-only view stay as
  listed for release 1.0.

Release 1.2
-----------

Release 1.2 rebuilds the base layout from the placement stage so that it
follows the data flow at the SRAMs, keeps the block's wires off the strip
where the chip's routing meets it, and opens every signal pin in the
abstract. The RTL, the outline, the floorplan, the utilization and the
edges and regions of the signal pins are those of release 1.1; the RTL is
still the one frozen at ``c93f4e5``. Its sign-off figures come from the
record run of commit ``a0514bf`` (run read-registers); the release run from
a clean checkout of ``5889b31``, with an empty build folder, ended
SIGNOFF PASS on ``hawaiite_dec`` and ``hawaiite_dec-eco`` under the release
bars, every figure compared with the record (run record release-1.2,
``runs/release-1.2.rst``). Release 1.2 is commit ``5889b31``.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The 316 read-capture registers of the SRAMs are held at their read-data
  pins through global placement (``flow/read_registers.tcl``), at most
  46.8 um from them (medians 9.6 to 13.1 um for each macro's bus), where
  release 1.1 had them up to 2,014 um away. The
  SRAM reads are no longer the worst setup paths.
- Obstructions on met1 to met4 keep every signal wire out of the strip
  between the core ring's outer edge and the die edge, apart from each
  pin's own stub (``flow/edge_keepout.tcl``). ``make check-route`` and
  ``make check-eco`` fail on any other wire there
  (``scripts/edge_wires.py``).
- The abstract of both revisions is open over every signal pin as well as
  the supply pins, and ``make check-abstract`` fails otherwise.
- The base repair on the routed wires and the production ECO hold every
  tie cell and its nets, so no tie cell is left serving no pin (release
  1.1: 46 in the base and 10 more in production).
- The base repair holds transitions to 0.9 ns, where release 1.1 held
  1.25 ns, and both repairs price every net exactly in their extraction.
  The production ECO then reads the layout with the open-source timer,
  which extracts as sign-off does, and puts a ``buf_8`` beside each driver
  that it reads over 1.0 ns (run read-registers).
- ``make check-sram-registers`` measures every SRAM pin's distance to its
  register (not part of ``make signoff``; it fails, see below).
- The place of the signal pins inside their regions comes from the
  placement, so it moved: the east group now runs from y 979.54 to
  1,025.78 um (release 1.1: 982.26 to 1,028.50), and the south test pins
  are in a new order (integration notes, Signal pins). The chip must take
  release 1.2's abstract.
- The headers of release 1.1's scripts moved into comments beside the code
  and into the argument parsers' help.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, slow corner, base (func / shift)
     - +0.318 / +2.668 ns
     - +0.124 / +2.526 ns
   * - hold slack, fast corner, base / production
     - +0.105 / +0.085 ns
     - +0.103 / +0.083 ns
   * - setup slack, production (func)
     - +0.313 ns
     - +0.124 ns (func, slow), +4.665 ns (func, fast)
   * - transition, production
     - no pin over 1.0 ns
     - no pin over 1.0 ns
   * - placed cells (sign-off), base
     - 38,787
     - 40,163
   * - cells added by the ECO
     - 766 (1.97%)
     - 1 (0.003%)
   * - tie cells serving no pin, base / production
     - 46 / 56
     - 0 / 0
   * - signal nets between the core ring and the die edge
     - 51
     - 0
   * - read-capture registers, farthest from its pin
     - 2,014 um
     - 46.8 um
   * - global routing overflow (adjusted capacity)
     - 16,210 tracks
     - 19,736 tracks
   * - north region density after repair
     - 64.7%
     - 69.9%
   * - clock-tree pin slew, slow corner / sign-off's ``clk`` skew
     - 0.531 / 0.583 ns
     - 0.817 / 0.923 ns
   * - static drop, worst rail; power
     - 0.140%; 119.8 mW
     - 0.152%; 120.2 mW
   * - DRC, LVS, both revisions
     - pass
     - pass

Open items of 1.2
~~~~~~~~~~~~~~~~~

Every item below is listed in the README with its figure and cause.

- Release 1.2 misses one figure that release 1.1 met: the plan's north
  region ends at 69.9% cell density after repair, over 65%.
- Setup slack is +0.124 ns, against +0.318 ns in release 1.1, since the
  routed repair holds transitions to 0.9 ns for the production revision.
- Global routing overflow (19,736 tracks), 74 windows of 100 um over 65%,
  central-channel cuts over 60%, and 402 SRAM address, control and
  write-data pins over 150 um from their registers: targets of release
  1.2 that the trials of run data-flow and run read-registers missed.
- The clock tree's slowest pin (0.817 ns) and sign-off's ``clk`` skew
  (0.923 ns) are worse than in release 1.1; the cause was not traced.
- The lane's undecided mutant, the ideal feed points of the drop analysis
  and the estimates that rest on the SRAM's typical-only view stay as
  listed for release 1.0.

Release 1.1
-----------

Release 1.1 gives the block supply pins that the chip can join. The RTL,
the outline, the signal pins, every cell and every signal wire and clock
tree are those of release 1.0; only met5 and the supply pins changed.
Release 1.1 is commit ``f09fa95``. ``make release`` rebuilt both revisions
from a clean checkout of it, with an empty build folder, in 33 minutes, and
ran the whole sign-off under its release bars on each: SIGNOFF PASS on
``hawaiite_dec`` and ``hawaiite_dec-eco``, every figure compared with the
record (run record release-1.1, ``runs/release-1.1.rst``).

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- A metal-only stage after detailed routing (``flow/supply_pins.tcl``, run
  supply-pins) draws each met5 strap on to the west and east die edges and
  makes each strap end, from the die edge to the core edge, a supply pin:
  180 ``VDD`` and 182 ``VSS`` pins on met5 in place of the ring's eight
  shapes. The grid of the floorplan stage is unchanged. The production ECO
  runs on the new base unchanged and adds the same 766 cells in the same
  places.
- Sign-off's ``frozen`` check on the base revision, against the routed
  database before the stage, shows 0 cells added, removed, resized or
  moved, and no change to ports, netlist, clock trees, placement, signal
  pins, pin order, outline or any wire or via from li1 to via4; it counts
  the routing of 2 nets (``VDD`` and ``VSS``) as changed.
- The abstract of both revisions is cut open over each supply pin, from
  the die edge to the core edge and 1.6 um to each side
  (``scripts/abstract_pins.py``, which fails if a pin is not clear), and
  ``make signoff`` now writes both revisions' views.
- The drop analysis of both sign-off configurations is fed only at the new
  pins, one point on each (180 and 182); the 32 ring points a net are gone.
- New targets: ``make check-abstract`` (both revisions' views, with the
  abstract check) and ``make edge-image`` (doc/supply_pins.png).
- The Makefile and the floorplan document give the basis of the SRAM LEF
  copy's gate area (0.06 um2, against 0.600 and 0.222 um2 behind the
  macro's inputs in the kit's SPICE netlist).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - supply pins
     - 8 ring shapes, ``VSS`` inside ``VDD``, under the abstract's
       obstruction
     - 362 strap ends at the west and east die edges, open in the abstract
   * - static drop, fed where the sign-off configuration says
     - 0.21% / 0.21% (32 ring points a net, no pin there)
     - 0.138% / 0.140% (one point on each supply pin)
   * - setup slack, slow corner, base (func / shift)
     - +0.334 / +2.668 ns
     - +0.318 / +2.668 ns
   * - hold slack, fast corner, base / production
     - +0.105 / +0.085 ns
     - +0.105 / +0.085 ns
   * - setup slack, production (func)
     - +0.329 ns
     - +0.313 ns
   * - cells added by the ECO
     - 766 (1.97% of 38,787)
     - 766 (1.97% of 38,787), the same cells
   * - DRC, LVS, both revisions
     - pass
     - pass

Open items of 1.1
~~~~~~~~~~~~~~~~~

The congestion items (overflow before detailed routing, dense windows, the
central channel), bank 0's placement, the ECO's unconnected tie cells, the
lane's undecided mutant and the estimates that rest on the SRAM's
typical-only view stay as listed for release 1.0 below. The supply-pin item
of 1.0 is closed. The locked ``cells`` figure (74,000) is a ceiling, not a
target, so the design's count below it is no longer listed as open.

Release 1.0
-----------

Release 1.0 hands over Hawaiite-DEC in two revisions built from one RTL,
frozen at commit ``c93f4e5``: the engineering sample at the base figures,
and the production revision, which an ECO script makes from the routed
engineering sample. Release 1.0 is commit ``01ad395``. ``make release``
rebuilt both revisions from a clean checkout of it in 36 minutes and ran the
whole sign-off under its release bars on each. The run record release-1.0
(``runs/release-1.0.rst``) gives the time and verdicts of that run.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Engineering sample
     - Production
   * - sign-off configuration
     - ``signoff/hawaiite_dec.toml``
     - ``signoff/hawaiite_dec_eco.toml``
   * - hold uncertainty, transition limit
     - 40 ps, 1.5 ns
     - 60 ps, 1.0 ns
   * - setup slack, slow corner (func / shift)
     - +0.334 / +2.668 ns
     - +0.329 ns (func)
   * - hold slack, fast corner
     - +0.105 ns
     - +0.085 ns
   * - clock slew at the typical corner
     - 138 ps
     - 138 ps
   * - static drop, fed all round the ring
     - 0.21%
     - 0.21%
   * - power on the workload (estimate)
     - 119.8 mW
     - 119.9 mW
   * - cells added by the ECO
     - 
     - 766 (1.97% of 38,787), none resized or moved
   * - DRC, LVS
     - pass
     - pass

Both revisions have the same outline (1,572.28 x 2,502.40 um), pins, macro
placement and clock trees. The production ECO adds hold and repair buffers
on the routed database and leaves every base cell where it was.

Building each revision
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
   * - ``make gds``
     - the engineering sample, from synthesis to the merged GDS
   * - ``make eco``
     - the production revision, by ``tools/eco.tcl`` on the engineering
       sample's final database and ``constraints/production.sdc``
   * - ``make views``, ``make views-eco``
     - the hand-off views of each revision: GDS, abstract LEF, Liberty and
       SPEF for the ss, tt and ff corners, netlist and SDC (see the
       integration notes, section Hand-off views)
   * - ``make signoff``
     - both revisions, the project's own checks and the sign-off command on
       each
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the same, with the figures of both runs written to
       ``runs/signoff.csv``
   * - ``make release``
     - the same under the release bars, with every figure compared with
       ``runs/signoff.csv``

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has not changed since ``c93f4e5``. The layout changed as follows:

- Both macro columns stand against the core edges, the central channel is
  178.5 um wide, the channel mouths are held at 90% and placement runs at a
  density of 0.80 (run route-floorplan, design review cases 24 to 28).
- The clock trees aim at 0.17 ns of slew, and repair before routing aims
  30% below the transition limit and 20% below the capacitance limit.
- Repair on the routed wires extracts with the kit's slow-corner rules and
  via resistance and holds transitions to 1.25 ns.
- The production revision is built by the ECO script (run eco-production).
- The routed-design check measures every pin of the clock network and
  counts every delay cell as a hold buffer (run own-checks).
- The ECO script counts cells without taps, macros and fillers, and lists
  the base cells that it leaves unconnected.
- The unit testbenches run under ``make unit`` in ``make test``, and the
  bench run ``reset_min`` passes at ``clk`` periods up to 40 ns after a fix
  of the testbench.

Open items
~~~~~~~~~~

Every item below is listed in the README with its figure and cause.

- Global routing ends with 16,210 tracks of overflow against the capacity
  that the flow's layer adjustments leave (4 tracks against the unadjusted
  capacity). The cause is the state array and its row finder, which share
  4,222 nets in the central channel beside the list row. Lower adjustments,
  bank regions and a density cap on the state array were each worse (run
  route-closure). Detailed routing closes with no violation.
- 74 windows of 100 um are above 65% cell density (densest 93.3%, in the
  state array), for the same cause. Every planned region is under 65%.
- The central channel carries 63 to 96% of its tracks by the bounding-box
  count, over the plan's 60%.
- Bank 0's logic stands beside the other banks rather than beside its own
  SRAMs, because it shares more nets with the other banks, the transform
  and the pixel output than with its SRAMs (run route-closure).
- The drop of 0.21% assumes that the chip joins the ring on all four sides.
  Fed at the met5 sides only it is 3.63% on ``VDD`` and 3.49% on ``VSS``
  (run ir-met5), over the specification's 3%. ``VSS`` lies inside ``VDD``
  and the abstract obstructs the whole outline, so the chip's tools cannot
  place the joins from the abstract alone. Strap ends at the west and east
  die edges would mend it (run edge-pins, 0.40% fed there alone) but were
  not merged.
- The production ECO leaves four base tie cells unconnected, which sign-off
  counts as removed, and six ties that drive only an antenna diode.
- The lane's surviving mutant (``pair_b_first`` of ``u_lane1``) is neither
  caught nor proved equivalent. It differs only for a gap inside a column
  line, which the transform control never sends, and the equivalence
  checker gave no answer under those input rules (run record Verification
  closure).
- The locked planned size (74,000 cells) is twice the requirements' figure
  of about 37,000.
- Power, the drop and every SRAM path rest on the SRAM's typical-only
  timing view and are estimates.
