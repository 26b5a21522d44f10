Integration notes
=================

The sampler is delivered as a hardened block, ``ems_top``, with four copies of the hardened slice
``ems_slice`` inside it. You place ``ems_top`` as one macro. Its ports, protocols and registers
are given in the interface description, and this note gives what you need to place, clock, power
and time it.

Views
-----

``make signoff`` rebuilds every view from the repository and the installed tools. The files are
written under ``build/`` and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/ems_top/final/ems_top.gds`` (slices and cells merged, the SRAMs as empty cells)
   * - Routed database and DEF
     - ``build/ems_top/final/ems_top.odb``, ``ems_top.def``
   * - Netlist
     - ``build/ems_top/final/ems_top.v`` and ``build/ems_slice/final/ems_slice.v``
   * - Parasitics
     - ``build/ems_top/final/ems_top_ss.spef``, ``ems_top_ff.spef`` and
       ``build/ems_slice/views/ems_slice_{ss,tt,ff}.spef``
   * - Slice abstract and timing
     - ``build/ems_slice/views/ems_slice.lef`` and ``ems_slice_{ss,tt,ff}.lib``
   * - Constraints
     - ``constraints/ems_top.func.sdc`` and ``constraints/ems_top.shift.sdc``, both with
       ``constraints/ems_top.sdc``

The slice's timing views are written one corner at a time, from constraints without a driving
cell on the clock port, so that each view holds that corner's clock-to-output.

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
