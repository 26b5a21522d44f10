Baseline at 740 ps (run G0)
===========================

Run G0 took release 1.2's RTL, flow and outline at commit f5f7077, which carries the limits and
constraints of the 740 ps grade (commit 77b2ad8), through synthesis, placement, clock tree, global
route, detailed routing and the ECO stage of both levels, then the flat timing check, the clock
arrival table and the layout shares. The slice kept release 1.2's outline (97.524 x 146.070 um).

Both levels meet 740 ps at every stage from global route on, and flat over both levels. The
release plan expected each of the three near-critical classes of release 1.2 (the CORDIC stages,
the y-gain sum after the fold and the scale multiplier) to need about 128 ps more. They do not,
because synthesis builds each adder and multiplier for the clock that it is given: at 889 ps it
had chosen small, slow forms with the slack to spare, and at 740 ps it chose faster ones. The
slice's synthesis estimate met 740 ps with 3 ps to spare. The cost is area: the slice's standard
cells grew from 5,242 to 5,434 um2, which puts the routed slice at 54.47% of release 1.2's outline,
above the band of 52 to 54%. That, not timing, is the one miss of G0, and it sets the next step: a
new outline from G0's measured area, with no change to the RTL.

.. code-block:: text

   layout-shares: ems_slice: core 97.524 x 146.070 um from 1064 rows and 8 SRAMs
     FAIL  ems_slice: utilization 54.47% (cells, taps and SRAMs over the core), 52 to 54%
   flat-timing: func slow setup WNS 14.1, func fast hold WNS 10.1, shift slow 137.0, shift fast hold 10.1

The table of endpoints by path class is in the run record Run G0, endpoints by path class, written
by ``make path-classes``. Each class's worst slack at each stage, in ps at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice placed
     - Slice routed
     - Top placed
     - Top routed
     - Flat, routed
   * - Angle CORDIC stages, worst of 16
     - +22.3 (lon 1)
     - +14.4 (lon 5)
     -
     -
     - +15.1 (lat 3)
   * - Fold and seed with the y-gain sum
     - +14.2
     - +14.7
     -
     -
     - +15.0
   * - Scale multiplier
     - +22.6
     - +15.1
     -
     -
     - +15.3
   * - Footprint
     - +36.4
     - +15.8
     -
     -
     - +16.2
   * - Weights
     - +9.8
     - +13.9
     -
     -
     - +14.1
   * - Address
     - +185.7
     - +134.9
     -
     -
     - +135.2
   * - SRAM read
     - +372.5
     - +510.1
     -
     -
     - +510.1
   * - Read gate enable
     - +511.4
     - +353.0
     -
     -
     - +353.0
   * - Filter
     - +10.8
     - +18.5
     -
     -
     - +19.5
   * - Slice ports
     - +94.2
     - +23.4
     - -23.3 (3 endpoints)
     - +129.5
     - +129.4
   * - Spine stations
     -
     -
     - +256.0
     - +286.8
     - +286.8
   * - Eye merge
     -
     -
     - +234.2
     - +143.8
     - +143.8
   * - Core scan ports, functional mode
     -
     -
     - -73.3 (8 endpoints)
     - +32.7
     - +33.6

The only negative endpoints of G0 are at the top's placement, before its clock tree and repair:
the core scan inputs into the slices (``scan_in[9]`` to ``u_slice1/scan_in[2]``, -73.3 ps) and
three fill paths into the slices (-23.3 ps). Both run the length of the spine, which the top's
repair buffers. After routing, the worst core scan path is ``u_slice0`` to ``scan_out[3]`` at
+33.6 ps flat on the 333 ps budget. It uses 346 ps of the 713 ps left after uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ems_slice``
     - ``ems_top``
   * - Synthesis: cells, registers
     - 33,361 and 5,712
     - 5,359 (spine)
   * - Routed: cells, standard cell area
     - 38,537 and 5,434.3 um2
     - 8,436 and 1,303.8 um2
   * - Setup WNS at SS: placed, global route, routed (layout's timer)
     - +9.8, +13.3, +13.9 ps
     - -73.3, -5.8, +32.7 ps
   * - Hold WNS at FF, routed
     - +10.9 ps
     - +10.1 ps
   * - Clock latency at SS and FF (views)
     - 183.5 and 115.9 ps
     - 345.0 and 207.1 ps
   * - Insertion delay and skew of ``clk`` at SS, both levels
     -
     - 419 and 44 ps
   * - Hold buffers, share of cell area
     - 3.6%
     - 5.8%
   * - SLVT, share of cells
     - 19.6%
     - 8.7%
   * - Utilization, aspect
     - 54.47% (fails 52 to 54%), 1.498
     -

The slack histogram of the same table has no endpoint below zero in either routed level. The
top's latency still carries the padding that held release 1.1's latency (a floor of 441 ps under
the top's register groups). The padding goes in the next run.

Not checked in G0: sign-off, the benches and the proofs, which see no RTL change.
