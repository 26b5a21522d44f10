Release 1.0
===========

Release 1.0 is commit 52ed31b, signed off by run M2. The run was made on a fresh clone of that
commit, placed beside the locked limits so that sign-off's lock check could compare them, with
``build/`` a link to an empty folder::

   git clone main release
   ln -s /var/cache/ems/release/build build
   make signoff RELEASE=1 RUN=M2

It rebuilt both levels from the RTL through synthesis, layout, the ECO stage and the hand-off
views, ran a whole sign-off of each level with the release bars, then the own checks, the mutant
proofs, the clock arrival table, the figures record and the integration tables. It took 56 minutes
and 48 seconds on 8 threads, about 13 of them in the mutant proofs.

A first start from a clone outside the work folder was stopped after the slice's sign-off, because
the lock check found no locked limits there and reported N/A::

   SIGNOFF PASS ems_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   four-state: PASS
   scan-shift: PASS (slice, 4 chains; top, 19 chains)
   flat-timing: PASS
   clock-arrivals: PASS
   layout-shares: PASS
   handoff user: PASS, every port group meets its budget at ss and ff
   prove-mutants: every proof passed, and every check of a visible change failed

Both reports carry ``"release": true``. Nothing stands in a pending list. The not-applicable
checks have nothing to judge here: no frozen region, no antenna rules in the kit, no committed
views to compare, no listed faults, and no hardened block inside the slice.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ems_slice``
     - ``ems_top``
   * - Setup WNS at SS, sign-off
     - +18.8 ps
     - +28.8 ps
   * - Hold WNS, sign-off
     - +10.8 ps
     - +8.6 ps
   * - Flat timing, functional mode, setup at SS and hold at FF
     - +14.4 and +8.4 ps over both levels
     -
   * - Die
     - 97.524 x 146.070 um, 14,245 um2
     - 245.106 x 309.420 um, 75,841 um2
   * - Standard cell area
     - 5,212 um2
     - 1,257 um2
   * - Wire length
     - 193.5 mm
     - 151.7 mm
   * - Power, workload at TT
     - 47.9 mW
     - 195.7 mW, the four slices included
   * - Static drop, VDD and VSS
     - 0.459% and 0.433% of 0.5%
     - 1.099% and 1.148% of 1.5%
   * - Insertion delay and skew of ``clk`` at SS
     - 422 ps and 42 ps over both levels, SRAM clock pins included
     -
   * - Hold buffers, share of cell area
     - 3.9%
     - 4.5%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20 (mutants 0, 90 and 92 proved unobservable)
   * - Line and branch coverage
     - 97.2% and 92.3%
     - 97.7% and 94.0%
   * - DRC windows run
     - 36 of 150
     - 155 of 775

Every figure equals that of runs S5 and T5, and the top's and slice's GDS are byte-identical to
those of the build that made them, so ``runs/signoff.csv`` did not change. The clock arrival table
and the integration notes' tables were written by this run and name it.

What the release does not cover
-------------------------------

- The SRAMs have a typical-only timing view and a model written for this project, so paths and
  power that touch them are estimates, as sign-off notes.
- DRC ran on the windows that sign-off samples, not on the whole die.
- Sign-off's comparison of the slice netlist with its RTL leaves 459 of 18,169 compare points to
  20,000 random cycles. The project's own equivalence proof of the placed slice is complete.
- The ASAP7 kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins.
- The slice's static drop is 0.459% against its share of 0.5%.
