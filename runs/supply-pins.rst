Supply pins at the die edge, by a metal-only stage
==================================================

Cause
-----

In release 1.0 the block's only supply pins were the eight shapes of its
core ring, with ``VSS`` inside ``VDD`` on both ring layers, and the abstract
obstructed every layer over the whole outline. The chip could reach the
ring of ``VDD`` only, and its tools would place no join from the abstract.
Sign-off's drop of 0.21% rested on 32 ideal feed points a net all round the
ring, which no pin of the abstract offered; fed at the ring's met5 sides
alone the block read 3.63% (``VDD``) and 3.49% (``VSS``), over the
specification's 3% per rail (run ir-met5). A trial that carried the met5
straps on to the die edge through the floorplan's grid (run edge-pins) was
rebuilt from the floorplan, its later stages came out differently and its
routing had two mcon markers, so it was not merged.

Change
------

The change is made the way a late change is made to a signed-off block: a
scripted stage on the routed database, after detailed routing and before the
final database and GDS are written. The grid of the floorplan stage is
unchanged.

- ``flow/supply_pins.tcl`` (run by ``make gds`` on ``5_route.odb``) writes
  the routed database as it stands to ``5_route.def``, then redraws each of
  the 181 met5 straps as one shape from the west to the east die edge (it
  ended on the outer edge of the ring, 1.34 um inside the die), and makes
  each strap end from the die edge to the core edge a pin of its net. The
  ring's shapes stop being pins. It writes ``6_1_fill.odb``, the database
  that the flow's fill step would write (the flow uses no fill), and the
  flow's last steps give the final database, its reports and the GDS.
- Signals use met1 to met4 only, and each strap already met its own net's
  met4 ring side through via4, so the stage adds no via and no shape below
  met5.
- ``make views`` and ``make views-eco`` cut the abstract's met5 obstruction
  open over each supply pin (``scripts/abstract_pins.py``); ``make signoff``
  now builds both revisions' views, and fails if a pin is not clear.
- The ``[power]`` sources of both sign-off configurations are one point on
  each strap end, 0.67 um inside the die edge, written by
  ``scripts/supply_sources.py`` from the base DEF: 180 on ``VDD`` and 182 on
  ``VSS``. The 32 ring points a net are gone, and no other point feeds the
  grid.
- The base configuration gains a ``[frozen]`` table with the routed DEF
  before the stage as its start.

Runs
----

The stage was written and tried on the routed database of release 1.0 (a
copy of that release run's build), then ``make gds`` and ``make eco`` ran it
in the working build, and ``signoff run --only`` judged ``frozen``, ``grid``
and ``ir``, then ``drc``, ``lvs``, ``routing``, ``antenna``, ``macros`` and
``placement``, on the base revision. The figures below come from the record
run on that build at commit ``8ebf44f``, ``make signoff
SIGNOFF_FLAGS=--record``, 28 min 2 s on eight layout threads:

- SIGNOFF PASS ``hawaiite_dec``: 31 passed; rebuilt, levels and record not
  applicable.
- SIGNOFF PASS ``hawaiite_dec-eco``: 31 passed; rebuilt, levels and record
  not applicable.
- Own checks: route check and production route check pass, floorplan check
  pass, both abstracts' supply pins clear, scan shift of all eight chains
  pass on both revisions, unknown-output check pass.

The record changed three figures in ``runs/signoff.csv``: setup slack
0.334111 to 0.318135 ns (base) and 0.328862 to 0.312889 ns (production),
and the base power 119.797 to 119.798 mW.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the stage
   * - supply pins
     - 8 ring shapes (4 a net), met4 and met5
     - 362 strap ends on met5, 13.34 x 1.60 um: 180 ``VDD``, 182 ``VSS``,
       at the west and east die edges
   * - pins that the chip can reach from the abstract
     - ``VDD`` only, across the 1.3 um between ring and die edge, under an
       obstruction
     - all 362, clear of obstruction from the die edge to the core edge
       and 1.6 um to each side
   * - drop analysis feed
     - 32 ideal points a net all round the ring
     - one point on each strap end (180 and 182)
   * - static drop, 5 mW per SRAM
     - 0.21% (``VDD``), 0.21% (``VSS``)
     - 0.138% (2.49 mV, ``VDD``), 0.140% (2.52 mV, ``VSS``)
   * - sign-off ``frozen`` against the routed layout before the stage
     - 
     - pass, 18 items; 0 cells added, removed, resized or moved;
       2 nets rerouted
   * - DRC, LVS
     - pass
     - pass
   * - setup / hold slack, base (sign-off)
     - +0.334 / +0.105 ns
     - +0.318 / +0.105 ns
   * - setup / hold slack, production (sign-off)
     - +0.329 / +0.085 ns
     - +0.313 / +0.085 ns
   * - production ECO (``make eco``)
     - 766 cells added (1.97% of 38,787), none resized or moved
     - the same 766 cells in the same places; its DEF differs from 1.0's
       only in the met5 straps and supply pins
   * - production ECO, sign-off ``frozen`` against the base and ``goals``
     - 735 added, 4 removed, 0 resized, 0 moved; 1.86%
     - 735 added, 4 removed, 0 resized, 0 moved; 1.86% (at most 3%)
   * - production transition, slow corner (sign-off ``electrical``, limit
       1.0 ns)
     - no pin over
     - no pin over; worst 0.977 ns at ``u_bank0.u_sram_a.u_macro/addr1[6]``
   * - production clock trees and base placement (sign-off ``frozen``)
     - unchanged
     - unchanged (ports, clock_tree, placement, logic, pins, pin_order,
       outline: 0 changes each)
   * - clock-tree slew, slow corner (``make check-route``, ``check-eco``)
     - 0.531 / 0.534 ns
     - 0.531 / 0.534 ns
   * - hold buffers (``make check-route``, ``check-eco``)
     - 0.19% / 0.19%
     - 0.19% / 0.19%
   * - Liberty views, both revisions, three corners
     - 
     - every figure within 2.6 ps (typical corner; 0.5 ps slow, 0.1 ps
       fast) of release 1.0's

Setup slack at the slow corner fell by 16 ps on the same path as in
release 1.0, from the SRAM ``u_bank1.u_sram_b`` (``dout1[5]``) to its
output register. One net of that path, ``net1206`` (driven by
``rebuffer1214``), runs on met4 for 952 um up the east margin at
x = 1,571.785 um, between the ring and the die edge. The strap ends now
cross it there, about 35 of them, and its capacitance rose from 406.2 to
418.3 fF; the path's arrival grew by 16.0 ps, every cell delay on it being
otherwise equal (sign-off's ``setup.rpt`` of both layouts, func mode,
ss_100C_1v60). Nets in the west and east margins are the only signal wires
under met5 that the stage adds.

The drop is lower than with the ring feed because each met5 strap is fed at
both its ends, about 786 um from the middle of the block, where the ring
feed reached the middle rows only through the ring and the straps.

Report lines
------------

The stage, in ``logs/sky130hd/hawaiite_dec/base/6_0_supply_pins.log``::

  SUPPLY PINS: VDD 90 straps, 180 pins at the die edge in place of 4 ring pins, first strap at y 2460.80 to 2462.40
  SUPPLY PINS: VSS 91 straps, 182 pins at the die edge in place of 4 ring pins, first strap at y 2474.40 to 2476.00
  SUPPLY PINS: 181 met5 straps redrawn from die edge to die edge, in place of ring edge to ring edge
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  SUPPLY PINS DONE

Sign-off's ``frozen`` check on the base revision, with
``start = 5_route.def`` and ``keep = ports, netlist, clock_tree, placement,
base_layers, pins, pin_order, outline`` and ``layers = li1, mcon, met1, via,
met2, via2, met3, via3, met4, via4``: each of the 18 items reads
``0 changes``, and the figures are::

  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

The check counts as changed the routing of two nets, which it does not
name. A ``diff`` of the two DEF files shows what they are: the final DEF
differs from the start only in the 181 met5 strap shapes of the special nets
``VDD`` and ``VSS`` and in those nets' pins (8 ring shapes out, 362 strap
ends in). The ``pins`` item counted no change though the supply pins
changed, so it compares the signal pins only. No wire or via from li1 to
via4 changed.

One strap end in the abstract (``views/hawaiite_dec.lef``), the pin at the
north-west corner and the met5 obstruction around it::

  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 2460.8 13.34 2462.4 ;
    END
  ...
  OBS
  ...
    LAYER met5 ;
  ...
     RECT  0 2450.4 1572.28 2459.2 ;
     RECT  13.34 2459.2 1558.94 2464 ;
     RECT  0 2464 1572.28 2472.8 ;

The obstruction leaves x 0 to 13.34 um open from 1.6 um below the pin to
1.6 um above it, and goes on over the strap from the core edge inwards. The
cut and its check, for each revision::

  cut: met5: 362 openings at the die edge, 363 obstruction rectangles
  VDD: 180 pins, 180 at the die edge (met5), 0 within spacing of an obstruction
  VSS: 182 pins, 182 at the die edge (met5), 0 within spacing of an obstruction
  ABSTRACT PINS PASS

The drop, from sign-off's ``ir`` check::

  drop/VDD: 0.13806 % (at most 3), 2.49 mV at u_bank0.rmw_data[54]$_DFF_P_ (891.71, 1028.16)
  drop/VSS: 0.13989 % (at most 3), 2.52 mV at clkbuf_9_21__f_clk (888.26, 1025.44)
  note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 182 points of power.sources

Feed at one edge
~~~~~~~~~~~~~~~~

A copy of the base configuration, not kept in the repository, that keeps
only the points at the west edge (90 ``VDD``, 91 ``VSS``) gave, with
``signoff run COPY --only ir`` on the same layout::

  drop/VDD: 0.40189 % (at most 3), 7.23 mV at u_bank1.u_sram_b.u_macro (1217.39, 1255.47)
  drop/VSS: 0.39822 % (at most 3), 7.17 mV at u_bank2.u_sram_b.u_macro (1217.39, 752.27)

So a chip that joins the west edge only still leaves the block well under
3%; the worst drop then lies at the SRAMs of the east column. The east edge
alone was not run; the grid is close to symmetric about the middle, but the
logic is not.

Own checks seen to fail
-----------------------

- ``scripts/abstract_pins.py check`` on the abstract as the tool writes it
  (``views/uncut/hawaiite_dec.lef``) fails: 180 and 182 pins within spacing
  of an obstruction. On a copy of the cut abstract with one obstruction
  rectangle moved 1.34 um over one pin (``RECT 12 2459.2 ...``) it fails
  with 1 pin.
- ``scripts/supply_sources.py`` on a DEF with no pin at the die edge (the
  routed DEF before the stage, whose pins are the ring) fails with ``net VDD
  has no pin at the die edge``.

Not checked
-----------

- The chip side is not built: no chip grid was joined to the pins, and no
  router of the chip was run against the abstract. The abstract's pins were
  read in the LEF, not tried.
- The sources are ideal points, one a pin. The drop on the chip's own grid
  and in its met5 joins is not included. Feeds at part of an edge, or at
  the east edge alone, were not run.
- Electromigration of the strap ends was not analysed. At the workload's
  119.8 mW, 66.6 mA at 1.80 V, a strap end carries 0.37 mA on average
  (``VDD``, 180 ends); met5's DC limit in the technology LEF is
  10.17 mA/um, 16.3 mA for the 1.6 um strap. The share of the busiest end
  was not measured.
- The signal pins keep the obstruction over them, as in release 1.0.
