Release 1.1
===========

Release 1.1 is commit 432f727, signed off by run M3. It is release 1.0 with ECO 1 (the run record
ECO 1). The run was made on a fresh clone of that commit beside the locked limits, with
``build/`` a link to an empty folder::

   git clone main m3
   ln -s /var/cache/ems/m3/build build
   make signoff RELEASE=1 RUN=M3

It rebuilt both levels of release 1.0 from the RTL through synthesis, layout, the timing ECO
stages and the views, applied ECO 1 to the routed top, wrote the hand-off views of both releases
with their plain constraint files, and ran a whole sign-off of the slice, then of both tops side
by side, all with the release bars. The own checks, the mutant proofs, the hand-off checks of
both releases, the project's checks on the ECO'd top and ECO 1's counter proofs followed, then
the clock arrival tables, the figures record and the integration tables. It took 84 minutes and
15 seconds on 15 cores, with two sign-offs of four threads each at a time.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ems_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   four-state: PASS (release 1.0 and the patched RTL of release 1.1)
   scan-shift: PASS (slice, 4 chains; both tops, 19 chains)
   flat-timing: PASS (both tops)
   clock-arrivals: PASS (both tops)
   layout-shares: PASS (both tops)
   handoff user: PASS, every port group meets its budget at ss and ff (both releases)
   handoff timing: 12 passed, 0 failed (both releases)
   prove-mutants: every proof passed, and every check of a visible change failed
   eco1-prove: every proof passed, and every check of release 1.0 and of the mutant failed

All three reports carry ``"release": true``, and nothing stands in a pending list. ``ems_top`` is
release 1.0's top, signed off again on a database rebuilt from the same commit's sources, and
``ems_top-eco1`` is release 1.1's top. The ECO's frozen table and its goals are the only checks
that apply to it and not to release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ems_slice``
     - ``ems_top``, release 1.0
     - ``ems_top-eco1``, release 1.1
   * - Setup WNS at SS, sign-off
     - +18.8 ps
     - +28.8 ps
     - +30.3 ps
   * - Hold WNS, sign-off
     - +10.8 ps
     - +8.6 ps
     - +8.6 ps
   * - Flat timing over both levels, setup at SS and hold at FF
     -
     - +14.4 and +8.4 ps
     - +14.4 and +8.4 ps
   * - Cells placed, fillers and taps aside
     - 36,614
     - 8,034
     - 8,091
   * - Standard cell area
     - 5,212 um2
     - 1,257 um2
     - 1,263 um2
   * - Power, workload at TT
     - 47.9 mW
     - 195.7 mW
     - 195.7 mW
   * - Static drop, VDD and VSS
     - 0.459% and 0.433% of 0.5%
     - 1.099% and 1.148% of 1.5%
     - 1.099% and 1.148% of 1.5%
   * - Insertion delay and skew of ``clk`` at SS, both levels
     -
     - 422 and 42 ps
     - 422 and 42 ps
   * - Hold buffers and SLVT, share of the top's cells
     - 3.9% and 11.3%
     - 4.5% and 3.7%
     - 4.5% and 4.2%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - ECO goals: cells added, removed, nets rerouted
     -
     -
     - 57, 0, 214
   * - DRC windows run
     - 36 of 150
     - 155 of 775
     - 155 of 775

Release 1.0's figures equal those of its own run M2, and its GDS of both levels is byte-identical
to M2's. The figures of ``ems_top-eco1`` equal those of its first whole run E2, from which
``runs/signoff.csv`` took them, so the record check passed at all three. The top mutants that
survive (0, 90 and 92) are the same in both releases, and ``make prove-mutants`` proves them
unobservable on release 1.0's RTL, whose logic at those places ECO 1 does not touch.

The run wrote ``runs/clock_arrivals.rst`` (release 1.0), ``runs/clock_arrivals_eco1.rst``
(release 1.1) and the integration notes' tables, which name it.

What the release does not cover
-------------------------------

Release 1.0's list stands (the run record Release 1.0): typical-only SRAM views, DRC on sampled
windows, 459 slice compare points left to random cycles, no LVS deck in the kit, and the slice's
static drop at 0.459% of its 0.5% share. ECO 1 adds these:

- The counter proofs on the ECO's netlist start at the reset synchronizer and the eye stations'
  registers, with ``scan_en`` at 0 and the slices free. No bench reads a counter at 0xFFFFFFFF
  through the register port.
- The 83 fillers that made way are listed in the ECO stage's log, not in the frozen table, whose
  placement comparison leaves fillers out.
- The hand-off parasitics come from the layout's extraction, without via resistance. The check
  of the views extracts again with it, as sign-off does.
