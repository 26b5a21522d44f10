Synthesis cell counts
=====================

The slice was synthesized alone at the slow corner for every accepted value of ``TAPS``, and
the top with the slices as black boxes, from the RTL of commit 4879580. Each count is the
number of cell instances in the synthesized netlist, the eight SRAMs and the clock gates
included, before scan, clock tree, repair and hold buffers. The slack is the estimate after
layout that synthesis reports for the 889 ps clock.

You can repeat a slice trial with ``make synth-slice TAPS=N SLICE_SYNTH=build/synth/ems_slice_tapsN``
and the top with ``make synth-top``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``TAPS``
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Estimated slack (ps)
   * - ``ems_slice``
     - 3
     - 31,356
     - 5,648
     - 6,565
     - 17.3%
     - +1
   * - ``ems_slice``
     - 4
     - 33,537
     - 5,931
     - 6,910
     - 16.4%
     - +3
   * - ``ems_slice``
     - 5
     - 36,680
     - 6,214
     - 7,317
     - 17.1%
     - +2
   * - ``ems_slice``
     - 6
     - 39,843
     - 6,497
     - 7,727
     - 17.4%
     - +1
   * - ``ems_top`` (own logic)
     - 3
     - 5,269
     - 2,043
     - 851
     - 1.6%
     - +1

Every ``TAPS`` gives more than the planned 26,000 cells per slice. ``TAPS`` = 3 comes nearest
(31,356, 21% over), and the angle unit alone takes about 14,000 of them. The top's own logic
is about half of its planned 10,000 cells. The whole sampler at ``TAPS`` = 3 comes to
4 x 31,356 + 5,269 = 130,693 cells against the planned 114,000.

The cell area includes the SRAMs (8 x 275 um2 per slice). The SLVT share at synthesis is well
under the 35% limit. The buffers and resized cells of layout repair are not counted here.
