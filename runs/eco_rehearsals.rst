Metal-only ECO rehearsals R1 and R2
===================================

The metal-only ECO stage was rehearsed once on each level of release 2.1's routed databases
(commit ea66bdf, the layouts of M7), before release 2.1 was released, because its spares cannot
change after that. Neither change is released. Each was a change in ``eco/`` with an RTL and
bench patch and a list of spare reconnections (``change.txt``), made by ``make eco-rev3`` and
``make eco-slice1``, and judged by a sign-off configuration of its own with the release's limits,
a frozen table and the goal that no cell is added, removed, resized or moved.

Both changes, their sign-off configurations (``signoff/ems_top-rev3.toml`` and
``signoff/ems_slice-slice1.toml``) and their rows of ``runs/signoff.csv`` left the tree with
release 2.2, whose revision 3 is another function under the same ID (0x454D5303). Commit
7ec2fc9 holds them and builds both rehearsals: check it out and run ``make eco-rev3
eco-slice1`` after the release layouts. The figures below are from that commit.

How a change is made
--------------------

``eco/eco.mk`` applies the patches to a copy of the sources in ``build/eco/N/src`` and
synthesizes the patched level, which is the netlist that equivalence compares with. The layout
takes three sessions on a copy of the level's routed database:

- ``flow/common/eco_metal.tcl`` clears ``dont_touch`` on the spares that the change names, moves
  their pins onto the listed nets, trims the wire that a moved pin leaves dead, moves a revision
  V1 where the change asks, and writes the patched database and DEF.
- ``flow/common/eco_route.tcl`` opens that DEF, turns every other net's wiring into special
  wiring so that the router holds it, and routes only the changed nets on the layers that the
  change declares.
- ``flow/common/eco_splice.tcl`` puts the new wiring back into the patched database, checks that
  every layer outside the change is as it was and that the router's check finds nothing beyond
  what the base had, and the level's own final step writes the netlist, parasitics and GDS.

The stage refuses a change whose open net already has wire above its declared layers, because
the router would then reroute it from scratch, and it stops when the router leaves a violation
beside the held wiring. Both were seen in the first choices of spares for R2 and R1.

R1: revision 3 of the top (``rev3``)
------------------------------------

``ID`` reads 0x454D5303. The V1 of revision bit 0 moves from the tie-low's bar at (123.309,
292.185) um to the tie-high's at (123.471, 292.185) um, and nothing else of that bit changes. The
functional part gives both register-port handshakes a third synchronizer stage at both ends,
from four spare inverters and four spare flops: ``spare_g17`` at the register file on ``cfg_clk``
for the acknowledges, and ``spare_g15`` beside it on ``clk`` for the requests. The bench patch
expects the new ``ID``, a counter read of at least 6 cycles and an update of at least 10 (the
base gives 5 and 8), and widens two windows of the cases by the cycles the extra stages take.
The change declares M1 to M4.

R2: a slice change (``slice1``)
-------------------------------

A pixel whose taps miss the ring shows dark grey (128 in each channel) instead of black, from
three spare inverters and three NAND2 in groups 18 and 23. The filter gets a copy of the reset
register of its own, from one spare flop and an INVx2 of group 17, and its six valid registers'
AND gates move to it. The bench patch expects the grey. The change declares M1 to M5, because
the blue channel's output register nets already run on M5 in the base.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1, ``ems_top-rev3``
     - R2, ``ems_slice-slice1``
   * - Sign-off verdict
     - SIGNOFF PASS, 30 passed (run R1, 27 minutes)
     - SIGNOFF PASS, 29 passed (run R2, 14 minutes)
   * - Cells added, removed, resized and moved
     - 0, 0, 0 and 0
     - 0, 0, 0 and 0
   * - Spare cells used
     - 4 flops and 4 inverters, and the tie pair of bit 0
     - 1 flop, 3 inverters, 1 INVx2 and 3 NAND2
   * - Nets rerouted (frozen check)
     - 16
     - 18
   * - Layers whose masks change
     - M1, V1, M2, V2, M3, V3 and M4
     - M1 to M5, V1 to V4
   * - Sign-off setup and hold, base and change
     - +9.0 and +8.5 ps, +9.0 and +8.5 ps
     - +20.3 and +10.6 ps, +20.1 and +10.6 ps
   * - Flat timing: func setup at SS, hold at FF
     - +9.9 and +9.7 ps
     - +10.5 and +9.7 ps
   * - Slices' lead on the top's mean, SS and FF
     - 2.8 to 7.6 and 2.8 to 6.7 ps, as the base
     - 2.8 to 7.5 and 2.8 to 6.7 ps, as the base
   * - Mean clock arrival at the port registers (``clk`` SS and FF, ``cfg_clk`` SS and FF)
     - 357, 228, 68 and 40 ps, as the base
     - the same
   * - Scan shift through every chain
     - pass
     - pass

Equivalence ran against the patched RTL and passed, and the benches ran patched on the RTL and
the netlist. The patched benches fail on the base RTL. The frozen check passed with every layer
outside each change listed under ``layers``. ``make eco-rev3-checks`` and ``make
eco-slice1-checks`` ran flat timing, the clock arrival table and scan shift on the changed
layouts.

What the rehearsals found
-------------------------

R1 found one fault, in the flow rather than the spares or the base: the top's final step drew
the revision stubs again on the changed database, where they already stand and bit 0's V1 has
moved, and stopped. The final step now leaves them out on a change (``ECO_NAME`` set by
``eco/eco.mk``), and release 2.1's own layout is unchanged by that, byte for byte.

What is weak
------------

The change files and the frozen tables name cells that synthesis named (``u_config._059_``,
``u_filter._15354_``) and spare groups by number, so they hold for this base only. Dead wire on
layers outside a change is left in place as a stub on its net. The held nets lose their
non-default spacing rule inside the routing session, and sign-off's routing check applies the
LEF's spacing only. The router's own check counts the base top's eight revision stubs as six dead
ends and two overlaps of a stub with its own net's wire, by construction of the via sites, and
the stage only refuses faults beyond them. The interface description stays that of release 2.1,
since neither change is released. The declared latency was compared through the port registers'
mean arrival, not by the check of the views on the changed layouts.
