Slice at 53% utilization
========================

The first routed slice filled 55.0% of its core, because the floorplan had allowed 4% of growth
from the netlist's cell area where routing showed 11%. This run took the measured 1.11 into the
outline derivation (commit 1ca9f68) and rebuilt the slice from the floorplan on.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed slice
     - This run
   * - Core
     - 101.250 x 134.460 um
     - 105.948 x 134.460 um
   * - Aspect
     - 1.33
     - 1.27
   * - Utilization, routed
     - 55.0%
     - 53.0%
   * - Setup WNS at SS, layout's timer
     - +14.8 ps
     - +15.4 ps
   * - Hold WNS, layout's timer
     - +11.1 ps
     - +11.4 ps
   * - Hold buffers
     - 4.1% of cell area
     - 3.9%
   * - SLVT cells
     - 10.6%
     - 12.4%

A whole sign-off of this slice gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable, record written to the runs' figures):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed     VDD 0.299 %, VSS 0.344 % (at most 0.5)
   PASS  drc          3 of 3 items passed     15227 markers in 11 rules that stock blocks break too
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   setup_slack_ns=0.021385 hold_slack_ns=0.011086 power_mw=48.125
   SIGNOFF PASS ems_slice

The worst setup path is still a two-iteration stage of the longitude CORDIC chain
(``u_angle.g_lon[3]`` to ``g_lon[4]``). Each SRAM is booked at 1.5 to 1.8 mW of Liberty power
under the workload, plus the 2 mW that the specification assumes, because its clocks run only for
valid reads and fill beats (DR4).

The aspect of 1.27 was below the requirements' 1.5, because the height was taken from the abutted
SRAM column. The run record Slice at 1.5:1 gives the outline that replaced it.

Not checked by sign-off and covered by the own checks instead: scan shift, the four-state reset
run, flat timing and the clock arrival table (all passed on this slice inside the top).
