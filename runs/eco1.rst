ECO 1: saturating miss counters and revision 2
==============================================

ECO 1 changes two register behaviours of release 1.0 after hand-off. ``MISSES_n`` stops at
0xFFFFFFFF instead of wrapping, and ``ID`` reads 0x454D5302. A soak test reads the miss counters
once at its end, and with an unfilled ring every tap misses, so a wrapping count could come back
small after about 3.8 s at 1.125 GHz. ``PIXELS_n`` and ``TILES_n`` keep wrapping, because software
takes differences of them. No port, clock, reset, address, latency or throughput changes. The
interface description gives revision 2 and how revision 1 differs.

Release 1.0's RTL, benches, constraints and layout scripts are unchanged, and ``make`` still
rebuilds its databases. The rebuild at the start of this work gave a top and a slice GDS, DEF and
netlist byte-identical to run M2's build. The change is done in three parts:

- ``eco/eco1/rtl.patch`` and ``eco/eco1/tests.patch``, which ``make eco1-source`` applies to a copy
  in ``build/eco1/src`` with its own design description. ``make eco1-synth`` synthesizes the
  patched top, and that netlist is what the ECO's netlist is compared with.
- ``eco/eco1/layout.tcl``, the stage ``build/flow/ems_top-eco1/7_eco.odb`` of ``make eco1-layout``,
  on release 1.0's routed database ``build/ems_top/final/ems_top.odb``. The release's own final
  step then writes the ECO's database, netlist, parasitics and GDS to ``build/ems_top-eco1/final``.
- ``signoff/ems_top-eco1.toml``, a variant of ``ems_top`` under the same locked limits, with a
  frozen table and the ECO's own goals.

The layout stage
----------------

The stage finds the registers by name, adds the gates and checks their reach before it places
anything.

Miss counters
   Each counter's 32 registers (``u_counters.misses[32n+i]``) keep their QN outputs, which are low
   when a bit is one. Eight OR4 gates and two more give ``low`` and ``high``, which are both low
   only when the counter is full. The miss flag (``g_eye_station[n].u_station.out_data[32]``)
   reaches the counter's logic through its QN output. The stage moves that output to a new net,
   keeps the scan input of the next register on it, and drives the old net from
   ``OAI21(low, high, not flag)``. The old net thus reads "no miss" while the counter is full, and
   the count stops. A core reset is applied by the counter's logic apart from the flag, so it
   still clears the counter. Before any edit the stage checks that the flag reaches only the 32 D
   inputs of its own counter. These gates lengthen the counter's carry path, so they are SLVT.

``ID``
   A read of address 0 is loaded into ``reg_rdata`` when the register file is idle, the request is
   up, the port is armed and the access is a read. Four AND5, a NOR2 and an AND4 decode that from
   21 registers (``address``, ``state``, ``write``, ``request``, ``armed``). An AND2 in front of
   ``reg_rdata[0]`` clears bit 0 and an OR2 in front of ``reg_rdata[1]`` sets bit 1 on it, whatever
   the release's logic gave.

The gates start at the centre of the cells that drive them. ``detailed_placement`` then places
them with every release cell locked. The 57,994 fillers are taken out first and put back under
their own names wherever the new gates leave room. 83 of them made way, and 109 new fillers
(``eco1_filler_*``) close the gaps around the gates. The router reroutes only the 212 nets whose
pins changed. After extraction, the stage stops if any endpoint is below the release's margins
(5 ps setup, 10 ps hold). Nothing was below them, so nothing was repaired.

.. figure:: ../doc/images/ems_top_eco1_gates.png
   :width: 420

   The 57 gates of ECO 1 (highlighted) in the north end of the spine, 102 to 138 um across and
   270 um up to the die's north edge, among the counters and the register file.

The stage's log, ``build/flow/ems_top-eco1/7_eco.changes.log``, lists every scan input moved, gate
added, filler removed or added and net rerouted. Some of its lines:

.. code-block:: text

   scan input g_eye_station\[1\].u_station.out_data\[16\]$_DFF_P_/SI moved to eco1_misses1_flag
   added eco1_misses1_nibble0         OR4x1_ASAP7_75t_SL     at  113.832  279.990
   added eco1_misses1_low             OR4x1_ASAP7_75t_SL     at  111.726  282.690
   added eco1_misses1_miss            INVx1_ASAP7_75t_R      at  133.326  276.210
   added eco1_misses1_hold            OAI21x1_ASAP7_75t_SL   at  120.258  284.580
   added eco1_id_read                 AND4x1_ASAP7_75t_R     at  121.878  302.670
   added eco1_id_clear_bit0           AND2x2_ASAP7_75t_R     at  123.336  294.030
   added eco1_id_set_bit1             OR2x2_ASAP7_75t_R      at  123.390  291.330
   filler removed FILLER_1021_2302     DECAPx2_ASAP7_75t_R    at  124.308  275.670
   net changed _0861_
   net changed u_counters._0257_
   net new eco1_misses1_high_out

Targets of the change
---------------------

The change needs 57 cells. Each miss counter takes twelve: eight OR4 for the nibbles, two OR4 for
the halves, an inverter and an OAI21. The ``ID`` read takes nine: a NOR2, four AND5, an AND4, an
inverter, an AND2 and an OR2. It needs 212 nets rerouted. These are the 57 new nets (51 gate
outputs, the 4 moved flag outputs and the 2 new read-data inputs) and the 155 nets whose pins
change. The 155 are 128 counter outputs, 4 miss flags, 21 registers of the ``ID`` decode and the
2 old read-data inputs. The configuration's goals are 57 cells added, none removed, and at most 220
nets rerouted, which leaves room for 8 neighbours that the router may move.

Sign-off measured ``cells_added=57 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=214``. The two nets beyond the 212 are neighbours of the changed nets, whose wires
the detailed router moved.

Frozen and equivalence
----------------------

The frozen table compares the ECO's DEF with release 1.0's DEF. It keeps ports, pins, pin order,
outline, clock tree and placement. Logic, netlist and base layers are left out because the
function changes.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass clock_tree: 0 changes
        pass placement: 0 changes
   PASS  equiv        6 of 6 items passed
        outputs: 168 of 168 outputs proved equal to the synthesised netlist
        registers: 2043 of 2043 registers' next states proved equal to the synthesised netlist
        macros: 1480 of 1480 macro inputs proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed

``equiv`` compares the ECO's netlist with the patched top's synthesis, and ``rtl`` compares it with
the patched RTL. Both compare with ``scan_en`` at 0, and leave out the scan outputs.

The fillers that made way are not listed under the frozen table's ``except``. A first run listed
all 83, and sign-off rejected the list, because its placement comparison leaves fillers out:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
        fail listed: 83 frozen.except names that match no change: FILLER_993_1986, FILLER_997_2482, ...

The stage's log lists them instead.

Tests
-----

The patched bench expects ``ID`` 0x454D5302, and sign-off runs it on the patched RTL (bench) and
on the patched synthesis and the ECO's netlist (gatesim). No bench can count 2^32 pixels, and a
bench may not reach inside the design, so ``make eco1-prove`` proves the counters formally from
any start state, one cycle ahead. ``eco/eco1/counters.tcl`` runs these proofs.

- ``MISSES_n`` at 0xFFFFFFFF stays there with a miss pixel.
- ``PIXELS_n`` and ``TILES_n`` at 0xFFFFFFFF go to zero on the next counted pixel or tile.
- A core reset clears every counter.

Each claim runs beside its opposite, which must fail, so that no proof holds for want of a
reachable case. They hold on the patched RTL and on the ECO's routed netlist. The same proofs must
fail on release 1.0, and they do. Saturation fails on the release's RTL and on its routed netlist,
clearing fails on a patched counter bank without the miss counters' reset, and the patched bench's
``registers`` test fails on release 1.0's RTL:

.. code-block:: text

   eco1-prove:   misses[3]  wraps failed    saturates proved    clears failed    keeps proved
   eco1-prove: the same test on release 1.0's RTL, where the ID must fail
   eco1-prove:   BENCH FAIL registers: read of 0x0000: 0x454d5301, expected 0x454d5302
   eco1-prove: every proof passed, and every check of release 1.0 and of the mutant failed

The netlist proofs start at the reset synchronizer's output and the eye stations' registers, hold
``scan_en`` at 0, and treat the slices as free. A read of 0xFFFFFFFF through the register port is
left to the bench's counter reads, which stop far below it.

Before and after
----------------

Sign-off figures of release 1.0's top (run M2) and of the ECO'd top (run E2). The release run M3 gave
the same figures for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup WNS at SS
     - +28.8 ps
     - +30.3 ps
   * - Hold WNS at FF
     - +8.6 ps
     - +8.6 ps
   * - Cells placed, fillers and taps aside
     - 8,034
     - 8,091
   * - Logic cells of the synthesized netlist
     - 5,257
     - 5,380
   * - Standard cell area
     - 1,257.2 um2
     - 1,262.8 um2
   * - Power, workload at TT
     - 195.67 mW
     - 195.68 mW
   * - Static IR drop, VDD and VSS
     - 1.10% and 1.15%
     - 1.10% and 1.15%
   * - Wire length
     - 151,725 um
     - 152,359 um
   * - Clock insertion and skew, sign-off
     - 362 and 21 ps
     - 362 and 21 ps

The worst setup path is not one of the changed ones in either layout. On the router's own timer,
the worst path through the new gates ends at ``u_counters.misses[63]`` with +81.9 ps, against
+112.6 ps in release 1.0, and the worst hold path through them has +53.1 ps.

What failed on the way
----------------------

- The stage's first run found no register, because the database keeps the escapes of the Verilog
  names (``u_counters.misses\[0\]$_SDFFE_PP0P_``). The lookup now removes them.
- The second run timed the routed change without wires, because extraction alone does not reach
  the timer. It read a hold miss of -19.8 ps and ran the release's general timing repair, which
  resized 1,202 cells. That run was discarded. The stage now reads the extracted parasitics back,
  as the final step does, and stops instead of repairing broadly.
- On extracted wires, the first gate choice (OR4, OR4, NOR2 and OR2 in RVT) left
  ``u_counters.misses[63]`` with +0.4 ps of setup at SS, under the 5 ps margin. The detector added
  170 ps in front of the counter's carry chain. A single OAI21 on the inverted flag replaces the
  NOR2 and the OR2, and the detector's gates are SLVT. The path has +81.9 ps since then.
- Sign-off's netlist checks stopped at the first netlist, because the new gates and their output
  nets had equal names, which the netlist reader refuses. The nets now end in ``_out``.
- The frozen table's start was first the release's ``.odb``, which sign-off could not read (a newer
  database schema). It is now the release's DEF.
- The ECO's first whole sign-off (E2) passed every check but ``record``, because
  ``runs/signoff.csv`` had no row for ``ems_top-eco1``. The rows come from that run.
