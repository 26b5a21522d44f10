Release 2.2
===========

Release 2.2 is revision 3 of the sampler, made from release 2.1's routed layouts in metal alone.
A pixel whose ring miss bit is set has the colour 0x08020080 (128 in each channel) in place of
zero, and ``ID`` reads 0x454D5303. No cell is added, removed, resized or moved at either level.
Release 2.1 (commit ea66bdf, run M7) stays signed off and is the base that the flow builds first.

Release 2.2 is commit 896fb2b, signed off by run M8. The whole sign-off runs S9 and T9 recorded
the figures of both parts in ``runs/signoff.csv`` before it. The release run was made on a fresh
clone of 896fb2b beside the locked limits, with ``build/`` a link to an empty folder::

   git clone main m8
   ln -s /var/cache/ems/m8/build build
   make signoff RELEASE=1 RUN=M8

It rebuilt release 2.1 from the RTL through synthesis, layout, the top's clock balance, the
timing ECO stages and the hand-off views, and held its GDS to M7's SHA-256. It signed release 2.1
off with the release bars, rebuilt release 2.0 from commit d559dc3 beside it, made both parts of
the change ``grey`` on release 2.1's routed databases, and ran release 2.1's own checks, proofs
and comparisons. It then signed off ``ems_slice-grey`` and ``ems_top-grey`` with the release bars,
wrote release 2.2's views, ran every project check on the changed layouts, compared the GDS layer
by layer and recorded the figures. It took 87 minutes and 2 seconds (5,222 s) on 15 cores.

.. code-block:: text

   release 2.1 (M7's, checked by make check-release-2.1-gds)
   d79ea3c33cea0dc65c4a5e60757f15481cfbf54760cc54accc14a74c7c914bfa  ems_slice/final/ems_slice.gds
   cac8f52df3485b0595062982136d57465315c0961402c71ebb4d0c2843e4fd96  ems_top/final/ems_top.gds
   release 2.2 (build/handoff-2.2)
   df15ea75bea98401371cc0c28394bf4783f62a530af222dcd623b0c2aa4a09f1  ems_slice/ems_slice.gds
   cedf9b3ede6741d5d09221965f85758beb627463b447dc1dae743b35ba7ffabd  ems_top/ems_top.gds

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ems_slice-grey: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top-grey: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       20 of 20 items passed (slice part; note: netlist: frozen.except allows 9 changes)
   PASS  frozen       26 of 26 items passed (top part; note: netlist: frozen.except allows 1 changes)
   PASS  goals        7 of 7 items passed (slice part: power_mw 42.579, at most 47.9; cells added, removed, resized, moved 0)
   PASS  goals        8 of 8 items passed (top part: power_mw 175.14, at most 195.7; cells added, removed, resized, moved 0)
   PASS  record       15 of 15 items passed (slice part), 19 of 19 (top part), against S9 and T9
   build/ems_slice/final/ems_slice.gds: OK
   build/ems_top/final/ems_top.gds: OK
   release 2.2, on the changed layouts:
   flat-timing: PASS (func slow +10.5, func fast hold +9.7, shift slow +161.0, shift fast hold +9.7)
   clock-arrivals: PASS (insertion 395 ps, skew 38 ps, each slice 2.8 to 7.5 ps ahead at SS and FF)
   clock arrivals: the copy with u_slice2 25 ps later fails the window, as it must
   scan-shift: PASS (slice, 4 chains; top, 19 chains)
   four-state: PASS (patched RTL)
   layout shares: the copy with the change 'removed-group' fails, as it must
   layout shares: the copy with the change 'folded-pair' fails, as it must
   layout shares: the copy with the change 'wired-spare' fails, as it must
   layout-shares: PASS (12 slice nets and 2 top nets as listed, every other spare tied and open, revision 0x03)
   release views: every item is as declared, and the outlines and pins are release 2.1's
   release views: the copy with the change 'pin-order' fails, as it must (and 'pin-layer', 'port-budget',
     'clock-latency', 'pin-place', 'die-size')
   eco paths: setup at slow, worst 201.7 ps, PASS
   eco paths: hold at fast, worst 57.4 ps, PASS
   slice in top: the copy merged with build/ems_slice/final/ems_slice.gds fails, as it must
   slice in top: PASS (release 2.2's top against release 2.2's slice)
   slice in top: the copy merged with build/ems_slice-grey/final/ems_slice.gds fails, as it must
   slice in top: PASS (release 2.1's top against release 2.1's slice)
   after M8, on the same layouts (GDS SHA-256 equal), release 2.2's views:
   handoff user: PASS, every port group meets its budget at ss and ff
   handoff timing: 12 passed, 0 failed
   release 2.1, as in M7: four-state, scan shift, flat timing, clock arrivals, layout shares, hand-off
   views (user check and 12 constraint files), floorplan check, prove-mutants, compare-slice,
   reset-aim, equivalence of the placed slice, prove-counters and the release views against 2.0: PASS

Every report carries ``"release": true``, and nothing stands in a pending list. M8 did not run
the check of the hand-off views (the user check and each constraint file alone) on release 2.2's
views. It ran after M8 on the same changed layouts, whose GDS equal M8's, and ``make
eco-grey-checks`` has run it since commit 4928a98.

The change
----------

The change ``grey`` in ``eco/grey/`` holds one RTL patch, one bench patch and a reconnection list
for each level. Make applies both patches to one copy of ``rtl/`` and ``tb/`` in
``build/eco/grey/src``, which both parts, both benches and both sign-off configurations read.
Each part has its own run folder (``build/flow/ems_slice-grey``, ``build/flow/ems_top-grey``),
final folder (``build/ems_slice-grey``, ``build/ems_top-grey``), synthesis of the patched RTL
(``build/synth/ems_slice-grey``, ``build/synth/ems_top-grey``) and sign-off configuration
(``signoff/ems_slice-grey.toml``, ``signoff/ems_top-grey.toml``).

The slice part gives bits 7, 17 and 27 of the filter's output register their old input OR the
miss, as NAND2(INV(D), QN of ``u_filter.colour_miss``). The other 27 colour bits already read
zero on a miss. The part's session moved 18 pins, left 10 of its 12 changed nets open, and routed
all 12 on M2 to M5 with the other 41,645 nets held as special wiring. The splice found every
layer outside M1 to M5 as it was, and the router no fault. The changed slice's LEF equals release
2.1's byte for byte. The top part reads the changed slice's LEF and Liberty and merges its GDS.

.. list-table:: Spares used and left
   :header-rows: 1

   * - Level
     - Used
     - Left
   * - ``ems_slice``
     - ``spare_g23_inv_x1_0``, ``spare_g23_inv_x1_1``, ``spare_g23_nand2_0``, ``spare_g23_nand2_1``,
       ``spare_g18_inv_x1_0``, ``spare_g18_nand2_0``
     - 344 of 350 gates, 50 of 50 flops, in 25 groups
   * - ``ems_top``
     - none; revision bit 0 takes the tie-high of its pair in place of the tie-low
     - 266 of 266 gates, 38 of 38 flops, in 19 groups

.. list-table:: Cells and nets
   :header-rows: 1

   * - Figure
     - ``ems_slice``
     - ``ems_top``
   * - Cells added, removed, resized, moved (sign-off goals)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Cells whose connections change (frozen exceptions)
     - the six spares and ``u_filter.out_data[7]``, ``[17]`` and ``[27]``, whose D pins leave their
       nets for the NAND2 outputs
     - ``u_registers._384_``, the AO221 that reads revision bit 0 into ``ID``
   * - Pins moved
     - 18
     - 2 (the tie outputs of bit 0)
   * - Nets rerouted
     - 12, on M2 to M5
     - none; one V1 moved from x = 123.309 to 123.471 um
   * - Router faults after the change (before)
     - 0 wiring faults, 0 violations (0, 0)
     - 10 wiring faults, 7 violations (12, 8): the revision stubs' dead ends by construction

The new paths run from the miss register's QN and from the old colour logic through the spare
inverter and NAND2 into the three output register bits, in each of the four slices. Timed flat
over the changed top and slices (``make eco-grey-paths``):

.. list-table:: Slack of the new paths
   :header-rows: 1

   * - Endpoint, in each slice
     - Setup at SS
     - Hold at FF
   * - ``u_filter.out_data[7]``
     - +279.4 ps
     - +57.4 ps
   * - ``u_filter.out_data[17]``
     - +287.8 ps
     - +57.8 ps
   * - ``u_filter.out_data[27]``
     - +201.7 ps
     - +73.8 ps

The check was seen to fail once: with the clock at 520 ps in a copy of the constraints, the same
session read -18.3 ps into ``u_filter.out_data[27]``.

Layers and masks
----------------

Each part declares the layers that it changes. The slice part declares M1 to M5 and V1 to V4:
the nets that lose a pin run on up to M5, so the router must be free to reroute them there, and
the splice found shapes changed on every one of these layers (M5: 3 gone, 17 new; V4: 6 gone, 34
new). In the GDS the slice's M1 mask is unchanged, because its new M1 wiring lies inside the
cells' pins.

The top part was first tried alone on release 2.1's top with V1 alone declared (run A1, ``make
eco-grey-ems_top-alone``). No net was left to route, so the routing session was skipped, but the
splice stopped: M1 lost two shapes and gained one, and M2 lost one and gained one. A VIA12 has an
M1 enclosure of 18 x 22 nm and an M2 enclosure of 28 x 18 nm. Release 2.1 drew the tie-high's M1
stub and the end of the bit's M2 with the wire's half-width extension of 9 nm, so the moved via
reaches 2 nm below the stub and 5 nm past the end of the M2. V1 alone therefore cannot change the
bit on release 2.1's wiring, and the part declares M1, V1 and M2 and freezes every other layer.
At the tie-low's old site the via's enclosures lie inside the tie-low's pin and the bit's M2, so
nothing is left there.

.. list-table:: Masks that change from release 2.1 (``make eco-grey-gds``)
   :header-rows: 1

   * - GDS
     - Layers compared
     - Masks that change, with the XOR area
   * - ``ems_slice``
     - 36
     - M2 0.038, V1 0.0078, V2 0.0065, M3 0.280, V3 0.0108, M4 2.952, V4 0.0230, M5 0.766 um2
   * - ``ems_top`` without the slices
     - 43
     - M1 0.000036, M2 0.000090, V1 0.000648 um2
   * - ``ems_top`` as delivered
     - 48
     - M1, M2, V1, V2, M3, V3, M4, V4, M5

The front end, V0, M6 to M9, their vias and every label are release 2.1's. The whole tables, written by the
release run, are ``runs/masks/release_2_2_ems_slice.rst``, ``release_2_2_ems_top.rst`` and
``release_2_2_block.rst``, and the clock arrival table of the changed layouts is
``runs/clock_arrivals_2_2.rst``.

The slice cell inside the delivered top's GDS equals the changed slice's GDS on every layer, in
all four placements. A copy of the top merged with release 2.1's slice fails that comparison on
M2 to M5 and V1 to V4, and release 2.1's top compared in the same way with release 2.2's slice
fails as well.

Release 2.1 against 2.2
-----------------------

Release 2.1's figures are from M7, release 2.2's from M8, whose figures equal S9 and T9, and the
project's checks on the changed layouts. Setup is at SS, hold at FF, and slack is sign-off's
unless a row says flat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, ``ems_slice``
     - Release 2.2, ``ems_slice``
     - Release 2.1, ``ems_top``
     - Release 2.2, ``ems_top``
   * - Setup WNS
     - +20.3 ps
     - +20.3 ps
     - +9.0 ps
     - +9.0 ps
   * - Hold WNS
     - +10.6 ps
     - +10.6 ps
     - +8.5 ps
     - +8.5 ps
   * - Flat, func mode: setup and hold
     -
     -
     - +10.5 and +9.7 ps
     - +10.5 and +9.7 ps
   * - Flat, shift mode: setup and hold
     -
     -
     - +161.0 and +9.7 ps
     - +161.0 and +9.7 ps
   * - Lead of the slices' port registers on the top's mean, SS and FF
     -
     -
     - 2.8 to 7.5 and 2.8 to 6.7 ps ahead
     - 2.8 to 7.5 and 2.8 to 6.7 ps ahead
   * - Insertion delay and skew of ``clk`` at SS, both levels
     -
     -
     - 395 and 38 ps
     - 395 and 38 ps
   * - Clock latency of ``clk`` at SS, TT and FF (declared)
     - 197.5, 150.6 and 125.7 ps
     - 197.5, 150.6 and 125.7 ps
     - 341.4, 262.2 and 220.2 ps
     - 341.4, 262.2 and 220.2 ps
   * - Clock latency of ``cfg_clk`` at SS, TT and FF (declared)
     -
     -
     - 49.7, 38.3 and 31.9 ps
     - 49.7, 38.3 and 31.9 ps
   * - Power in the workload at TT (goal)
     - 42.58 mW (47.9)
     - 42.58 mW (47.9)
     - 175.12 mW (195.7)
     - 175.14 mW (195.7)
   * - Static IR drop, VDD and VSS (bound)
     - 0.36% and 0.39% (0.5%)
     - 0.36% and 0.39% (0.5%)
     - 0.93% and 0.99% (1.5%)
     - 0.93% and 0.99% (1.5%)
   * - Hold buffers, SLVT cells
     - 4.0%, 20.4%
     - 4.0%, 20.4%
     - 5.2%, 8.8%
     - 5.2%, 8.8%
   * - Throughput, latency
     - 1 pixel per cycle, 45 cycles
     - the same
     - 5.4054 Gpixel/s, 45 cycles
     - the same
   * - Cell area, synthesized cells
     - 5,508 um2, 33,353
     - 5,508 um2, 33,367
     - 1,313 um2, 5,355
     - 1,313 um2, 5,377

The synthesized cell counts differ because sign-off's equivalence and ``rtl`` checks compare the
layout with a synthesis of the patched RTL. The layouts' cells are release 2.1's. The top's power
rises by 0.02 mW with the slices' (sign-off books each copy with its own run's power).

Mutants
-------

Sign-off's mutants on the patched RTL leave the same survivors as release 2.1: top mutants 0, 90,
92 and 110 and slice mutant 6. The patch changes neither the logic they sit in nor the lines that
name them, so ``make prove-mutants``, the aim of the reset case and ``make compare-slice``, which
the release run ran on release 2.1's RTL, cover them as before.

The changed slice
-----------------

.. image:: ../doc/images/ems_slice_grey_spares.png
   :width: 300
   :alt: Changed slice with the six spares that the change uses in green, the other spares in red

.. image:: ../doc/images/ems_slice_grey_spares_near.png
   :width: 600
   :alt: The used spares of groups 18 and 23 in green and the three output register bits in purple

The used spares are green, the other spares red, and the three output register bits that take
the new gates purple. Group 18 (left) drives bit 27 and group 23 (right) bits 7 and 17, about 20
um from the port registers on the east edge.

Sign-off excerpts
-----------------

.. code-block:: text

   ems_slice-grey
   PASS  frozen       20 of 20 items passed, 92 s
           note: netlist: frozen.except allows 9 changes
   PASS  ir           2 of 2 items passed (drop/VDD 0.36143 % (at most 0.5), drop/VSS 0.38943 %)
   PASS  mutants      2 of 2 items passed
           note: survivor 6 (all): .../rtl/ems_sram.sv:32: u_line_buffer.u_bank_p1_b2.write_enable inverted
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
   figures: power_mw=42.579 setup_slack_ns=0.020332 hold_slack_ns=0.010569 cell_area_um2=5508.1
   ems_top-grey
   PASS  frozen       26 of 26 items passed, 39 s
           note: netlist: frozen.except allows 1 changes
   PASS  ir           2 of 2 items passed (drop/VDD 0.92529 % (at most 1.5), drop/VSS 0.99457 %)
   PASS  levels       1 of 1 items passed (the slice's run ems_slice-grey, on its GDS and RTL)
   figures: power_mw=175.14 setup_slack_ns=0.008977 hold_slack_ns=0.008547 gpixel_per_s=5.4054

What is weak
------------

- The top part changes M1 and M2 by two slivers besides V1, as above, and every other revision
  bit has the same geometry.
- The reconnection lists and the top's frozen exception name synthesized cells and spare group
  numbers, so the change holds for release 2.1's layouts only.
- The top's GDS holds each library cell's shapes twice, because the merge reads the slice's GDS
  into cells of the same name. The comparisons merge shapes, so they are not affected, but shape
  counts in the top are doubled. Mending the merge would change release 2.1's GDS.
- The mask tables leave two layers unnamed (31/0 and 32/0), the outlines of placement blockages
  and regions that the DEF reader numbers as it goes.
- No marked pixel of the locked cases falls inside a switch window, so the patched top bench
  never rewrites an alternate word that differs from its primary word.
- The new paths' check was seen to fail by hand only, on a 520 ps clock.
