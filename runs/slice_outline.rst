Slice at 1.5:1
==============

The slice was 105.948 x 134.460 um, an aspect of 1.27, because its height was taken from four
abutted SRAMs and its width from 53% utilization. The requirements ask for about 1.5 at 53%. The
floorplan script now takes the core area from the netlist's cell area, the growth to the routed
layout (1.11) and 53%, and splits it at an aspect of 1.5 (commit 8f74715). Both SRAM columns are
spread over the taller core with three gaps of 3.888 um, 81 M4 tracks, under soft placement
blockages. The derivation is in the plan's Floorplan section.

The layout-shares check held the aspect between 1.2 and 1.7, which the old outline met. It now
holds it between 1.45 and 1.55, and on the routed slice of run M1 it fails as it must:

.. code-block:: text

   FAIL  ems_slice: aspect 1.269 (height over width), 1.45 to 1.55
   layout-shares: FAIL (1 failed, 3 s)

The floorplan check follows the spread columns: each bank at its multiple of 37.488 um, the top
SRAM within three M4 tracks of the core's top edge, and the pin channel over the whole height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M1 (6d0b9f9)
     - This outline (8f74715)
   * - Core
     - 105.948 x 134.460 um
     - 97.524 x 146.070 um
   * - Aspect
     - 1.27
     - 1.498
   * - Utilization, routed
     - 53.0%
     - 52.9%
   * - Setup WNS at SS, layout's timer after routing
     - +15.4 ps
     - +14.1 ps
   * - Hold WNS at FF, layout's timer after routing
     - +11.4 ps
     - +10.9 ps
   * - Global route overflow, final
     - 0
     - 0 (tightest gcell 119% at (18.2, 55.9) um, over the inner column)
   * - Router violations
     - 0
     - 0
   * - Hold buffers
     - 3.9% of cell area
     - 3.9%
   * - SLVT cells
     - 12.4%
     - 11.3%
   * - Wire length, sign-off
     - 210.7 mm
     - 193.5 mm

The routed slice passes the ECO stage unchanged (worst setup 14.1 ps against 5, hold 10.9 ps
against 10). At placement, with the new outline, setup was +17.8 ps.

Whole sign-off, run S4
----------------------

The first whole sign-off of the new slice, on the layout and configuration of commit 8f74715,
passed every check but the record, whose figures were those of the old outline:

.. code-block:: text

   FAIL  record       13 of 15 items passed, 0 s
           fail core_area_um2: 14245, recorded as 12982 (within 260)
           fail wire_length_um: 1.9351e+05, recorded as 2.1072e+05 (within 4.21e+03)
   SIGNOFF FAIL ems_slice (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Its figures: setup +18.8 ps at SS, hold +10.8 ps at FF, 47.9 mW, static IR drop 0.46% against
the slice's share of 0.5% (0.34% on the old outline). ``make signoff-figures`` now takes a run
that failed the record check alone with ``--new-layout``, and the slice's rows of
``runs/signoff.csv`` come from this run. The next whole run must pass the record check against
them.

The IR drop rose by a third on the taller core, and its margin to the share is now 0.04%. The
slice's grid was left as it was.

Whole sign-off, run S5
----------------------

The same GDS, rebuilt from an empty ``build/`` at 8ef30a3, passed the record check against those
rows and every other check:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal S4's. The static drop is 0.459% on VDD and 0.433% on VSS against 0.5%, and the
deck ran on 36 of the die's 150 windows.
