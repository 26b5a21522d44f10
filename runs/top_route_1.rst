First routed top
================

The top was taken through placement, scan, its own clock tree, routing and the GDS merge on the
routed slice's views, first on the 101.25 um slice and then, unchanged, on the 105.95 um slice of
commit 1ca9f68. The whole top flow takes about a minute and the GDS merge half a minute.

The first placement stopped at the constraint check, because ``rst_n`` and ``cfg_rst_n`` had a
bound but no input delay, which left their synchronizers' first stages untimed. Each now has an
input delay of zero on its own clock beneath the bound (commit 9f6ce59). The first route had 16
shorts between edge pins and the M5 and M7 straps where they meet the die edge, which placing the
pins after the power grid removed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS (SS / FF)
   * - Detailed placement, ideal clock
     - -47.2 ps
     -
   * - Clock tree, before repair
     - -126 ps
     - -30.5 / -22.3 ps
   * - Clock tree, after repair
     - +4.9 ps
     - +17.8 / +3.7 ps
   * - Final, extracted (105.95 um slices)
     - +47.1 ps
     - +3.8 ps

The worst placed path was the functional-mode feedthrough of ``scan_in[8]`` to a slice's
``scan_in[1]``: its 480 ps input delay counts from the spine's mean clock arrival while the slice
captures on its own earlier port clock. Repair after the tree buffered it to a positive slack.

The clock tree follows the plan: a trunk from the north pin down the spine to a root in the pair
channel, four branches, and the south branches split above the keep-out and pass it on opposite
sides. The slice clock ports see the clock 188 to 191 ps after the pin at SS, the slices'
registers 373 to 406 ps and the spine's registers 371 to 392 ps, so the insertion delay is 406 ps
and the skew over all sinks of both levels 35 ps. Hold buffers are 3.9% of the spine's cell area
and SLVT cells 3.2% of its cells. Global routing ended with no overflow and the router with no
violation.

Flat timing of both levels with each slice's parasitics first failed hold on the eye outputs and
the register port by up to 19.1 ps at FF. The port budget procedure, run flat, took its reference
from the mean over every register, the slices' included, about 50 ps later than the spine's own
registers. The flat check now refers the ports to the spine's registers, as the top's sign-off
and the interface do, and passes: setup +7.5 ps at SS, hold +4.5 ps at FF, in both modes. The
setup margin inside a slice is 14 ps smaller flat than alone. This was put down to the derate on
the top's part of the clock path, which the run record Flat timing against the slice alone later
traced to the way the flat check timed gate inputs instead.
