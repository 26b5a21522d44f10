Release 2.1
===========

Release 2.1 is release 2.0 laid out again as the base for later changes in metal alone: the same
function, grade, budgets, outlines and pins, with spare groups in both levels, the revision bits of
``ID`` from tie pairs, and the slices' clock balanced on routed wires at SS and FF. Release 2.0
(commit d559dc3, run M6) stays signed off.

Release 2.1 is commit ea66bdf, signed off by run M7. The whole sign-off runs S8 and T8 renewed
``runs/signoff.csv`` before it. The release run was made on a fresh clone of ea66bdf beside the
locked limits, with ``build/`` a link to an empty folder::

   git clone main m7
   ln -s /var/cache/ems/m7/build build
   make signoff RELEASE=1 RUN=M7

It rebuilt both levels from the RTL through synthesis, layout, the top's clock balance, the
timing ECO stages and the hand-off views, and ran a whole sign-off of the slice with the release
bars. Beside it, it rebuilt release 2.0 from commit d559dc3 in a clone of its own. Then came the
whole sign-off of the top with the release bars, the project's checks, the floorplan check, the
mutant proofs, the slice comparison with release 1.2, the aim of the reset case, the SRAM read
estimate, the slice's equivalence proof, the counter proofs, the check of the views against the
declaration and release 2.0's outlines and pins, the clock arrival table, the figures record and
the integration tables. It took 59 minutes and 23 seconds on 15 cores. Its GDS of both levels is byte-identical
to that of S8 and T8:

.. code-block:: text

   d79ea3c33cea0dc65c4a5e60757f15481cfbf54760cc54accc14a74c7c914bfa  ems_slice/final/ems_slice.gds
   cac8f52df3485b0595062982136d57465315c0961402c71ebb4d0c2843e4fd96  ems_top/final/ems_top.gds

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed (slice: power_mw 42.576, at most 47.9)
   PASS  goals        4 of 4 items passed (top: power_mw 175.12, at most 195.7)
   PASS  record       15 of 15 items passed (slice), 19 of 19 (top)
   four-state: PASS
   scan-shift: PASS (slice, 4 chains with the 50 spare flops; top, 19 chains with its 38)
   flat-timing: PASS (func slow +10.5, func fast hold +9.7, shift slow +161.0, shift fast hold +9.7)
   clock-arrivals: PASS (insertion 395 ps, skew 38 ps, hold buffers 4.0% and 5.2%, each slice 2.8 to 7.5 ps ahead at SS and FF)
   clock arrivals: the copy with u_slice2 25 ps later fails the window, as it must
   layout-shares: PASS (slice utilization 53.52% with the spares, spares 0.93% and 2.99%, reach 23.8 and 27.4 um)
   layout shares: the copy with the change 'removed-group' fails, as it must
   layout shares: the copy with the change 'folded-pair' fails, as it must
   handoff user: PASS, every port group meets its budget at ss and ff
   handoff timing: 12 passed, 0 failed
   ci: the floorplan check rejects a rotated SRAM, as it must
   prove-mutants: every proof passed, and every check of a visible change failed
   compare-slice: the slice matches 1dec5ff in every run, and the broken copy and the mutant fail
   reset-aim: the RTL passes with the reset inside the window and a full quiet time, and both copies fail
   equivalence: ems_slice exit 0 (the placed slice, spares in, against its RTL)
   prove-counters: every proof passed, and both changed copies failed
   release views: every item is as declared, and the outlines and pins are release 2.0's
   sram estimate: read clocks 13.79 mW before, 0.78 mW after, 13.01 mW saved per slice

Both reports carry ``"release": true``, and nothing stands in a pending list. Sign-off's worst
paths:

.. code-block:: text

   ems_slice setup/func/SS : 0.020337 ns
   ems_slice drop/VDD : 0.36143 % (at most 0.5), drop/VSS : 0.38943 % (at most 0.5)
   ems_top   setup/func/SS : 0.008977 ns (at least 0), scan_in[7] to u_slice1/scan_in[0]
   ems_top   hold/func/FF : 0.008547 ns (at least 0), ray2_data[38] to g_ray[2].u_port.out_data[38]$_DFF_P_/D
   ems_top   drop/VDD : 0.92514 % (at most 1.5), drop/VSS : 0.99457 % (at most 1.5)

How it was built
----------------

Runs B1 and B2 laid out both levels with the spares, the tie pairs and the routed clock balance
(their record). The slice takes 25 spare groups on a 5 by 5 grid and the spine 19 in two
staggered columns. The top's clock cells became SLVT, like the slices' own, so that both levels
track from SS to FF, and the routed stage ``7_balance`` times the slices' port registers flat at
SS and FF and sets the threshold voltage of the top head, the two splits and the four port
buffers. B1 aimed the slices 9 ps ahead and left the core scan ports' functional paths into the
slices +3.3 ps at sign-off. B2 aims at 5 ps, which gave those paths back to +9.0 ps. S8 and T8
signed off B1's slice and B2's top with a new record, and M7 rebuilt them.

Release 2.0 against 2.1
-----------------------

Release 2.0's figures are from M6, release 2.1's from M7, whose figures equal S8 and T8, and the
project's checks on that layout. Setup is at SS, hold at FF, and slack is sign-off's unless a row
says flat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, ``ems_slice``
     - Release 2.1, ``ems_slice``
     - Release 2.0, ``ems_top``
     - Release 2.1, ``ems_top``
   * - Setup WNS
     - +22.8 ps
     - +20.3 ps
     - +41.8 ps
     - +9.0 ps
   * - Hold WNS
     - +10.9 ps
     - +10.6 ps
     - +9.1 ps
     - +8.5 ps
   * - Flat, func mode: setup and hold
     -
     -
     - +19.5 and +10.5 ps
     - +10.5 and +9.7 ps
   * - Flat, shift mode: setup and hold
     -
     -
     - +174.9 and +10.5 ps
     - +161.0 and +9.7 ps
   * - Flat FF hold from the top into the slices
     -
     -
     - +26.9 ps
     - +58.6 ps
   * - Lead of the slices' port registers on the top's mean, SS and FF
     -
     -
     - 15.9 to 21.1 and 20.3 to 25.3 ps behind
     - 2.8 to 7.5 and 2.8 to 6.7 ps ahead
   * - Throughput
     - 1 pixel per cycle
     - 1 pixel per cycle
     - 5.4054 Gpixel/s
     - 5.4054 Gpixel/s
   * - Clock latency of ``clk`` at SS, TT and FF
     - 186.9, 143.2 and 120.4 ps
     - 197.5, 150.6 and 125.7 ps
     - 331.9, 247.6 and 200.1 ps
     - 341.4, 262.2 and 220.2 ps
   * - Insertion delay and skew of ``clk`` at SS, both levels
     -
     -
     - 406 and 39 ps
     - 395 and 38 ps
   * - Power in the workload at TT (goal)
     - 42.71 mW (47.9)
     - 42.58 mW (47.9)
     - 175.54 mW (195.7)
     - 175.12 mW (195.7)
   * - Internal, switching and leakage power of the level's own cells
     - 17.30, 8.29 and 1.12 mW
     - 17.14, 8.30 and 1.13 mW
     - 3.04, 1.64 and 0.01 mW
     - 3.11, 1.70 and 0.01 mW
   * - Clock network power of the level's own cells
     - 5.28 mW
     - 5.01 mW
     - 1.30 mW
     - 1.33 mW
   * - Spare groups' power
     -
     - 0.082 mW (0.2%)
     -
     - 0.060 mW
   * - Macro power (SRAMs with their 2 mW each, or the four slices)
     - 18.86 mW
     - 18.86 mW
     - 170.85 mW
     - 170.30 mW
   * - Workload energy per pixel
     - 33.34 pJ
     - 33.23 pJ
     - 55.36 pJ
     - 55.22 pJ
   * - Static drop, VDD and VSS (share)
     - 0.381% and 0.409% (0.5%)
     - 0.361% and 0.389% (0.5%)
     - 0.928% and 0.997% (1.5%)
     - 0.925% and 0.995% (1.5%)
   * - Logic cells and registers
     - 38,670 and 5,712
     - 39,156 and 5,762
     - 8,161 and 2,043
     - 8,759 and 2,081
   * - Standard cell area
     - 5,479 um2
     - 5,508 um2
     - 1,267 um2
     - 1,313 um2
   * - Utilization, aspect
     - 53.3%, 1.539
     - 53.52%, 1.539
     -
     -
   * - Hold buffers, share of cell area
     - 3.8%
     - 4.0%
     - 4.5%
     - 5.2%
   * - SLVT, share of cells
     - 19.8%
     - 20.4%
     - 8.8%
     - 8.8%
   * - Wire length
     - 207.0 mm
     - 208.3 mm
     - 155.2 mm
     - 155.9 mm
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The registers of 2.1 count the spare flops, 50 in a slice and 38 in the spine. The power tables
of S8 and T8 are in ``runs/power/t8``.

Spares and revision ties
------------------------

.. list-table:: Spare inventory (the layout shares of M7)
   :header-rows: 1

   * - Cell
     - ``ems_slice``, each
     - ``ems_top``
   * - INVx1, INVx2
     - 50 and 50 on ``clk``
     - 36 and 36 on ``clk``, 2 and 2 on ``cfg_clk``
   * - NAND2x1, NOR2x1
     - 50 and 50
     - 36 and 36 on ``clk``, 2 and 2 on ``cfg_clk``
   * - AOI22x1, OAI22x1, XOR2x1, BUFx4
     - 25 each
     - 18 each on ``clk``, 1 each on ``cfg_clk``
   * - HB1xp67 delay cells
     - 50
     - 36 on ``clk``, 2 on ``cfg_clk``
   * - Scan flops
     - 50 SDFHx1 on ``clk``
     - 36 on ``clk`` (27 SDFHx1, 8 SDFHx2, 1 SDFHx3 after repair), 2 SDFHx1 on ``cfg_clk``
   * - Groups, area and share of the logic cells' area
     - 25, 51.4 um2, 0.93%
     - 19, 39.2 um2, 2.99%
   * - Worst register to its nearest group
     - 23.8 um
     - 27.4 um

The eight revision pairs sit side by side in the register file, each tie-high against its
tie-low with no gap, and bit 1 takes its tie-high and the others their tie-low, for 0x02. Each
pair's via site is listed in ``build/flow/ems_top/8_final.revision.rpt``.

.. image:: ../doc/images/ems_top_spares.png
   :width: 360
   :alt: Routed top with the spare groups in red and the revision ties in blue

Metal-only ECO rehearsals
-------------------------

The metal-only ECO stage was rehearsed on copies of both levels of this layout before the
release, in runs R1 (``ID`` 0x454D5303 by one V1 and a third synchronizer stage on both
handshakes, four spare inverters and four spare flops on ``clk`` and ``cfg_clk``) and R2 (a grey
ring-miss pixel and a reset copy for the filter in the slice, seven spare gates and one spare
flop). Both moved, added and resized no cell, kept every layer outside their declared ones, and
kept the slices' lead and the port registers' latency of the base. Neither found a miss in the
spares or the base, so release 2.1 did not change after them. The run record Metal-only ECO
rehearsals gives their figures.

Release 2.0 rebuilt
-------------------

``make release-2.0-views`` rebuilt release 2.0 from commit d559dc3 in a clone of its own in M7.
Its GDS equal M6's, byte for byte, and its latency the declaration of d559dc3 to 0.0 ps:

.. code-block:: text

   c8a9fe1d87d63e3fc7871ffd6330bc566f502a6f362fc55e8242ff84f20e671c  ems_slice/final/ems_slice.gds
   c0c1311b310e011f55d2e320e35b6300c6d9669a18733b0b4597ff93af5efa81  ems_top/final/ems_top.gds

Open
----

The core scan ports' functional paths into the slices keep +9.0 ps against release 2.0's +41.8
ps. The spine's spares are at the plan's 3% bound. The revision via sites are judged by sign-off's
sampled DRC and its LVS trace only. The older open items are in the README.
