Congestion, density and bank placement on the signed-off layout
===============================================================

The signed-off layout (run route-floorplan) starts detailed routing with
overflow left by global routing, has 74 windows of 100 um above 65% cell
density and places bank 0's logic about 1,000 um from its SRAMs. We read
where the overflow and the density come from, measured what the detailed
router uses, and made three trials from the floorplan to global routing on
the frozen netlist, each on eight threads. None was better than the
signed-off layout, which stays the release candidate.

Where the overflow comes from
-----------------------------

The congestion report of the signed-off run lists 16,210 tracks of overflow
against the adjusted capacity. Summed over 100 um windows, 78% of it lies in
the central channel (x from 600 to 900 um) and 59% in the band from 1,600 to
2,100 um, which is the central channel beside the list row and the mouth of
the channel above it. The tightest area that global routing names is at
(621, 1477) um, the inner end of the channel between the list row and
quadrant 1.

::

  [INFO GRT-9010] 8575 gcell edges exceed the adjusted capacity by 16210 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (621.0, 1476.6) (648.6, 1504.2) um: 146% of what detailed routing can fill; 9.1% of the die is above 100%.

These windows hold the decoder's state array (8,580 cells, 10% to 90% of them
between y = 1,618 and 2,375 um) and its row finder (3,324 cells). The two
share 4,222 nets, twenty times any other pair of units, because the finder
reads every state bit. The densest windows (93.3%) are the same ones.

Nets between units, counted on the final DEF with the repair buffers merged
into the nets they drive:

.. list-table::
   :header-rows: 1

   * - Units
     - Nets
   * - row finder and state array
     - 4,222
   * - lane 0 and lane 1
     - 250
   * - each bank and its own two SRAMs
     - 177
   * - list memory and its SRAMs, list writer, list reader
     - 175, 151, 103
   * - bank and bank (shared buses of the decoder and the transform)
     - 79 to 138 for each pair
   * - bank and pixel output
     - 66 to 129
   * - bank and lanes
     - 33 to 131
   * - bank and transform control
     - 25 to 56

Overflow against both capacities
--------------------------------

Global routing was run again on the signed-off clock-tree database
(``4_cts.odb``), once with the flow's layer adjustments and once with none:

.. list-table::
   :header-rows: 1

   * - Capacity
     - met1
     - met2
     - met3
     - met4
     - Overflow (tracks)
   * - adjusted (0.45, 0.35, 0.1, 0.1)
     - 5,537
     - 7,657
     - 1,406
     - 1,637
     - 16,237
   * - unadjusted
     - 0
     - 0
     - 4
     - 0
     - 4

Against the unadjusted capacity the layout has 4 tracks of overflow, all on
met3. The adjusted figure is the one that the flow's rule reads.

What the detailed router uses
-----------------------------

The routed wires of the signed-off DEF, summed per layer, against the
demand that global routing gave the same layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global demand (gcell tracks)
     - Routed (gcell tracks)
     - Routed / demand
   * - met1
     - 77,024
     - 101,894
     - 1.32
   * - met2
     - 113,793
     - 123,854
     - 1.09
   * - met3
     - 102,825
     - 89,067
     - 0.87
   * - met4
     - 79,048
     - 73,850
     - 0.93

The router adds about a quarter on met1 (pin access) and a tenth on met2, and
moves some wire down from met3 and met4. On the channel gcells it fills
met1 to 71% and met2 to 91% of their tracks in the busiest 1%.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Wire at global routing (m)
     - WNS before repair (ns)
     - Result
   * - signed-off layout
     - 16,210
     - 3.53
     - +0.26
     - 0 violations after 13 router iterations
   * - layer adjustments from the router's own use: 0.25 on met1, 0.10 on
       met2
     - 4,140
     - 3.48
     - -0.42
     - 17,109 violations in the first iteration, 7 left after 24, still 7
       after 30; stopped
   * - each bank's logic in a region of the central channel beside its
       SRAMs, reaching into the channels (82,000 um2 each)
     - 175,076
     - 6.38
     - not read
     - the placer keeps every other cell out of the regions, so the rest of
       the logic packs to 77%; stopped at global routing
   * - the same with regions 130 um tall (23,200 um2 each)
     - 64,600
     - 4.15
     - -0.48
     - stopped at global routing
   * - the state array's area (central channel beside quadrant 0 and the
       list row) held to 60% by a partial blockage
     - 44,896
     - 4.04
     - -0.39
     - stopped at global routing

Lower layer adjustments cut the reported overflow to a quarter, but the
router then needed the capacity that they had held back: it stalled at 7
violations where the signed-off settings reached none. The adjustments of
0.45 and 0.35 are therefore kept. The overflow that they leave stays listed,
at 16,210 tracks, with the state array and its finder as its cause.

Holding each bank beside its SRAMs shortens its 177 SRAM nets, but every
bank also shares 79 to 138 nets with each other bank and sends 66 to 129 to
the pixel output and up to 131 to the lanes. With the banks in their rows
those buses span the central channel from quadrant 0 to quadrant 3, and the
wire grew by 17% and the overflow fourfold. The placer put bank 0 beside the
other banks, the transform and the pixel output for that reason, and we
keep that placement. The SRAM reads stay the worst setup paths at +0.334 ns
in sign-off, with bank 0's logic where it is.

Spreading the state array lengthens the finder's 4,222 nets. The wire grew
by 14% and the overflow nearly threefold, so the 74 windows above 65% are
kept. The earlier density trials of run route-floorplan show the same
trend (placement density 0.60, 0.72 and 0.80 gave 28,672, 26,143 and 15,487
tracks). The production ECO found room for its 766 cells without moving a
base cell.

Not checked
-----------

- The trials ran once each, at the seed of the flow.
- Only the first trial reached detailed routing. The others were judged at
  global routing, where each was clearly worse.
- The gcell use of the routed wires counts wire length on each layer's
  tracks, not the spacing that a wire of a non-default rule takes.
