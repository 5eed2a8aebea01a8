Revision register on spare cells
================================

This run makes release 1.5's metal revision: ring register 0x09
``REVISION``, whose bits 3:0 read ``STEPPING`` (1 on this revision), built
on the production revision of the final layout G (commit ``2c3d031``,
spares-G) with spare cells and metal alone (``make metal-synth
metal-change``, ``flow/metal_change.tcl``, ``eco/revision_change.tcl``).
The RTL change (``eco/revision.patch``) and the test change
(``eco/revision_bench.patch``) are applied to copies; ``rtl/``, ``tb/`` and
``tests/`` stay as they are.

Four plans were built, A to D. Each stage run was ``make metal-change`` or
the same stage by hand on a copy of the production database, with eight
threads for the stage's own runs through make and four by hand.

Read path
---------

The ring node reads its register file straight from the address byte at
the pin, ``in_data[5:0]``, and loads the whole word into ``read_value`` on
the edge that samples byte 1. Bits 3:0 of the read mux end in a
``nand4_1`` (bit 0, ``_399_``), an ``o2111ai_1`` (bit 1, ``_407_``) and two
``nand3_1`` (bits 2 and 3, ``_413_`` and ``_419_``), between x 243 and
320 um, y 1,012 to 1,017 um, and each drives the ``a22o_1`` that loads its
``read_value`` flop. At 0x09 every term of the read mux is inactive and
bits 3:0 read 0, so a gate that passes ``STEPPING`` at 0x09 and the old
value elsewhere adds the register exactly; the equivalence check then
compares the layout with the patched RTL's netlist.

The spare clusters nearest the read path are 25 (small, centre 415, 1,004,
106 um) and 24 (small, 142, 1,003, 189 um); the next are 26 (small, 654,
1,001, 348 um) and 30 (full, 788, 1,000, 483 um). A small cluster holds one
cell of each kind at drive 1.

A: clusters 24 and 25, the two within reach
-------------------------------------------

The decode of 0x09 from the read mux's own address terms (a ``nand2``, an
``o21ai`` with one input tied low as a NAND, and a ``nor2``) and bits 0 and
1 in cluster 25, bits 2 and 3 in cluster 24. A bit is a ``mux2`` (decode
as select, the read mux's bit and the tie) or an ``a22oi`` and an
inverter. The stage ran clean: 57 operations on 15 cells, 21 nets changed,
no router or antenna violation. It fails the metal revision's reach rule
(the Hawaiite-DEC floorplan, Spare cells), since clusters 24 and 25 are the
only whole clusters of the channel's west arm::

  spares used by .../change.tcl: 11 of 549, in clusters 24, 25; free: 538
  cells over the plan's 200 um from every complete cluster of free spares: 1601
  distance to the nearest complete cluster: median 92.6 um, worst 643.1 um (limit 400) at rebuffer4234 (sky130_fd_sc_hd__inv_1) centred at (14.03, 1013.20), nearest cluster 16
  FAIL: 840 cells over 400 um from every complete cluster, the worst rebuffer4234 at (14.03, 1013.20), 643.1 um
  SPARE COVER FAIL: 1 fault, 46 of 48 clusters complete

This is the run on which the rule was seen to fail. Taken alone, emptying
cluster 24 leaves 445.1 um, cluster 25 294.5 um and cluster 26 231.7 um.
A was not signed off.

B: clusters 25 and 26, bits in both
-----------------------------------

As A with cluster 26 in place of 24. The HI pin of cluster 26's tie had no
access point (``DRT-0073``): three met1 wires of the stream input's logic
(``u_stream_in._0314_``, ``_0317_``, ``_0318_``) lie over it, and the
change file routes those nets again (``reroute``, added to the stage for
this). The stage then ran clean (60 operations, 24 nets, 27 s with the
flow's last steps) and the reach check passed at 365.6 um. Sign-off failed
on the transition limit: the small gates that drive bits 2 and 3 of the
read mux cannot drive the 510 to 570 um of wire to cluster 26 and back::

  fail slew/func/ss_100C_1v60: 40 pins over; worst spare_26_mux_0/A0 3.301 ns (at most 1), u_ring.u_node._413_/Y 3.301 ns (at most 1)
  fail capacitance/func/ss_100C_1v60: 5 pins over; worst u_ring.u_node._413_/Y 143.8 fF (at most 63.18), u_ring.u_node._419_/Y 133 fF (at most 63.18)
  fail slew/func/tt_025C_1v80: 13 pins over; worst spare_26_mux_0/S 1.491 ns (at most 1), spare_26_aoi_0/A1 1.491 ns (at most 1)

The same run failed gatesim and rtl, and its bench passed, because the
sign-off command took the frozen RTL and the locked testbench from
``design.json`` at the project's root and not the copies that the
configuration named. The configuration's ``design`` line stood below its
``[vars]`` header, where it is a variable and not the key, so the command
fell back to the root's description. This was first read as a fault of the
command, and the metal revision was signed off from a copy of the project
for release 1.5. Run design-key found the cause; the metal revision is
since signed off from the project's root with its own design description
(``designs/hawaiite_dec_metal.json``), and its lock check compares.

C: all four bits in cluster 25, the decode in cluster 26
--------------------------------------------------------

The cause of B is distance from weak gates, so C keeps every wire of the
read mux to cluster 25 and moves only the decode away. The decode stands
in cluster 26 on the address bits' own buffered nets, which run past it
from the ring pins (``net4222`` and the others, driven by ``inv_6``,
``buf_4`` and ``buf_6`` cells), and cluster 26's ``buf_4`` drives the
inverted decode back. On one polarity of the decode the four bits fit the
seven logic cells of cluster 25: an ``a22oi`` and an inverter, an ``xor2``
and a ``nor2``, a ``mux2``, and an ``o21ai`` and a ``nand2``. Cluster 26's
inverter, wired to ``net299``, shorted its input to its output on met1 in
two runs, the second with ``net299`` routed again whole; an ``xor2`` with
one input on the high tie took its place, with the three stream-input nets
routed again, and the stage ran clean (91 operations on 20 cells, 31 nets).
Sign-off (26 min 51 s, from the project copy) passed 28 checks, the bench,
gatesim, rtl, equivalence, frozen, DRC and LVS among them, and failed the
transition limit and the record, which had no rows yet::

  fail slew/func/ss_100C_1v60: 15 pins over; worst u_ring.u_node._402_/B1 1.756 ns (at most 1), spare_25_aoi_0/Y 1.756 ns (at most 1)
  fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_ring.u_node._407_/Y 43.15 fF (at most 40.29), u_ring.u_node._413_/Y 65.3 fF (at most 63.18)
  fail slew/func/tt_025C_1v80: 2 pins over; worst u_ring.u_node._402_/B1 1.045 ns (at most 1), spare_25_aoi_0/Y 1.045 ns (at most 1)

Even at 106 um the read mux's last gates read 1.25 to 1.52 ns on their 150
to 255 um of routed wire, and the small ``a22oi``, ``o21ai`` and ``xor2``
1.13 to 1.76 ns on theirs; the ``mux2_1``, whose output is buffered, drove
237 um at 0.81 ns. Routing the changed nets on met3 and met4 alone (by hand,
not taken) made most of them longer.

D: each bit where a buffer drives its term
------------------------------------------

The cause of C is that the last gates of the read mux, and the small
spares' inverting gates, cannot drive 100 um and more within 1.0 ns. D
therefore takes each bit's signal where a buffer or an inverter of the
production layout drives it, and ends every spare path that runs back to
the read mux in a cell that can drive it:

- The terms of bits 1 to 3 are formed beside cluster 25 by ``a221oi_1``
  gates (``_179_``, ``_183_``, ``_189_``) and reach the read mux through
  repair buffers (``load_slew5336``, ``load_slew4546``, ``load_slew4547``).
  Bit 1's gate goes between its term and the term's buffer (17.6 and
  10.1 um); bits 2 and 3 take the buffers' outputs (27.4 and 21.3 um) and
  drive the read mux themselves, through the ``mux2_1`` and the cluster's
  ``buf_4``.
- Bit 0's term comes from an inverter beside the read mux
  (``rebuffer2423``), which drives the 132.7 um to cluster 25; the ``o21ai``
  and the inverter there drive the 153.3 um back.
- The decode uses the buffered ``!in_data[2]`` (``net6192``, a ``buf_8``)
  in place of the ring node's own ``in_data[2]``, whose ``inv_2`` the extra
  wire took to 0.97 ns in a first build of D.
- Each bit is a term & (decode_n | T) or its equal: ``o21ai`` and
  inverter (bit 0), ``xor2`` and ``nor2`` (bit 1), ``mux2`` (bit 2),
  ``a22oi``, ``nand2`` and ``buf_4`` (bit 3). In every bit the pin T on the
  low tie net sets the bit to 1.

The stage ran clean: 97 operations on 22 cells, 33 nets changed, met1 to
met4 of those nets only, no router or antenna violation, 9.4 s from reading
the database to writing it and 31 s with the flow's last steps. By an
OpenROAD extraction of the routed wires at the slow corner (the same one
that screened C, which read 1.729 ns where sign-off read 1.756 ns), the
worst pin of the changed nets is 0.872 ns, on ``in_data[5]`` (``net406``,
0.816 ns in the production revision).

.. list-table:: Spares used by the metal revision
   :header-rows: 1

   * - Spare
     - Cluster
     - Function
     - Wire of its output
   * - ``spare_26_aoi_0`` (``a22oi_1``)
     - 26
     - !(in_data[4] | in_data[5])
     - 11.2 um
   * - ``spare_26_mux_0`` (``mux2_1``)
     - 26
     - !in_data[1] & !in_data[2]
     - 10.4 um
   * - ``spare_26_xor_0`` (``xor2_1``)
     - 26
     - in_data[3] from ``net299`` and the high tie
     - 14.6 um
   * - ``spare_26_nand2_0`` (``nand2_1``)
     - 26
     - !(in_data[0] & in_data[3])
     - 5.7 um
   * - ``spare_26_oai_0`` (``o21ai_1``)
     - 26
     - !(b & c) of the two terms above
     - 9.4 um
   * - ``spare_26_nor2_0`` (``nor2_1``)
     - 26
     - decode of 0x09
     - 9.4 um
   * - ``spare_26_inv_0`` (``inv_1``)
     - 26
     - decode_n
     - 15.3 um
   * - ``spare_26_buf_0`` (``buf_4``)
     - 26
     - decode_n to cluster 25
     - 329.9 um
   * - ``spare_26_tie_0`` (``conb_1``)
     - 26
     - high tie for the XOR
     - 19.0 um
   * - ``spare_25_oai_0`` (``o21ai_1``)
     - 25
     - bit 0; STEPPING pin A2
     - 9.5 um
   * - ``spare_25_inv_0`` (``inv_1``)
     - 25
     - bit 0, back to ``_399_``
     - 153.3 um
   * - ``spare_25_nor2_0`` (``nor2_1``)
     - 25
     - bit 1; STEPPING pin B
     - 7.6 um
   * - ``spare_25_xor_0`` (``xor2_1``)
     - 25
     - bit 1, to ``load_slew5336``
     - 10.1 um
   * - ``spare_25_mux_0`` (``mux2_1``)
     - 25
     - bit 2, to ``_413_``; STEPPING pin A0
     - 197.8 um
   * - ``spare_25_aoi_0`` (``a22oi_1``)
     - 25
     - bit 3; STEPPING pin B2
     - 11.7 um
   * - ``spare_25_nand2_0`` (``nand2_1``)
     - 25
     - bit 3, inverted
     - 5.1 um
   * - ``spare_25_buf_0`` (``buf_4``)
     - 25
     - bit 3, to ``_419_``
     - 175.5 um
   * - ``spare_25_tie_0`` (``conb_1``)
     - 25
     - high tie for the STEPPING pins of bits 1 to 3
     - 13.8 um

The nets that gained a pin keep their wires and add a branch: the address
nets ``net4222``, ``net297``, ``net6192``, ``net299``, ``net478`` and
``net406`` (663 to 1,193 um each, whole), ``net2415``, ``net4538``,
``net4539`` and ``_179_``. The nets that lost one are routed again: the two
clusters' low nets (18.8 and 14.8 um) and the three stream-input nets over
cluster 26's tie (15.9, 10.0 and 53.8 um). Every other net, the clock
trees too, is held as it was.

Checks on D
-----------

``make check-metal``: timing and clock-tree slew as production (setup
+0.42 ns and hold +0.03 ns by the router's timer, tree pin 0.543 ns),
hold buffers 0.48%, the edge strip 0 nets, the eight scan chains as
production, and the spare check::

  cluster 25 uses spare_25_aoi_0, spare_25_buf_0, spare_25_inv_0, spare_25_mux_0, spare_25_nand2_0, spare_25_nor2_0, spare_25_oai_0, spare_25_tie_0, spare_25_xor_0; no free aoi, buf, inv, mux, nand2, nor2, oai, xor
  spares used by eco/revision_change.tcl: 18 of 549, in clusters 25, 26; free: 531
  cells over the plan's 200 um from every complete cluster of free spares: 959
  distance to the nearest complete cluster: median 92.3 um, worst 365.6 um (limit 400) at wire7564 (sky130_fd_sc_hd__buf_1) centred at (466.21, 1040.40), nearest cluster 24
  SPARE COVER PASS: 0 faults, 46 of 48 clusters complete

The 959 cells over 200 um lie in the channel between the two clusters
(x 304 to 630 um, y 967 to 1,040 um), each within 154 um of a used spare.
On the layout of plan B the spare check was also seen to fail when run
without the change file (30 faults: every rewired spare), with a change
file that names a spare it leaves tied, with an unreadable line, and with a
rewired spare left out of the file.

``make views-metal``: the abstract's 112 pins, each with its use and
shapes, and its size equal production's; the same comparison failed on a
copy with one pin moved by 0.14 um and on one with a pin removed.

``make metal-bench``: the patched testbench's ring run passes on the
patched RTL in the four-state simulator, and fails on the frozen RTL at
the first read of ``REVISION``::

  ERROR: .../tb/hawaiite_dec_tb.sv:206: 8668.370 ns: REVISION of the metal revision: register 09 reads 00000000, expected 00000001

(with, before it at the same time, the frame check's ``read of register 09
at hop 0: byte 5 returned 00, expected 01``), then at every later read of
0x09, 12 errors in all, and ``BENCH FAIL``.

Sign-off of D (``make signoff-metal``, 24 min 44 s, from the project copy):
29 checks passed, among them bench (the patched bench with the workload
goals, 99.64 decisions in 100 cycles), gatesim, coverage (98.9% of lines,
97.7% of branches), mutants, rtl, equiv, frozen (no exception), crossings,
electrical (no pin over 1.0 ns), slack at every corner, power, ir, routing,
antenna, DRC and LVS; lock, rebuilt, levels and faults were N/A, and only
record failed, having no rows of ``hawaiite_dec-metal`` yet. D is taken; the
record run and the release run are in run release-1.5.

.. list-table:: The four plans
   :header-rows: 1

   * - Plan
     - Clusters
     - Stage
     - Ended at
   * - A
     - 24, 25
     - clean, 21 nets
     - reach rule: 643.1 um, 840 cells over 400 um
   * - B
     - 25, 26
     - clean after routing three nets over a tie pin again, 24 nets
     - sign-off electrical: 3.301 ns, 40 pins over 1.0 ns
   * - C
     - 25, 26
     - clean after an XOR stood in for a shut-in inverter, 31 nets
     - sign-off electrical: 1.756 ns, 15 pins over 1.0 ns
   * - D
     - 25, 26
     - clean, 33 nets, 9.4 s
     - sign-off: all checks pass but the record
