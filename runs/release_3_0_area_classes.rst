Standard-cell area by class, release 3.0
========================================

Generated in the release run M10 (commit f582c30) by scripts/area_classes.py from the synthesized
netlists and the stage DEFs. Each entry is in um2 with its share of the stage's standard cells,
which leave out taps, end caps, fill and macros, as the hold-buffer limit does. A synthesized cell
counts at its synthesized master's area for as long as it stays. The step from a plain flop to its
scan twin is scan growth, as is the scan enable tree, and any other change of a synthesized cell's
master is upsizing. Repair buffers and gates are the cells that placement, timing and design repair
add, with the tie cells that repair copies for each load. Utilization takes the standard cells with
taps and the macros over the die.

ems_slice
---------

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - synthesis
     - placed
     - clock
     - global route
     - routed
   * - logic from synthesis
     - 4,238.9 (100.00%)
     - 4,232.2 (87.96%)
     - 4,187.7 (83.16%)
     - 4,187.7 (82.39%)
     - 4,187.7 (81.67%)
   * - scan growth
     - -
     - 404.3 (8.40%)
     - 404.3 (8.03%)
     - 404.3 (7.95%)
     - 404.3 (7.88%)
   * - clock tree
     - -
     - -
     - 84.6 (1.68%)
     - 84.6 (1.66%)
     - 84.6 (1.65%)
   * - repair buffers
     - -
     - 92.6 (1.93%)
     - 103.8 (2.06%)
     - 103.8 (2.04%)
     - 103.8 (2.02%)
   * - repair gates and ties
     - -
     - 22.5 (0.47%)
     - 80.0 (1.59%)
     - 80.0 (1.57%)
     - 80.0 (1.56%)
   * - upsizing
     - -
     - 8.7 (0.18%)
     - 33.3 (0.66%)
     - 33.3 (0.65%)
     - 33.3 (0.65%)
   * - hold buffers
     - -
     - -
     - 64.1 (1.27%)
     - 111.2 (2.19%)
     - 156.0 (3.04%)
   * - spares
     - -
     - 51.4 (1.07%)
     - 51.4 (1.02%)
     - 51.4 (1.01%)
     - 51.4 (1.00%)
   * - other: port buffers
     - -
     - -
     - 26.8 (0.53%)
     - 26.8 (0.53%)
     - 26.8 (0.52%)
   * - **standard cells**
     - **4,238.9**
     - **4,811.7**
     - **5,035.9**
     - **5,083.0**
     - **5,127.8**
   * - taps and end caps
     - -
     - 78.0 (1.62%)
     - 78.0 (1.55%)
     - 78.0 (1.53%)
     - 78.0 (1.52%)
   * - **standard cells with taps**
     - **4,238.9**
     - **4,889.8**
     - **5,113.9**
     - **5,161.0**
     - **5,205.8**
   * - macros: 8 fakeregfile_128x64
     - 2,247.2
     - 2,247.2
     - 2,247.2
     - 2,247.2
     - 2,247.2
   * - fill and decaps, not counted
     - -
     - -
     - -
     - -
     - 5,994.8
   * - die
     - -
     - 13,999.1
     - 13,999.1
     - 13,999.1
     - 13,999.1
   * - utilization
     - -
     - 50.98%
     - 52.58%
     - 52.92%
     - 53.24%

Read from ems_slice.v (synthesis), 4_place_detailed.def (placed), 5_clock.def (clock), 6_route_global.def (global route), ems_slice.def (routed).

ems_top
-------

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - synthesis
     - placed
     - clock
     - global route
     - routed
   * - logic from synthesis
     - 857.2 (100.00%)
     - 857.2 (68.29%)
     - 845.0 (65.94%)
     - 845.0 (65.50%)
     - 845.0 (65.43%)
   * - scan growth
     - -
     - 167.0 (13.30%)
     - 167.0 (13.03%)
     - 167.0 (12.94%)
     - 167.0 (12.93%)
   * - clock tree
     - -
     - -
     - 30.1 (2.35%)
     - 30.1 (2.33%)
     - 30.1 (2.33%)
   * - repair buffers
     - -
     - 136.4 (10.87%)
     - 90.8 (7.09%)
     - 95.1 (7.37%)
     - 95.1 (7.36%)
   * - repair gates and ties
     - -
     - -
     - 16.3 (1.27%)
     - 16.2 (1.26%)
     - 16.2 (1.26%)
   * - upsizing
     - -
     - 27.6 (2.20%)
     - 8.7 (0.68%)
     - 13.0 (1.01%)
     - 13.0 (1.01%)
   * - hold buffers
     - -
     - -
     - 56.5 (4.41%)
     - 56.5 (4.38%)
     - 57.9 (4.48%)
   * - spares
     - -
     - 34.9 (2.78%)
     - 35.1 (2.74%)
     - 35.1 (2.72%)
     - 35.1 (2.72%)
   * - other: port buffers
     - -
     - 32.1 (2.56%)
     - 32.1 (2.50%)
     - 32.1 (2.49%)
     - 32.1 (2.48%)
   * - **standard cells**
     - **857.2**
     - **1,255.2**
     - **1,281.6**
     - **1,290.1**
     - **1,291.5**
   * - taps and end caps
     - -
     - 204.2 (16.27%)
     - 204.2 (15.93%)
     - 204.2 (15.83%)
     - 204.2 (15.81%)
   * - **standard cells with taps**
     - **857.2**
     - **1,459.4**
     - **1,485.8**
     - **1,494.3**
     - **1,495.7**
   * - macros: 4 ems_slice
     - 55,996.3
     - 55,996.3
     - 55,996.3
     - 55,996.3
     - 55,996.3
   * - fill and decaps, not counted
     - -
     - -
     - -
     - 9,878.8
     - 9,877.4
   * - die
     - -
     - 69,802.7
     - 69,802.7
     - 69,802.7
     - 69,802.7
   * - utilization
     - -
     - 82.31%
     - 82.35%
     - 82.36%
     - 82.36%

Read from ems_top.v (synthesis), 5_scan.def (placed), 6_cts.def (clock), 7_route.def (global route), ems_top.def (routed).
