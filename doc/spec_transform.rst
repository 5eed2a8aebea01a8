Back end
--------

The back end holds the four coefficient banks, the two lifting lanes, the
transform control and the pixel output. It takes the decoder's coefficient
commands, rebuilds each tile with the inverse transform in place in the banks,
and streams the pixels out in raster order. Everything runs on ``clk``.

Each bank ``q`` holds quadrant ``q`` of a tile in two ``sram_512x32``
instances, buffer A (``u_sram_a``) and buffer B (``u_sram_b``). The A buffers of
the four banks form buffer set A, and the B buffers set B. Tiles alternate
between the sets, starting with set A after every core reset, so one set can be
decoded while the other is transformed or read out. Every input of a macro is
driven straight from a register in its bank, and the wrapper registers the read
data at the macro, so a read issued to a bank in cycle ``c`` has its data in
cycle ``c + 3``.

Buffer sets
~~~~~~~~~~~

``lift_ctrl`` keeps a state for each set and three pointers (decode, transform
and output), each starting at set A after a core reset and toggling when its
stage finishes a tile. Tiles are therefore transformed and output in decode
order.

.. list-table:: Buffer-set states
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - ``FREE``
     - core reset, or the cycle after ``out_read_done``
     - ``dec_start`` while the decode pointer is on the set
   * - ``DECODING``
     - ``dec_start``
     - ``dec_done``, which also stores ``dec_stop`` for the set and moves the
       decode pointer
   * - ``DECODED``
     - ``dec_done``
     - transform start: the transform pointer is on the set, its drain count
       is 0 and no transform is running
   * - ``TRANSFORMING``
     - transform start
     - the last lane write of the tile, which moves the transform pointer
   * - ``OUTPUT``
     - end of the transform
     - ``out_read_done``, which moves the output pointer

``set_free`` is high while the clear after reset has ended and the set under
the decode pointer is ``FREE``. A tile may start only while it is high.

After ``dec_done`` the set is held for a drain count of three cycles before its
transform can start. A command issued in the same cycle as ``dec_done`` (cycle
``d``) is written by the macro at the end of cycle ``d + 4``, and a transform
read issued in cycle ``c`` is sampled at the end of cycle ``c + 1``, so the
first read must come no earlier than ``d + 4``. A drain count of two gives
exactly that, and we keep one cycle of margin.

Clear after reset
~~~~~~~~~~~~~~~~~

After every core reset ``lift_ctrl`` writes zero to all 512 words of all eight
bank macros together through port 0, one address a cycle (``clear_en``,
``clear_addr``). ``clear_done`` rises in the cycle after the request for
address 511 and stays high until the next reset. No tile can start before,
since ``set_free`` is low. A reset can leave either set holding part of a tile,
and the macros power up with random contents, so this clear is what makes the
first two tiles start from zeros.

During readout every word is cleared behind the pixel reader: a pixel read on
port 1 in cycle ``c`` is followed by a write of zero to the same word on port 0
in cycle ``c + 1``. A set is free when its last word has been read and cleared.

Coefficient commands
~~~~~~~~~~~~~~~~~~~~

A command is accepted by the bank whose quadrant ``2 * y[5] + x[5]`` it
addresses, at word ``16 * y[4:0] + x[4:1]`` of the buffer given by ``dec_set``
(the decode pointer). The bit set is bit ``16 * x[0] + 15`` for a sign and
``16 * x[0] + cmd_plane`` for a magnitude bit. Each bank applies its commands
by read-modify-write, reading on port 1 and writing on port 0.

.. list-table:: Cycle model of a command on the bus in cycle t
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - ``t``
     - 0
     - command on the bus, quadrant, word and bit decoded
   * - ``t + 1``
     - 1
     - port 1 registers hold the read, sampled by the macro at the end of the
       cycle
   * - ``t + 2``
     - 2
     - the macro reads, and the wrapper registers the data at the end of the
       cycle. The word address is compared with stages 3, 4 and 5.
   * - ``t + 3``
     - 3
     - the new word is formed from the read data, the command's bit and the
       words of stages 4 to 6 with the same set and address
   * - ``t + 4``
     - 4
     - port 0 registers hold the write, sampled by the macro at the end of the
       cycle
   * - ``t + 5``
     - 5
     - the macro writes the word, and the bank keeps a copy
   * - ``t + 6``
     - 6
     - the bank keeps a copy

A read sampled at the end of cycle ``t + 1`` sees every write sampled up to the
end of cycle ``t``, that is every command issued up to ``t - 4``. The commands
of cycles ``t - 1``, ``t - 2`` and ``t - 3`` are in stages 4, 5 and 6 when the
command of cycle ``t`` is in stage 3. The write of the stage-6 command is
sampled on the same edge as the read, and the macro returns undefined data for
a port 1 read of the word that port 0 writes on that edge. The new word is
therefore

``read data (unless stage 6 matches) | bit | stage-4 word (if it matches) | stage-5 word (if it matches) | stage-6 word (if it matches)``

A word only gains bits while a tile decodes, so every stored word is a subset
of the true word, and the OR of all matching words is exact whatever the order
of the commands. The stage-6 word holds everything that the lost read would
have returned. Matches are computed in stage 2 and registered, so stage 3 has
only the OR before the port 0 registers.

Reconstruction
~~~~~~~~~~~~~~

The first pass that reads a coefficient word converts both halves to sample
words at the lane input (``in_raw``). Because no bit below ``STOP`` is ever set
in a decoded magnitude, ``m + h`` equals ``m | h``, and ``4 * v`` is at most
32,764, so the 16-bit saturation of the reconstruction never acts and the lane
does not implement it. The raw words are all words of pass 0, the high-band
words of pass 2 and the low-band words of pass 2 in word columns 8 to 15, the
high-band words of pass 4 on lane 0 and every word of pass 4 on lane 1.

Transform schedule
~~~~~~~~~~~~~~~~~~

The transform runs six passes, each on whole words, and each pass ends before
the next begins. A lane reads one word a cycle, always the low-band word and
then the high-band word of a pair of words, and processes one sample pair a
cycle. The two words give pair A from bits 15:0 of both words and pair B from
bits 31:16.

- In a column pass a word pair holds the same line position of two adjacent
  columns, so A and B belong to two lines, and the lane alternates two line
  states. The low-band word slot receives the even output rows of both columns
  (``{s_B, s_A}``) and the high-band slot the odd rows (``{d_B, d_A}``).
- In a row pass A and B are consecutive pairs of one row. The low-band slot
  receives ``x = 4j, 4j + 1`` (``{d_A, s_A}``) and the high-band slot
  ``x = 4j + 2, 4j + 3`` (``{d_B, s_B}``).

.. list-table:: Passes
   :header-rows: 1

   * - Pass
     - Level and direction
     - Lanes and banks
     - Words per lane
     - Cycles
   * - 0
     - 3, columns
     - lane 0 on bank 0
     - 128
     - 154
   * - 1
     - 3, rows
     - lane 0 on bank 0
     - 128
     - 154
   * - 2
     - 2, columns
     - lane 0 on bank 0
     - 512
     - 538
   * - 3
     - 2, rows
     - lane 0 on bank 0
     - 512
     - 538
   * - 4
     - 1, columns
     - lane 0 on banks 0 and 2, lane 1 on banks 1 and 3
     - 1,024
     - 1,050
   * - 5
     - 1, rows
     - lane 0 on banks 0 and 1 (even rows), lane 1 on banks 2 and 3 (odd rows)
     - 1,024
     - 1,050

A pass takes its word count plus 26 cycles: the read of a word is issued in
cycle ``c``, its data enters the lane input register in cycle ``c + 4``, and
the output word leaves the lane and is issued to the bank as a write in cycle
``c + 26``. The next pass issues its first read in the cycle after the last
write, which the macro samples one edge after that write. The transform time
(``xform_cycles``) counts the cycles from the first read of pass 0 to the last
write of pass 5, both included. It is 3,484 cycles for every tile, against the
specification's limit of 4,095.

.. list-table:: Bank ports per cycle inside a pass
   :header-rows: 1

   * - Pass
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - 0 to 3
     - a lane 0 read on port 1 every cycle, and a lane 0 write on port 0 every
       cycle, 26 cycles behind
     - idle
     - idle
     - idle
   * - 4
     - lane 0 low-band words: a read every other cycle, a write every other
       cycle
     - lane 1 low-band words, as bank 0
     - lane 0 high-band words, as bank 0
     - lane 1 high-band words, as bank 0
   * - 5
     - lane 0 low-band words, as in pass 4
     - lane 0 high-band words
     - lane 1 low-band words
     - lane 1 high-band words

No port receives two requests in one cycle. During a transform the decoder may
use the other set of every bank, and the pixel reader may read the other set,
each through its own buffer.

Addresses
~~~~~~~~~

Because every output word goes back to the address read for its slot, each
pass permutes rows (column passes) or words (row passes) by a rotation of the
index bits. We write ``rotr_k`` for a rotation right by one place of a
``k``-bit index. A column pass moves band row ``b`` of its region to output row
``rotl_k(b)``, so the word of output row ``r`` stays where band row
``rotr_k(r)`` was. A row pass does the same with word indexes.

The table gives the bank 0 address ``16 * r + w`` of spatial row ``y`` and word
``u`` (``x = 2u, 2u + 1``) after each pass. Words outside the region named keep
their previous address.

.. list-table:: Address of a spatial word after each pass
   :header-rows: 1

   * - After
     - Region
     - Row ``r``, word ``w``
   * - decoding
     - every bank
     - ``r = y mod 32``, ``w = u mod 16``
   * - pass 0
     - ``y < 16, u < 8``
     - ``r = rotr_4(y)``, ``w = u``
   * - pass 1
     - ``y < 16, u < 8``
     - ``r = rotr_4(y)``, ``w = rotr_3(u)``
   * - pass 2
     - bank 0
     - the pass 1 address of row ``rotr_5(y)``, word ``u``
   * - pass 3
     - bank 0
     - ``P(y, u)``: the pass 1 address of row ``rotr_5(y)``, word
       ``rotr_4(u)``
   * - pass 4
     - tile (``y`` 0 to 63, ``u`` 0 to 31)
     - bank ``2 * y[0] + u[4]``, at ``P(y[5:1], u[3:0])`` in bank 0 and at
       ``r = y[5:1]``, ``w = u[3:0]`` elsewhere
   * - pass 5
     - tile
     - bank ``2 * y[0] + u[0]``, at ``P(y[5:1], u[4:1])`` in bank 0 and at
       ``r = y[5:1]``, ``w = u[4:1]`` elsewhere

Written out in bits, ``P(t, s)`` for a 5-bit row ``t`` and a 4-bit word ``s``
is ``r = {0, t[1], t[4:2]}``, ``w = {0, s[1], s[3:2]}`` when ``t[0]`` and
``s[0]`` are both 0, and ``r = {t[0], t[4:1]}``, ``w = {s[0], s[3:1]}``
otherwise. The pixel reader uses the pass 5 line.

The read order of each pass is set by a word index ``i`` whose bit 0 selects
the high-band word. A line opens with pair index 0 (``in_first``) and closes
with the last pair index (``in_last``). Passes 0 to 3 use bank 0 only.

.. list-table:: Read sequence
   :header-rows: 1

   * - Pass
     - Index fields
     - Low-band word
     - High-band word
   * - 0
     - column word ``u = i[6:4]``, pair ``n = i[3:1]``
     - ``r = n``, ``w = u``
     - ``r = 8 + n``, ``w = u``
   * - 1
     - bank row ``b = i[6:3]``, pair ``j = i[2:1]``
     - ``r = b``, ``w = j``
     - ``r = b``, ``w = 4 + j``
   * - 2
     - bank word ``p = i[8:5]``, pair ``n = i[4:1]``
     - ``r = rotr_4(n)`` for ``p < 8`` and ``r = n`` otherwise, ``w = p``
     - ``r = 16 + n``, ``w = rotl_3(p)`` for ``p < 8`` and ``w = p`` otherwise
   * - 3
     - spatial row ``y = i[8:4]``, pair ``j = i[3:1]``
     - ``r = rotr_4(y[4:1])``, ``w = rotr_3(j)`` for even ``y``, and ``r = 16 +
       y[4:1]``, ``w = j`` for odd ``y``
     - ``r = rotr_5(y)``, ``w = 8 + j``
   * - 4
     - column word ``u = i[9:6]``, pair ``n = i[5:1]``
     - bank 0 at ``P(n, u)`` for lane 0, bank 1 at ``r = n``, ``w = u`` for
       lane 1
     - bank 2 for lane 0, bank 3 for lane 1, at ``r = n``, ``w = u``
   * - 5
     - row ``t = i[9:5]`` (spatial row ``2t`` on lane 0, ``2t + 1`` on lane
       1), pair ``j = i[4:1]``
     - bank 0 at ``P(t, j)`` for lane 0, bank 2 at ``r = t``, ``w = j`` for
       lane 1
     - bank 1 for lane 0, bank 3 for lane 1, at ``r = t``, ``w = j``

The write of each word goes to the address that it was read from.
``lift_ctrl`` regenerates it from a write index that counts the lane's output
words, so no address is carried through the lane.

Lane
~~~~

A lane is a fixed-latency pipeline that advances every cycle while it holds a
word. Lines stream back to back with no bubble inside a line. The lookbehind
``d[n-1]`` comes from history registers at the stage that needs it, and the
lookahead ``s[n+1]`` from two delay stages that hold an element until its
successor has its new ``s``. In a column pass the neighbours of an element are
two places away in the stream, in a row pass one place; the line ends
(``in_first``, ``in_last``) select the element itself instead. Both modes have
the same latency.

.. list-table:: Lane stages
   :header-rows: 1

   * - Stage
     - Content
   * - input
     - word and its tags, from the bank read register
   * - 1
     - reconstruction of raw words, pair A on the high-band word, pair B one
       cycle later
   * - 2, 3
     - ``SCALE`` by ``K`` and ``KINV``: partial sums, then the final sum
   * - 4 to 6
     - step ``DELTA``: ``d[n-1] + d[n]``, partial sums, final sum with ``SAT18``
   * - 7, 8
     - delay for the lookahead
   * - 9 to 11
     - step ``GAMMA``, as above with ``s[n] + s[n+1]``
   * - 12 to 14
     - step ``BETA``
   * - 15, 16
     - delay for the lookahead
   * - 17 to 19
     - step ``ALPHA``
   * - output
     - 16-bit saturation and word assembly; low-band word in the cycle after
       pair B, high-band word one cycle later

The constant products are sums of shifted copies of the 19-bit operand sum,
split between two stages so that a stage holds at most one three-operand add.
The final stage of a step computes ``x - ((p1 + p2 + 2048) >>> 12)`` as
``({x, 0x7FF} - p1 - p2) >>> 12``, which is exact and needs no separate
rounding add.

.. list-table:: Constant decompositions
   :header-rows: 1

   * - Constant
     - Partial sum 1
     - Partial sum 2
   * - ``K`` (5,039)
     - ``4096 + 1024 - 64``
     - ``-16 - 1``, plus the rounding 2,048
   * - ``KINV`` (3,330)
     - ``4096 - 1024 + 256``
     - ``2``, plus the rounding 2,048
   * - ``DELTA`` (1,817)
     - ``2048 - 256 + 32``
     - ``-8 + 1``
   * - ``GAMMA`` (3,616)
     - ``4096 - 512 + 32``
     - none
   * - ``BETA`` (-217)
     - ``-256 + 32 + 8``
     - ``-1``
   * - ``ALPHA`` (-6,497)
     - ``-(4096 + 2048 + 256)``
     - ``-(64 + 32 + 1)``

``SCALE`` cannot leave 18 bits (``32,768 * 5,039 / 4,096`` is below 40,312), so
it has no saturation.

Pixel output
~~~~~~~~~~~~

``pixel_out`` reads a set in raster order, one word a beat (32 words a row),
from bank ``2 * y[0] + u[0]`` at the pass 5 address. It issues a read only while
fewer than eight beats are outstanding (read and not yet accepted on
``m_axis``). A read decided in cycle ``k`` leaves registered in cycle ``k + 1``,
its data is registered at the block input in cycle ``k + 5``, converted into
an eight-entry skid buffer, and reaches the output registers in cycle
``k + 7``. Eight credits therefore keep one beat a cycle while ``m_axis_tready``
is high and never overflow the buffer while it is low.

``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` come straight from
registers. ``m_axis_tlast`` is set on beat 2,047 of each tile.
``out_read_done`` is high in the cycle after the last read request of a tile,
so the clear of the last word is written before a new tile can read it.
``ev_tile_output`` is high in the cycle after the last beat of a tile is
accepted. ``st_output`` is high from the cycle after ``out_start`` until the
cycle after the last beat of the tile is accepted.

Clock gating
~~~~~~~~~~~~

Each lane is gated as a whole, enabled while a word is at its input or
anywhere in its pipeline. The bank read registers are gated inside
``sram_512x32``. The pixel output data and ``m_axis_tlast`` registers are gated
by the load of a new beat. Every gate takes ``scan_en`` as its test enable.

Ports
~~~~~

.. list-table:: Back-end ports to the rest of the block
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Unit
     - Function
   * - ``dec_start``
     - in
     - 1
     - ``lift_ctrl``
     - decoding of a tile into the set under the decode pointer begins
   * - ``dec_done``, ``dec_stop``
     - in
     - 1, 4
     - ``lift_ctrl``
     - the tile's last command has been issued, with its ``STOP``
   * - ``cmd_valid``, ``cmd_x``, ``cmd_y``, ``cmd_plane``, ``cmd_sign``
     - in
     - 1, 6, 6, 4, 1
     - ``bank`` (all four)
     - coefficient command, at most one a cycle
   * - ``set_free``
     - out
     - 1
     - ``lift_ctrl``
     - the next set is cleared and free for decoding
   * - ``clear_done``
     - out
     - 1
     - ``lift_ctrl``
     - the clear after reset has ended
   * - ``m_axis_*``
     - out, in
     - 32, 1, 1, 1
     - ``pixel_out``
     - pixel stream
   * - ``ev_tile_output``
     - out
     - 1
     - ``pixel_out``
     - one cycle after the last beat of a tile
   * - ``xform_done``, ``xform_cycles``
     - out
     - 1, 12
     - ``lift_ctrl``
     - one cycle after the last lane write of a tile, with its transform time
   * - ``st_transforming``, ``st_output``
     - out
     - 1, 1
     - ``lift_ctrl``, ``pixel_out``
     - a tile is being transformed, or output
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - all
     - core clock, synchronized core reset, scan enable

.. list-table:: Ports between the back-end units
   :header-rows: 1

   * - Signal
     - From
     - To
     - Width
     - Function
   * - ``dec_set``
     - ``lift_ctrl``
     - ``bank``
     - 1
     - buffer set of the decode pointer
   * - ``clear_en``, ``clear_addr``
     - ``lift_ctrl``
     - ``bank``
     - 1, 9
     - clear after reset, both buffers
   * - ``xfm_set``
     - ``lift_ctrl``
     - ``bank``
     - 1
     - buffer set being transformed
   * - ``xfm_rd_en``, ``xfm_rd_addr``
     - ``lift_ctrl``
     - ``bank`` ``q``
     - 4 x (1, 9)
     - lane read request
   * - ``xfm_wr_en``, ``xfm_wr_addr``, ``xfm_wr_data``
     - ``lift_ctrl``
     - ``bank`` ``q``
     - 4 x (1, 9, 32)
     - lane write request
   * - ``xfm_rd_data``
     - ``bank`` ``q``
     - ``lift_ctrl``
     - 4 x 32
     - read data, three cycles after the request
   * - ``lane_column``, ``lane_stop``
     - ``lift_ctrl``
     - ``lane``
     - 1, 4
     - column pass, ``STOP`` of the tile
   * - ``in_valid``, ``in_high``, ``in_first``, ``in_last``, ``in_raw``,
       ``in_word``
     - ``lift_ctrl``
     - ``lane`` ``l``
     - 1, 1, 1, 1, 1, 32
     - word into the lane and its tags
   * - ``out_valid``, ``out_word``
     - ``lane`` ``l``
     - ``lift_ctrl``
     - 1, 32
     - word out of the lane, 22 cycles after its input register
   * - ``out_start``, ``out_set``
     - ``lift_ctrl``
     - ``pixel_out``
     - 1, 1
     - start reading a set
   * - ``out_read_done``
     - ``pixel_out``
     - ``lift_ctrl``
     - 1
     - every word of the set read and cleared
   * - ``pix_set``, ``pix_rd_en``, ``pix_rd_addr``
     - ``pixel_out``
     - ``bank``
     - 1, 4, 9
     - pixel read request, one bank at a time
   * - ``pix_rd_data``
     - ``bank`` ``q``
     - ``pixel_out``
     - 4 x 32
     - read data, three cycles after the request

The bank takes its quadrant as the parameter ``QUADRANT``.

Verification
~~~~~~~~~~~~

The unit testbench (``tb/unit/backend_tb.sv``, run by ``make unit``) connects
the four banks, two lanes, ``lift_ctrl`` and ``pixel_out``. It drives one
command per set bit of the reference model's decoded tiles, with
``dec_start`` and ``dec_done``, and checks every ``m_axis`` beat and
``m_axis_tlast`` against the case's expected output. It runs in the
four-state simulator, where every flop and SRAM word starts unknown and an
undefined SRAM read returns unknown, so such data reaching a beat fails the
check. ``tb/unit/backend_runs.py`` writes the commands and plusargs of each
run.
The command orders are the model's decision order (one decision a cycle), every
bit of a word back to back (``hazard``), the same from the last word down to
word 0 of bank 0 with ``dec_done`` on the last command (``reverse``), and a
random order with random idle cycles (``shuffle``). One run asserts the core
reset while tile 0 is being output and tile 1 decoded, and then expects all
tiles again from the first beat.

.. list-table:: Unit testbench runs
   :header-rows: 1

   * - Case
     - Tiles
     - Order
     - ``m_axis_tready``
     - Result
     - Transform cycles
   * - workload
     - 8
     - decision
     - always
     - pass
     - 3,484
   * - workload
     - 8
     - ``hazard``
     - 60% random
     - pass
     - 3,484
   * - hazard
     - 1
     - decision
     - always
     - pass
     - 3,484
   * - planes
     - 2
     - ``shuffle``
     - 30% random
     - pass
     - 3,484
   * - small
     - 1
     - ``hazard``
     - always
     - pass
     - 3,484
   * - small
     - 1
     - ``reverse``
     - always
     - pass
     - 3,484
   * - faults
     - 9
     - decision
     - 85% random
     - pass
     - 3,484
   * - workload, core reset in cycle 14,000
     - 8
     - decision
     - 80% random
     - pass
     - 3,484

Each of these changes was seen to fail runs: dropping the stage-4 bypass,
using the read data when stage 6 matches, dropping the line-end test of the
``GAMMA`` lookahead, twelve read credits, no clear after reset, no clear behind
the reader, and a drain count of one.

The testbench also holds every word that ``lift_ctrl`` sends to a lane to the
input rules of the lane (Lane, above): a low word is followed by its high
word, the pairs of a line come with no gap, the pair after a gap has
``in_first`` set, and ``lane_column`` moves only while neither lane holds a
word. The equivalence check of the lane's surviving mutant feeds the lane by
the same rules (``tb/lane_rules.sv``). In the workload run they held for
21,504 pairs and 47 moves of ``lane_column``. A ``lift_ctrl`` that dropped one
lane word in cycle 100 of the transform, and one that moved ``lane_column``
in cycle 200, each failed them.
