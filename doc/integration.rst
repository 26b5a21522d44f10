Integration notes
=================

The sampler is delivered as a hardened block, ``ems_top``, with four copies of the hardened slice
``ems_slice`` inside it. You place ``ems_top`` as one macro. Its ports, protocols and registers
are given in the interface description, and this note gives what you need to place, clock, power
and time it.

Views
-----

``make handoff`` writes every view of both levels from their final routed databases into
``build/handoff/``, one folder for each level, and ``make signoff`` runs it after the layouts. The
files are not kept in the repository. For ``ems_top`` the folder holds:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/ems_top/``
   * - Layout, with the slices and cells merged and the SRAMs as empty cells
     - ``ems_top.gds``
   * - Abstract, with the supply pins ``VDD`` and ``VSS`` on M9 and M1 to M9 blocked
     - ``ems_top.lef``
   * - Timing at SS, TT and FF
     - ``ems_top_ss.lib``, ``ems_top_tt.lib``, ``ems_top_ff.lib``
   * - Clock latency that the port budgets refer to, for each timing view
     - ``ems_top_ss_latency.txt``, ``ems_top_tt_latency.txt``, ``ems_top_ff_latency.txt``
   * - Netlist
     - ``ems_top.v``
   * - Parasitics at SS, TT and FF
     - ``ems_top_ss.spef``, ``ems_top_tt.spef``, ``ems_top_ff.spef``
   * - Constraints of the functional and scan shift modes
     - ``ems_top.func.sdc`` and ``ems_top.shift.sdc``, each with ``ems_top.sdc``, as listed in
       ``ems_top.modes.txt``

``build/handoff/ems_slice/`` holds the same views of the slice under the name ``ems_slice``, with
its supply pins on M6 and M1 to M6 blocked, and a netlist for LVS (``ems_slice.lvs.v``) beside
the netlist for simulation. The routed databases and DEF files stay in ``build/ems_top/final/``
and ``build/ems_slice/final/``.

Each timing view is written at its own corner alone, from the functional constraints without
their port driving cells, so that its arcs hold that corner's delays from an ideal edge at the
clock pin. The port budgets, however, refer to the mean clock arrival at the level's registers
(see Clock). The latency file next to each view gives that arrival for each clock, and you can
give it to the registers that drive and capture the block's ports when you time the block as a
macro. The arcs hold no derate, so you must apply your own OCV to them. The three parasitics
files hold the same wires, because the kit has one set of extraction rules. The constraint files
take the reference of their port delays from the sign-off tool's SDC procedures, which must be
loaded where you read them.

``make check-handoff`` reads only the top's LEF, its SS and FF timing views and their latency
files, places ``ems_top`` in an empty floorplan, connects its supplies and times every port group
against its budget, as you would at chip level. Note that it fails on the views of the layout at
f10926c, whose late clock-to-output arcs of ``ray1_ready`` to ``ray3_ready`` are about 320 ps
slower than the block (see the run record Hand-off views).

Outline and pins
----------------

The block is 261.954 um wide and 286.200 um high. The four slices (105.948 x 134.460 um each)
stand in two mirrored pairs around a 40 um spine, and signals route up to M7 inside the block.
M8 and M9 carry the block's power straps, and nothing of yours may route over the block on M1 to
M9.

The clock, reset, ray, register and eye pins lie on the north edge over the spine, on M5 and M7 in
turn. The fill and scan pins lie on the south edge over the spine, on M5. A keep-out of 16 x 16 um
(12 um plus a 2 um halo) for the thermal sensor and process monitor is centred on the spine at
(130.977, 95.400) um. It holds no cell or wire of the block on M1 to M7, and the sensor and
monitor are placed there at chip level.

Clock
-----

``clk`` runs at 889 ps and ``cfg_clk`` at 10 ns, asynchronous to each other. The port delays of
the constraints refer to the mean clock arrival at the block's port registers, not to the clock
pin. At the slow corner the block's registers see ``clk`` about 380 ps after the pin (406 ps at
the latest sink) and ``cfg_clk`` about 70 ps after its pin. Your clock tree must deliver ``clk``
to the pin early by that amount, so that the registers that drive and capture the block's ports
see the same edge as the block's port registers.

Power
-----

VDD and VSS enter on the block's M9 straps. Static IR drop inside the slice is at most 0.5% of
the supply and inside the top at most 1.5%, so your grid may drop the rest of the 2% allowed per
rail. Sign-off books each SRAM at its Liberty clock energy plus 2 mW.

Scan
----

The block has 19 scan chains, all shifted with ``scan_en`` high and both clocks at 100 MHz.
Chains 0 and 1 hold the spine's ``clk`` registers and chain 2 its ``cfg_clk`` registers. Chains
3 to 18 are the slices' chains, four per slice, slice n on chains 3 + 4n to 6 + 4n, each 1,412
flops long. The scan flops have only an inverting output, so a chain of odd length returns its
pattern inverted. ``scan_en`` is not registered anywhere, and must be held low in functional mode.
