Design key of the sign-off configuration
========================================

Release 1.5 signed off the metal revision from a copy of the project in the
build folder, on the finding that the sign-off command (1.6d) ignores a
configuration's ``design`` key. This run tried the key again on 1.6d, each
probe with one bad input given only through a second design description
named by the key, in a copy of the project's root, with ``--only`` on the
check and the layout of the working build (``-D layout``). Every probe
configuration was ``signoff/hawaiite_dec.toml`` with its second line
changed.

Result
------

Every check that uses the design description reads the key. The earlier
finding came from the metal configuration itself, where the line
``design = ...`` stood below its ``[vars]`` header. A key there belongs to
the table and is a variable that nothing reads, so the command fell back to
``design.json`` at the root and the configuration still validated. With
the key moved below ``[vars]`` again, the probes reproduce both earlier
observations (p9a, p9c).

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 46

   * - Probe
     - Bad input through the key
     - Check
     - Line of the log
   * - p1
     - ``rtl/ring_regs.sv`` renamed to a missing file
     - design
     - ``fail files: 1 named files do not exist: rtl/probe_missing_ring_regs.sv``
   * - p2
     - bench top ``probe_fail_tb``, which fails at time 0, one run
     - bench
     - ``fail run/test=reset_min: BENCH FAIL, after: PROBE27 probe_fail_tb: deliberate failure at time 0``
   * - p3
     - ``clk`` at 12.5 ns
     - bench, gatesim
     - ``... bench/obj/bench +verilator+seed+1 +test=reset_min +period_ns=12.5`` (all 6 bench and 16 gatesim runs)
   * - p4
     - as p2
     - gatesim
     - ``fail synth/test=reset_min: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: PROBE27 probe_fail_tb: deliberate failure at time 0``
   * - p5
     - ``ring_regs.sv`` with the reset value of ``ctrl_enable`` changed, bench ``probe_pass_tb``
     - coverage
     - ``error run: run test=reset_min of probe_pass_tb does not pass: ... read of register 01 at hop 0: byte 5 returned 00, expected 01``
   * - p6
     - as p5
     - mutants
     - ``read_slang --top hawaiite_dec ... rtl/ring_node.sv probe/rtl/ring_regs.sv rtl/ring_link.sv ...`` (its read script; the run without mutants failed as p5 after 37 s)
   * - p7
     - as p5
     - rtl
     - ``fail resets: 1 of 10686 registers' resets and sets differ from the RTL: u_ring.u_regs.ctrl_enable`` (the root's description: 6 of 6)
   * - p7b
     - as p5
     - equiv
     - passes 6 of 6; it reads no RTL and compares the final netlist with ``files.synth``
   * - p7c
     - ``top`` set to ``probe_no_such_top``
     - equiv
     - ``error run: yosys exited with 1: ERROR: Module `probe_no_such_top' not found!``
   * - p8a
     - key in an included file and in the configuration, different values
     - all
     - ``SIGNOFF ERROR: signoff/probe_conflict.toml: design is already set, to another value, by an included file``
   * - p8c
     - key only in the included file, as p1
     - design
     - as p1
   * - p9a
     - as p1, key below ``[vars]``
     - design
     - passes 14 of 14, inputs ``design.json`` and ``rtl/ring_regs.sv``
   * - p9c
     - as p2, key below ``[vars]``
     - bench
     - passes 14 of 14, ten runs of ``--top-module hawaiite_dec_tb``

A path in the key counts from the project's root; one that counts from the
configuration's folder fails loudly (``error run: design: there is no file
probe_missing_here.json``).

Change
------

- ``designs/hawaiite_dec_metal.json`` names the patched copies that ``make
  metal-source`` writes (``build/flow/metal/source/rtl/`` and ``tb/``), and
  the metal configuration's key stands above its first table.
- The metal revision is signed off from the project's root beside the
  locked limits, so its lock check compares. ``make metal-project`` is
  retired.
- ``signoff run signoff/hawaiite_dec_metal.toml --only lock,design`` from
  the root then passed (lock 2 of 2, design 14 of 14), with the patched
  files among the design's inputs.
- The 80 MHz grade's configuration names ``designs/hawaiite_dec_80.json``
  the same way (``clk`` at 12.5 ns). Its bench passed 14 of 14 with every
  run at ``+period_ns=12.5`` (``--only lock,design,bench``, commit
  ``c900e8b``).

Not run: power and ir with the 12.5 ns description in these probes; the
grade's whole runs give them.
