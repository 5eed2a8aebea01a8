Decoder front end
=================

The front end turns the compressed stream into coefficient commands. It is
built from four units: ``u_stream_in`` parses tiles and keeps a window of
payload bits, ``u_arith`` resolves one decision a cycle, ``u_setpart`` chooses
the context of every decision in the order of the specification and issues the
commands, and ``u_lists`` holds the two set lists. The state array, the group
search and the list reader and writer are sub-units of ``u_setpart``
(``state_array``, ``group_finder``, ``list_reader``, ``list_writer``).

Decision loop
-------------

A decision is resolved in the cycle in which it is presented, and the next
decision is already waiting in registers at the end of that cycle. The loop is
closed by computing, during the cycle, everything that the next decision needs
for both possible values of the decoded bit. The bit then only selects between
two ready results.

At the start of a cycle ``u_arith`` holds the current decision: ``RANGE``,
``OFFSET``, the context index, its state and ``MPS``, and the LPS ranges of
that state for all four quarters. ``u_setpart`` holds the position, level and
kind of the same decision. Two independent paths then run in parallel.

- Compare path. ``OFFSET + R_LPS + ~RANGE + 1`` is formed for each quarter and
  for both registered candidate rows, as a carry-save step and a prefix carry
  tree. Bit 9 of the sum chosen by ``RANGE[7:6]`` is the LPS flag, and its bits
  8:0 are the new ``OFFSET`` of an LPS before renormalisation. The decoded bit
  is ``MPS`` XOR the LPS flag.
- Candidate path. ``u_setpart`` forms the next decision for bit 0 and for
  bit 1 from its registers. Four context options cover both candidates, each
  taken from registered fields only, so ``u_arith`` reads the 32 contexts for
  all four options at the start of the cycle. Each candidate picks one read,
  replaces it by the update of the current decision when it names the current
  context, and looks up its LPS range row.

After the compare only multiplexers remain: the bit selects the next
registers of ``u_setpart`` and ``u_arith``, the new ``RANGE`` and ``OFFSET``
and the number of bits taken. Both candidate rows are registered and the
choice between them is registered with them, so the table lookup never lies
behind the compare.

Forwarding needs no compare result. When a candidate for bit ``b`` uses the
context of the current decision, that decision is an LPS exactly when ``b``
differs from ``MPS``, so the candidate takes ``LPS_NEXT[S]`` (with ``MPS``
inverted at state 0) for one bit and ``min(S + 1, 62)`` for the other.

.. list-table:: Context options
   :header-rows: 1

   * - Option
     - Context
     - Used by
   * - 0, local
     - next coefficient of the group (KIND 5 or 7), or next sibling set of the
       set pass (its KIND is registered with the decision)
     - bit 0, and bit 1 after a sign or refinement
   * - 1, group
     - first coefficient of the next flagged group
     - the last coefficient of a group, and a single-coefficient pass start
   * - 2, list head
     - significance of the next set in the current list
     - the end of a list entry, and a set pass start
   * - 3, open
     - first child of a set, or the sign of a coefficient
     - bit 1 after a significance decision

The kind of the next sibling in the set pass comes from a level search over
the current position. It is computed one decision ahead and registered with
the decision, so the local option never waits for that search.

Renormalisation takes ``n`` bits from the window: for an LPS ``n`` follows
from ``R_LPS`` alone (1 to 6), for an MPS from ``RANGE - R_LPS``, which never
falls below 112, so ``n`` is 0 to 2. The first nine bits of a tile are taken in
one step.

Context flops
-------------

The 32 contexts (6-bit state and ``MPS``) are flops, each context behind its
own clock gate. A gate opens when its context is the current one and a
decision fires, and all gates open at tile start to clear the states.

Stream input
------------

Words from ``s_axis`` are registered at the pins and pass through a four-word
FIFO. ``s_axis_tready`` is a flop. It is set while fewer than four words would
be held if a word were accepted in every ready cycle, so no path runs from
``s_axis_tvalid`` to it. It is low in reset and while ``core_ready`` is low.

The parser takes one word a cycle. A good header opens a tile, and its payload
words are appended to a 64-bit bit window while the window holds 32 bits or
fewer. After the last payload word the window is filled with zero words, so
reads past the payload see zeros. Faults follow the interface specification:

- a bad header and the words up to its ``s_axis_tlast`` are dropped;
- a short tile is closed at its ``s_axis_tlast`` and padded with zeros;
- the extra words of a long tile are dropped up to the next ``s_axis_tlast``;
- ``s_axis_tlast`` on a good header with ``LENGTH`` 0 is a normal tile. With
  ``LENGTH`` above 0 it is a short tile with no payload words.

When the decoder ends a tile, the window is cleared, the remaining words of
that tile are dropped as they arrive, and only then is the next header read.

The bits taken in a cycle are registered and shifted out of the window in the
next cycle, so the late take count reaches only flop inputs. ``win_bits`` are
the top 16 bits after that shift. ``win_valid`` is registered. It is set when at least 25 bits remain before
the take of the current cycle, which allows for the largest take of nine
bits.

Single-coefficient pass
-----------------------

The state array holds the 4,096 significance bits in 64 rows of 64 flops, one
clock gate per row. A bit is set one cycle after its significance decision.
A flag per group row (two coefficient rows) records that the row holds a set
bit, so the search never reads an empty row.

The group search works on one group row of 128 bits at a time:

#. The first flagged row at or after a base row is found every cycle and
   registered, one cycle before it is needed.
#. The row is loaded from the array through a 32-to-1 multiplexer.
#. The first group at or after a column with one of its four bits set is
   found, and its four bits are registered with its position.

A result waits until ``u_setpart`` takes it at the start of the group. The
search for the next group then starts at once and needs at most three cycles
(a column search that fails at the end of the row, a row load and a column
search), while a visited group takes at least four decisions. Within a pass
the search never stalls the decisions. The bits of the loaded row can be
stale only for the group being visited, which is never searched again.

Lists
-----

The list reader walks the size classes of the current list, 2 x 2 first, and
reads one word a cycle while it holds fewer than four words (three reads in
flight and a four-word FIFO). Data returns in the third cycle after a read is
issued, after the request register at the macro, the macro's input register
and the read register behind it. The set after the one in use is always decoded into a
head register, with its position, level and context. At tile start the four
32 x 32 sets are loaded into the FIFO directly, without a memory read.

The list writer keeps, per size class, the two entries of a partly filled
word, the word count and the number of entries in the last word. A third entry
writes the word. When a set pass ends, the partly filled words are written, one
a cycle, then the counts pass to the reader and the two memories swap roles.
The reader starts on the swap, so the list of the next set pass is read while
its single-coefficient pass runs.

Ports between the units
-----------------------

.. list-table:: ``u_stream_in`` to ``u_arith`` and ``u_setpart``
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``tile_valid``, ``tile_top``, ``tile_stop``
     - ``u_stream_in``
     - a parsed good header waits
   * - ``tile_take``
     - ``u_setpart``
     - one cycle, decoding of the waiting tile starts
   * - ``tile_end``
     - ``u_setpart``
     - one cycle, decoding is over, the window is cleared
   * - ``win_bits[15:0]``, ``win_valid``
     - ``u_stream_in``
     - next 16 payload bits, first in bit 15
   * - ``win_take[3:0]``
     - ``u_arith``
     - bits consumed in this cycle, 0 to 9

.. list-table:: ``u_setpart`` and ``u_arith``
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``arith_init``
     - ``u_setpart``
     - load ``RANGE`` 510 and ``OFFSET`` from the window, clear the contexts;
       done in the first cycle with ``win_valid``
   * - ``dec_valid``
     - ``u_setpart``
     - a decision waits in the current registers
   * - ``next_options[3:0][4:0]``
     - ``u_setpart``
     - the four context options of the next decision
   * - ``next_choice0[1:0]``, ``next_choice1[1:0]``
     - ``u_setpart``
     - option taken if the current decision gives 0 or 1; while no decision
       waits, choice 0 names the decision that starts
   * - ``dec_fire``
     - ``u_arith``
     - the current decision resolves (``dec_valid`` and ``win_valid``)
   * - ``dec_bit``
     - ``u_arith``
     - the decoded bit, valid with ``dec_fire``

Both units load their registers at the same edges: on ``dec_fire`` the
candidate of ``dec_bit``, and while ``dec_valid`` is low the candidate of
choice 0.

.. list-table:: ``u_setpart`` and ``u_lists``
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``current_sel``
     - ``u_setpart``
     - memory that holds the current list
   * - ``list_read_en``, ``list_read_addr[8:0]``
     - ``u_setpart``
     - read of the current list
   * - ``list_read_data[31:0]``
     - ``u_lists``
     - data three cycles after the read
   * - ``list_write_en``, ``list_write_addr[8:0]``, ``list_write_data[31:0]``
     - ``u_setpart``
     - write of the next list

``u_lists`` registers the requests at the macros and uses port 0 only. Reads
and writes always go to different memories.

Tile control
------------

A tile starts when ``tile_valid``, ``set_free`` and ``cfg_enable`` are high
together. ``dec_start`` follows one cycle later. ``set_free`` must be low again eight
cycles after ``dec_start``, since the smallest tile can end and the next one
start ten cycles after it. After
the set pass of plane ``STOP`` the decoder asserts ``tile_end`` and, one cycle
later, ``dec_done`` with ``dec_stop``. The last command leaves two cycles
before ``dec_done``. ``cmd_valid`` and its fields, ``ev_decision``,
``dec_start``, ``dec_done`` and ``st_decoding`` are flop outputs.

Throughput
----------

Inside a pass every cycle with ``win_valid`` resolves a decision. Cycles
without a decision come only from these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - end of a tile to the next header, initial ``OFFSET`` and group search
     - about 9
   * - end of a set pass to the first decision of the next plane (plane
       step and group search)
     - 5
   * - single-coefficient pass to set pass
     - 0 when the list head is ready
   * - set pass start when the single-coefficient pass was shorter than
       the list read (flush, swap, three-cycle read, head load)
     - up to 12

A workload tile of 8,000 decisions in seven planes therefore loses about 45
cycles, which gives 99.4 decisions in 100 cycles. The window holds at least 25
bits after each refill and a decision takes at most six, so the input never
stalls the decoder while the stream delivers a word every five cycles.

.. list-table:: Unit testbench results
   :header-rows: 1

   * - Case
     - Tiles
     - Decisions
     - Cycles, first to last decision
     - Decisions in 100 cycles
   * - ``workload``
     - 8
     - 71,003
     - 71,259
     - 99.64
   * - ``planes``
     - 2
     - 62,005
     - 62,133
     - 99.79
   * - ``hazard``
     - 1
     - 3,868
     - 3,878
     - 99.74
   * - ``faults``
     - 12
     - 11,975
     - 12,542
     - 95.48
   * - ``small``
     - 1
     - 245
     - 255
     - 96.08

The unit testbench (``tb/unit/decoder_tb.sv``, run by ``make unit``) drives
the four units with the words of a case,
frees a buffer set at every ``dec_done``, collects the commands into
sign-magnitude coefficients and compares every tile with the model's bank
words. It also compares each decision's context, bin, ``RANGE`` and
``OFFSET`` with the model's trace when run with ``+trace=1`` (``make unit-decoder
UNIT_DECODER_PLUSARGS=+trace=1``).
