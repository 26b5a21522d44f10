Endpoints by path class, release 3.0
====================================

Generated in the release run M10 (commit f582c30) by scripts/path_classes.py from the layout's path
summaries. Each cell is the worst slack in ps of the class's endpoints, with the count of negative
endpoints among all endpoints of the class. Setup at SS; hold at FF where the column has it. A class
is that of the endpoint's worst path: for angle stages, the endpoint's stage; for the SRAM read, a
path from an SRAM; for slice ports, a path from or to a port of the slice.

Setup
-----

.. list-table::
   :header-rows: 1

   * - Class
     - slice placed
     - slice global route
     - slice routed
     - top placed
     - top global route
     - top routed
     - flat routed
   * - core scan ports (func)
     - -
     - -
     - -
     - +87.6 (0 of 38)
     - +25.8 (0 of 38)
     - +44.1 (0 of 38)
     - +48.9 (0 of 38)
   * - slice ports
     - +96.1 (0 of 416)
     - +24.4 (0 of 416)
     - +29.6 (0 of 416)
     - +53.7 (0 of 1592)
     - +16.9 (0 of 1592)
     - +132.2 (0 of 1592)
     - +132.3 (0 of 1598)
   * - SRAM read
     - +319.9 (0 of 87)
     - +321.1 (0 of 66)
     - +493.2 (0 of 64)
     - -
     - -
     - -
     - +493.2 (0 of 256)
   * - read gate enable
     - +539.0 (0 of 1)
     - +377.3 (0 of 1)
     - +378.0 (0 of 1)
     - -
     - -
     - -
     - +378.0 (0 of 4)
   * - angle fold and seed, y-gain sum
     - -58.8 (13 of 211)
     - +23.2 (0 of 211)
     - +25.1 (0 of 211)
     - -
     - -
     - -
     - +25.6 (0 of 844)
   * - angle lon stage 0
     - +322.0 (0 of 66)
     - +274.0 (0 of 66)
     - +305.0 (0 of 66)
     - -
     - -
     - -
     - +325.7 (0 of 264)
   * - angle lon stage 1
     - -35.7 (16 of 174)
     - +20.6 (0 of 174)
     - +23.9 (0 of 174)
     - -
     - -
     - -
     - +24.1 (0 of 696)
   * - angle lon stage 2
     - +23.7 (0 of 189)
     - +21.3 (0 of 189)
     - +24.4 (0 of 189)
     - -
     - -
     - -
     - +24.7 (0 of 756)
   * - angle lon stage 3
     - -9.9 (5 of 191)
     - +23.5 (0 of 191)
     - +23.2 (0 of 191)
     - -
     - -
     - -
     - +23.2 (0 of 764)
   * - angle lon stage 4
     - -0.5 (1 of 191)
     - +27.4 (0 of 191)
     - +27.0 (0 of 191)
     - -
     - -
     - -
     - +27.3 (0 of 764)
   * - angle lon stage 5
     - +1.7 (0 of 191)
     - +28.9 (0 of 191)
     - +27.8 (0 of 191)
     - -
     - -
     - -
     - +28.0 (0 of 764)
   * - angle lon stage 6
     - -1.5 (1 of 191)
     - +29.5 (0 of 191)
     - +29.4 (0 of 191)
     - -
     - -
     - -
     - +29.7 (0 of 764)
   * - angle lon stage 7
     - +22.0 (0 of 147)
     - +39.9 (0 of 147)
     - +39.1 (0 of 147)
     - -
     - -
     - -
     - +39.1 (0 of 588)
   * - angle lat stage 0
     - -7.3 (6 of 155)
     - +26.8 (0 of 155)
     - +27.7 (0 of 155)
     - -
     - -
     - -
     - +27.9 (0 of 620)
   * - angle lat stage 1
     - -31.9 (5 of 185)
     - +23.3 (0 of 185)
     - +22.1 (0 of 185)
     - -
     - -
     - -
     - +22.5 (0 of 740)
   * - angle lat stage 2
     - -12.7 (6 of 189)
     - +26.9 (0 of 189)
     - +26.1 (0 of 189)
     - -
     - -
     - -
     - +29.0 (0 of 756)
   * - angle lat stage 3
     - -16.2 (5 of 189)
     - +22.4 (0 of 189)
     - +22.1 (0 of 189)
     - -
     - -
     - -
     - +22.5 (0 of 756)
   * - angle lat stage 4
     - +34.5 (0 of 189)
     - +24.2 (0 of 189)
     - +23.1 (0 of 189)
     - -
     - -
     - -
     - +23.6 (0 of 756)
   * - angle lat stage 5
     - +19.6 (0 of 189)
     - +21.5 (0 of 189)
     - +22.9 (0 of 189)
     - -
     - -
     - -
     - +23.0 (0 of 756)
   * - angle lat stage 6
     - -47.8 (21 of 159)
     - +18.1 (0 of 159)
     - +20.0 (0 of 159)
     - -
     - -
     - -
     - +21.4 (0 of 636)
   * - angle lat stage 7
     - -18.1 (8 of 101)
     - +38.2 (0 of 101)
     - +37.4 (0 of 101)
     - -
     - -
     - -
     - +37.8 (0 of 404)
   * - angle scale multiplier
     - -22.5 (11 of 291)
     - +19.2 (0 of 291)
     - +21.4 (0 of 291)
     - -
     - -
     - -
     - +21.5 (0 of 1164)
   * - angle, other
     - +68.1 (0 of 443)
     - +140.4 (0 of 443)
     - +137.1 (0 of 443)
     - -
     - -
     - -
     - +142.5 (0 of 1772)
   * - footprint
     - -11.0 (3 of 687)
     - +21.4 (0 of 687)
     - +24.5 (0 of 687)
     - -
     - -
     - -
     - +24.8 (0 of 2748)
   * - weights
     - -52.0 (28 of 287)
     - +20.4 (0 of 287)
     - +19.9 (0 of 287)
     - -
     - -
     - -
     - +19.9 (0 of 1148)
   * - address
     - +51.6 (0 of 490)
     - +64.3 (0 of 490)
     - +62.9 (0 of 490)
     - -
     - -
     - -
     - +64.8 (0 of 1960)
   * - line buffer, other
     - +33.1 (0 of 4346)
     - +24.0 (0 of 4367)
     - +27.8 (0 of 4369)
     - -
     - -
     - -
     - +36.7 (0 of 17476)
   * - filter
     - -23.9 (20 of 1547)
     - +18.2 (0 of 1547)
     - +22.3 (0 of 1547)
     - -
     - -
     - -
     - +23.0 (0 of 6188)
   * - slice, other
     - +444.3 (0 of 404)
     - +490.3 (0 of 404)
     - +487.6 (0 of 404)
     - -
     - -
     - -
     - +331.3 (0 of 1622)
   * - eye merge
     - -
     - -
     - -
     - +94.3 (0 of 520)
     - +174.9 (0 of 520)
     - +189.0 (0 of 520)
     - +189.0 (0 of 520)
   * - spine stations
     - -
     - -
     - -
     - +138.6 (0 of 832)
     - +151.1 (0 of 830)
     - +163.4 (0 of 830)
     - +163.4 (0 of 830)
   * - fill path
     - -
     - -
     - -
     - +74.6 (0 of 821)
     - +203.8 (0 of 821)
     - +228.7 (0 of 821)
     - +228.7 (0 of 821)
   * - registers, counters, configuration
     - -
     - -
     - -
     - -51.2 (24 of 1320)
     - +40.4 (0 of 1320)
     - +68.4 (0 of 1320)
     - +68.4 (0 of 1320)
   * - spine, other
     - -
     - -
     - -
     - +207.1 (0 of 39)
     - +312.7 (0 of 39)
     - +314.5 (0 of 39)
     - +314.5 (0 of 39)
   * - top ports
     - -
     - -
     - -
     - +50.4 (0 of 702)
     - +39.6 (0 of 704)
     - +54.0 (0 of 704)
     - +58.7 (0 of 704)
   * - all
     - -58.8 (149 of 11906)
     - +18.1 (0 of 11906)
     - +19.9 (0 of 11906)
     - -51.2 (24 of 5864)
     - +16.9 (0 of 5864)
     - +44.1 (0 of 5864)
     - +19.9 (0 of 51836)

Hold
----

.. list-table::
   :header-rows: 1

   * - Class
     - slice global route
     - slice routed
     - top global route
     - top routed
     - flat routed
   * - core scan ports (func)
     - -
     - -
     - +21.1 (0 of 38)
     - +18.3 (0 of 38)
     - +16.0 (0 of 38)
   * - slice ports
     - +15.3 (0 of 416)
     - +17.7 (0 of 416)
     - +23.8 (0 of 1596)
     - +29.6 (0 of 1596)
     - +29.7 (0 of 1603)
   * - SRAM read
     - +17.3 (0 of 71)
     - +18.2 (0 of 71)
     - -
     - -
     - +18.2 (0 of 288)
   * - read gate enable
     - +117.8 (0 of 1)
     - +117.5 (0 of 1)
     - -
     - -
     - +117.5 (0 of 4)
   * - angle fold and seed, y-gain sum
     - +10.4 (0 of 213)
     - +11.4 (0 of 213)
     - -
     - -
     - +11.4 (0 of 852)
   * - angle lon stage 0
     - +12.3 (0 of 64)
     - +12.7 (0 of 64)
     - -
     - -
     - +12.7 (0 of 256)
   * - angle lon stage 1
     - +10.1 (0 of 174)
     - +11.2 (0 of 174)
     - -
     - -
     - +11.2 (0 of 696)
   * - angle lon stage 2
     - +10.2 (0 of 189)
     - +11.4 (0 of 189)
     - -
     - -
     - +11.4 (0 of 756)
   * - angle lon stage 3
     - +10.6 (0 of 191)
     - +12.6 (0 of 191)
     - -
     - -
     - +12.6 (0 of 764)
   * - angle lon stage 4
     - +10.6 (0 of 191)
     - +11.8 (0 of 191)
     - -
     - -
     - +11.8 (0 of 764)
   * - angle lon stage 5
     - +11.3 (0 of 191)
     - +11.4 (0 of 191)
     - -
     - -
     - +11.4 (0 of 764)
   * - angle lon stage 6
     - +11.9 (0 of 191)
     - +13.8 (0 of 191)
     - -
     - -
     - +13.8 (0 of 764)
   * - angle lon stage 7
     - +12.7 (0 of 147)
     - +16.0 (0 of 147)
     - -
     - -
     - +16.0 (0 of 588)
   * - angle lat stage 0
     - +11.3 (0 of 155)
     - +11.5 (0 of 155)
     - -
     - -
     - +11.5 (0 of 620)
   * - angle lat stage 1
     - +10.4 (0 of 185)
     - +11.4 (0 of 185)
     - -
     - -
     - +11.4 (0 of 740)
   * - angle lat stage 2
     - +11.7 (0 of 189)
     - +12.0 (0 of 189)
     - -
     - -
     - +12.0 (0 of 756)
   * - angle lat stage 3
     - +10.1 (0 of 189)
     - +12.0 (0 of 189)
     - -
     - -
     - +12.0 (0 of 756)
   * - angle lat stage 4
     - +11.1 (0 of 189)
     - +11.7 (0 of 189)
     - -
     - -
     - +11.7 (0 of 756)
   * - angle lat stage 5
     - +12.0 (0 of 189)
     - +12.0 (0 of 189)
     - -
     - -
     - +12.0 (0 of 756)
   * - angle lat stage 6
     - +13.3 (0 of 159)
     - +18.2 (0 of 159)
     - -
     - -
     - +18.2 (0 of 636)
   * - angle lat stage 7
     - +11.1 (0 of 101)
     - +17.8 (0 of 101)
     - -
     - -
     - +17.8 (0 of 404)
   * - angle scale multiplier
     - +11.1 (0 of 291)
     - +15.2 (0 of 291)
     - -
     - -
     - +15.2 (0 of 1164)
   * - angle, other
     - +10.8 (0 of 443)
     - +11.6 (0 of 443)
     - -
     - -
     - +11.6 (0 of 1772)
   * - footprint
     - +11.2 (0 of 687)
     - +13.4 (0 of 687)
     - -
     - -
     - +13.4 (0 of 2748)
   * - weights
     - +10.0 (0 of 287)
     - +10.9 (0 of 287)
     - -
     - -
     - +10.9 (0 of 1148)
   * - address
     - +12.6 (0 of 490)
     - +15.5 (0 of 490)
     - -
     - -
     - +15.5 (0 of 1960)
   * - line buffer, other
     - +12.4 (0 of 4362)
     - +14.3 (0 of 4362)
     - -
     - -
     - +14.3 (0 of 17444)
   * - filter
     - +9.7 (0 of 1547)
     - +11.0 (0 of 1547)
     - -
     - -
     - +11.0 (0 of 6188)
   * - slice, other
     - +12.9 (0 of 404)
     - +17.9 (0 of 404)
     - -
     - -
     - +17.9 (0 of 1621)
   * - eye merge
     - -
     - -
     - +4.4 (0 of 520)
     - +10.7 (0 of 520)
     - +10.7 (0 of 520)
   * - spine stations
     - -
     - -
     - +6.4 (0 of 824)
     - +10.3 (0 of 824)
     - +10.3 (0 of 824)
   * - fill path
     - -
     - -
     - +6.0 (0 of 821)
     - +10.2 (0 of 821)
     - +10.2 (0 of 821)
   * - registers, counters, configuration
     - -
     - -
     - +8.2 (0 of 1218)
     - +12.3 (0 of 1218)
     - +12.3 (0 of 1218)
   * - spine, other
     - -
     - -
     - +17.8 (0 of 39)
     - +17.6 (0 of 39)
     - +17.6 (0 of 39)
   * - top ports
     - -
     - -
     - +4.3 (0 of 704)
     - +11.7 (0 of 704)
     - +9.4 (0 of 704)
   * - all
     - +9.7 (0 of 11906)
     - +10.9 (0 of 11906)
     - +4.3 (0 of 5760)
     - +10.2 (0 of 5760)
     - +9.4 (0 of 51732)

Setup slack histogram
---------------------

Endpoints by setup slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - slice placed
     - slice global route
     - slice routed
     - top placed
     - top global route
     - top routed
     - flat routed
   * - below -100
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - -100 to -50
     - 3
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
   * - -50 to -25
     - 38
     - 0
     - 0
     - 5
     - 0
     - 0
     - 0
   * - -25 to 0
     - 108
     - 0
     - 0
     - 18
     - 0
     - 0
     - 0
   * - 0 to 10
     - 91
     - 0
     - 0
     - 10
     - 0
     - 0
     - 0
   * - 10 to 25
     - 156
     - 50
     - 35
     - 18
     - 2
     - 0
     - 100
   * - 25 to 50
     - 271
     - 463
     - 474
     - 20
     - 14
     - 3
     - 1833
   * - 50 to 100
     - 412
     - 621
     - 682
     - 64
     - 318
     - 303
     - 2164
   * - 100 and above
     - 10827
     - 10772
     - 10715
     - 5728
     - 5530
     - 5558
     - 47739
