Unknown outputs on every revision
=================================

The four-state reset check (``tb/reset_x_tb.sv``) ran on the RTL and on the
synthesized netlist of the default build only. ``make signoff`` called it
once, so two delivered revisions whose logic differs from that netlist had
never been started from unknown states:

- the 80 MHz grade, whose netlist is the frozen RTL synthesized again at
  12.5 ns (32,169 cells against production's 32,097);
- the metal revision, whose netlist is synthesized from the patched RTL with
  the ``REVISION`` register. The patched RTL ran in the four-state simulator
  only in the patched testbench's ring run (``make metal-bench``).

Fix
---

The ``xsim`` target now takes its RTL and netlist from ``XSIM_SOURCES`` and
``XSIM_NETLIST`` and the core period from the build's design description,
which it passes to the testbench as ``+period_ns``. The testbench prints the
period it ran at. Two targets use it:

- ``make xsim-80`` runs the target in the grade's build folder
  (``build/flow-80``), on the RTL and the grade's netlist at 12.5 ns.
  ``make check-80`` runs it too.
- ``make xsim-metal`` runs it on the copy of the patched RTL and on the
  netlist that ``make metal-synth`` writes from it, at 13.333 ns.

``make signoff`` depends on ``xsim-metal`` and ``check-80`` and runs
``xsim`` as before. No RTL, constraint or layout script changed.

Runs
----

On commit ``c47a9f8``, each target from an empty build folder (the
synthesis runs included)::

  build/flow/checks/xsim/netlist.log:core: clk period 13.333 ns, 3999 cycles checked, 0 with an unknown output, s_axis_tready high after edge 515
  build/flow/checks/xsim/netlist.log:ring: 1336 cycles checked, 0 with an unknown output, STATUS read 00000002
  build/flow/checks/xsim/netlist.log:XSIM PASS
  build/flow/metal/checks/xsim/netlist.log:core: clk period 13.333 ns, 3999 cycles checked, 0 with an unknown output, s_axis_tready high after edge 515
  build/flow/metal/checks/xsim/netlist.log:ring: 1336 cycles checked, 0 with an unknown output, STATUS read 00000002
  build/flow/metal/checks/xsim/netlist.log:XSIM PASS
  build/flow-80/checks/xsim/netlist.log:core: clk period 12.500 ns, 3999 cycles checked, 0 with an unknown output, s_axis_tready high after edge 515
  build/flow-80/checks/xsim/netlist.log:ring: 1253 cycles checked, 0 with an unknown output, STATUS read 00000002
  build/flow-80/checks/xsim/netlist.log:XSIM PASS

The RTL runs give the same lines. No control output of any revision's logic
was unknown after reset, so no design fault was found.

.. list-table::
   :header-rows: 1

   * - Logic
     - Before
     - After
   * - RTL and base netlist, 13.333 ns
     - pass
     - pass
   * - patched RTL and its netlist (metal revision)
     - not run
     - pass (``make xsim-metal``)
   * - RTL and the grade's netlist, 12.5 ns
     - not run
     - pass (``make xsim-80``)

Sign-off run
------------

``make signoff`` on commit ``994a0d6`` (the code of ``c47a9f8``; the commits
between change documents), from a build folder that started empty, with the
four layouts built first by ``make xsim xsim-metal gds eco metal-change`` and
``make xsim-80 grade-80``: every unknown-output run passed inside it, and
the sign-off command gave SIGNOFF PASS on ``hawaiite_dec`` (32),
``hawaiite_dec-eco`` (32), ``hawaiite_dec-metal`` (31) and
``hawaiite_dec-80`` (31), with every own check passing. Every figure in the
four report files equals its row in ``runs/signoff.csv`` to the row's
rounding (the grade's worst supply via again 45.2%). The whole run took
70 minutes.

Bad inputs
----------

Each new target was run on a build folder of its own that held copies of the
working build's kit views, stamps and netlists, with one fault:

- the metal revision's netlist with ``RESET_B`` of
  ``\u_pixel_out.m_axis_tlast$_DFF_PP0_`` tied to ``1'b1``: the patched RTL
  passes and the netlist run fails (make exit 2);
- the patched RTL with the same register's reset removed
  (``tests/faults/tlast_without_reset.patch`` applied to the copy): the RTL
  run fails (make exit 2);
- the grade's netlist with that register's ``RESET_B`` tied to ``1'b1``: the
  netlist run fails (make exit 2).

::

  ERROR: tb/reset_x_tb.sv:115: core outputs unknown after edge 1: tready 0 tvalid 0 tlast x tdata xxxxxxxx
  core: clk period 12.500 ns, 3999 cycles checked, 3999 with an unknown output, s_axis_tready high after edge 515
  XSIM FAIL
  make: *** [Makefile:736: xsim-80] Error 2

Not run
-------

- No routed netlist of any revision is started from unknown states. The
  metal revision's and the grade's layouts are proven equivalent to the
  netlists simulated here by sign-off's ``equiv`` check.
- ``scan_out`` is not checked, and a register whose unknown value reaches an
  output only with traffic is not found (Own checks on bad inputs).
