Hawaiite-DEC specification
==========================

Hawaiite-DEC decodes one downlink channel of the ground-station image
decompressor. Compressed tiles of 64 x 64 coefficients arrive on a 32-bit
AXI4-Stream, an adaptive binary arithmetic decoder resolves one decision per
cycle for a set-partition engine, and a three-level inverse 9/7 lifting
transform rebuilds 12-bit pixels, which leave two per beat on a second
AXI4-Stream. The chip carries four copies, chained on a register ring.

The block is one flat level, ``hawaiite_dec``, on sky130hd. The core clock
``clk`` runs at 75 MHz (13.333 ns) and the ring clock ``ring_clk`` at 25 MHz,
asynchronous to it. Sign-off is at ss, 1.60 V, 100 C with 5% OCV, with hold also
at the fast corner.

This document is the reference for the RTL, the reference model and the
testbench. Port-level behaviour that a user of the block sees is in the
Hawaiite-DEC interface, and the physical plan in the Hawaiite-DEC floorplan.

Tile format
-----------

A compressed tile is a header word followed by ``LENGTH`` payload words. The
last word of the tile carries ``s_axis_tlast``.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - ``SYNC``
     - 0xA5
   * - 23:8
     - ``LENGTH``
     - payload words that follow the header (0 to 65,535)
   * - 7:4
     - ``STOP``
     - lowest bit-plane decoded
   * - 3:0
     - ``TOP``
     - highest bit-plane decoded

A header is good when ``SYNC`` is 0xA5, ``TOP`` is at most 12 and ``STOP`` is
at most ``TOP``. Payload bits are read most significant bit first, word after
word. Bits past the end of the payload read as zero.

Coefficients
------------

A tile holds coefficients ``c(x, y)``, with ``x`` the column and ``y`` the row,
both 0 to 63, in the usual dyadic (Mallat) layout of a three-level transform:
LL3 in ``x, y < 8``, the level-3 detail bands up to 16, level 2 up to 32 and
level 1 above that. The first-level quadrant of a position is
``q = 2 * y[5] + x[5]``: quadrant 0 is LL1, 1 is HL1 (right), 2 is LH1 (bottom)
and 3 is HH1.

Coefficients are integers with ``|c| < 8192``, so bit-planes 0 to 12 exist. A
coefficient is *significant at plane p* when ``|c| >= 2^p``.

Arithmetic decoder
------------------

The decoder keeps a 9-bit ``RANGE`` and a 9-bit ``OFFSET``, and 32 contexts,
each a 6-bit state ``S`` (0 to 63) and a most probable symbol ``MPS``.

At the start of a tile every context is set to ``S = 0, MPS = 0``, ``RANGE`` to
510, and ``OFFSET`` to the first nine payload bits.

A decision with context ``i`` runs as follows.

#. ``Q = RANGE[7:6]`` and ``R_LPS = LPS_RANGE[S_i][Q]``.
#. ``RANGE = RANGE - R_LPS``.
#. If ``OFFSET >= RANGE``, the bin is the least probable symbol: the decoded bit
   is ``1 - MPS_i``, ``OFFSET = OFFSET - RANGE`` and ``RANGE = R_LPS``. If
   ``S_i`` is 0, ``MPS_i`` is inverted. ``S_i = LPS_NEXT[S_i]``.
#. Otherwise the decoded bit is ``MPS_i`` and ``S_i = min(S_i + 1, 62)``.
#. While ``RANGE < 256``: ``RANGE = 2 * RANGE`` and
   ``OFFSET = 2 * OFFSET + (next payload bit)``.

``R_LPS`` is at least 6, so renormalisation shifts at most six bits, and the
first step of a tile takes nine.

The tables are generated from the following formulas, with
``a = (0.01875 / 0.5) ^ (1 / 63)`` and ``P(s) = 0.5 * a^s``, in double
precision, rounding half away from zero.

- ``LPS_RANGE[s][q] = max(6, round(P(s) * (288 + 64 * q)))`` for ``s`` 0 to 63
  and ``q`` 0 to 3.
- ``LPS_NEXT[s] = min(62, max(0, round(ln(2 * (a * P(s) + 1 - a)) / ln(a))))``.

The model (``python3 model/tables.py``) writes both tables into the package
``arith_tables`` in ``rtl/arith_tables.sv``, which is generated and committed
with its generator. ``LPS_RANGE_TABLE`` holds entry ``[S][Q]`` at bits
``8 * (4 * S + Q) +: 8`` and ``LPS_NEXT_TABLE`` entry ``S`` at bits
``6 * S +: 6``. The largest ``LPS_NEXT`` entry is 38, and state 63 is never
reached.

An encoder never sends 510 or 511 as the first nine payload bits. If they
arrive, the decoder still follows the steps above, and ``OFFSET`` keeps only
its low nine bits at each shift.

Contexts
--------

The context index is ``i = 4 * KIND + q``, where ``q`` is the first-level
quadrant of the set or coefficient.

.. list-table::
   :header-rows: 1

   * - KIND
     - Decision
   * - 0 to 4
     - significance of a set of size 2\ :sup:`KIND+1` (2 x 2 to 32 x 32)
   * - 5
     - significance of a single coefficient
   * - 6
     - sign of a coefficient that has just become significant (1 is negative)
   * - 7
     - refinement: bit ``p`` of a significant coefficient's magnitude

Decision order
--------------

A set of size ``2^k`` (``k`` 1 to 5) is an aligned square of coefficients. Its
index within its size is ``(y >> k) * (64 >> k) + (x >> k)``, from 0 to
``4^(6-k) - 1``. Its children are the four sets of size ``2^(k-1)`` in the
order north-west, north-east, south-west, south-east. Below size 2 x 2 the
children are single coefficients.

The decoder keeps a significance state bit for each of the 4,096 coefficients
and two lists of insignificant sets, *current* and *next*, each in five size
classes. At the start of a tile all state bits are clear, the current list
holds the four 32 x 32 sets 0, 1, 2, 3 in that order and the next list is
empty.

For each plane ``p`` from ``TOP`` down to ``STOP``:

#. Single-coefficient pass. The 1,024 groups of 2 x 2 coefficients are visited
   in raster order of groups (group ``g`` covers ``x = 2 * (g mod 32)`` and
   ``y = 2 * (g div 32)``). A group is skipped unless at least one of its four
   state bits is set. In a visited group the coefficients are taken in the
   order (x, y), (x+1, y), (x, y+1), (x+1, y+1):

   - state bit set: a refinement decision (KIND 7). A 1 sets bit ``p`` of the
     magnitude.
   - state bit clear: a significance decision (KIND 5). A 1 sets bit ``p`` of
     the magnitude and the state bit, and is followed by a sign decision
     (KIND 6). A sign of 1 sets the sign bit.

#. Set pass. The current list is read size class by size class, 2 x 2 first
   and 32 x 32 last, and in list order within a class. Each set is visited:

   - a significance decision (KIND ``k - 1``) for the set;
   - a 0 appends the set to the next list, in its own size class;
   - a 1 visits the four children in order, each completely before the next
     (depth first). A child set is visited in the same way. A child
     coefficient gets a significance decision (KIND 5) and, when it is 1, a
     sign decision, as in the single-coefficient pass.

#. The next list becomes the current list and the next list is emptied. The
   lists swap exactly once per plane.

The decoding of a tile ends after the set pass of plane ``STOP``. In a
stream from a conforming encoder a significant 2 x 2 set always has a
significant coefficient, so a group has been split exactly when one of its
state bits is set, and the state array alone tells the single-coefficient
pass which groups to visit.

A decision is never inferred: a set whose three earlier siblings were
insignificant still gets its own decision. Other streams (a short tile's zero
bits, for example) can decode a significant 2 x 2 set whose four
coefficients all decode as 0. That group then has no state bit, leaves the
lists and is never visited again, exactly as the rules above say.

Lists
-----

Each list lives in one ``sky130_sram_2kbyte_1rw1r_32x512_8``, used through
port 0 only. A word holds three 10-bit set indexes, the first in bits 9:0,
then 19:10 and 29:20. Bits 31:30 are zero. Each size class has its own
region.

.. list-table::
   :header-rows: 1

   * - Size
     - Entries
     - Words
     - Addresses
   * - 2 x 2
     - 1,024
     - 342
     - 0 to 341
   * - 4 x 4
     - 256
     - 86
     - 342 to 427
   * - 8 x 8
     - 64
     - 22
     - 428 to 449
   * - 16 x 16
     - 16
     - 6
     - 450 to 455
   * - 32 x 32
     - 4
     - 2
     - 456 to 457

A list can never overflow its region, since no set appears twice in one list.
The entry counts of each region are kept in registers, and a partly filled
last word of a region is written when the set pass ends.

Coefficient banks
-----------------

Quadrant ``q`` of the tile is stored in coefficient bank ``q``. Each bank has
two ``sky130_sram_2kbyte_1rw1r_32x512_8``, buffer A and buffer B, and the two
buffers of all four banks form buffer sets A and B. Tiles alternate between
the sets, starting with set A after a core reset.

While a tile is decoded, a coefficient is held in sign-magnitude form: bit 15
is the sign and bits 12:0 the magnitude. The word at address
``16 * (y mod 32) + (x mod 32) / 2`` holds the coefficient of even ``x`` in bits
15:0 and the one of odd ``x`` in bits 31:16.

Every decision that sets a bit sends a command to the banks: coefficient
position, plane, and whether it sets the sign or magnitude bit ``p``. A
decision that returns 0 sends none. Each bank applies the commands of its
quadrant by read-modify-write. A set only ever gains bits while it decodes, so
a bank ORs the bits of every command still in its pipeline into the data that
it reads, and the result is exact whatever the order of commands on one word.

Reconstruction
--------------

When the transform first reads a decoded coefficient of magnitude ``m`` and
sign ``s``, it converts it to a transform sample

- 0 when ``m`` is 0;
- otherwise ``v = m + h``, where ``h = 2^(STOP-1)`` for ``STOP`` above 0 and 0
  for ``STOP`` of 0, negated when ``s`` is 1.

Transform samples are two's complement with two fractional bits: the 16-bit
sample word holds ``4 * v``, saturated to -32,768 and 32,767.

Inverse transform
-----------------

Each level undoes the column (vertical) transform first and then the row
transform, from level 3 down to level 1. A one-dimensional inverse takes the
low band ``s[0..M-1]`` and the high band ``d[0..M-1]`` of a line of ``2M``
samples, with ``M`` = 8, 16 and 32 at levels 3, 2 and 1.

The steps below are taken in order. Each is applied to every ``n`` of the line
before the next one starts, so the neighbours that a step reads already hold
the previous step's result.

#. ``s[n] = SCALE(s[n], K)`` and ``d[n] = SCALE(d[n], KINV)``
#. ``s[n] = LIFT(s[n], d[n-1], d[n], DELTA)``
#. ``d[n] = LIFT(d[n], s[n], s[n+1], GAMMA)``
#. ``s[n] = LIFT(s[n], d[n-1], d[n], BETA)``
#. ``d[n] = LIFT(d[n], s[n], s[n+1], ALPHA)``
#. the line's samples are ``x[2n] = s[n]`` and ``x[2n+1] = d[n]``.

At the ends of a line, ``d[-1] = d[0]`` and ``s[M] = s[M-1]`` (whole-sample
symmetric extension). Inside a lane, samples are 18-bit two's complement with
the same two fractional bits:

- ``SCALE(a, C) = SAT18((a * C + 2048) >>> 12)``
- ``LIFT(x, a, b, C) = SAT18(x - (((a + b) * C + 2048) >>> 12))``

``>>>`` is an arithmetic shift (rounding toward minus infinity) and ``SAT18``
saturates to -131,072 and 131,071. Sums and products are exact. The 16-bit
sample words in the banks are sign-extended to 18 bits when read and saturated
to 16 bits when written, after every one-dimensional pass.

.. list-table:: Lifting constants
   :header-rows: 1

   * - Name
     - Value
     - Real value
   * - ``ALPHA``
     - -6497
     - -1.586134342 x 4096
   * - ``BETA``
     - -217
     - -0.052980118 x 4096
   * - ``GAMMA``
     - 3616
     - 0.882911076 x 4096
   * - ``DELTA``
     - 1817
     - 0.443506852 x 4096
   * - ``K``
     - 5039
     - 1.230174105 x 4096
   * - ``KINV``
     - 3330
     - 0.812893066 x 4096

The forward transform that the encoder in the model uses is the same lifting
in floating point, run backwards, with the low band scaled by ``1/K`` and the
high band by ``K``. Its coefficients are rounded to the nearest integer and
clipped to 8,191 in magnitude.

Pixels
------

A final sample word ``w`` gives the pixel
``min(4095, max(0, ((w + 2) >>> 2) + 2048))``. Pixels leave in raster order,
two per beat: the pixel of even ``x`` in bits 11:0, the next one in bits 27:16,
other bits zero. ``m_axis_tlast`` marks beat 2,047 of each tile.

Register ring
-------------

Frames, registers and the crossings between the clocks are specified in the
interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_core_reset``, ``u_ring_reset``
     - ``reset_sync``
     - asynchronous assertion, release after two edges; ``test_mode`` bypasses
   * - ``u_stream_in``
     - ``stream_in``
     - AXI4-Stream slave, four-word skid FIFO, header checks, payload bit window
   * - ``u_arith``
     - ``arith``
     - contexts, ``RANGE`` and ``OFFSET``, decision and renormalisation
   * - ``u_setpart``
     - ``setpart``
     - plane and pass sequencing, next-context selection, state array, list
       reader and writer, depth-first stack, coefficient commands
   * - ``u_lists``
     - ``lists``
     - the two list SRAMs and their port muxes
   * - ``u_bank0`` to ``u_bank3``
     - ``bank``
     - buffers A and B of one quadrant, read-modify-write with bypass, read
       registers at the macros
   * - ``u_lane0``, ``u_lane1``
     - ``lane``
     - one sample pair a cycle through the scalings and the four lifting steps
   * - ``u_lift_ctrl``
     - ``lift_ctrl``
     - buffer-set ownership, level and pass schedule, in-place addressing, lane
       to bank routing, clear after reset
   * - ``u_pixel_out``
     - ``pixel_out``
     - raster reader, pixel conversion, clear behind the reader, AXI4-Stream
       master
   * - ``u_ring``
     - ``ring``
     - ring node, register file, status counters, crossings to the core

The wrappers ``sram_512x32``, ``clock_gate`` and ``sync_2ff`` hold every SRAM,
clock gate and synchronizer.

Clocking and modes
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 13.333 ns
     - 40 ns
     - 0.40 ns
     - 0.04 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - 40 ns
     - 1.00 ns
     - 0.04 ns

The two clocks are asynchronous. Every path between them is bounded by
``set_max_delay`` of 13.3 ns and has no hold check, and only the crossings
listed in the ring section exist.

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(both high). ``test_mode`` bypasses both reset synchronizers. Scan chains 0
to 6 hold the ``clk`` flops and chain 7 the ``ring_clk`` flops.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``,
with ``scan_en`` on their test enable. The gated groups are the context
flops, the rows of the state array, each lane, the SRAM read registers and
the pixel output register.

Both clock trees are built so that the slew at every pin of the tree (buffers,
gates and clock pins of registers and SRAMs) stays under 0.9 ns at the slow
corner. The production revision lowers the transition limit to 1.0 ns and may
not change the tree, so the base tree must already meet it with margin. The
slew at every tree pin is measured on the routed base design before its
database is frozen.

RTL freeze
----------

The RTL was frozen at commit ``c93f4e5``, the last change to ``rtl/`` before
the outline was fixed from its synthesized area. Any later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit message, and the floorplan's outline does not follow it.

For release 1.2 the freeze was lifted for one change, with global routing's
congestion report as its reason:

::

  [INFO GRT-9010] 8575 gcell edges exceed the adjusted capacity by 16210 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (621.0, 1476.6) (648.6, 1504.2) um: 146% of what detailed routing can fill; 9.1% of the die is above 100%.

The overflow lies beside the state array, whose 4,096 flops feed one
32-to-1 row read, so that the array and the group finder share 4,222 nets
in one place. The change tried was one array, row read and clock gating per
quadrant, with only the selected half rows going to the finder. Its trial
RTL passed the decoder unit bench, but none of its layouts did better at
global routing, and the equivalence checker gave no answer on it, so it was
not taken: the RTL stays as frozen at ``c93f4e5``, and the freeze stands
there. Release 1.2 changes only the layout, by holding each SRAM's
read-capture registers at its read-data pins (the Hawaiite-DEC floorplan,
State array and SRAM registers; run data-flow).

Release 1.5 adds a third revision, the metal revision, without lifting the
freeze: ``rtl/`` stays as frozen, and the change that adds the ``REVISION``
register (the Hawaiite-DEC interface, Registers) is a patch,
``eco/revision.patch``, which make applies to a copy of the sources. The
metal revision's layout is the production revision's with only spare cells
and metal changed, and its netlist is proven equivalent to the patched RTL.

.. include:: spec_decoder.rst

.. include:: spec_transform.rst

.. include:: spec_ring.rst
