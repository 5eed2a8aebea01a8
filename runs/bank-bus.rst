Shared bank buses
=================

The congestion record found that each bank brings three 32-bit buses and
three addresses to the middle of the block, so the rows between a bank and
the lanes carry up to four sets of them. We tried sharing them: one read bus
for each lane and one for the pixel reader, each passing the banks from
bank 0 south to bank 3 as an OR chain that only the selected bank drives,
the two lane output words and per-lane addresses broadcast to every bank,
and each bank's own enables. The function, the transform schedule and its
3,484 cycles stayed as they were, and the ten bench runs, the back-end unit
runs, coverage and the mutant bars all passed on it.

It gained too little to keep. With five placement seeds each (seed 1 of the
flow is identical run to run, so the global-placement seed was varied):

.. list-table::
   :header-rows: 1

   * - Figure, mean of five seeds
     - Separate buses
     - Shared buses
   * - worst setup slack at legalization, ideal clocks
     - +0.42 to +0.58 ns
     - -0.24 to +0.58 ns
   * - share of the die over capacity at global routing
     - 12.8%
     - 12.6%
   * - level / upright overflow (tracks)
     - 10,788 / 17,942
     - 8,747 / 17,569

.. list-table:: Logical nets across the middle of each macro row, mean of five seeds
   :header-rows: 1

   * - Row
     - 0
     - 1
     - 2
     - 3
     - 4
   * - separate buses
     - 207
     - 430
     - 414
     - 523
     - 356
   * - shared buses
     - 229
     - 429
     - 388
     - 495
     - 347

The seeds spread wider than the two designs differ. The bank logic still
sits in the middle of the central channel, because the decoder fills the
channel beside the north rows, so the nets from bank 0 to its own SRAMs
still cross row 1, and a shared bus is no narrower than a bank's own macro
side (about 150 nets). Fencing each bank's logic beside its row made it
worse (17 to 20% of the die over capacity).

The change was not merged. Room beside the north rows, which the decoder
takes, is what the routing lacks.
