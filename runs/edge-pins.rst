Supply pins at the die edge (trial, not merged)
===============================================

The block's only supply pins are the shapes of its core ring, with ``VSS``
inside ``VDD`` on the same layer, and the abstract obstructs the whole
outline. The chip can therefore not join ``VSS`` from outside the block on
the ring's own layer, and its tools do not place the joins from the
abstract (integration notes, section Power). We tried to bring both nets to
the die edge on a layer that no signal uses.

Change
------

- ``flow/pdn.tcl``: the met5 straps run on through the ring to the west and
  east die edges (``-extend_to_boundary`` in place of
  ``-extend_to_core_ring``).
- ``flow/pdn_pins.tcl``: each strap end from the die edge to the core edge
  is a pin, besides the ring shapes. The grid then has 94 ``VDD`` pins and
  95 ``VSS`` pins, the strap ends alternating between the nets every
  13.6 um along the west and east edges.

Signals use met1 to met4 only, so the extensions take no routing track.
The run went from the floorplan to GDS on commit ``e7e983e`` with these two
files changed, on eight threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - global routing overflow (tracks)
     - 16,210
     - 16,917
   * - router violations after the first start
     - 0
     - 0
   * - setup slack, slow corner (sign-off)
     - +0.334 ns
     - +0.437 ns
   * - hold slack, fast corner (sign-off)
     - +0.105 ns
     - +0.103 ns
   * - wire
     - 2.68 m
     - 2.67 m
   * - drop, fed on all four sides of the ring (32 points a net)
     - 0.21%
     - passed (sign-off ``ir``)
   * - drop, fed only at the strap ends on the west and east edges
       (90 and 91 points)
     - no such pins
     - 0.40% (``VDD``), 0.39% (``VSS``)
   * - sign-off DRC
     - pass
     - fail, 2 markers of ``ct.1_b`` (maximum length of mcon) at
       (761.87, 956.3) um

``signoff run --only grid,ir,routing,slack,electrical,clocks,lvs,drc`` on
the trial's layout passed every check but DRC::

  FAIL  drc          3 of 4 items passed, 618 s
        fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (761.87, 956.34) in hawaiite_dec, (761.87, 956.16) in hawaiite_dec

The drop with the strap ends as the only feed was read with a copy of the
sign-off configuration whose power sources are the centres of the 181 strap
ends (``signoff run --only ir``)::

  drop/VDD: 0.39861 % (at most 3), 7.18 mV at u_bank1.u_sram_b.u_macro (1217.39, 1255.47)
  drop/VSS: 0.39289 % (at most 3), 7.07 mV at u_bank2.u_sram_b.u_macro (1217.39, 752.27)

Why it was not merged
---------------------

The change moves nothing in the core, but the flow's later steps do not
repeat exactly once the grid changes: the clock tree, repair and routing
came out differently, and the routed layout has two mcon markers in the
central channel, far from the edges. A merge needs that fault mended and
the whole ``make signoff`` and ``make release`` from a clean checkout on
both revisions, with the integration notes' figures measured again on the
new layout. That did not fit before the release, so release 1.0 keeps the
ring as its only supply pins, and this stays the proposed mend.

Not checked
-----------

- The production ECO was not run on the trial's layout.
- The cause of the two mcon markers was not read.
- The abstract of the trial was not written, so the pins at the die edge
  were not seen in a LEF.

Later
-----

Release 1.1 brings the same strap ends to the die edge as pins by a
metal-only stage after detailed routing instead, with every cell and signal
wire of release 1.0 kept (run supply-pins). Fed at the west edge's pins
alone (90 and 91 points, one a strap) that layout reads 0.40% on each rail,
the figure that this trial read with its 90 and 91 points; fed at both
edges (180 and 182 points) it reads 0.14%. The table above calls the trial's
points strap ends on the west and east edges, but their count is one a
strap, so they most likely lay at one edge; the trial's source list was not
kept.
