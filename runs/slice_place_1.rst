First slice placement
=====================

The first placement of the slice ran on the synthesized netlist of commit 2b65dd8, then with
``TAPS`` = 4, to check the floorplan derivation before the clock tree and routing were written.

The floorplan script derived the outline from the netlist's cell area, with each flop counted at
the size of its scan twin and a growth of 4% from netlist to placed design::

   standard cells    4,830.1 um2 x 1.04
   SRAMs             2,247.2 um2
   core at 53%       102.06 x 134.46 um, aspect 1.32

Global and detailed placement met the clock with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - Global placement
     - +18.7
     - 0
   * - Detailed placement
     - +28.6
     - 0

The worst paths were in the secant lookup of the footprint unit and in the longitude CORDIC
stages. The slice has 21% more cell area than the plan's estimate, so at 53% and a core height
fixed by the SRAM column the aspect came out at 1.32, not about 1.5. The cell count then set
``TAPS`` to 3 (see Synthesis cell counts), which shrinks the core by 0.8 um.

Not checked in this run: the clock tree, routing and the slice's views.
