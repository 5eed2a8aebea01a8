Register ring unit
------------------

``u_ring`` holds the ring node, its registers and the core status counters.
The node, ``CTRL``, ``SCRATCH`` and the ring's copies of ``STATUS`` to
``TILES`` run on ``ring_clk``. The counters and the two configuration outputs
run on ``clk``. Two toggle handshakes connect the halves, one carrying the
configuration to the core and one carrying a status snapshot back, and each
half sends the other an out-of-reset level.

.. list-table:: Modules
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_node``
     - ``ring_node``
     - ``ring_clk``
     - frame parsing, hop count, read replacement, write strobe
   * - ``u_regs``
     - ``ring_regs``
     - ``ring_clk``
     - ``CTRL``, ``SCRATCH`` and the read mux; ``REVISION`` in the metal
       revision (interface specification, Registers)
   * - ``u_link``
     - ``ring_link``
     - ``ring_clk``
     - configuration source, status destination and status copies
   * - ``u_core_link``
     - ``ring_core_link``
     - ``clk``
     - configuration destination, status source and holding register
   * - ``u_counters``
     - ``ring_counters``
     - ``clk``
     - event registers, counters and the status snapshot

Ports
~~~~~

``ring_rst_n`` and ``rst_n`` are the outputs of ``u_ring_reset`` and
``u_core_reset``. Both are asserted asynchronously and released on their own
clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock and synchronized ring reset
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and synchronized core reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - frame bytes from the chip pins
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - forwarded bytes, straight from flops
   * - ``ev_decision``
     - in
     - 1
     - ``clk``
     - one cycle per decision
   * - ``ev_err_header``, ``ev_err_short``, ``ev_err_long``
     - in
     - 1
     - ``clk``
     - one cycle per tile fault
   * - ``ev_tile_decoded``, ``ev_tile_output``
     - in
     - 1
     - ``clk``
     - one cycle per tile decoded and per tile output
   * - ``xform_done``, ``xform_cycles``
     - in
     - 1, 12
     - ``clk``
     - end of an inverse transform and its duration
   * - ``st_ready``, ``st_decoding``, ``st_transforming``, ``st_output``
     - in
     - 1
     - ``clk``
     - levels for ``STATUS`` bits 1 to 4
   * - ``cfg_enable``
     - out
     - 1
     - ``clk``
     - ``CTRL.ENABLE`` as last received, 1 after a core reset
   * - ``cfg_valid``
     - out
     - 1
     - ``clk``
     - a configuration has arrived since the core reset

Every ``clk`` input is registered once inside the unit before it is counted,
so events may come from anywhere in the core. Counting therefore lags the
event by one cycle, which changes no register value.

Ring node
~~~~~~~~~

The node forwards each byte through exactly one register. The input pins
feed the hop logic, the data multiplexer and the read multiplexer directly,
and the output pins come straight from flops, so both port budgets of 16 ns
are met without further registers. ``ring_out_data`` is 0 while
``ring_out_valid`` is low, except in the cycle in which the ring reset is
asserted.

Only the arming flag, the write strobe and ``ring_out_valid`` are cleared
asynchronously by the ring reset. The frame state and the forwarded byte
change only on clock edges and are cleared by the idle cycle that arms the
node again. A reset asserted close to an edge can therefore drop the valid of
a forwarded byte but never change its bits, so the next node sees a frame cut
on a byte boundary, which is short and never executes. The byte count of a
frame saturates at seven.

- Byte 0 is sampled on some edge of ``ring_clk``. The node forwards it with
  ``DONE`` set when ``HOP`` was 0, with ``HOP - 1`` when ``HOP`` was above 0,
  and unchanged when ``DONE`` was already set.
- The node that takes a read loads the addressed register into a 32-bit
  read register on the edge that samples byte 1. Bytes 2 to 5 are replaced
  from it, most significant byte first, as far as the frame reaches. Longer
  frames keep bytes 6 onwards.
- The node that takes a write collects the last four bytes. On the edge that
  samples the idle cycle it checks that the frame had exactly six bytes and
  raises a write strobe, and the register takes the value on the next edge. A
  read frame sent after one idle cycle therefore sees the new value.
- A frame of any other length is forwarded with byte 0 changed as usual and
  writes nothing.

A write to ``CTRL`` also marks the configuration for sending to the core.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` to ``TILES`` are read from the ring's status copy. Every field
comes from one snapshot, taken in one ``clk`` cycle. The counters follow the
interface specification, with these details:

- ``DECODE_CYCLES`` is 1 after the first decision that follows a core reset,
  and ``c - f + 1`` after a decision in cycle ``c`` when the first one came in
  cycle ``f``. Both counters wrap at 2\ :sup:`32`.
- ``XFORM_MAX`` takes ``xform_cycles`` when ``xform_done`` is high and the
  value is larger than the one held.
- The status flags are registered twice so that they line up with the
  counters in the snapshot.
- ``CORE_RESET`` reads 1 from the ring reset, or from the point where the
  ring sees the core in reset, until the first snapshot taken after that reset
  has arrived. Until then bits 4:1 of ``STATUS`` read 0 and the other
  registers keep the last snapshot, which is all zero after a ring reset.

Clock crossings
~~~~~~~~~~~~~~~

Each handshake has a source that owns a request toggle and a holding
register, and a destination that owns an acknowledge toggle. The source
loads the holding register only when its request equals the synchronized
acknowledge, and toggles the request one cycle later. The destination takes
the held data when the synchronized request differs from its acknowledge,
and copies the request into the acknowledge in the same cycle. The held data
is therefore still for at least 80 ns before the ring takes a status word
and at least 66 ns before the core takes the configuration, while each path
is bounded to 13.3 ns.

- Configuration runs from ``u_link`` to ``u_core_link``. ``u_link`` sends it
  after its own reset, after every ``CTRL`` write and each time the core
  leaves reset. ``cfg_valid`` rises with the first arrival.
- Status runs from ``u_core_link`` to ``u_link`` without a break. The
  holding register is reloaded with a new snapshot as soon as the ring has
  acknowledged the previous one.
- Each side parks its own toggle at 0 while the level from the other side is
  low, and does not load or take data then. A transfer that is in flight when
  either side enters reset is therefore dropped, and it starts again when both
  levels are high.
- The two holding registers have no reset. A reset on the source side cannot
  change a word that the other side is sampling, and a reset on the
  destination side only restarts the handshake.
- ``cfg_enable`` keeps its value through a ring reset. The ring sends its
  reset value (``ENABLE`` = 1) afterwards like any write.

.. list-table:: Crossings
   :header-rows: 1

   * - Source register
     - Destination
     - Direction
     - Scheme
   * - ``u_core_link.core_up``
     - ``u_link.u_core_up_sync``
     - ``clk`` to ``ring_clk``
     - synchroniser
   * - ``u_link.ring_up``
     - ``u_core_link.u_ring_up_sync``
     - ``ring_clk`` to ``clk``
     - synchroniser
   * - ``u_link.cfg_req``
     - ``u_core_link.u_cfg_req_sync``
     - ``ring_clk`` to ``clk``
     - synchroniser
   * - ``u_core_link.cfg_ack``
     - ``u_link.u_cfg_ack_sync``
     - ``clk`` to ``ring_clk``
     - synchroniser
   * - ``u_core_link.status_req``
     - ``u_link.u_status_req_sync``
     - ``clk`` to ``ring_clk``
     - synchroniser
   * - ``u_link.status_ack``
     - ``u_core_link.u_status_ack_sync``
     - ``ring_clk`` to ``clk``
     - synchroniser
   * - ``u_link.cfg_hold``
     - ``u_core_link.cfg_enable``, enabled from ``u_cfg_req_sync`` and
       ``u_ring_up_sync``
     - ``ring_clk`` to ``clk``
     - qualified
   * - ``u_core_link.status_hold[135:0]``
     - ``u_link.status_copy[135:0]``, enabled from ``u_status_req_sync`` and
       ``u_core_up_sync``
     - ``clk`` to ``ring_clk``
     - qualified

Every path between ``clk`` and ``ring_clk`` has ``set_max_delay`` 13.3 ns and
no hold check. For a synchroniser this bounds the delay to its first stage.
For held data it keeps the data ahead of its request, which toggles one
source cycle after the data is loaded and is taken two destination edges
after it arrives. No other signal of the unit crosses between the clocks.
Both halves contain assertions that the held data has not changed in the
cycles before it is taken.

Resets
~~~~~~

Both clocks must run while either reset is asserted. ``ring_clk`` may stop
while both resets are high, and the configuration and the status snapshots
then wait until it runs again.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 200 ns (five ``ring_clk`` periods)
     - The ring must see ``core_up`` low through its synchroniser (up to three
       ``ring_clk`` edges with one of metastability), park ``cfg_req`` and
       ``status_ack`` on the next edge, and have them reach the core before the
       core's synchronizers leave reset. That takes at most 187 ns, and
       200 ns leaves one ring period of margin.
   * - ``ring_rst_n``
     - 80 ns (two ``ring_clk`` periods)
     - The reset synchronizer keeps ``ring_up`` low for two more edges after
       release, so the core always sees it and parks ``cfg_ack`` and
       ``status_req`` within 53 ns. The length is set by the reset tree, not by
       the handshakes.

.. list-table:: Effect of one reset on the other domain
   :header-rows: 1

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - Counters restart at zero. ``cfg_valid`` is low from the assertion until
       the configuration arrives, and ``cfg_enable`` reads 1 meanwhile.
     - The node forwards and executes frames throughout. ``CTRL`` and
       ``SCRATCH`` keep their values. ``STATUS`` to ``TILES`` keep the last
       snapshot, and ``CORE_RESET`` reads 1 from edge 4 after the assertion
       until the first snapshot after the release arrives. As for the
       releases, edge 1 is the first ``ring_clk`` edge that the fall of
       ``rst_n`` precedes by at least the bound on its path into the ring's
       synchronizer (13.3 ns). A read whose byte 1 arrives on edge 4 returns
       ``CORE_RESET`` 1.
   * - ``ring_rst_n`` alone
     - Decoding, counting and ``cfg_valid`` go on. ``cfg_enable`` keeps its
       value until the ring's reset configuration (``ENABLE`` = 1) arrives.
     - ``CTRL`` returns to 1 and ``SCRATCH`` to 0. The copies read 0 with
       ``CORE_RESET`` 1 until the core's next snapshot arrives.

After the later of the two resets rises, the configuration reaches the core
and the first snapshot reaches the ring within 400 ns (ten ``ring_clk``
periods), counting one cycle of metastability in each synchronizer and the
13.3 ns bound on each crossing path. The 512-cycle bank clear that follows a
core reset takes longer, so the configuration does not delay the first tile
when ``ring_rst_n`` rises no later than about 6.4 us after ``rst_n``.

Earliest frame after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge 1 is the first ``ring_clk`` edge that ``ring_rst_n`` precedes by at least
13.3 ns, the bound on its release path. ``u_ring_reset`` releases the node
after edge 2, and edge 3 is the first one on which the node samples the pins.

- ``ring_in_valid`` must be low on edge 3. The node then waits no longer, and
  byte 0 of the first frame may be sampled on edge 4.
- A frame with a byte on edge 3 or earlier is lost. The node treats it as
  traffic that began before its reset, so it neither parses nor forwards
  any of it and waits for the idle cycle after it. No reply comes back.
- A master that cannot place the release of ``ring_rst_n`` against its clock
  should start on edge 5.

When the whole chain is reset together, every node sees its input low on its
own edge 3, so the same rule holds for every target. A ring reset of one node
in mid-frame cuts the frame at that node. The nodes after it receive a short
frame, which they forward with byte 0 counted as usual and never execute. The
reset node discards the rest of the frame and starts with the next one.

Status refresh latency
~~~~~~~~~~~~~~~~~~~~~~

A read returns every core event that happened at least 440 ns before byte 1
of the read reaches the node, with ``clk`` at 13.333 ns and ``ring_clk`` at
40 ns. The output of a tile happens on the ``clk`` edge that accepts its last
beat. The bound is nine ``clk`` and eight ``ring_clk`` periods.

- The input register takes one ``clk`` period.
- The snapshot that just misses the event is followed by the next one after
  one handshake round trip, at most five ``clk`` and four ``ring_clk`` periods
  with a cycle of metastability on each side.
- That snapshot reaches the copy at most one ``clk`` and four ``ring_clk``
  periods after it is taken.
- The two crossing paths add up to two more ``clk`` periods at their 13.3 ns
  bound.

Unit verification
~~~~~~~~~~~~~~~~~

The unit testbench (``tb/unit/ring_tb.sv``, run by ``make unit``) builds a
chain of four ``ring`` units, each behind its own pair of
``reset_sync`` instances, and drives the chain from a ring master at one end.
``clk`` runs at 13.333 ns (``+period_ns``) and ``ring_clk`` at 40 ns with a
phase set per run (``+ring_phase``). The testbench compares every register
read with a model of the counters that sees the same synchronized core reset.
The minimum reset lengths above are the ones used throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``registers``
     - every register on every node at reset and after random traffic, writes
       to read-only and unmapped addresses, ``CTRL`` and ``SCRATCH``,
       saturation of the three error counts, wrap of both tile counts,
       ``DECODE_CYCLES`` from two decisions 41 cycles apart, and the refresh
       latency against its bound
   * - ``frames``
     - ``HOP`` 0 to 3, ``HOP`` 4, 45 and 86 past the chain (returned with
       ``DONE`` clear and ``HOP`` less four), frames with ``DONE`` set, reads
       and writes of 1 to 12 bytes, a frame split by an idle cycle, a read one
       idle cycle after a write, and ``CTRL`` reaching one core only
   * - ``edges``
     - frames to each node at edge 4 and at edge 3 after a chain reset, the
       earliest read of each single node after its own reset, a reset of node
       1 in mid-frame with a write frame placed where a node that did not wait
       would wake up (five positions), and a core reset of each node with a
       read in its first ring cycle
   * - ``core_reset``
     - ``rst_n`` of node 2 asserted at 64 points, a ninth of a ring cycle
       apart, across a configuration transfer of each toggle direction, and at
       120 points across a running status transfer, each followed by a read in
       the first ring cycle after the release and a check of the node
   * - ``ring_reset``
     - the same points for ``ring_rst_n`` of node 2, each followed by a read
       at the earliest legal edge
   * - ``both_resets``
     - the same points with both resets asserted together, followed by a
       ``STATUS`` read at the earliest legal edge, which must find
       ``CORE_RESET`` set and no snapshot yet

The three sweeps also run at a second ``ring_clk`` phase. A throw-away probe
of the handshake state at each assertion showed that the points cover every
cycle of both configuration directions and of both status toggle parities.
Every run passes.

.. list-table:: Figures from the unit testbench
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - status refresh latency
     - 270 ns
     - 440 ns
   * - configuration arrival after a reset
     - 272 ns
     - 400 ns

The simulator has no metastability, and ``clk`` is close to a third of
``ring_clk``, so the phases between the clocks take only the values that the
offsets and the ``ring_clk`` phase give. The assertions on held data, and
faults placed in a copy of the RTL (the node parsing before an idle cycle,
a write of a long frame, a holding register cleared by the core reset, no
resend after a core reset, the core taking configuration while the ring is
in reset, a wrong ``DECODE_CYCLES``), were each caught by at least one run.
