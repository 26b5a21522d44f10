Release 4.0
===========

Release 4.0 adds R64, a derivative of the sampler for a memory set that has the kit's 64-word
register file (``fakeregfile_64x64``) and not the 128-word one. Each line-buffer bank is two
64x64 arrays split by bit 6 of the word address, so a slice holds 16 arrays and the block 64.
The function, the ports and every target but the die and power goals are release 3.1's. The base
design stays release 3.1 in the same tree, and its GDS of both levels is release 3.1's byte for
byte.

Release 4.0 is commit 01ef493, signed off by the release run M12 (``make signoff RELEASE=1
RUN=M12`` on a fresh clone with an empty ``build/``). The run built both products from the RTL to
GDS and hand-off views side by side, gave SIGNOFF PASS of all four levels (``ems_slice``,
``ems_top``, ``ems_slice-r64`` and ``ems_top-r64``) with the release bars, the power goals and the
die-area goals, held the base's GDS to release 3.1's SHA-256, and ran every project check on both
products, in 84 min 24 s. Its last step, the integration tables, stopped on a stale import in
the table script (the bump pitches had become options of the bump sources); after the fix
(dbe9ec9, the table script and its make targets alone) ``make integration-tables
r64-integration-tables RUN=M12`` in the same clone wrote both products' tables from M12's
layouts and reports.

The R64 layouts are those of layout run Q4, whose whole sign-off runs are the records S12
(``ems_slice-r64``) and T12 (``ems_top-r64``). Their GDS (SHA-256): slice e1ea225b..., top
b67078bf.... The base's: slice 3fe0782a..., top 73b50b96... (release 3.1's).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (M12, ``--release``)
     - Power (mW), goal
     - Die (um2), goal
   * - ``ems_slice``
     - SIGNOFF PASS, 29 passed
     - 41.09, at most 47.9
     - 13,999, at most 14,300
   * - ``ems_top``
     - SIGNOFF PASS, 30 passed
     - 169.34, at most 195.7
     - 69,803, at most 72,000
   * - ``ems_slice-r64``
     - SIGNOFF PASS, 29 passed
     - 59.22, at most 63.9
     - 17,203, at most 17,600
   * - ``ems_top-r64``
     - SIGNOFF PASS, 30 passed
     - 241.91, at most 259.7
     - 84,048, at most 86,000

Release 3.1 against R64
-----------------------

Release 3.1's figures are from S11, T11 and M11, R64's from S12, T12 and the checks of M12.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.1
     - R64
   * - Die area, slice and block
     - 3.1: 14,300 and 72,000 um2; R64: 17,600 and 86,000 um2
     - 13,999 and 69,803 um2
     - 17,203 and 84,048 um2 (107.082 x 160.650 and 248.238 x 338.580 um)
   * - Workload power at TT, slice and block
     - 3.1: 47.9 and 195.7 mW; R64: 63.9 and 259.7 mW
     - 41.09 and 169.34 mW
     - 59.22 and 241.91 mW
   * - Setup at SS: slice, top, flat
     - slack >= 0 at 740 ps
     - +23.2, +56.2, +23.2 ps
     - +23.7, +36.0, +23.7 ps
   * - Hold at FF: slice, top, flat
     - slack >= 0
     - +10.8, +9.3, +9.3 ps
     - +11.2, +8.8, +8.8 ps
   * - Scan shift, flat: setup at SS, hold at FF
     - slack >= 0 at 100 MHz
     - +165.1 and +9.3 ps
     - +160.4 and +8.8 ps
   * - Throughput
     - 4 pixels a cycle, at least 5.40 Gpixel/s
     - 5.4054 Gpixel/s
     - 5.4054 Gpixel/s
   * - Insertion delay from ``clk``, SS
     - at most 595 ps
     - 374 ps
     - 420 ps
   * - Skew over both levels, 128 SRAM clock pins included (R64)
     - at most 100 ps
     - 32 ps
     - 47 ps
   * - Slices' port registers ahead of the top's mean, SS and FF
     - 0 to 18 ps
     - 3.4 to 9.0 and 1.3 to 9.0 ps
     - 5.1 to 7.0 and 3.2 to 7.1 ps
   * - Static IR drop, VDD and VSS: slice, top
     - 0.5% and 1.5% per rail
     - 0.47/0.38%, 1.30/1.17%
     - 0.38/0.38%, 0.91/1.00%
   * - Hold buffers, slice and top
     - under 10% of cell area
     - 3.0%, 5.0%
     - 3.8%, 5.1%
   * - SLVT cells, slice and top
     - at most 35%
     - 17.3%, 5.7%
     - 29.5%, 8.8%
   * - Slice utilization and aspect
     - 52 to 54%, about 1.5:1
     - 53.24%, 1.502
     - 53.44%, 1.500
   * - Spares, slice and spine; reach
     - about 1% (R64 up to 1.5%) and at most 3%; 30 um
     - 1.00% and 2.56%; 23.1 and 25.5 um
     - 1.35% and 2.86%; 24.3 and 20.5 um
   * - Declared ``clk`` latency, top and slice (SS / TT / FF)
     -
     - 325.5/249.6/209.3, 177.2/134.8/112.4 ps
     - 356.9/273.9/229.7, 197.1/150.2/125.4 ps

The R64 slice's SLVT share rose from 17.3% to 29.5%: repair closed the longer paths from the
outer columns to the logic with faster cells rather than more buffers. The top's setup slack
falls from +56.2 to +36.0 ps on the longer spine; its worst paths stay the fill stream's.

Function
--------

The R64 wrapper (``rtl/r64/ems_sram.sv``) keeps the base wrapper's ports. A bank has five clock
gates (the held address, and the read and write clocks of each array), 40 a slice against 16. On
the derivative's RTL, sign-off's lock, design, bench, coverage and mutant checks pass at both
levels (slice lines 97.27%, branches 92.59%). ``make compare-slice-r64`` runs the R64 slice beside
release 3.1's (ef8810d) for 4 seeds x 2,000,000 cycles and compares every output in every cycle.
It requires reads that move a bank's output across bit 6 and reads of a word after its twin in
the other array was written, and five failing copies fail. ``make r64-mutants`` applies the
three bank-select mutants to the wrapper under the locked slice bench's ten runs: the select
inverted is caught by 10 runs, a write to both arrays by 7, the lo array's read clock gated by a
read of hi by 10. No mutant survived, so none needed a test of its own.

Arrangements A and B
--------------------

Both arrangements of the plan (Environment-map sampler plan, R64 derivative) were laid out to
global route in trees of their own (``make r64-arrangements``), trials D1 (A) and D2 (B), on the
final outline with the arrays of a pair 0.032 um apart. The arrays were later set 0.224 um apart
(abutting arrays broke the M4 spacing rule in the first detailed route), which makes B's band
128.7 um tall instead of 128.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (D1)
     - B (D2)
   * - Array band
     - 47.51 x 112.10 um
     - 54.53 x 128.13 um
   * - Logic density outside the band, at the floorplan
     - 43.1%
     - 50.1%
   * - Worst setup after the clock tree
     - +9.1 ps
     - +21.1 ps
   * - Global route
     - stopped with congestion: 20% of the die over what detailed routing can fill, up to 144%
     - no overflow; 7.2% of the die over 100%, up to 128%
   * - M5 over the arrays, mean and share of gcells at 90% or more
     - 81.1% and 29.8%
     - 76.2% and 8.6%

In A the outer pair's wiring crosses the inner pair over the arrays, and M5 and M6 there run
over capacity. B was chosen. Its logic stands at 52.2% of the area outside the band in the routed
slice (5,314 um2 of cells over 10,185 um2), as the plan expected of it.

.. image:: ../doc/images/congestion_r64_arrangement_a.png
   :width: 600

.. image:: ../doc/images/congestion_r64_arrangement_b.png
   :width: 600

Area by class
-------------

From ``make r64-area-classes`` in M12 (um2, share of the standard cells at that stage):

.. list-table::
   :header-rows: 1

   * - Class
     - R64 slice, synthesis
     - R64 slice, routed
     - R64 top, routed
   * - logic from synthesis
     - 4,288.3
     - 4,246.4 (79.90%)
     - 846.3 (65.20%)
   * - scan growth
     -
     - 404.7 (7.62%)
     - 167.2 (12.89%)
   * - clock tree
     -
     - 88.7 (1.67%)
     - 28.1 (2.16%)
   * - repair buffers, gates and ties, upsizing
     -
     - 271.7 (5.11%)
     - 120.4 (9.29%)
   * - hold buffers
     -
     - 204.1 (3.84%)
     - 65.9 (5.08%)
   * - spares
     -
     - 72.0 (1.35%)
     - 37.1 (2.86%)
   * - port buffers
     -
     - 26.8 (0.50%)
     - 32.9 (2.53%)
   * - standard cells
     - 4,288.3
     - 5,314.4
     - 1,298.0
   * - taps and end caps
     -
     - 132.9
     - 224.5
   * - arrays or slices
     - 3,745.3
     - 3,745.3 (16 arrays)
     - 68,810.9 (4 slices)

Release 3.1's routed slice holds 5,127.8 um2 of standard cells and 2,247 um2 of SRAMs (M11).
R64's adds 186.6 um2 of cells, of which 48.1 um2 are hold buffers and 20.6 um2 spares.

Grids and static drop
---------------------

Sign-off's power and IR check needs routed nets (a placed layout stops with "extraction found no
routed net"), so the drop of each grid was measured on its first detailed route, before any
timing ECO, and not at placement as the plan asked.

.. list-table::
   :header-rows: 1

   * - Level and grid
     - VDD
     - VSS
     - Worst at
   * - slice, release 3.1's grid
     - 0.71%
     - 0.65%
     - clock buffers just east of the array band
   * - slice, one more M5 pair east of the band
     - 0.69%
     - 0.41%
     - clock buffers on the first row of the split gap
   * - slice, macro grid halo 0.2 um (final)
     - 0.38%
     - 0.38%
     - clock leaf buffers in the logic
   * - top, release 3.1's grid, six by eight bumps (placed slice abstract, run RT1)
     - 1.37%
     - 1.44%
     - outside the slices' clock port rows
   * - top, final grid and bumps
     - 0.91%
     - 1.00%
     - over the slices

The core's M5 straps stop at the arrays' halo, so the first 5 um of logic east of the band was
fed by its M2 rails alone, and the first row beside each array reached M5 only through the
straps in the channels. Each rail reaches each array's M4 supply pins through 266 V4 cuts (at
least 30). The M5 and M6 pitch over the logic stays 5.4 um: away from the band the map reads
0.15 to 0.35%. The top's nine bump rows at 39.3 um leave 4.1 um edge bands, and its M8 and M9
straps are 2.0 um wide with each rail every 6.0 um (runs/r64_top_grid.rst). The slice's final
margin is 0.12% of its 0.5%, the top's 0.50% of its 1.5%.

.. image:: ../doc/images/ir_r64_slice_first.png
   :width: 400

.. image:: ../doc/images/ir_r64_slice_final.png
   :width: 400

.. image:: ../doc/images/ir_r64_top_first.png
   :width: 400

.. image:: ../doc/images/ir_r64_top_final.png
   :width: 400

The top's first map is of the top on the placed slice's abstract, whose ``clk`` pin carries the
slice's whole unbuffered clock net, so the four clock port buffers there read up to 9% and
saturate the colour scale.

Power by part
-------------

Sign-off books each array at its Liberty energy plus 2 mW. In S12 the slice's 59.22 mW are
35.91 mW of arrays, 5.10 mW of clock tree, 9.92 mW of sequential and 8.29 mW of combinational
cells, 2.19 mW of it leakage.
In T12 the four slices count 236.87 mW as their own runs give them, and the spine 5.04 mW.

Clock
-----

The balance stage times the slices on the parasitics that the hand-off delivers
(``BALANCE_PARASITICS=delivered``), the same flat timing as the clock arrival table. In Q4 it read
the slices 5.2 to 7.1 ps ahead at SS and 3.2 to 7.1 ps at FF after balancing, and the table in
M12 reads 5.1 to 7.0 and 3.2 to 7.1 ps (``runs/clock_arrivals_r64.rst``). The south slices stand
nearest the 3 ps that the plan asks, since the balance only changes the Vt of the top's head,
splits and port buffers.

The timing views of R64 are written from the delivered parasitics too
(``VIEW_PARASITICS=delivered``). The integrator's timing of those views first read the eye
outputs' hold at -0.6 ps at FF, where the layout read +21.1 ps: the port budgets count from the
top's mean arrival, which an integrator's clock meets without the early derate that the layout's
timing gives the reference pin. The top's ECO now asks the eye outputs for 18 ps more hold
(``eco_output_hold_extra``), and the check of the views reads +18.5 ps.

Other fixes on the way
----------------------

- The arrays of a pair stand 0.224 um apart, since abutting arrays broke the M4 spacing rule (8
  router violations).
- The channel spare groups join their channel's exclusive region. Legalization had moved them up
  to 30 um, leaving a write data register 33.2 um from the nearest group (layout shares failed).
- The R64 top's scan enable root is repeated at the centre of the tree's top level, since the
  longer spine broke the slew limit at the far buffers (0.389 ns against 0.32).

Sign-off excerpts
-----------------

From M12::

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_slice-r64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ems_top-r64: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   ems_slice-r64  figures: die_area_um2=17203 cell_area_um2=5314.4 power_mw=59.218
                  setup_slack_ns=0.023674 hold_slack_ns=0.011196
   ems_slice-r64  drop/VDD 0.38457 % (at most 0.5), drop/VSS 0.38 % (at most 0.5)
   ems_slice-r64  note: not a full proof: 724 of 19355 compare points rest on 20000 random cycles
   ems_top-r64    figures: die_area_um2=84048 cell_area_um2=1298 power_mw=241.91
                  setup_slack_ns=0.036034 hold_slack_ns=0.008825 gpixel_per_s=5.4054
   ems_top-r64    drop/VDD 0.91471 % (at most 1.5), drop/VSS 1.0031 % (at most 1.5)
   ems_top-r64    PASS  drc  3 of 3 items passed, 1030 s
   ems_top-r64    PASS  record  19 of 19 items passed

What is weak
------------

- The drops were measured on the first detailed route, not at placement (see Grids).
- The south slices lead the top's mean by 3.2 ps at FF, just above the plan's 3 ps.
- The top's first global route reads a total congestion of 533 (release 3.1: 413), in the strips
  beside the keep-out on M3, M5 and M7; repair and detailed routing end clean.
- The slice's SLVT share is 29.5% of its 35%.
- Sign-off's RTL check of the R64 slice leaves 724 of 19,355 compare points to random runs, as the
  base's leaves 709, from the registers that synthesis joins; the equivalence proofs of the
  placed and routed slice are complete.
- The trials ran with the arrays of a pair 0.032 um apart; the chosen B was not laid out again
  to global route with 0.224 um.
- The derivative's flow files (slice settings, floorplan, power and scan; top settings and power)
  are whole copies of the base's with their changes, so a change to the base's must be made to
  them too.
- Release 2.2 and 3.0 are not rebuilt in the release run; the base's own GDS is held to release
  3.1's.
- The older items of the base hold for R64: the arrays' timing and power rest on a typical-only
  model, sign-off counts no glitch power, DRC covers sampled windows, and ASAP7 has no LVS deck.
