Production ECO
==============

The production stepping raises the hold uncertainty to 60 ps and cuts the
transition limit on every net to 1.0 ns. Its revision is an ECO on the
routed base database of run route-floorplan (``make eco``,
``tools/eco.tcl``): the script reads the production constraints
(``constraints/production.sdc`` after each mode's own), holds every clock
net and every cell that drives one, removes the fillers, locks every other
base cell, and repairs the routed wires at both corners with incremental
routing. Fillers and supplies are then put back, and the flow's last steps
write the variant's DEF, netlist and GDS.

Targets
-------

The repair on the routed wires aims at 0.9 ns of transition in its own
extraction, since sign-off's reads up to a fifth more on long nets, and
at 30 ps of hold margin. A first try at 0.8 ns found 5,686 pins over and
kept 3,239 changed cells after two rounds, over the budget, and was
stopped.

::

  Routed: setup slack 0.456, total 0.000, hold slack 0.067, pins at or over limits 2193.
  Round 1 kept: setup slack 0.472, total 0.000, hold slack 0.067, pins at or over limits 29.
  Round 2 kept: setup slack 0.471, total 0.000, hold slack 0.067, pins at or over limits 0.
  ECO: 38787 cells at the start (no fillers, taps, decaps or macros); added 766 (31 antenna diodes), resized 0, removed 0, left unconnected 4
  ECO: touched 766 cells, 1.97% of the start

These are the lines of the changed script in the clean build of commit
``da0764d``. Its first version printed 51,111 instances at the start and
1.50%, for the reason given under Count of touched cells.

The ECO took 1 min 40 s on eight threads and gives the same layout on each
run.

Sign-off
--------

``signoff run signoff/hawaiite_dec_eco.toml`` judges the variant with the
base configuration's checks, the production constraints, a hold
uncertainty of 60 ps in the clock entries, a ``[frozen]`` table against
the base layout (ports, clock trees, placement of every base cell, logic,
pins and outline) and a goal of at most 3% of the placed cells added or
resized. Every check passed but ``record``, which had no figures yet; the
run with ``--record`` wrote them to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Production
   * - setup slack, slow corner, func / shift
     - +0.334 / +2.668 ns
     - +0.329 / +2.662 ns
   * - hold slack, fast corner
     - +0.105 ns (40 ps)
     - +0.085 ns (60 ps)
   * - pins over the transition limit
     - 0 over 1.5 ns
     - 0 over 1.0 ns
   * - clock slew at typical
     - 138 ps
     - 138 ps
   * - cells added, removed, resized, moved (sign-off's count)
     -
     - 735, 4, 0, 0 of 39,553 placed (1.86%)
   * - nets routed again
     -
     - 3,226
   * - hold buffers (``make check-eco``)
     - 0.16% of cell area
     - 0.16% of cell area
   * - cell area
     - 500,767 um2
     - 504,855 um2
   * - IR drop, power
     - 0.21%, 119.8 mW
     - 0.21%, 119.9 mW
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

No base cell was resized or moved. The extra 20 ps of hold uncertainty
found no endpoint to repair: the base flow's 0.1 ns hold margin already
covered it.

Count of touched cells
----------------------

The script and sign-off count the same layout differently. We compared
the component lists of the base and production ``6_final.def`` of the
``make signoff`` run on commit ``c90e73d`` (112,929 and 113,337
components), by name and master, and read sign-off's ``frozen`` and
``goals`` results of the production configuration, which judged these
same two files.

.. list-table::
   :header-rows: 1

   * - Category (masters)
     - Base
     - ECO
     - Script's count
     - Sign-off's count
   * - buffers (``buf_1`` to ``buf_16``)
     - 2,821
     - 3,528
     - 707 added
     - 707 added
   * - clock buffers as repeaters on data nets (``clkbuf_1``, ``_2``, ``_16``)
     - 532
     - 550
     - 18 added
     - 18 added
   * - tie cells (``conb_1``)
     - 130
     - 140
     - 10 added
     - 10 added, 4 removed
   * - antenna diodes (``diode_2``)
     - 260
     - 291
     - 31 added
     - not counted
   * - delay cells (``dlygate4sd1_1``, ``dlygate4sd3_1``, ``clkdlybuf4s25_1``)
     - 49
     - 49
     - 0
     - 0
   * - inverters and clock inverters
     - 4,650
     - 4,650
     - 0
     - 0
   * - clock gates
     - 109
     - 109
     - 0
     - 0
   * - other logic and flops
     - 30,236
     - 30,236
     - 0
     - 0
   * - decaps
     - 0
     - 0
     - not counted
     - not counted
   * - taps (``tapvpwrvgnd_1``)
     - 12,314
     - 12,314
     - not counted
     - not counted
   * - SRAM macros
     - 10
     - 10
     - not counted
     - not counted
   * - fillers (``fill_1`` to ``fill_8``)
     - 61,818
     - 61,460
     - not counted
     - not counted
   * - counted, and the limit's figure
     - 38,787
     - 39,553
     - 766 of 38,787 (1.97%)
     - 735 of 39,553 (1.86%)

No cell but the fillers left either DEF, and no cell but the fillers
changed its master or place. The fillers are placed again after the
repair, so 1,191 filler names are gone, 833 are new and 385 kept their
name with a smaller size.

The script adds up to 766 from 707 buffers, 18 clock buffers, 10 tie
cells and 31 antenna diodes. Its first version divided by 51,111
instances, which are the 112,929 components less the fillers and still
hold the 12,314 taps and the 10 macros. That gave 1.50%, which is not a
share of the cells that the ECO can add or resize. The script now leaves
taps, decaps, macros and fillers out of its start count, gives the
diodes apart and lists every start cell that lost all its connections.

Sign-off's ``frozen`` check writes the netlists of the start and final
layouts that it compares (``frozen/start.v``, ``frozen/final.v``). Its
figures agree with these lists once fillers, taps and antenna diodes are
left out and a cell with no connected signal pin is taken as gone. Its
start set is then 38,787 less 260 diodes, or 38,527 cells, and its final
set is 39,553 less 291 diodes and the 4 tie cells left with no
connection, or 39,258 cells. The difference of 731 is its 735 added less
its 4 removed. The goal divides by ``placed_cells`` of the production
layout, which leaves out fillers, decaps, taps and macros but holds the
diodes: 100 x 735 / 39,553 = 1.8583.

The 4 removed cells are base tie cells that are still placed where they
were. The ECO's tie repair moved each one's single SRAM pin to a new tie
cell, so in sign-off's netlist the old cell has no connected pin.

.. list-table::
   :header-rows: 1

   * - Cell (``sky130_fd_sc_hd__conb_1``)
     - Place in both DEFs (um)
     - Base: drives
     - ECO: pin now tied by
   * - ``u_bank0.u_sram_a.u_macro_6421``
     - 597.54, 2034.56 FS
     - ``net5530``, ``u_bank0.u_sram_a.u_macro`` ``wmask0[2]``
     - ``u_bank0.u_sram_a.u_macro_7356`` (``net6443``)
   * - ``u_bank0.u_sram_b.u_macro_108``
     - 966.92, 2040.00 FS
     - ``net108``, ``u_bank0.u_sram_b.u_macro`` ``wmask0[1]``
     - ``u_bank0.u_sram_b.u_macro_7355`` (``net6442``)
   * - ``u_bank0.u_sram_b.u_macro_6423``
     - 977.96, 2034.56 FS
     - ``net5532``, ``u_bank0.u_sram_b.u_macro`` ``wmask0[3]``
     - ``u_bank0.u_sram_b.u_macro_7357`` (``net6444``)
   * - ``u_lists.g_memory[1].u_sram.u_macro_6448``
     - 960.94, 1531.36 N
     - ``net5557``, ``u_lists.g_memory[1].u_sram.u_macro`` ``wmask0[0]``
     - ``u_lists.g_memory[1].u_sram.u_macro_7467`` (``net6466``)

The lines of the first cell in the base and production DEFs::

  base:  - u_bank0.u_sram_a.u_macro_6421 sky130_fd_sc_hd__conb_1 + SOURCE TIMING + PLACED ( 597540 2034560 ) FS ;
  base:  - net5530 ( u_bank0.u_sram_a.u_macro_6421 HI ) ( u_bank0.u_sram_a.u_macro wmask0[2] ) + USE SIGNAL
  eco:   - u_bank0.u_sram_a.u_macro_6421 sky130_fd_sc_hd__conb_1 + SOURCE TIMING + PLACED ( 597540 2034560 ) FS ;
  eco:   - net6443 ( u_bank0.u_sram_a.u_macro_7356 HI ) ( u_bank0.u_sram_a.u_macro wmask0[2] ) + USE SIGNAL

In the netlists that the ``frozen`` check writes of the start and final
layouts (``frozen/start.v``, ``frozen/final.v``), the four cells read::

  start.v:  sky130_fd_sc_hd__conb_1 \u_bank0.u_sram_a.u_macro_6421  (.HI(net5530));
  start.v:  sky130_fd_sc_hd__conb_1 \u_bank0.u_sram_b.u_macro_108  (.HI(net108));
  start.v:  sky130_fd_sc_hd__conb_1 \u_bank0.u_sram_b.u_macro_6423  (.HI(net5532));
  start.v:  sky130_fd_sc_hd__conb_1 \u_lists.g_memory[1].u_sram.u_macro_6448  (.HI(net5557));
  final.v:  sky130_fd_sc_hd__conb_1 \u_bank0.u_sram_a.u_macro_6421  ();
  final.v:  sky130_fd_sc_hd__conb_1 \u_bank0.u_sram_b.u_macro_108  ();
  final.v:  sky130_fd_sc_hd__conb_1 \u_bank0.u_sram_b.u_macro_6423  ();
  final.v:  sky130_fd_sc_hd__conb_1 \u_lists.g_memory[1].u_sram.u_macro_6448  ();

They are the only cells of ``final.v`` that have no connected signal pin.
The values in sign-off's ``report.json`` of the production revision::

  checks.frozen.items: ports, clock_tree, placement, logic, pins, pin_order, outline: "0 changes"
  checks.frozen.figures.cells_added.value    735
  checks.frozen.figures.cells_removed.value  4
  checks.frozen.figures.cells_resized.value  0
  checks.frozen.figures.cells_moved.value    0
  checks.goals.items.eco_touched_pct.text    "1.8583 (at most 3)"
  figures.placed_cells                       39553

The changed script, run again on the same base database in a build of
its own at four threads, printed the same counts that the DEF comparison
gives::

  ECO: 38787 cells at the start (no fillers, taps, decaps or macros); added 766 (31 antenna diodes), resized 0, removed 0, left unconnected 4
  ECO: left unconnected: u_bank0.u_sram_a.u_macro_6421
  ECO: left unconnected: u_bank0.u_sram_b.u_macro_108
  ECO: left unconnected: u_bank0.u_sram_b.u_macro_6423
  ECO: left unconnected: u_lists.g_memory\[1\].u_sram.u_macro_6448
  ECO: touched 766 cells, 1.97% of the start

Ten tie cells no longer serve a pin. Besides the four above, base ties
``u_lists.g_memory[0].u_sram.u_macro_6412``,
``u_lists.g_memory[0].u_sram.u_macro_6503`` and
``u_lists.g_memory[1].u_sram.u_macro_6504`` lost their ``addr1`` pins to
new ties and drive only an antenna diode, and the new ties
``u_lists.g_memory[1].u_sram.u_macro_7358``,
``u_lists.g_memory[0].u_sram.u_macro_7359`` and
``u_lists.g_memory[1].u_sram.u_macro_7360`` drive only the new diodes
``ANTENNA_293`` to ``ANTENNA_295``. The base cells must stay, since the
``[frozen]`` placement item allows no start cell to be removed.

Not checked
-----------

- The ECO's own extraction reads the slow-corner rules at both corners, so
  its hold figure is an estimate; sign-off's, at the fast corner with its
  own rules, is the one above.
- The ECO leaves ten tie cells that serve no pin (see the count above),
  three of them its own, and four of its antenna diodes (``ANTENNA_287``
  and ``ANTENNA_293`` to ``ANTENNA_295``) sit on the nets of these ties
  with no other load. Keeping the repair off the tie cells might avoid
  them, but this was not tried.
- The changed count in the script was run at four threads in a separate
  build, not in ``make eco``, whose production lines above are still
  those of the first version.
