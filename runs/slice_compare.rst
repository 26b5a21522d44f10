Slice comparison with a reference commit
========================================

``make compare-slice`` simulates the slice RTL of your work tree beside the slice RTL of a
reference commit, on one clock, one reset and one set of inputs, and stops at the first cycle in
which their ports differ. You use it to show that a change that must not alter the slice's
behaviour at its ports, such as a line buffer that skips an SRAM read when the SRAM output already
holds the word, really leaves it unchanged, cycle for cycle.

The reference is taken from git at ``COMPARE_REFERENCE`` (9c7e0fe by default, the first commit whose
sources carry release 1.1's function; its slice RTL equals that of releases 1.0 and 1.1). Every file that the
slice's design description of that commit lists under ``rtl/`` is written to
``build/compare/reference/``, and every module that those files define gets the prefix
``reference_``, so that both slices compile into one bench. The SRAM model and the clock gate cell
model are shared. The bench is ``tb/compare/ems_slice_compare_tb.sv``.

What is compared
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Compared
   * - ``ray_ready``
     - in every cycle
   * - ``pix_valid``
     - in every cycle
   * - ``pix_data``
     - in every cycle in which ``pix_valid`` is set
   * - ``scan_out``
     - not compared, ``scan_en`` is held at 0

The ports are compared with ``!==``, so in the four-state run an unknown value on one side is a
mismatch. A mismatch prints the cycle, the port and both values, and fails the run.

Running it
----------

``make compare-slice`` runs four steps, one after another:

1. ``compare-slice-runs`` builds the bench once and runs the seeds side by side, one thread each,
   for ``COMPARE_CYCLES`` in all. Registers and memories that no reset sets start from random
   values, drawn apart for the two slices.
2. ``compare-slice-four-state`` runs one more seed in four states.
3. ``compare-slice-broken`` edits one line of a copy of the work tree's slice, builds the bench
   with it and fails unless that run reports a mismatch.
4. ``compare-slice-mutant`` does the same with sign-off's mutant 6 of release 1.2, in the SRAM
   wrapper of bank p1_b2 alone (see below).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``COMPARE_REFERENCE``
     - 9c7e0fe
     - commit whose slice RTL is the reference
   * - ``COMPARE_CYCLES``
     - 8,000,000
     - cycles of step 1, split evenly over the seeds
   * - ``COMPARE_SEEDS``
     - 1 2 3 4
     - seeds of step 1
   * - ``COMPARE_FOUR_STATE_CYCLES``, ``COMPARE_FOUR_STATE_SEED``
     - 250,000, 5
     - the four-state run
   * - ``COMPARE_BROKEN_FILE``, ``COMPARE_BROKEN_EDIT``
     - ``ems_sram.sv``, a sed edit
     - the broken copy
   * - ``COMPARE_BROKEN_CYCLES``
     - 200,000
     - length of the broken copy's run

A seed also fails when its stimulus never reached one of the cases under Counts. At 50,000
cycles one seed in 16 (seeds 1 to 16) missed one, and at 100,000 none did, so keep each seed at
250,000 cycles or more.

Stimulus
--------

The bench draws its numbers from its own generator, so a seed gives the same run in every
simulator. Rays and beats are driven only in cycles in which ``ray_ready`` is high. Ports that
carry no transfer get random data.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Share and shape
   * - Tiles
     - 80% of the bursts. An 8 x 8 grid of rays whose sample points step by 0.05 to 0.6 texel in
       u and by 0.4 to 1.0 of that in v, with a jitter of a fifth of a step, so that neighbouring
       rays read the same SRAM words. One tile in ten lies at a pole, and one in five repeats the
       previous tile over its resident rows. Rays go in every cycle or at a rate of 0.4 to 1.0.
   * - Fill of a tile
     - A beat for each group of every row and column that the tile's taps reach, in the 24 cycles
       from its first ray, with 8% of the groups left out so that some taps miss. The window lies
       around the tile, and on the pole rows around the opposite longitude.
   * - Rewrites
     - Up to five beats to the tile's words while its rays read them.
   * - Tag changes
     - In 30% of the tiles, a beat of another padded row on one of the tile's ring rows, and in
       60% of those the old row's groups again afterwards.
   * - Timed beats
     - For 6% of the tile rays, a beat to the word at the ray's sample point accepted 29, 30 or 31
       cycles after the ray, so that it is written one edge before, on, or one edge after the edge
       on which the ray reads that word. One in five of these beats carries another padded row.
   * - Random rays
     - 20% of the bursts. 1 to 16 rays in random directions, with up to two beats anywhere on the
       map.
   * - Configuration
     - Loaded before the first ray, then updated every 200 to 8,200 cycles and never within 60
       cycles of the last load, with a random legal width, height and footprint scale. Half of
       the updates drop the queued rays and beats.
   * - Core reset
     - ``rst_n`` low for 3 to 8 cycles, every 2,000 to 20,000 cycles. ``cfg_load`` is raised in
       the first cycle after the reset, as the spine does, and a ray and a beat may go in that
       cycle too. Half of the resets drop the queued rays and beats, and the next tile repeats
       the one in progress and fills it again.

Counts
------

The bench reads the reference slice's line buffer to count the cases that matter for a change in
the SRAM reads. Each count is of cycles, and a case counts once in a cycle whatever the number of
banks in it.

.. list-table::
   :header-rows: 1

   * - Count
     - A cycle in which, for some bank
   * - Beat and read on one edge
     - a beat is written to the word that a ray reads on the same edge (the read is forwarded)
   * - Beat a cycle before
     - a ray reads the word that a beat wrote on the edge before
   * - Beat a cycle after
     - a beat writes the word that a ray read on the edge before
   * - Held word
     - the SRAM reads the word that its output already holds from its last read
   * - Held word rewritten
     - as held word, with a beat to that word since its last read
   * - Held word across a core reset
     - as held word, with a core reset since its last read
   * - Tag change
     - a beat takes a ring row that holds written groups of another padded row

Release 1.2's slice
-------------------

Release 1.2's SRAM wrapper skips the read of a word that the SRAM output already holds (the
plan, Line buffer). ``make compare-slice`` at e7dcca2 compares that slice with 9c7e0fe and passes,
in 10.7 seconds. The stimulus and the counts are those of the run at c32adf4 below, seed for seed,
because they come from the bench's generator and the reference slice. The broken copy keeps a
held word through a write of that word, in every bank, and the mutant copy does the same in bank
p1_b2 alone, as sign-off's surviving mutant 6 does::

   compare: every seed passed, in 8 s
   compare: 250000 cycles in four states, seed 5
   COMPARE PASS seed 5
   compare: broken copy with
   >     end else if (write_enable && write_address != write_address) begin
   COMPARE FAIL seed 1: mismatch in cycle 52 on pix_data: new 001e57c155 (miss 0 marks 00 rgb 1e57c155), reference 0035ec398c (miss 0 marks 00 rgb 35ec398c)
   compare: the broken copy fails, as it must
   compare: mutant in bank p1_b2 with
   >     end else if (!write_enable && write_address == held_address) begin
   COMPARE FAIL seed 1: mismatch in cycle 52 on pix_data: new 0033ccc199 (miss 0 marks 00 rgb 33ccc199), reference 0035ec398c (miss 0 marks 00 rgb 35ec398c)
   compare: the mutant fails, as it must

In all, 8,250,400 cycles were compared, with 5,933,791 pixels, and 5,491,608 of the reads were of
a word that the SRAM output held, 627,790 of them after a beat had rewritten it.

Run at c32adf4
--------------

``make compare-slice`` at c32adf4, where the slice RTL equals the reference's, took 7.8 seconds
in all: the four seeds 6 seconds side by side, the four-state run 1.5 seconds and the broken copy
0.5 seconds, with each bench built in under a second.

.. list-table::
   :header-rows: 1

   * - Seed
     - Cycles
     - Rays
     - Beats
     - Pixels compared
     - With miss bit
     - Updates
     - Core resets
   * - 1
     - 2,000,080
     - 1,443,870
     - 248,404
     - 1,438,923
     - 494,356
     - 475
     - 189
   * - 2
     - 2,000,080
     - 1,448,291
     - 249,583
     - 1,443,591
     - 482,476
     - 475
     - 176
   * - 3
     - 2,000,080
     - 1,441,909
     - 249,389
     - 1,436,907
     - 487,709
     - 492
     - 184
   * - 4
     - 2,000,080
     - 1,442,266
     - 248,221
     - 1,437,069
     - 474,580
     - 472
     - 184
   * - 5, four states
     - 250,080
     - 177,974
     - 30,425
     - 177,301
     - 59,039
     - 53
     - 24

Every core reset came within 40 cycles of a ray. The pixels are fewer than the rays by the rays
that the resets dropped. The totals of seeds 1 to 4 are printed at the end of step 1::

   compare: 8000320 cycles, 5776336 rays, 995597 fill beats, 5756490 pixels compared, 1939121 with the miss bit
   compare: 1914 configuration updates, 733 core resets
   compare: beat and read of one word 410685 on one edge, 407409 a cycle before, 407028 a cycle after
   compare: 5491608 reads of a held word, 627790 rewritten since, 476 across a core reset, 349587 tag changes
   compare: every seed passed, in 6 s

At c32adf4 the broken copy read bank 2 of the odd rows from another ring row, and failed on the
first pixel::

   compare: broken copy with
   >     .read_address  ({read_word[6][6:5], ~read_word[6][4], read_word[6][3:0]}),
   COMPARE FAIL seed 1: mismatch in cycle 40 on pix_data: new 4000000000 (miss 1 marks 00 rgb 00000000), reference 00259b3d7e (miss 0 marks 00 rgb 259b3d7e)
   compare: the broken copy fails, as it must

Other broken copies
-------------------

Four more edits of the line buffer at c32adf4, each given to ``compare-slice-broken`` through
``COMPARE_BROKEN_EDIT``, were caught in seed 1:

.. list-table::
   :header-rows: 1

   * - Edit of ``ems_line_buffer.sv``
     - First mismatch
   * - every tag matches (``tag_match = 1``)
     - cycle 299, a miss read as a hit
   * - no forwarding (``read_forward <= 0``)
     - cycle 51, wrong colour
   * - the beat forwarded from the write register instead of the hold register
     - cycle 496, wrong colour
   * - the written bit and tag left out of the residency check
     - cycle 46, a miss read as a hit

Before release 1.2's wrapper existed, a trial line buffer that skips the read of a held word
passed four seeds of 2,000,000 cycles, and copies of it that never clear the held word on a beat,
or clear it one edge late, failed in cycle 52 of seed 1.

What is not covered
-------------------

Only ``TAPS`` = 3, the value of the slice as built, is run. Scan shift (``scan_en`` = 1) and
``scan_out`` are not compared, and netlists are not run. The bench finds the rows and columns that
a tile reads from its sample points rather than from the angle unit, so a few taps at the edge of
a tile fall outside its fill and miss. Those pixels are still compared.
