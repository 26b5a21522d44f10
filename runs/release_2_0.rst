Release 2.0
===========

Release 2.0 is the 1.35 GHz speed grade of the sampler: ``clk`` at 740 ps, the function of release
1.2 cycle for cycle, and every other target of the requirements held. Release 1.2 (commit 1dec5ff,
run M5) stays the 1.125 GHz grade.

Release 2.0 is commit d559dc3, signed off by run M6. The whole sign-off runs S7 and T7 renewed
``runs/signoff.csv`` before it, at 740 ps. The release run was made on a fresh clone of d559dc3
beside the locked limits, with ``build/`` a link to an empty folder::

   git clone -b grade main m6
   ln -s /var/cache/ems/m6/build build
   make signoff RELEASE=1 RUN=M6

It rebuilt both levels from the RTL through synthesis, layout, the timing ECO stages and the
hand-off views, and ran a whole sign-off of the slice with the release bars. Beside it, it
rebuilt release 1.2 from commit 1dec5ff in a clone of its own. Then came the whole sign-off of
the top with the release bars, the project's checks, the floorplan check, the mutant proofs, the
slice comparison with release 1.2, the aim of the reset case, the SRAM read estimate, the slice's
equivalence proof, the counter proofs, the check of the views against the grade's declaration,
the clock arrival table, the figures record and the integration tables. It took 41 minutes and
56 seconds on 15 cores. Its GDS of both levels is byte-identical to that of S7 and T7, and its
figures equal their record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed (slice: power_mw 42.71, at most 47.9)
   PASS  goals        4 of 4 items passed (top: power_mw 175.54, at most 195.7)
   PASS  record       15 of 15 items passed (slice), 19 of 19 (top)
   four-state: PASS
   scan-shift: PASS (slice, 4 chains of 1,428 flops; top, 19 chains)
   flat-timing: PASS (func slow +19.5, func fast hold +10.5, shift slow +174.9, shift fast hold +10.5)
   clock-arrivals: PASS (insertion 406 ps, skew 39 ps, hold buffers 3.8% and 4.5%)
   layout-shares: PASS (slice utilization 53.32%, aspect 1.539)
   handoff user: PASS, every port group meets its budget at ss and ff
   handoff timing: 12 passed, 0 failed
   ci: the floorplan check rejects a rotated SRAM, as it must
   prove-mutants: every proof passed, and every check of a visible change failed
   compare-slice: the slice matches 1dec5ff in every run, and the broken copy and the mutant fail
   reset-aim: the RTL passes with the reset inside the window and a full quiet time, and both copies fail
   equivalence: ems_slice exit 0 (the placed slice against its RTL)
   prove-counters: every proof passed, and both changed copies failed
   release views: every item is as declared, and the pins are release 1.2's
   sram estimate: read clocks 13.79 mW before, 0.78 mW after, 13.01 mW saved per slice

Both reports carry ``"release": true``, and nothing stands in a pending list. Sign-off's worst
paths at SS:

.. code-block:: text

   ems_slice setup/func/SS : 0.022843 ns, u_angle.g_lon[6].u_stage.out_z[2] to u_angle.g_lon[7].u_stage.out_z[19]
   ems_slice drop/VDD : 0.38129 % (at most 0.5), drop/VSS : 0.40929 % (at most 0.5)
   ems_top   setup/func/SS : 0.041763 ns, scan_in[8] to u_slice1/scan_in[1]
   ems_top   output_setup/func/SS : 0.08695 ns, u_slice1/scan_out[2] to scan_out[9]
   ems_top   drop/VDD : 0.92843 % (at most 1.5), drop/VSS : 0.99743 % (at most 1.5)

How it closed
-------------

Run G0 took release 1.2's RTL, flow and outline to the 740 ps constraints (the run record Baseline
at 740 ps). Both levels met 740 ps from global route on and flat, because synthesis builds faster
arithmetic for the shorter clock, so the planned RTL levers were not needed and the RTL stays
release 1.2's. The one miss was area: the slice's cells grew by 4% and filled 54.47% of release
1.2's outline.

Run G1 derived the slice outline again from G0's routed area at 53%: 556 rows instead of 541, the
width kept at 1,806 sites so that the spine, the top's pin places and its straps stay. The die
grew by 8.1 um in height, and the north pins moved up with the edge at the same x. The floor that
held release 1.1's latency in the top's clock tree went, and the bump feed points were written
again from the routed top. G1 met timing at both levels and flat, and every project check passed,
but the top's sign-off then failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_valid

The top's repair at the clock tree stage had moved the fill port's clock gate enable from behind
its buffer onto the port net. Run G2 laid the top out again with every buffered input net kept
from repair (commit 2aef5a1), and the runs S7 and T7 then gave SIGNOFF PASS at both levels and
renewed ``runs/signoff.csv``. The power tables by unit are Power of ems_slice and Power of ems_top
of S7 and T7 (``make power-breakdown``). The tables of endpoints by path class are in the run records of G0,
G1 and G2 (``make path-classes``).

Release 1.2 against 2.0
-----------------------

Release 1.2's figures are from its release run M5, release 2.0's from M6, whose figures equal S7
and T7, and the project's checks on that layout (G2). Setup is at SS, hold at FF, and slack is sign-off's unless a row says
flat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, ``ems_slice``
     - Release 2.0, ``ems_slice``
     - Release 1.2, ``ems_top``
     - Release 2.0, ``ems_top``
   * - ``clk`` period
     - 889 ps
     - 740 ps
     - 889 ps
     - 740 ps
   * - Setup WNS
     - +23.3 ps
     - +22.8 ps
     - +46.1 ps
     - +41.8 ps
   * - Hold WNS
     - +10.6 ps
     - +10.9 ps
     - +5.6 ps
     - +9.1 ps
   * - Flat, func mode: setup and hold
     -
     -
     - +18.4 and +7.7 ps
     - +19.5 and +10.5 ps
   * - Flat, shift mode: setup and hold
     -
     -
     - +306.6 and +7.7 ps
     - +174.9 and +10.5 ps
   * - Throughput
     - 1 pixel per cycle
     - 1 pixel per cycle
     - 4.4994 Gpixel/s
     - 5.4054 Gpixel/s
   * - Clock latency of ``clk`` at SS, TT and FF
     - 181.1, 137.0 and 113.5 ps
     - 186.9, 143.2 and 120.4 ps
     - 348.2, 259.7 and 209.3 ps
     - 331.9, 247.6 and 200.1 ps
   * - Insertion delay and skew of ``clk`` at SS, both levels
     -
     -
     - 418 and 42 ps
     - 406 and 39 ps
   * - Power in the workload at TT (goal)
     - 37.24 mW (43.1)
     - 42.71 mW (47.9)
     - 153.24 mW (176.1)
     - 175.54 mW (195.7)
   * - Internal, switching and leakage power of the level's own cells
     - 13.61, 6.53 and 1.10 mW
     - 17.30, 8.29 and 1.12 mW
     - 2.77, 1.50 and 0.01 mW
     - 3.04, 1.64 and 0.01 mW
   * - Clock network power of the level's own cells
     - 4.02 mW
     - 5.28 mW
     - 1.27 mW
     - 1.30 mW
   * - Macro power (SRAMs with their 2 mW each, or the four slices)
     - 18.55 mW
     - 18.86 mW
     - 148.97 mW
     - 170.85 mW
   * - Workload energy per pixel
     - 34.96 pJ
     - 33.34 pJ
     - 54.31 pJ
     - 55.36 pJ
   * - Power at the full SRAM read rate, estimated
     - 48.1 mW
     - 55.7 mW
     - 196.6 mW
     - 227.6 mW
   * - Static drop, VDD and VSS (share)
     - 0.337% and 0.331% (0.5%)
     - 0.381% and 0.409% (0.5%)
     - 0.855% and 0.894% (1.5%)
     - 0.928% and 0.997% (1.5%)
   * - Cells placed, fillers and taps aside, and registers
     - 36,553 and 5,712
     - 38,670 and 5,712
     - 8,406 and 2,043
     - 8,161 and 2,043
   * - Cells after synthesis
     - 31,653
     - 33,353
     - 5,388
     - 5,355
   * - Standard cell area
     - 5,242 um2
     - 5,479 um2
     - 1,292 um2
     - 1,267 um2
   * - Outline
     - 97.524 x 146.070 um
     - 97.524 x 150.120 um
     - 245.106 x 309.420 um
     - 245.106 x 317.520 um
   * - Die area (limit)
     - 14,245 um2 (14,400)
     - 14,640 um2 (15,400)
     - 75,841 um2 (76,500)
     - 77,826 um2 (82,000)
   * - Utilization, aspect
     - 53.1%, 1.498
     - 53.3%, 1.539
     -
     -
   * - Hold buffers, share of cell area
     - 3.5%
     - 3.8%
     - 5.5%
     - 4.5%
   * - SLVT, share of cells
     - 12.8%
     - 19.8%
     - 3.5%
     - 8.8%
   * - Wire length
     - 196.8 mm
     - 207.0 mm
     - 152.2 mm
     - 155.2 mm
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20

The power at the full SRAM read rate is an estimate, not a sign-off figure. ``make
estimate-sram-reads`` counts, in the slice workload at the grade's period, the reads that each SRAM
is asked for and the reads that it really makes once held words are skipped, and prices the
difference at the SRAM Liberty's read-clock energy (2.69 pJ a cycle) over the workload's time.
At 740 ps the skipped reads are worth 13.01 mW a slice (13.79 mW of read clocks asked for, 0.78
mW made), so a slice that read every requested word would draw about 42.71 + 13.01 = 55.7 mW and
the block about 175.54 + 4 x 13.01 = 227.6 mW. Release 1.2's figures are M5's power with the same
estimate at 889 ps (10.83 mW a slice, the run record Power recovery). The workload power stays
inside release 1.1's envelope, and the full-rate figure does not.

The power grid was not changed. At 740 ps the slice draws 15% more and the block 15% more than
release 1.2 at 889 ps, and the static drop rose to 82% of the slice's share and 66% of the top's.

Slack by path class
-------------------

Worst setup slack in ps at SS, from the tables of endpoints by path class (layout's timer, routed;
flat over both levels for the slice classes). Release 1.2's classes are the plan's review figures
at 889 ps on the router's timer.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 at 889 ps
     - Run G0 at 740 ps
     - Release 2.0 (G2), flat
   * - Fold and seed with the y-gain sum
     - +18.8
     - +15.0
     - +35.0
   * - CORDIC stages, worst of 16
     - +16.8
     - +15.1
     - +19.5
   * - Scale multiplier
     - +15.5
     - +15.3
     - +27.5
   * - Weights
     -
     - +14.1
     - +30.6
   * - Filter
     -
     - +19.5
     - +22.5
   * - Slice ports, top side
     -
     - +129.4
     - +151.5
   * - Core scan ports, functional mode
     - +23.2 (480 ps budget)
     - +33.6 (333 ps)
     - +48.0 (333 ps)

Release 1.2 rebuilt
-------------------

``make release-1.2-views`` clones commit 1dec5ff, builds both levels and their hand-off views
one step at a time at that commit's own thread count, and prints the SHA-256 of the GDS files. In
M6, and in an earlier build on this machine, it gave:

.. code-block:: text

   51fef836d28a5fc21c13c2461cfe4fa3996170f9adbc1b3bec77cf8114ad6f73  ems_slice/final/ems_slice.gds
   5ac1e7f98449778ed0372b8667e5666015808cd718c4e2406f63f7df79abbd12  ems_top/final/ems_top.gds

M5 did not record the SHA-256 of its GDS, so the rebuild is compared with M5 by its figures: the
clock latencies of both levels (181.1 and 113.5 ps for the slice, 348.2 and 209.3 ps for the top
at SS and FF) and the register counts (5,712 and 2,043) equal M5's. ``make check-release-views``
takes the rebuilt views as the reference for the pins.

Open
----

- The power at the full SRAM read rate is an estimate from counted reads.
- At placement, before the clock tree and repair, 154 slice endpoints miss by up to 38.6 ps, 5.2%
  of the period. The slice meets +18.9 ps at global route and +18.1 ps routed.
- On the routed wires the slices' registers read 17 to 23 ps after the top's mean, though the
  clock tree's balance on the placement estimate has them ahead. Flat hold at FF keeps +26.9 ps
  on the slice ports.
- The slice's aspect is 1.539, inside the band but not 1.5, because the width was kept.
- M5's GDS hashes were not recorded, so release 1.2's rebuild is compared with M5 by figures.
