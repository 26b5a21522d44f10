Baseline of the area recovery (run A0)
======================================

Run A0 took the folded sources of commit abb96e8 (release 2.2's function, revision 3 in the RTL)
through synthesis, placement, clock tree, global and detailed routing at both levels, on release
2.2's outlines and flow: a slice of 97.524 x 150.120 um and a top with a 40 um spine. It was made
in a clean clone with ``make synth-slice slice_layout synth-top top_layout`` in 5 minutes at 8
threads. Both levels routed clean, with the router's timer at setup +15.8 ps and hold +11.1 ps in
the slice, and +23.2 ps and +7.1 ps in the top before its ECO stage.

The tables of this run are in the run records Standard-cell area by class, baseline A0, written
by ``make area-classes``, and Endpoints by path class, baseline A0, written by
``scripts/path_classes.py``. The routed slice holds:

.. list-table::
   :header-rows: 1

   * - Class
     - um2
     - Share
   * - Logic from synthesis
     - 4,527.9
     - 82.3%
   * - Scan growth (plain flops to scan flops)
     - 416.4
     - 7.6%
   * - Hold buffers
     - 197.7
     - 3.6%
   * - Repair buffers, gates and upsizing
     - 196.6
     - 3.6%
   * - Clock tree
     - 84.8
     - 1.5%
   * - Spares
     - 51.4
     - 0.9%
   * - Port buffers
     - 26.8
     - 0.5%
   * - Standard cells
     - 5,501.7
     - 100%

With 79.9 um2 of taps and 2,247.2 um2 of SRAMs, that fills 53.47% of the slice. At 53%, a slice
of at most 14,300 um2 needs the standard cells to lose at least 256 um2, and one of 14,000 um2
about 415 um2.

Where the area can come from
----------------------------

Only the classes that the table names were acted on:

- Logic from synthesis is four fifths of the cells. Synthesis ran at its default effort with
  every register kept under its source name, also registers that are equal to another or
  constant from reset on. A trial synthesis at high effort wrote 113 um2 less, and with such
  registers joined or dropped another 222 um2 less (166 fewer registers), for a better estimate
  of the worst path (-77 ps against -108 ps at ideal clocks). Both went into run N1.
- Hold buffers are 2,467 cells, 1,855 ``BUFx2`` and 612 ``BUFx4``. Their chains end on 1,120
  scan inputs, 508 data inputs, and 210 inverters and 96 pins ahead of the SRAMs. The flow barred
  the delay cells (``HB1xp67`` to ``HB4xp67``), which give about 1.8 times a buffer's delay for
  their area and which the top's hold repair already used. Run N1 frees them for the slice's hold repair too.
- Scan growth follows from full scan and stays. Repair, the clock tree, the spares and the
  ports are small and follow the timing and the spare plan.

In the top, the spine's 1,317 um2 of cells fill about a tenth of its 40 um strip, so its width
follows from the north ports, as the plan says, not from its cells.

Levers at placement and global route
------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against A0
     - Slice cells (routed)
     - Hold buffers
     - Setup, hold (ps)
   * - A0
     - none
     - 5,501.7 um2
     - 197.7 um2
     - +15.8, +11.1
   * - N1
     - synthesis at high effort, equal and constant registers joined or dropped, delay cells for
       hold repair
     - 5,115.6 um2 (-7.0%)
     - 167.5 um2
     - +16.9, +11.0
   * - N2
     - N1 on release 3.0's slice outline, 96.552 x 144.990 um
     - 5,127.8 um2 (-6.8%)
     - 156.0 um2
     - +19.9, +10.9

A trial that kept equal registers and dropped only constant ones gave 5,241.7 um2 (-4.7%),
which left no room for the aim of 14,000 um2, so N1 lets synthesis join them. Sign-off's RTL
check then finds 114 registers of the RTL without a partner, and fails until they are listed
as retimed. With the list it passes, and 709 of its 18,174 compare points rest on random runs
of 20,000 cycles; the equivalence proof of the routed slice (``make prove-slice``) is complete.

What is left of the hold buffers is mostly the scan shift paths between neighbouring flops on
different clock leaves: a scan input's hold needs no buffer between flops of one leaf (the
flop's clock-to-output at FF is about 35 ps against a hold time of -5 ps), so a chain order that
follows the clock tree would save most of the chains that end on scan inputs. That is not done.
