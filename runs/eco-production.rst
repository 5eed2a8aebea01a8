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
  ECO: 51111 instances at the start (fillers left out); added 766, resized 0, removed 0
  ECO: touched 766 instances, 1.50% of the start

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

The script counts instances with the taps and without the fillers (51,111
at the start) and finds 766 added: 707 buffers, 18 clock-buffer cells as
repeaters on data nets, 10 tie cells and 31 antenna diodes.
Sign-off counts placed cells, and finds 735 added and 4 removed. By the two
DEFs, every base cell but the fillers is still there, with its master, so
the 4 are fillers or cells that its count takes differently. No base cell
was resized or moved. The extra 20 ps of hold uncertainty found no endpoint to repair: the
base flow's 0.1 ns hold margin already covered it.

Not checked
-----------

- The ECO's own extraction reads the slow-corner rules at both corners, so
  its hold figure is an estimate; sign-off's, at the fast corner with its
  own rules, is the one above.
- The four cells that sign-off counts as removed were not named; the DEFs
  show no base cell but fillers gone.
