Reference model
===============

The reference model is a bit-exact decoder of the tile format, written in
Python 3.11 with NumPy from the specification, together with an encoder that
makes the test tiles. It decodes a stream of input words the way the block
does, including the tile faults of the interface specification, and gives the
output beats, the decision counts and the error counts that the testbench
expects. It also writes the arithmetic decoder tables into the RTL.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/tables.py``
     - ``LPS_RANGE`` and ``LPS_NEXT`` from their formulas, written to the
       package ``arith_tables`` in ``rtl/arith_tables.sv``
   * - ``model/codec.py``
     - arithmetic decoder and encoder, decision order (state array, lists,
       depth-first set visits), sign-magnitude coefficients and bank words
   * - ``model/transform.py``
     - reconstruction, fixed-point inverse 9/7, pixel conversion and packing,
       and the floating-point forward transform of the encoder
   * - ``model/stream.py``
     - header fields, the tile rules on the input stream, case file input and
       output
   * - ``model/images.py``
     - synthetic 12-bit scenes (gradients, edges, gratings, checkerboards,
       noise)
   * - ``model/make_cases.py``
     - the case generator
   * - ``model/dump.py``
     - per-tile debug files for RTL work
   * - ``model/selftest.py``
     - checks of the tables, the transform and the committed cases

Decoder
-------

The decoder follows the specification step by step. The arithmetic decoder
keeps ``RANGE``, ``OFFSET`` and the 32 contexts and reads payload bits most
significant first, with zeros past the end. The decision order is one walk over
planes ``TOP`` down to ``STOP``: the single-coefficient pass over the 2 x 2
groups, then the set pass over the current list by size class, with child sets
visited depth first and insignificant sets appended to the next list. Each
decision that returns 1 sets a magnitude or sign bit of the coefficient.

The inverse transform works on whole arrays. Each lifting step is applied to
every ``n`` of every line before the next step starts, with 18-bit saturation
after each step and 16-bit saturation when a pass writes its result. The
self-test compares this against a plain per-sample version of the same steps.

On the input stream the model applies these rules:

- A header that is not good is dropped with every word up to and including the
  next ``s_axis_tlast``.
- ``s_axis_tlast`` on payload word ``i`` below ``LENGTH`` ends the tile there
  (short tile). ``s_axis_tlast`` on a good header with ``LENGTH`` above 0 is
  taken as a short tile with no payload words.
- A missing ``s_axis_tlast`` on the last payload word makes a long tile, and
  the words up to and including the next ``s_axis_tlast`` are dropped. A good
  header with ``LENGTH`` 0 and no ``s_axis_tlast`` is taken as a long tile.
- A short, long or empty tile is decoded from the words received, with zeros
  after them, and gives 2,048 beats like any good tile.

Encoder
-------

A scene is a deterministic 64 x 64 image drawn with a seeded NumPy generator,
plus Gaussian noise of a chosen deviation. The forward transform is the
lifting of the specification run backwards in double precision, on pixels
minus 2,048, with rows before columns at each level. Coefficients are rounded
to the nearest integer and clipped to 8,191 in magnitude. ``TOP`` is the
highest plane in which any coefficient is significant.

The encoder walks the same decision order as the decoder, takes each bin from
the coefficients and codes it with a range coder that mirrors the decoder: a
10-bit ``low``, a count of outstanding bits for carries, and a first output
bit that is always 0 and is never sent. At the end the final interval is at
least 256 wide, so it holds a multiple of 256. The encoder sends the top two
bits of that value and drops trailing zero words, and the zeros that the
decoder reads past the payload complete the code value exactly. Every tile is
decoded again after encoding and must give exactly the coefficients above
``STOP``, or the generator stops.

Because the encoder and decoder share the walk, this round trip proves the
arithmetic coder and its end of tile, not the decision order. The decision
order is checked by the RTL against the committed cases.

Test cases
----------

``python3 model/make_cases.py`` writes every case into ``tests/cases`` and the
table package into ``rtl/arith_tables.sv``, in about ten seconds. The output
is the same on every run.

.. list-table::
   :header-rows: 1

   * - Case
     - Tiles
     - Decisions
     - Contents
   * - ``workload``
     - 8
     - 71,003
     - 256 payload words (2.00 bits per pixel) and 8,398 to 10,672 decisions
       a tile, ``STOP`` 4 to 6
   * - ``planes``
     - 2
     - 62,005
     - ``TOP`` 12 to ``STOP`` 0, 28,005 and 34,000 decisions
   * - ``small``
     - 1
     - 245
     - ``TOP`` 10 to ``STOP`` 8
   * - ``hazard``
     - 1
     - 3,868
     - same-word hazard in all four quadrants
   * - ``faults``
     - 12 decoded
     - 11,975
     - three bad headers, two short, two long and one empty tile, with good
       tiles between them

Each workload tile has its noise deviation bisected until its payload is 256
words. The planes tiles are a gradient with a small full-swing checkerboard,
which puts a coefficient in plane 12, and their noise is bisected towards
28,000 and 34,000 decisions.

The hazard tile is a noise scene whose decision trace holds, in every
quadrant, three consecutive decisions on one bank word: a coefficient at even
``x`` becomes significant, its sign decision returns 1, and the coefficient at
``x + 1`` becomes significant. The generator searches seeds until all four
quadrants have it and fails otherwise.

The fault case runs, in order: good, bad ``SYNC`` (its dropped words hold a
word that looks like a good header), good, ``TOP`` 13, ``STOP`` above ``TOP``,
good, short (``s_axis_tlast`` after 138 of 277 payload words), good, long
(three extra words, one of them a good-looking header), good, ``LENGTH`` 0
(``TOP`` 9, ``STOP`` 3), good, ``s_axis_tlast`` on a good header with
``LENGTH`` 40 (short, decoded from zero bits), good, ``LENGTH`` 0 without
``s_axis_tlast`` (long, three words dropped, one of them a good-looking
header) and good.

Case files
----------

Each line is a hexadecimal number, as read by ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``<case>.in.hex``
     - one input word: nine digits, ``s_axis_tlast`` (0 or 1) then
       ``s_axis_tdata``
   * - ``<case>.out.hex``
     - one expected output beat: eight digits of ``m_axis_tdata``
   * - ``<case>.info.hex``
     - eight lines of eight digits, described below

.. list-table:: Info words
   :header-rows: 1

   * - Line
     - Content
   * - 0
     - input words
   * - 1
     - output beats
   * - 2
     - decisions of all tiles
   * - 3
     - tiles output
   * - 4
     - header errors
   * - 5
     - short tiles
   * - 6
     - long tiles
   * - 7
     - tiles with a good header

Debug files
-----------

``python3 model/dump.py [CASE ...]`` decodes the committed cases again and
writes, for each case, a folder ``build/model/<case>/`` (under
``$MODEL_DUMP_DIR`` where that is set, as ``make unit`` does) that is never
committed. Tiles are numbered from 0 in decoding order, so a dropped tile has
no number.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tiles.txt``
     - one line per tile: number, ``TOP``, ``STOP``, payload words received,
       decisions, and the index of its first decision in the case
   * - ``tile<N>.trace.txt``
     - one line per decision, in decimal: index, context, ``KIND``, ``q``,
       bin, ``RANGE`` and ``OFFSET`` before the decision, ``x``, ``y``,
       plane. For a set, ``x`` and ``y`` are its north-west corner.
   * - ``tile<N>.banks.hex``
     - the decoded sign-magnitude words, 2,048 lines of eight digits, line
       ``512 * q + address``
   * - ``tile<N>.samples.hex``
     - the final 16-bit sample words, 4,096 lines of four digits, line
       ``64 * y + x``
   * - ``tile<N>.stages.hex``
     - seven blocks of 4,096 sample words in the same order: after
       reconstruction, then after each one-dimensional pass (level 3 columns,
       level 3 rows, level 2 columns and so on)

Checks
------

``python3 model/selftest.py`` exits with 1 when any of these fails:

- the tables in the model and in ``rtl/arith_tables.sv`` against a separate
  evaluation of the formulas, and their properties (smallest ``R_LPS`` of 6,
  ``LPS_NEXT`` never above 62 and never above its own state, entries
  monotonic in state and quarter),
- the array transform against the per-sample version, on random lines that
  saturate and on lines that do not,
- each committed case against a fresh decode of its input, and the hazard
  tile's trace,
- a complete regeneration into ``build/model/regenerated``, with its round
  trips, against the committed files.

A wrong entry in either table makes the table check fail, and a change to a
table also changes the expected output of the workload, planes and fault
cases.

The largest ``LPS_NEXT`` entry is 38, so only the ``MPS`` update can reach
state 62, and state 63 is never used. A payload whose first nine bits are 510
or 511 never comes from the encoder, and no case exercises it. The model then
keeps the low nine bits of ``OFFSET`` at every shift.
