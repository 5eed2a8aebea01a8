Legalized placement and the lane count
======================================

The first placement stopped at global placement. Taking it on through repair
and legalization (``make detail-place``) failed at once::

  [WARNING DPL-9532] 650 of them are fixed and lie under a placement blockage,
  first TAP_TAPCELL_ROW_166_739. Make the blockage -soft, or leave these cells
  out of it.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The partial blockages at the channel mouths (40% density) cover rows that
already hold taps, and the legalizer counts a fixed cell under a blockage as
misplaced. A partial blockage cannot also be soft (the blockage command drops
the soft flag when a density is given). The blockages only steer global
placement, so the hook before legalization now removes them, and it also pads
the tie cells by a site on each side against the npc.2 rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Legalized
   * - worst setup slack, slow corner, ideal clocks
     - -3.39 ns (before repair)
     - +0.24 ns
   * - total negative slack
     - -7.77 ns
     - 0
   * - worst hold slack
     -
     - +0.59 ns
   * - cells (no taps, no fill)
     - 31,506 synthesized
     - 36,483
   * - global route, share of the die over capacity
     - 16%
     - 15%, up to 438% at (676.2, 924.6) um

The worst setup paths after legalization are a lane's scaling adder
(``u_lane0.e2_d_part1[25]``, +0.24 ns) and a row read of the state array's
group finder (``u_setpart.u_finder.row_bits_q[122]``, +0.29 ns).

The decoder's loop rework (four registered context options, a carry-save
range compare, a registered window take) changed the netlist to 32,097 cells.
Legalized from the same flow, it gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - Loop rework
   * - worst setup slack, slow corner, ideal clocks
     - +0.24 ns
     - +0.58 ns
   * - cells as placed
     - 36,483
     - 36,528
   * - global route, share of the die over capacity
     - 15%
     - 9%, up to 202% at (676.2, 427.8) um

Its worst paths are now a lane's lifting product (``u_lane0.e13_part1``,
+0.58 ns).

Lane count
----------

The requirements accept one to three lanes, and the plan sets the count to
whichever of two or three lies nearer 37,000 cells as placed. With two lanes
the legalized design holds 36,483 cells. A third lane adds about 3,900 cells
of synthesis and its share of repair buffers, about 41,000 in all. Two lanes
are therefore kept, with a transform time of 3,484 cycles.

Not checked
-----------

The timing is estimated from placement with ideal clocks. Congestion is the
open item, and the clock tree, routing and extracted timing follow in the
first full pass.
