Release 1.2
===========

Release 1.2 is commit 1dec5ff, signed off by run M5. It is a drop-in replacement for release 1.1
that draws 22% less power in the workload, with the same function cycle for cycle (the run record
Power recovery). The run was made on a fresh clone of that commit beside the locked limits, with
``build/`` a link to an empty folder::

   git clone main m5
   ln -s /var/cache/ems/m5/build build
   make signoff RELEASE=1 RUN=M5

It rebuilt both levels from the RTL through synthesis, layout, the timing ECO stages and the
hand-off views, and ran a whole sign-off of the slice with the release bars. Beside it, it
rebuilt release 1.1 from commit 432f727 in a clone of its own (layout and views only). Then came
the whole sign-off of the top with the release bars, the project's checks, the floorplan check,
the mutant proofs, the slice comparison, the SRAM read estimate, the slice's equivalence proof,
the counter proofs, the comparison of the views with release 1.1's, the clock arrival table, the
figures record and the integration tables. It took 43 minutes and 2 seconds on 15 cores.

The record of ``runs/signoff.csv`` that the release bars are held to was renewed before, by the
whole runs S6 and T6 with ``--record`` at commit d0f0fac (the run record Power recovery). M5's
figures equal them, and its GDS of both levels is byte-identical to theirs.

The first start of the release run, M4 at commit abe79ed, signed off the slice and then stopped:
under make's two jobs, release 1.1's own make ran its hand-off targets ahead of the ECO's
database (``No rule to make target 'build/ems_top-eco1/final/ems_top.v'``). Commit 1dec5ff runs
that build one step at a time.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed (slice: power_mw 37.242, at most 43.1)
   PASS  goals        4 of 4 items passed (top: power_mw 153.24, at most 176.1)
   PASS  record       15 of 15 items passed (slice), 19 of 19 (top)
   four-state: PASS
   scan-shift: PASS (slice, 4 chains of 1,428 flops; top, 19 chains)
   flat-timing: PASS
   clock-arrivals: PASS
   layout-shares: PASS
   handoff user: PASS, every port group meets its budget at ss and ff
   handoff timing: 12 passed, 0 failed
   ci: the floorplan check rejects a rotated SRAM, as it must
   prove-mutants: every proof passed, and every check of a visible change failed
   compare-slice: the slice matches 9c7e0fe in every run, and the broken copy and the mutant fail
   equivalence: ems_slice exit 0 (the placed slice against its RTL)
   prove-counters: every proof passed, and both changed copies failed
   release views: every item equals the earlier release's, or lies within the tolerance

Both reports carry ``"release": true``, and nothing stands in a pending list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ems_slice``
     - ``ems_top``
   * - Power, workload at TT (goal)
     - 37.24 mW (43.1)
     - 153.24 mW (176.1)
   * - Setup WNS at SS, sign-off
     - +23.3 ps
     - +46.1 ps
   * - Hold WNS, sign-off
     - +10.6 ps
     - +5.6 ps
   * - Flat timing over both levels, func mode: setup at SS, hold at FF
     -
     - +18.4 and +7.7 ps
   * - Flat timing, shift mode: setup at SS, hold at FF
     -
     - +306.6 and +7.7 ps
   * - Insertion delay and skew of ``clk`` at SS, both levels
     -
     - 418 and 42 ps
   * - Clock latency of ``clk`` at SS and FF (release 1.1)
     - 181.1 and 113.5 ps (177.5 and 110.8)
     - 348.2 and 209.3 ps (346.6 and 201.8)
   * - Static drop, VDD and VSS
     - 0.337% and 0.331% of 0.5%
     - 0.855% and 0.894% of 1.5%
   * - Hold buffers, share of cell area
     - 3.5%
     - 5.5%
   * - SLVT, share of cells
     - 12.8%
     - 3.5%
   * - Utilization, aspect
     - 53.1%, 1.498
     -
   * - Cells placed, fillers and taps aside, and registers
     - 36,553 and 5,712
     - 8,406 and 2,043
   * - Standard cell area
     - 5,242 um2
     - 1,292 um2
   * - Wire length
     - 196.8 mm
     - 152.2 mm
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - DRC windows run
     - 36 of 150
     - 155 of 775

``runs/signoff.csv`` did not change in M5. The top's mutant survivors are 0, 90 and 92, as in
release 1.1, and the slice's is mutant 6 (the run record Mutant survivors).

Release 1.1 rebuilt
-------------------

``make release-1.1-views`` cloned commit 432f727 and rebuilt its slice, its top (release 1.0's
database) and the ECO'd top, with the hand-off views, which ``make check-release-views`` compares
with release 1.2's. The SHA-256 of the three GDS files equal those of run M3's build:

.. code-block:: text

   2b39723d420ea51c648d49574d1dbe974819f36f2e6492f183d9dda8794d47a4  ems_slice/final/ems_slice.gds
   e3c523f5b76a99fa8c519d5be3a15507e26a03ca148a03a05e007419766a1931  ems_top/final/ems_top.gds
   bf649ea537b481d5859876b858fe272274b7b1620a535a687fe6f0ea69340aad  ems_top-eco1/final/ems_top.gds

``make check-release-views`` then passed, every pin and budget equal and the latencies within
10 ps::

   release views: pass ems_slice pins: 417 here, 417 before, 0 differ
   release views: pass ems_top pins: 764 here, 764 before, 0 differ
   release views: pass ems_top/ems_top_ss_latency.txt: clk 348.2 ps, before 346.6 ps, moved +1.6 ps (at most 10)
   release views: pass ems_top/ems_top_ff_latency.txt: clk 209.3 ps, before 201.8 ps, moved +7.5 ps (at most 10)
   release views: every item equals the earlier release's, or lies within the tolerance
   release views: the changed copy fails, as it must

Power
-----

Sign-off's power check on the workload, in the slice and the top::

   PASS  power        3 of 3 items passed
           total: 37.24 mW on the run test=workload, mode func, corner TT
   PASS  power        4 of 4 items passed
           total: 153.2 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.1, slice
     - Release 1.2, slice
     - Release 1.1, block
     - Release 1.2, block
   * - Total
     - 47.89
     - 37.24
     - 195.68
     - 153.24
   * - Internal, switching, leakage
     - 24.27, 6.53, 1.09
     - 13.61, 6.53, 1.10
     - spine 2.64, 1.46, 0.01
     - spine 2.77, 1.50, 0.01
   * - Clock, sequential, combinational
     - 3.95, 8.07, 6.49
     - 4.02, 8.16, 6.51
     - spine 1.17, 2.00, 0.95
     - spine 1.27, 2.00, 1.00
   * - Macro (the SRAMs, or the four slices)
     - 29.37
     - 18.55
     - 191.57
     - 148.97
   * - Energy per pixel in the slice workload
     - 44.95 pJ
     - 34.96 pJ
     -
     -

The whole gain is the lever of the record Power recovery, the SRAM reads of held words: 10.82 mW
of the slice's macro power, against 0.17 mW that the rest of the slice draws more, and 0.16 mW
more in the spine's clock tree, which holds the block's latency. The generated tables of run M5
(``make power-breakdown``) break both levels down by unit and clock gate.

What the release does not cover
--------------------------------

- The SRAM timing and power rest on a typical-only model and are estimates. The read lever rests
  on the SRAM output holding its last word until the next read, as the model does.
- DRC runs on the windows that sign-off samples, 36 of 150 in the slice and 155 of 775 in the top.
- Sign-off's comparison of the slice netlist with its RTL leaves 466 of 18,361 compare points to
  20,000 random cycles. The project's equivalence proof of the placed slice is complete.
- The kit has no LVS deck, so sign-off traces metal and vias to the cells' pins only.
- Sign-off counts no glitch power. The record Power recovery bounds what the lever adds.
- The slice comparison runs only ``TAPS`` = 3, with ``scan_en`` at 0, on the RTL.
- Mutant survivors within sign-off's bars: top mutants 0, 90 and 92 (proved unobservable at the
  interface by ``make prove-mutants``) and slice mutant 6, which the benches fixed at release
  1.1 miss and the slice comparison catches.
- The counter proofs on the netlist start at the reset synchronizer and the eye stations'
  registers with ``scan_en`` at 0. No bench reads a counter at 0xFFFFFFFF through the register
  port.
- The hand-off parasitics come from the layout's extraction, without via resistance. The check
  of the views extracts again with it, as sign-off does.
