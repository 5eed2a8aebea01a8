Hawaiite-DEC interface
======================

This is what a user of the block sees at its ports and registers. The
decoding itself is defined in the Hawaiite-DEC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - compressed tile words
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last word of a tile
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - two pixels a beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - beat 2,047 of a tile
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame byte present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - forwarded byte present
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``ring_clk``
     - chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``ring_clk``
     - tied low in the RTL, connected when the chains are stitched

``scan_en`` and ``test_mode`` are held low in functional operation.

Streams
-------

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk``
where ``tvalid`` and ``tready`` are both high. ``s_axis_tready`` is low while
``rst_n`` is low, during the clear that follows each core reset, and until the
configuration has reached the core after it.

Tiles are decoded in arrival order and their pixels leave in the same order.
Each good tile gives exactly 2,048 output beats.

.. list-table:: Tile faults
   :header-rows: 1

   * - Case
     - Outcome
   * - header not good (``SYNC``, ``TOP`` above 12, ``STOP`` above ``TOP``)
     - the header and every word up to and including the next ``s_axis_tlast``
       are dropped, no pixels are produced and the header error count rises
   * - ``s_axis_tlast`` on the header or on payload word ``i < LENGTH``
       (``LENGTH`` above 0)
     - the tile ends there, the missing bits read as zero, the tile is decoded
       and output, and the short-tile count rises
   * - no ``s_axis_tlast`` on payload word ``LENGTH``, or on the header when
       ``LENGTH`` is 0
     - the following words up to and including the next ``s_axis_tlast`` are
       dropped, the tile is decoded and output, and the long-tile count rises
   * - ``s_axis_tlast`` on a good header with ``LENGTH`` 0
     - a normal tile whose payload is all zero bits

A reset of the core drops every tile in the block, whole or partly received,
decoded or output. ``rst_n`` must also reset the ingest block and the
frame-buffer writer, so that the first word that ``s_axis`` offers after the
reset is a header and the writer expects a tile from its first beat.

Register ring
-------------

The ring runs on ``ring_clk``. The four decoders of the chip form a chain: each
node forwards every byte that it receives on ``ring_in`` to ``ring_out`` one
``ring_clk`` edge later, changing it as below.

A frame is a burst of six bytes on consecutive cycles with ``ring_in_valid``
high, followed by at least one cycle with ``ring_in_valid`` low.
``ring_in_data`` is ignored while ``ring_in_valid`` is low.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - ``DONE``: a node has executed the frame
   * - 0
     - 6:0
     - ``HOP``: nodes still to pass before the target
   * - 1
     - 7
     - ``WRITE``: 1 writes, 0 reads
   * - 1
     - 6
     - ignored
   * - 1
     - 5:0
     - ``ADDR``: register address
   * - 2 to 5
     -
     - ``DATA``, most significant byte first

A node forwards byte 0 unchanged when ``DONE`` is set. Otherwise, when ``HOP``
is not 0, it forwards ``HOP - 1``, and when ``HOP`` is 0 it takes the frame and
forwards byte 0 with ``DONE`` set. The node that takes a read replaces bytes 2
to 5 with the register's value, read when byte 1 arrives. The node that takes a
write forwards the frame unchanged and writes the register after the idle cycle
that ends the frame, only when the frame had exactly six bytes. A frame of any
other length is forwarded with byte 0 changed as usual and never writes. A
read frame of the wrong length has its data bytes replaced as far as it
reaches.

After ``ring_rst_n`` the node neither forwards nor parses until it has seen
``ring_in_valid`` low for one cycle.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x48444543
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``: new tiles may start; other bits read 0
   * - 0x02
     - ``STATUS``
     - RO
     -
     - bit 0 ``CORE_RESET``, bit 1 ``READY`` (the bank clear after the core
       reset has ended and the configuration has arrived), bit 2
       ``DECODING`` (a tile is being decoded, from its start to its last
       decision), bit 3 ``TRANSFORMING`` (an inverse transform runs), bit 4
       ``OUTPUT`` (a tile is being read out, until its last beat is
       accepted); other bits read 0
   * - 0x03
     - ``ERRORS``
     - RO
     - 0
     - bits 7:0 header errors, 15:8 short tiles, 23:16 long tiles, each
       saturating at 255; other bits read 0
   * - 0x04
     - ``DECISIONS``
     - RO
     - 0
     - decisions since the core reset, modulo 2^32
   * - 0x05
     - ``DECODE_CYCLES``
     - RO
     - 0
     - ``clk`` cycles from the first decision after the core reset to the
       latest one, both included
   * - 0x06
     - ``XFORM_MAX``
     - RO
     - 0
     - largest inverse-transform time of a tile, in ``clk`` cycles
   * - 0x07
     - ``TILES``
     - RO
     - 0
     - bits 15:0 tiles decoded, 31:16 tiles output, each modulo 2^16
   * - 0x08
     - ``SCRATCH``
     - RW
     - 0
     - held in the ring domain only
   * - 0x09
     - ``REVISION``
     - RO
     - see below
     - bits 3:0 ``STEPPING``: the metal stepping of the block; other bits
       read 0
   * - other
     -
     - RO
     - 0
     -

Writes to read-only registers are ignored. ``STATUS`` to ``TILES`` are copies
of core counters, all six taken in the same ``clk`` cycle and refreshed
continuously. Each read returns a value from one whole snapshot that is a few
``ring_clk`` cycles old, but two reads can come from different snapshots.
While the core is held in reset ``ERRORS`` to ``TILES`` keep their last
values, ``CORE_RESET`` reads 1 and bits 4:1 of ``STATUS`` read 0. Core
counters restart at zero after each core reset.

``ENABLE`` is sampled when a tile starts: clearing it lets the tile being
decoded finish and holds the next one in the input. A write of ``CTRL``
reaches the core within 400 ns of the idle cycle that ends its frame.

``REVISION`` tells firmware which metal stepping of the block it runs on. Its
value is fixed by each revision's layout and kept through both resets:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``REVISION``
     - Note
   * - engineering sample (base layout)
     - 0x00000000
     - 0x09 is unused there and reads 0, as any unused address does
   * - production
     - 0x00000000
     - as the engineering sample
   * - metal revision
     - 0x00000001
     - ``STEPPING`` 1

Each ``STEPPING`` bit is set by a tie connection in the layout: a pin of the
bit's gate joins the high or the low output of a spare cluster's tie cell.
A later metal stepping can therefore give ``STEPPING`` any value from 0 to
15 by moving those connections on the metal layers alone, with no change of
the base layers. Writes to ``REVISION`` are ignored.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
clock domain. Both clocks must run while either reset is low. ``ring_clk``
may stop while both resets are high. The configuration (and with it
``s_axis_tready`` after a core reset) and the status copies then wait until
it runs again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect on the other domain
   * - ``rst_n``
     - 200 ns
     - The ring goes on forwarding and executing frames. ``CTRL`` and
       ``SCRATCH`` keep their values, ``STATUS`` to ``TILES`` keep the last
       core values and ``CORE_RESET`` reads 1 until the core has sent new ones.
   * - ``ring_rst_n``
     - 80 ns
     - The core goes on decoding with the configuration it has. ``CTRL``
       returns to its reset value, which then reaches the core like a write.

After a core reset the configuration reaches the core within 400 ns, well
inside the 512-cycle clear of the coefficient banks. ``s_axis_tready`` rises
exactly on the 515th rising edge of ``clk`` after ``rst_n`` rises: two edges
release the synchronizer, 512 cycles clear the banks and one registers the
ready. Edge 1 is the first edge that ``rst_n`` precedes by at least 1 ns; a
release closer to an edge than that can give edge 515 or 516. This assumes the configuration has arrived by then, which it always
has when ``ring_rst_n`` has been high for at least 400 ns before that edge.

After ``ring_rst_n`` rises, edge 1 is the first ``ring_clk`` edge at least
13.3 ns later. ``ring_in_valid`` must be low on edge 3, and byte 0 of the
first frame may arrive on edge 4. A frame with a byte on edge 3 or earlier is
neither parsed nor forwarded. When a node is reset in mid-frame, the nodes
after it receive a short frame and never execute it.
