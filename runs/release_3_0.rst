Release 3.0
===========

Release 3.0 is the sampler of release 2.2 laid out again from its RTL in a smaller block: the same
function (revision 3, ``ID`` 0x454D5303), grade and targets, with revision 3 folded into the
sources, a slice of 13,999 um2 instead of 14,640 um2 and a block of 69,803 um2 instead of 77,826
um2. Release 2.2 (commit 896fb2b, run M8) stays signed off and is the drop-in for release 2.1's
footprint.

Release 3.0 is commit f582c30, signed off by run M10. The whole sign-off runs S10 and T10 on the
layouts of run N4 renewed ``runs/signoff.csv`` before it. The release run was made on a fresh clone
with ``build/`` a link to an empty folder::

   git clone main m10
   ln -s /var/cache/ems/m10/build build
   make signoff RELEASE=1 RUN=M10

It built both levels from the RTL through synthesis, layout, the top's clock balance, the timing
ECO stages and the hand-off views, and signed off the slice with the release bars while it
rebuilt release 2.2 from commit 896fb2b in a clone of its own, release 2.1 on the way, each held
to its release run's GDS. Then came the whole sign-off of the top with the release bars, the
project's checks, the floorplan checks, the mutant proofs, the slice comparison with release 1.2,
the aim of the reset case, the SRAM read estimate, the equivalence proofs of the placed and the
routed slice, the counter proofs, the proofs of the RTL against release 2.2's changed netlists,
the check of the views against the declaration and the declared interface, the checks of the
GDS, the area table, the path classes, the congestion maps, the clock arrival table, the figures
record and the integration tables. It took 76 min 46 s on 15 cores. Its GDS of both
levels is byte-identical to that of N4, S10 and T10:

.. code-block:: text

   3fe0782adbf3b9bb5dccae04cf32d40bfeb3802829b58878757ee513c76c25b8  ems_slice/final/ems_slice.gds
   b6edc47f7ee122d391cc29847adda139547a82d90842aa921233c6cfe72496de  ems_top/final/ems_top.gds

The first release run, M9 at commit df10230, gave the same GDS, signed off both levels with the
release bars and passed every check, and stopped at its last step, the integration tables,
because the chain ports ``scan_in`` and ``scan_out`` now stand on two edges. Commit 41efbdb gives
such a bus a row for each edge, and M10 ran the whole release again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed (slice: die_area_um2 13999, at most 14300; power_mw 41.088, at most 47.9)
   PASS  goals        4 of 4 items passed (top: die_area_um2 69803, at most 72000; power_mw 169.36, at most 195.7)
   PASS  record       15 of 15 items passed (slice), 19 of 19 (top)
   four-state: PASS
   scan-shift: PASS (slice, 4 chains of 1,399 flops with the 50 spare flops; top, 19 chains)
   flat-timing: PASS (func slow +19.9, func fast hold +9.4, shift slow +163.7, shift fast hold +9.4)
   clock-arrivals: PASS (insertion 379 ps, skew 37 ps, hold buffers 3.0% and 4.5%, each slice 9.7 to 12.0 ps ahead at SS, 5.7 to 10.1 at FF)
   layout-shares: PASS (slice 53.24% with the spares, aspect 1.502, spares 1.00% and 2.72%, reach 23.1 and 27.8 um)
   layout shares: the copies with the changes 'removed-group' and 'folded-pair' fail, as they must
   Floorplan check passed (slice and top); the rotated SRAM, crowded ports and a strap in the keep-out fail, as they must
   handoff user: PASS, every port group meets its budget at ss and ff
   handoff timing: 12 passed, 0 failed
   prove-mutants: every proof passed, and every check of a visible change failed
   compare-slice: the slice matches 1dec5ff with grey misses in every run, and the broken copy, the mutant and the black copy fail
   reset-aim: the RTL passes with the reset inside the window and a full quiet time, and both copies fail
   equivalence: ems_slice exit 0 (the placed slice), ems_slice exit 0 (the routed slice)
   prove-counters: every proof passed, and both changed copies failed
   equivalence: ems_slice exit 0 and ems_top exit 0 against release 2.2's changed netlists; release 2.1's slice exit 1, as it must
   release views: every item is as declared, and the outlines and pins are release 3.0's; six changed copies fail
   gds cells: PASS (top and slice); the copy that adds the slice's cells fails, as it must
   slice in top: PASS; the copy merged with release 2.2's slice fails, as it must
   release 2.2: handoff-2.2/ems_slice/ems_slice.gds: OK, handoff-2.2/ems_top/ems_top.gds: OK
   sram estimate: read clocks 13.79 mW before, 0.78 mW after, 13.01 mW saved per slice

Every report carries ``"release": true``, and nothing stands in a pending list.

Release 2.2 against 3.0
-----------------------

Release 2.2's figures are from M8, release 3.0's from S10, T10 and the checks of N4, which M9
repeated on the same layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.2
     - Release 3.0
   * - Slice die
     - at most 14,300 um2 (release 2.2's limit 15,400)
     - 97.524 x 150.120 um, 14,640 um2, aspect 1.539
     - 96.552 x 144.990 um, 13,999 um2, aspect 1.502
   * - Block die
     - at most 72,000 um2 (release 2.2's limit 82,000)
     - 245.106 x 317.520 um, 77,826 um2
     - 227.178 x 307.260 um, 69,803 um2
   * - Slice standard cells, utilization
     - 52 to 54%
     - 5,508.1 um2, 53.52%
     - 5,127.8 um2, 53.24%
   * - Spine and its cells
     -
     - 40 um, 1,312.9 um2
     - 24 um, 1,291.5 um2
   * - Setup at SS: slice, top, flat
     - slack >= 0 at 740 ps
     - +20.3, +9.0, +10.5 ps
     - +23.2, +45.8, +19.9 ps
   * - Hold at FF: slice, top, flat
     - slack >= 0
     - +10.6, +8.5, +9.7 ps
     - +10.8, +9.3, +9.4 ps
   * - Scan shift, flat: setup at SS, hold at FF
     - slack >= 0 at 10 ns
     - +161.0, +9.7 ps
     - +163.7, +9.4 ps
   * - Workload power at TT: slice, block
     - at most 47.9 and 195.7 mW
     - 42.58, 175.14 mW
     - 41.09, 169.36 mW
   * - Static IR drop, VDD and VSS: slice, top
     - 0.5% and 1.5%
     - 0.36/0.39%, 0.93/0.99%
     - 0.47/0.38%, 1.25/1.17%
   * - Insertion delay and skew of ``clk``, SS
     - at most 595 and 100 ps
     - 395 and 38 ps
     - 379 and 37 ps
   * - Slices' port registers ahead of the top's mean, SS and FF
     - 0 to 18 ps
     - 2.8 to 7.5 and 2.8 to 6.7 ps
     - 9.7 to 12.0 and 5.7 to 10.1 ps
   * - Declared latency of ``clk`` at the top, SS, TT, FF
     - within 10 ps of the declaration
     - 341.4, 262.2, 220.2 ps
     - 329.8, 252.6, 211.6 ps
   * - Declared latency of ``clk`` in the slice, SS, TT, FF
     - within 10 ps of the declaration
     - 197.5, 150.6, 125.7 ps
     - 177.2, 134.8, 112.4 ps
   * - Hold buffers: slice, top
     - under 10% of cell area
     - 4.0%, 5.2%
     - 3.0%, 4.5%
   * - SLVT: slice, top
     - at most 35%
     - 20.4%, 8.8%
     - 17.3%, 7.7%
   * - Spares: slice, spine, worst reach
     - about 1%, at most 3%, at most 30 um
     - 0.93%, 2.99%
     - 1.00%, 2.72%, 23.1 and 27.8 um
   * - Throughput, latency
     - at least 5.40 Gpixel/s, 45 cycles
     - 5.4054 Gpixel/s, 45 cycles
     - 5.4054 Gpixel/s, 45 cycles

Where the area came from
------------------------

The area table by class of baseline A0 (release 2.2's outline, the folded sources) and of the
release (N4, the same layouts as M9), routed, in um2:

.. list-table::
   :header-rows: 1

   * - Slice class
     - A0
     - Release 3.0
     - Change
     - Lever
   * - Logic from synthesis
     - 4,527.9
     - 4,187.7
     - -340.2
     - synthesis at high effort, registers equal or constant from reset on joined or dropped
   * - Scan growth
     - 416.4
     - 404.3
     - -12.1
     - 166 fewer registers
   * - Hold buffers
     - 197.7
     - 156.0
     - -41.7
     - delay cells for hold repair
   * - Repair buffers, gates and upsizing
     - 196.6
     - 217.1
     - +20.5
     - none; follows the timing of the new netlist
   * - Clock tree
     - 84.8
     - 84.6
     - -0.2
     -
   * - Spares and port buffers
     - 78.2
     - 78.2
     - 0
     -
   * - Standard cells
     - 5,501.7
     - 5,127.8
     - -373.9 (-6.8%)
     -

Against the cells of release 2.2 (5,508.1 um2) the slice lost 7.0%, over the 4.6% that the
ceiling of 14,300 um2 needs and under the 7.5% of the aim. The outline of 13,999 um2 met the aim
all the same, at 53.24%. The spine lost 16 um of width (about 4,960 um2 of die at 310 um2 a
micron) and the slices' outlines the rest. The whole tables are in the run records Standard-cell
area by class, baseline A0 and release 3.0.

Outlines, spine and pins
------------------------

The slice keeps its floorplan: two SRAM columns on the west edge, an 8 um pin channel between
them, and all ports on M4 on the east edge. At 144.990 um the SRAM gaps shrink to 3.504 um (73
M4 tracks, from 5.232 um). The top's die follows from the slices, a spine of 24.030 um, the pair
channel of 7.026 um and edge gaps of 5.022 to 5.214 um.

.. list-table:: Top pins per edge and layer
   :header-rows: 1

   * - Edge
     - M3
     - M5
     - M7
     - All
   * - North
     - 199
     - 156
     - 110
     - 465
   * - South
     - 135
     - 107
     - 55
     - 297

Release 2.2 had 449 north pins and 313 south pins on M5 and M7 over a 40 um spine.

Congestion
----------

The congestion maps at global route (run records Routing congestion of ems_top and of ems_slice,
``make top_congestion`` and ``make slice_congestion``) come from the open router's estimate on the
global-route stage. In the top the strips beside the keep-out are the hot spots: their mean usage
on M3 rose from 60 to 72% with a 40 um spine (A0) to 95% with 24 um, with 81% of their gcells at
90% or more, and on M5 from about 50% to 90 to 93%. The rest of the spine stays at 62 to 69% on
M3. The flow's router routed N4's top with no violation after its repair, from a first global
route with 144 overflows on M3, 113 on M5, 1 on M6 and 70 on M7.

In the slice the SRAM gaps take the outer column's signals on M4 and M6: their mean usage on M4
rose from 32 to 47% and on M6 from 23 to 46%, and M6 over the inner column from 51 to 54%. The
arrangement stayed, and the slice routed clean.

.. image:: ../doc/images/congestion_n4_ems_top.png
   :width: 600

.. image:: ../doc/images/congestion_n4_ems_slice.png
   :width: 600

Mutants
-------

Sign-off's mutants leave the survivors of release 2.2: top mutants 0, 90 and 92, which ``make
prove-mutants`` proves unobservable at the interface, top mutant 110, which the aim of the reset
case catches, and slice mutant 6, which ``make compare-slice`` catches. Top mutant 25 is set
aside by sign-off and top mutant 93 proved equivalent.

Pictures
--------

.. image:: ../doc/images/ems_top_routed.png
   :width: 400

.. image:: ../doc/images/ems_slice_routed.png
   :width: 300

Sign-off excerpts
-----------------

From the reports of the release run, in ns where the report gives ns:

.. code-block:: text

   ems_slice
     setup/func/SS  0.023243 ns, u_angle.g_lat[5].u_stage.out_x[17]$_DFF_P_/QN to u_angle.g_lat[6].u_stage.out_y[11]$_DFF_P_/D
     hold/func/FF   0.010846 ns, u_filter.tap_texel[171]$_DFF_P_/QN to u_filter.tap_texel[159]$_DFF_P_/SI
     drop/VDD 0.47286 % (at most 0.5), drop/VSS 0.38057 % (at most 0.5)
     port_skew/func/SS/clk 0.012795 ns (at most 0.037), 0 of 408 port registers over
     rtl: not a full proof: 709 of 18174 compare points rest on 20000 random cycles
   ems_top
     setup/func/SS  0.045811 ns, scan_in[15] to u_slice3/scan_in[0]
     hold/func/FF   0.009268 ns, fill_data[99] to u_fill.u_port.out_data[99]$_DFF_P_/D
     drop/VDD 1.2541 % (at most 1.5), drop/VSS 1.1694 % (at most 1.5)
     port_skew/func/SS/clk 0.010955 ns (at most 0.037), 0 of 634 port registers over
     gpixel_per_s 5.4054 (at least 5.4)

The top's worst setup path is still a core scan port's functional path, from ``scan_in[15]`` on
the south edge into the south-east slice, now with +45.8 ps against +9.0 ps in release 2.2. The
chain ports of each slice stand on its nearest edge, and the slice's own scan pins stand at the
middle of its spine edge, about 75 um from that edge.

What is weak
------------

- Sign-off's RTL check finds 114 registers of the RTL without a partner, because synthesis joins
  registers that are equal from reset on and drops constant ones (``SYNTH_WORDS_ems_slice``).
  They are listed as retimed in the slice's configuration, so 709 of the check's 18,174 compare
  points rest on random runs. The equivalence proofs of the placed and the routed slice in the
  release run are complete. The list holds for this synthesis alone: a later RTL or synthesis
  change must renew it.
- The slice's cells are 6.8% under baseline A0 (7.0% under release 2.2), short of the plan's 7.5%;
  the outline of 13,999 um2 meets the aim all the same. Most of the remaining hold buffers sit on
  scan shift paths between flops of different clock leaves, and a chain order that follows the
  clock tree, which is not done, would save most of them.
- The core scan ports' functional paths still set the top's worst setup slack (+45.8 ps).
- The top's first global route overflows in the strips beside the keep-out (328, most on M3 and
  M5); repair and detailed routing end clean. The congestion maps are the open router's estimate
  on the same placement, not the flow's own routes, with the slices' M6 obstructions moved to
  region adjustments so that M7 stays open over them.
- The north ports' registers spill up to 8 um past the 24 um spine into the edge gaps, and the
  spine's spares reach them within 27.8 um of the 30 um bound. The top's ``clk`` pin stands on
  M3, where the pin placer put it.
- The slice's IR drop on VDD is 0.47% of its 0.5%, and the top's 1.25% of its 1.5%.
- The failure paths of the area table and of the congestion maps were shown by hand only, on a
  duplicated instance, a tampered class and an unknown master, and on missing and cut maps.
- Older items stay: the typical-only SRAM model, no glitch power, sampled DRC, no LVS deck, the
  counter proofs from the reset synchronizer with ``scan_en`` at 0, hand-off parasitics without
  via resistance, and M5's unrecorded hashes.
