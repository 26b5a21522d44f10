Power recovery
==============

Release 1.1 drew 47.9 mW for each slice and 195.7 mW for the whole block in sign-off's power
check, which runs the bench's ``workload`` on the final netlist at TT with extracted parasitics at
889 ps. Release 1.2 had to draw at least a tenth less, 43.1 mW for the slice and 176.1 mW for
the top with its slices, with the same function cycle for cycle, the same outlines and pins and
every target held. It draws 37.2 mW and 153.2 mW, 22% less at both levels. One change to the RTL gives nearly all of it:
the SRAM wrapper no longer reads a word that the SRAM output already holds.

Baseline, run P0
----------------

Run P0 took the sources of commit 9c7e0fe, which carry release 1.1's function in ``rtl/``,
through the release's flow unchanged, and ran sign-off's power check at both levels
(``--only power``). The slice is byte for byte release 1.1's slice (its GDS has the SHA-256 of
run M3's), so its figures equal M3's. At the top, a run of the power check alone books the slices
at nothing, because their own run was not a whole one, so the top's total below adds the slice
four times to the spine's own 4.12 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``ems_slice``
     - 47.89
     - 24.27
     - 6.53
     - 1.09
     - 3.95
     - 8.07
     - 6.49
     - 29.37
   * - ``ems_top``, spine alone
     - 4.12
     - 2.67
     - 1.45
     - 0.01
     - 1.17
     - 2.01
     - 0.94
     - 0.00
   * - ``ems_top`` with four slices
     - 195.69
     -
     -
     -
     -
     -
     -
     - 191.56

``scripts/power_breakdown.py`` sorts ``power/instances.tsv`` by unit. Every instance falls in
exactly one row, and the rows add up to the level's power. In the slice:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - mW
     - uW per register
   * - SRAMs, with the 16 mW booked for the eight
     - 8
     -
     - 29.37
     -
   * - clock tree (buffers)
     - 524
     -
     - 3.82
     -
   * - filter
     - 6,970
     - 774
     - 3.61
     - 4.66
   * - angle unit, longitude chain
     - 6,258
     - 746
     - 2.82
     - 3.77
   * - angle unit, latitude chain
     - 5,894
     - 709
     - 2.33
     - 3.29
   * - angle unit, octant fold and seed
     - 2,181
     - 441
     - 0.97
     - 2.20
   * - weights
     - 2,037
     - 159
     - 0.79
     - 4.95
   * - footprint
     - 1,531
     - 356
     - 0.59
     - 1.67
   * - address
     - 772
     - 266
     - 0.33
     - 1.25
   * - line buffer registers (address, check and data stages)
     - 921
     - 921
     - 1.21
     - 1.31
   * - line buffer fill path
     - 1,935
     - 911
     - 0.44
     - 0.48
   * - line buffer logic and SRAM wrappers
     - 2,805
     -
     - 0.08
     -
   * - port registers
     - 393
     - 365
     - 0.25
     - 0.67
   * - clock gates
     - 83
     -
     - 0.14
     -
   * - hold, repair and port buffers
     - 4,310
     -
     - 1.17
     -

In the spine:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - mW
     - uW per register
   * - clock tree (buffers)
     - 196
     -
     - 1.14
     -
   * - ray stations
     - 920
     - 456
     - 0.69
     - 1.51
   * - counters
     - 1,838
     - 419
     - 0.55
     - 1.31
   * - eye merge
     - 650
     - 258
     - 0.48
     - 1.84
   * - fill stations
     - 1,102
     - 547
     - 0.32
     - 0.58
   * - eye stations
     - 147
     - 136
     - 0.19
     - 1.39
   * - register file
     - 495
     - 144
     - 0.02
     - 0.12
   * - configuration core and reset synchronizers
     - 191
     - 83
     - 0.02
     - 0.24
   * - clock gates
     - 21
     -
     - 0.03
     -
   * - hold, repair and port buffers, gates remapped by repair
     - 2,480
     -
     - 0.70
     -

The generated tables of run P0 (``make power-breakdown``) give every unit, and every clock gate
with its enable duty, the registers and SRAM clock pins that it drives and their power.

The 29.37 mW of the SRAMs are 16 mW booked, about 1 mW of leakage and 11.46 mW of read clock:
1.345 pJ on each edge of ``rclk`` (2.69 pJ a cycle), at 0.42 to 0.53 reads a cycle in each bank.
The write clocks run at 0.03 to 0.04. Each ray reads two banks of each parity, four of the eight,
and the neighbouring rays of a tile read the same words, so at least 6.4 mW of the read clock
goes to words that the SRAM output already held (the address bits change far less often than the
reads come).

Every clock gate of the slice's data path is open 94.8% of the cycles, as often as the rays come,
so gating by valid has nothing more to take. The fill and hold gates are open 7%, the
configuration gates 0.1%. Registers loaded while their value is unused are few: each bank's word
and window in the address, read, check and data stages is loaded in every valid cycle but used
in 44 to 56% of them, 0.33 mW at stake in the data stage and 0.15 mW in the others. In the spine
the tile and miss counters are clocked in every cycle and change in 1% of them or never, about
0.35 mW.

Lever: reads of a held word
---------------------------

The unit is the line buffer, and the group is the SRAMs' macro power, their read clocks. The cause
is that every bank read its word in every cycle in which a ray used it, although the word was the
one that its output already held in 94% of them. The SRAM wrapper now keeps the address of its
last read and whether a write has changed that word since, and clocks the array only for another
word (the plan, Line buffer). It adds 64 registers and eight 7-bit comparators, 30.5 um2 of cell
area in the routed slice, inside the layout shares' budget of -125 to +150 um2.

The estimate ahead of layout counts each SRAM's requested and real reads in the slice workload on
the RTL (``make estimate-sram-reads``) and prices each read at the Liberty's 2.69 pJ::

   sram estimate: 2159 cycles, 1919.4 ns
   sram estimate: 2.690 pJ for each read-clock cycle
   sram estimate: read clocks 11.48 mW before, 0.65 mW after, 10.83 mW saved per slice

The routed slice of run S6 has 0.65 mW of read clock in sign-off's power check, and its macro
power falls from 29.37 to 18.55 mW, 10.82 mW, as estimated. The rest of the slice moves by
+0.17 mW: the wrappers' logic and registers 0.02 mW, a clock tree that drives 64 more registers
+0.08 mW, and the placement.

The lever removes no register. The comparators take registered inputs and are three gates deep,
so the glitches that sign-off does not count are bounded by one extra transition of each of its
about 230 gates in every cycle, at about 1 fJ each: 230 x 1 fJ x 1.125 GHz, 0.26 mW per slice,
against a gain of 10.8 mW.

The change keeps the function at the slice's ports. ``make compare-slice`` runs the slice beside
that of 9c7e0fe for 8,000,320 random cycles on four seeds and 250,080 cycles in four states, and
compares ``ray_ready`` and ``pix_valid`` in every cycle and ``pix_data`` wherever ``pix_valid`` is
set. The stimulus reads a held word 5,491,608 times, 627,790 of them after a beat rewrote it. A copy
that keeps a held word through a write fails in cycle 52 (the record Slice comparison). The benches,
fixed at release 1.1, pass on the RTL and on both netlists. Sign-off's mutant draw has one survivor
in the wrapper, mutant 6, which the benches miss and the comparison catches (the record Mutant
survivors).

Levers left out
---------------

The read lever alone takes the slice 22% below release 1.1, so the smaller ones were not made:
gating each bank's word and window registers by its use (about 0.5 mW a slice in the registers,
some more in their clock buffers, for eight more clock gates), enabling the spine's counters only
when they count (0.35 mW), and Vt or size recovery (the slice's leakage is 1.1 mW in all). The
clock tree's levels and gates were left as they were, because the block's clock latency must stay
where the integrator has balanced it.

Layout runs
-----------

The layouts of release 1.2 came out of the release's flow with three fixes, each found on the
way. Figures are the router's own unless a row names sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - P1
     - 2c446d2
     - slice with the wrapper change
     - The floorplan derived the outline from the new netlist's cell area, 97.956 x 146.610 um.
       Stopped: the outline is part of the slice abstract.
   * - P2
     - a890825
     - slice outline fixed at 541 rows and 1,806 sites (97.524 x 146.070 um)
     - whole sign-off: 27 passed, ``ir`` failed at 0.61% of VDD against 0.5%, at the east edge
       (97.281, 112.05 um); 37.17 mW
   * - P3
     - a66a159
     - one more M5 pair at the slice's east edge
     - ``--only power,ir``: 0.34% (VDD) and 0.33% (VSS), 37.24 mW
   * - P4
     - f91b3c7
     - top ports placed from release 1.1's LEF
     - P0's top had 725 of 764 pins up to 1.2 um off release 1.1's, because the pin placer
       follows the netlist. All pins equal now, but the clock latency was 393.3 ps at SS and
       228.9 ps at FF, 46.7 and 27.1 ps later than release 1.1's
   * - P5
     - d0f0fac (floor 430.9)
     - clock gates on a head for each half of the spine, groups padded to at least 430.9 ps
     - latency 336.3 ps at SS, 10.3 ps early; setup +3.9 ps
   * - P6
     - d0f0fac (floor 441.0)
     - floor raised to 441.0 ps
     - latency 348.0 ps, setup +0.7 ps on the slice scan outputs, the slices 7 ps behind the top
   * - P7
     - d0f0fac
     - slices padded to stand up to 18 ps ahead of the top, never behind
     - latency 348.2 ps at SS and 209.3 ps at FF, setup +23.2 ps, hold +10.3 ps after the ECO

In P4 the tree builder had given the single gate head one level more than in P0 (three buffers
from the head to the fill gates, against two), because it balanced 21 clock gates spread over
250 um of the spine. The per-half gate heads leave it spans of under 40 um. The floor then sets the
arrival that the top's groups are padded to, so that routing gives release 1.1's latency.

Whole runs
----------

S6 is the slice of P3 and T6 the top of P7, both on the sources of commit d0f0fac, each run whole
with a new record (``signoff run ... --record``). Both gave SIGNOFF PASS with the power goals of
release 1.2 (S6: 28 checks passed, T6: 29), and their figures are the ones in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, M3
     - Slice, S6
     - Top, M3 (1.1)
     - Top, T6
   * - Power (mW)
     - 47.89
     - 37.24
     - 195.68
     - 153.24
   * - Internal, switching, leakage (mW)
     - 24.27, 6.53, 1.09
     - 13.61, 6.53, 1.10
     - 2.64, 1.46, 0.01
     - 2.77, 1.50, 0.01
   * - Clock, sequential, combinational (mW)
     - 3.95, 8.07, 6.49
     - 4.02, 8.16, 6.51
     - 1.17, 2.00, 0.95
     - 1.27, 2.00, 1.00
   * - Macro (mW)
     - 29.37
     - 18.55
     - 191.57
     - 148.97
   * - Workload energy (nJ), per pixel (pJ)
     - 92.07, 44.95
     - 71.59, 34.96
     - 568.10, 69.35
     - 444.92, 54.31
   * - Setup at SS, hold (ps)
     - +18.8, +10.8
     - +23.3, +10.6
     - +30.3, +8.6
     - +46.1, +5.6
   * - Static drop VDD, VSS
     - 0.46%, 0.43%
     - 0.34%, 0.33%
     - 1.10%, 1.15%
     - 0.85%, 0.89%
   * - Cell area (um2), utilization
     - 5,211.9, 52.9%
     - 5,242.4, 53.1%
     - 1,262.8
     - 1,291.9
   * - Registers, placed cells
     - 5,648, 36,614
     - 5,712, 36,553
     - 2,043, 8,091
     - 2,043, 8,406
   * - Wire length (mm)
     - 193.5
     - 196.8
     - 152.4
     - 152.2

Of the top's gain of 42.4 mW, the four slices give 42.6 mW. The spine draws 4.28 mW, 0.16 mW more
than in P0: its clock tree has the two gate heads and more padding to reach the latency floor (clock
power 1.17 to 1.27 mW). The top's energy per pixel counts the slices at their own workload's power,
which runs them at 0.95 pixels a cycle, while the top's workload runs them at 0.63, so only the
slice's figure is a true energy per pixel.

Flat timing, the clock arrival table, the layout shares, scan shift, the four-state run and the
check of the views all pass on this layout (``make checks``): flat setup +18.4 ps at SS and hold
+7.7 ps at FF (release 1.1: +14.4 and +8.4 ps), insertion 418 ps and skew 42 ps. Release 1.2 has
no recovery or downsizing stage, so no margin was given up for power.

The release run M5 at commit 1dec5ff rebuilt both levels from a fresh clone, byte for byte the
layouts of S6 and T6, and gave the same figures with the release bars (the run record
Release 1.2). Its generated power tables stand beside those of P0.
