State array split and SRAM registers at their pins
===================================================

Release 1.1 starts detailed routing with 16,210 tracks of overflow against
the adjusted capacity, has 74 windows of 100 um over 65% density and
crowds the central channel. Run route-closure traced all three to the
decoder's state array: its 4,096 flops feed one 32-to-1 row read, 128 bits
wide, and the array and the group finder share 4,222 nets beside the list
row. Bank 0's logic also stands about 1,000 um from its SRAMs, and the
worst setup path is an SRAM read whose data runs 952 um to its register.

We split the array's read by quadrant in the RTL, placed the quadrants and
the SRAM registers by the data flow, and judged each trial at global
routing against the release 1.1 layout. No trial cut the overflow, and the
split is not taken: release 1.1's RTL stays. One placement change is taken.
Holding only the read-capture registers at their pins (trial G) costs 21%
more overflow at global routing, but detailed routing closes and sign-off
reads +0.895 ns of setup slack against +0.318 ns in release 1.1. The
review of the split is in the design review (cases 30 to 36).

The change
----------

The trial RTL made the array four quadrant arrays (``state_quadrant``, one
for each ``{y[5], x[5]}``), each 32 rows of 32 flops with a clock gate per
row and its own 16-to-1 read on ``read_row[3:0]``. The array's top level
picks the two quadrants of ``read_row[4]`` into the 128 bits that the
finder registers. A row of a quadrant is written on ``clear`` or on a set
whose ``{set_y[5], set_x[5]}`` names the quadrant. No register was added,
so the cycle behaviour is unchanged. The synthesized array grew from 64 to
128 clock gates and by 1,600 um2 (u_setpart 167,909 um2 against 166,183).
The decoder unit bench passed all five cases on it, with 99.64 decisions in
100 cycles on the workload, as before.

The placement script, run before the first global placement, did two
things, each of which a trial could switch off:

- It found every SRAM pin among ``addr0``, ``din0``, ``csb0``, ``web0``,
  ``addr1``, ``csb1`` and ``dout0``/``dout1``, traced the register behind
  it (through the wrapper's inverters), and put that register on the
  nearest free site just outside the halo in the space that the pin
  faces, held there through global placement and legalized with the rest
  afterwards. All 818 registers found a site, the farthest 115 um from its
  target (a port 1 address pin on an outer short side).
- It held each quadrant, gates and read included, in a region: beside a
  macro row in the central channel, or in half of a channel between rows.

Equivalence
-----------

The netlist of the trial RTL was checked against release 1.1's RTL at the
top level (``make rtl-equivalence`` on the trial branch: mode replace, gates
read as enables, resets named). The flops of the quadrant arrays have new
names, and the check found no relation between the registers:

::

  diagnosis: 7926 registers have no partner
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

A second form of the RTL kept every flop's name (half-row gates inside the
array, a read module for each quadrant). Its check paired all but 18
registers and then ran out of its budget:

::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 966 s

The same script with the trial RTL as both reference and netlist passed in
1.5 minutes, so the script itself was sound. Neither form was proved equal,
and in the second form synthesis dissolved the read modules into the
array, so their cells could not be held in a region by name.

Trials
------

Each trial ran from the floorplan to global routing on eight threads, with
the flow's layer adjustments. Overflow is the sum over met1 to met4 of the
final congestion report, and setup slack is the flow's figure after the
clock tree and its repair (hold margin 0.1 ns).

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Quadrants
     - SRAM registers
     - Overflow (tracks)
     - Wire (m)
     - Die over 100%
     - Setup after the tree (ns)
   * - release 1.1
     - 1.1
     - free
     - free
     - 16,210
     - 3.531
     - 9.1%
     - +0.84
   * - A
     - split
     - central channel beside bank 0, list row, bank 1, bank 2
     - all 818 at their pins
     - 149,446
     - 5.203
     - 30.4%
     - +0.52
   * - B
     - split
     - channels north and south of the list row, one half each
     - all 818 at their pins
     - 475,673
     - 8.250
     - 62.9%
     - +0.59
   * - C
     - split
     - free
     - all 818 at their pins
     - 31,030
     - 3.831
     - 13.0%
     - +0.64
   * - D
     - split
     - as in B
     - free
     - 456,106
     - 8.034
     - 60.8%
     - -1.13
   * - E
     - split
     - free
     - free
     - 18,401
     - 3.485
     - 10.6%
     - +0.53
   * - F
     - split
     - free
     - 316 read registers at their pins
     - 19,578
     - 3.473
     - 9.9%
     - +0.50
   * - G
     - 1.1
     - free
     - 316 read registers at their pins
     - 19,588
     - 3.654
     - 10.9%
     - +1.03
   * - H
     - 1.1
     - free
     - 498 read, address and control registers at their pins
     - 34,574
     - 3.924
     - 12.2%
     - +0.99

Reading the trials
------------------

- Regions. The placer kept every cell outside a group out of the regions,
  whether they were declared exclusive or inclusive (a placement of trial A
  with inclusive regions looked the same). In trial A the four regions
  took the central channel beside four rows, which is the only upright
  path through the block, and the rest of the logic moved into the
  channels between rows: the wire grew by 47% over release 1.1, and by
  36% over trial C, which held the same registers. In trials B and D each
  quadrant lay in a region 683 um long and 75 um high. Its column sets,
  row gates and read selects then span the whole region, and the nets of
  ``u_setpart`` alone grew from 0.60 to 2.40 m of half-perimeter wire
  (detailed placements of E and D). A quadrant needs about 36,000 um2, and
  no place in the frozen floorplan offers a region of that size that is
  nearly square and leaves the central channel open.
- SRAM registers. Holding all 818 at their pins added 0.35 m of wire
  (trial C against E) and raised the overflow by 69%. Each macro's 32
  write-data pins span 180 um and its 32 read-data pins 387 um of its long
  edge, so every bus to and from the banks has to gather from those spans,
  while in release 1.1 the registers sit where the buses meet. Holding only
  the 316 read-capture registers cost little wire, and with the 1.1 RTL it
  raised the slack after the tree from +0.84 to +1.03 ns, since the
  half-cycle reads are then short (trial G). It still left 21% more
  overflow than release 1.1. Holding the address and control registers as
  well (trial H) raised the overflow by a further 77%, to 34,574 tracks.
- The split alone. Without regions the placer puts the four quadrants
  together again beside the finder, as it did the whole array. The
  overflow rose by 14% (trial E) and the slack after the tree fell from
  +0.84 to +0.53 ns.

The split is therefore not taken, and release 1.2 keeps release 1.1's
RTL and floorplan. Its placement holds the 316 read-capture registers at
their pins as trial G did (``flow/read_registers.tcl``), and its routing
keeps out of the strip outside the core ring (run read-registers). Trial G,
routed to the end with that strip kept clear, closed detailed routing with
no violation, and sign-off's ``slack`` and ``electrical`` checks passed on
it with +0.895 ns of setup and +0.101 ns of hold slack. The targets that
the trials missed stay listed (see the README): no overflow before
detailed routing, no window over 65%, every channel cut under 60%, and the
address, control and write-data registers within 150 um of their pins.

Not checked
-----------

- The trials ran once each, at the flow's seed. Only trial G went past
  global routing.
- Both equivalence checks ended without an answer, so the trial RTL is not
  proved equal to the frozen RTL. The top-level testbench was not run on
  it; only the decoder unit bench was.
- The region types were taken from the placer's behaviour, not from its
  documentation.
