Timing ECO on the routed levels
===============================

Each level now has an ECO stage between routing and the final database (``flow/ems_slice/eco.tcl``,
``flow/ems_top/eco.tcl``, with the steps in ``flow/common/eco.tcl``). It reads the routed
database with the parasitics that routing extracted, at SS and FF, and passes the level on
unchanged when every endpoint meets the stage's margins. Otherwise it removes the fillers, repairs
setup and then hold, legalizes the new and resized cells with every other cell locked, takes the
wires off the nets whose pins changed or moved, and routes them again incrementally. It fails on
any wiring fault or router violation.

Before the stage was added, the layout scripts were rearranged so that the router's own commands
are called through the tool folder. Both levels' final DEFs and the slice's FF view came out
byte-identical to the previous build, so the sign-off runs R2 and T2 still describe that layout.

Slice
-----

The slice's margins are those of its routed repair, 5 ps of setup and 10 ps of hold. The routed
slice has +15.4 ps and +11.4 ps, so the stage copies it unchanged, and its final DEF is
byte-identical to that of run R2.

.. code-block:: text

   ECO: worst setup 15.4 ps (margin 5.0), worst hold 11.4 ps (margin 10.0)
   ECO: nothing to repair, the routed slice goes on unchanged

Top
---

The top's sign-off hold margin was 4.3 ps at FF (run T2), on the eye outputs and the register
port, the thinnest margin of the design. Flat timing read +4.5 ps. The top's ECO aims at 10 ps of
hold, because flat timing reads hold a few ps worse than a level alone. Setup keeps its 5 ps
margin.

.. code-block:: text

   ECO: worst setup 47.1 ps (margin 5.0), worst hold 3.8 ps (margin 10.0)
   ECO: 510 cells added, 994 nets to route again
   [INFO DRT-0199]   Number of violations = 8.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.     (second pass)
   Routed: 0 wiring faults, 0 router violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (T2, F1)
     - After (T4, F2)
   * - Hold WNS at FF, the top's own extraction
     - +3.8 ps
     - +12.8 ps
   * - Hold WNS at SS, the top's own extraction
     - +16.5 ps
     - +31.4 ps
   * - Setup WNS at SS, the top's own extraction
     - +47.1 ps
     - +47.1 ps
   * - Sign-off hold / setup
     - +4.3 / +52.2 ps
     - +13.5 / +52.4 ps
   * - Flat timing hold / setup, both modes
     - +4.5 / +7.5 ps
     - +11.4 / +7.5 ps
   * - Spine cells, area
     - 1,236 um2
     - 1,266 um2 (8,205 cells)
   * - Hold buffers, share of cell area
     - 3.9%
     - 6.1% (1,096 cells)

Most of the 510 buffers went on the paths from the fill and ray ports into their stations, and
the rest on the counters and the eye stations. The clock tree is untouched, and the clock arrival
table of the flat check is unchanged.

First sign-off after the ECO
----------------------------

The first whole top run on the new layout (T3) passed setup (+52.4 ps) and hold (+13.5 ps) and
failed two checks:

.. code-block:: text

   FAIL  levels       fail ems_slice: no run of its own has judged this GDS
   FAIL  record       fail cell_area_um2: 1265.9, recorded as 1236.2 (within 24.7)
                      fail power_mw: 4.0431, recorded as 196.51 (within 3.93)

Rebuilding the top had merged the slice's GDS again, and the merge wrote the time into the file,
so the slice's own sign-off no longer named it. Without that run the top counts none of the
slices' power, which gave 4.0 mW. The GDS merge now writes no timestamps, and two merges of the
same layout give the same file. The top's recorded cell area followed the 510 new cells. The
slice was then signed off again (S3) and the top after it (T4).

Both then passed. The slice's figures are those of run R2, since its layout did not change.

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        hold/func/FF 0.013471 ns, reg_addr[11] to u_registers.address[11]
                      output_hold/func/FF 0.039233 ns, u_eye1.eye_data[29] to eye1_data[29]
                      setup/func/SS 0.052379 ns, u_counters.misses[37] to u_counters.misses[63]
   PASS  ir           drop/VDD 1.3719 % (at most 1.5), drop/VSS 1.2693 %
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   figures: cell_area_um2=1265.9 power_mw=196.54 setup_slack_ns=0.052379 hold_slack_ns=0.013471
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst hold at FF is now on the register port's address inputs, and the eye outputs have
39 ps. The added buffers raised the top's power by 0.03 mW and left its IR drop unchanged.

Whole rebuild
-------------

A whole ``make signoff`` at commit 0b30c19 stopped at the slice's record check, because
``runs/signoff.csv`` held the IR drop, which sign-off does not record:

.. code-block:: text

   FAIL  record       fail measured: 1 recorded figures were not measured: ir_drop_pct

The figures are now written from the set that the record check names in each run's report. The
next whole ``make signoff`` (M1, commit 6d0b9f9) rebuilt both levels to the same files, gave SIGNOFF
PASS at both levels with the figures above, passed the own checks and rewrote ``signoff.csv``
unchanged. It took 70 minutes, 20 of them the slice's sign-off and 45 the top's, most of that
in DRC and mutants.
