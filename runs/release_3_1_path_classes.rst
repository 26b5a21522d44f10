Endpoints by path class, release 3.1
====================================

Generated in the release run M11 (commit ef8810d) by scripts/path_classes.py from the layout's path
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
     - +87.9 (0 of 38)
     - +37.3 (0 of 38)
     - +58.8 (0 of 38)
     - +59.6 (0 of 38)
   * - slice ports
     - +96.1 (0 of 416)
     - +24.4 (0 of 416)
     - +29.6 (0 of 416)
     - -43.0 (1 of 1592)
     - +82.7 (0 of 1594)
     - +134.8 (0 of 1594)
     - +138.9 (0 of 1600)
   * - SRAM read
     - +319.9 (0 of 87)
     - +321.1 (0 of 66)
     - +493.2 (0 of 64)
     - -
     - -
     - -
     - +305.4 (0 of 260)
   * - read gate enable
     - +539.0 (0 of 1)
     - +377.3 (0 of 1)
     - +378.0 (0 of 1)
     - -
     - -
     - -
     - +382.4 (0 of 4)
   * - angle fold and seed, y-gain sum
     - -58.8 (13 of 211)
     - +23.2 (0 of 211)
     - +25.1 (0 of 211)
     - -
     - -
     - -
     - +28.7 (0 of 844)
   * - angle lon stage 0
     - +322.0 (0 of 66)
     - +274.0 (0 of 66)
     - +305.0 (0 of 66)
     - -
     - -
     - -
     - +331.4 (0 of 264)
   * - angle lon stage 1
     - -35.7 (16 of 174)
     - +20.6 (0 of 174)
     - +23.9 (0 of 174)
     - -
     - -
     - -
     - +27.1 (0 of 696)
   * - angle lon stage 2
     - +23.7 (0 of 189)
     - +21.3 (0 of 189)
     - +24.4 (0 of 189)
     - -
     - -
     - -
     - +27.7 (0 of 756)
   * - angle lon stage 3
     - -9.9 (5 of 191)
     - +23.5 (0 of 191)
     - +23.2 (0 of 191)
     - -
     - -
     - -
     - +26.2 (0 of 764)
   * - angle lon stage 4
     - -0.5 (1 of 191)
     - +27.4 (0 of 191)
     - +27.0 (0 of 191)
     - -
     - -
     - -
     - +31.2 (0 of 764)
   * - angle lon stage 5
     - +1.7 (0 of 191)
     - +28.9 (0 of 191)
     - +27.8 (0 of 191)
     - -
     - -
     - -
     - +30.8 (0 of 764)
   * - angle lon stage 6
     - -1.5 (1 of 191)
     - +29.5 (0 of 191)
     - +29.4 (0 of 191)
     - -
     - -
     - -
     - +33.0 (0 of 764)
   * - angle lon stage 7
     - +22.0 (0 of 147)
     - +39.9 (0 of 147)
     - +39.1 (0 of 147)
     - -
     - -
     - -
     - +41.2 (0 of 588)
   * - angle lat stage 0
     - -7.3 (6 of 155)
     - +26.8 (0 of 155)
     - +27.7 (0 of 155)
     - -
     - -
     - -
     - +31.0 (0 of 620)
   * - angle lat stage 1
     - -31.9 (5 of 185)
     - +23.3 (0 of 185)
     - +22.1 (0 of 185)
     - -
     - -
     - -
     - +26.6 (0 of 740)
   * - angle lat stage 2
     - -12.7 (6 of 189)
     - +26.9 (0 of 189)
     - +26.1 (0 of 189)
     - -
     - -
     - -
     - +32.7 (0 of 756)
   * - angle lat stage 3
     - -16.2 (5 of 189)
     - +22.4 (0 of 189)
     - +22.1 (0 of 189)
     - -
     - -
     - -
     - +25.2 (0 of 756)
   * - angle lat stage 4
     - +34.5 (0 of 189)
     - +24.2 (0 of 189)
     - +23.1 (0 of 189)
     - -
     - -
     - -
     - +28.5 (0 of 756)
   * - angle lat stage 5
     - +19.6 (0 of 189)
     - +21.5 (0 of 189)
     - +22.9 (0 of 189)
     - -
     - -
     - -
     - +26.5 (0 of 756)
   * - angle lat stage 6
     - -47.8 (21 of 159)
     - +18.1 (0 of 159)
     - +20.0 (0 of 159)
     - -
     - -
     - -
     - +23.2 (0 of 636)
   * - angle lat stage 7
     - -18.1 (8 of 101)
     - +38.2 (0 of 101)
     - +37.4 (0 of 101)
     - -
     - -
     - -
     - +43.1 (0 of 404)
   * - angle scale multiplier
     - -22.5 (11 of 291)
     - +19.2 (0 of 291)
     - +21.4 (0 of 291)
     - -
     - -
     - -
     - +28.0 (0 of 1164)
   * - angle, other
     - +68.1 (0 of 443)
     - +140.4 (0 of 443)
     - +137.1 (0 of 443)
     - -
     - -
     - -
     - +146.9 (0 of 1772)
   * - footprint
     - -11.0 (3 of 687)
     - +21.4 (0 of 687)
     - +24.5 (0 of 687)
     - -
     - -
     - -
     - +26.4 (0 of 2748)
   * - weights
     - -52.0 (28 of 287)
     - +20.4 (0 of 287)
     - +19.9 (0 of 287)
     - -
     - -
     - -
     - +25.3 (0 of 1148)
   * - address
     - +51.6 (0 of 490)
     - +64.3 (0 of 490)
     - +62.9 (0 of 490)
     - -
     - -
     - -
     - +68.9 (0 of 1960)
   * - line buffer, other
     - +33.1 (0 of 4346)
     - +24.0 (0 of 4367)
     - +27.8 (0 of 4369)
     - -
     - -
     - -
     - +42.1 (0 of 17472)
   * - filter
     - -23.9 (20 of 1547)
     - +18.2 (0 of 1547)
     - +22.3 (0 of 1547)
     - -
     - -
     - -
     - +25.6 (0 of 6188)
   * - slice, other
     - +444.3 (0 of 404)
     - +490.3 (0 of 404)
     - +487.6 (0 of 404)
     - -
     - -
     - -
     - +335.8 (0 of 1622)
   * - eye merge
     - -
     - -
     - -
     - +123.7 (0 of 520)
     - +163.8 (0 of 520)
     - +168.3 (0 of 520)
     - +163.9 (0 of 520)
   * - spine stations
     - -
     - -
     - -
     - +105.9 (0 of 832)
     - +189.4 (0 of 826)
     - +205.9 (0 of 826)
     - +205.4 (0 of 826)
   * - fill path
     - -
     - -
     - -
     - +105.4 (0 of 821)
     - +198.7 (0 of 821)
     - +219.3 (0 of 821)
     - +221.1 (0 of 821)
   * - registers, counters, configuration
     - -
     - -
     - -
     - -60.3 (31 of 1320)
     - +54.1 (0 of 1320)
     - +60.9 (0 of 1320)
     - +67.5 (0 of 1320)
   * - spine, other
     - -
     - -
     - -
     - +274.9 (0 of 37)
     - +281.2 (0 of 37)
     - +326.9 (0 of 37)
     - +327.2 (0 of 37)
   * - top ports
     - -
     - -
     - -
     - +57.4 (0 of 702)
     - +40.9 (0 of 706)
     - +56.7 (0 of 706)
     - +56.3 (0 of 706)
   * - all
     - -58.8 (149 of 11906)
     - +18.1 (0 of 11906)
     - +19.9 (0 of 11906)
     - -60.3 (32 of 5862)
     - +37.3 (0 of 5862)
     - +56.7 (0 of 5862)
     - +23.2 (0 of 51834)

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
     - +13.8 (0 of 38)
     - +11.8 (0 of 38)
     - +12.2 (0 of 38)
   * - slice ports
     - +15.3 (0 of 416)
     - +17.7 (0 of 416)
     - +19.6 (0 of 1596)
     - +28.4 (0 of 1596)
     - +27.6 (0 of 1604)
   * - SRAM read
     - +17.3 (0 of 71)
     - +18.2 (0 of 71)
     - -
     - -
     - +16.8 (0 of 288)
   * - read gate enable
     - +117.8 (0 of 1)
     - +117.5 (0 of 1)
     - -
     - -
     - +116.1 (0 of 4)
   * - angle fold and seed, y-gain sum
     - +10.4 (0 of 213)
     - +11.4 (0 of 213)
     - -
     - -
     - +11.0 (0 of 852)
   * - angle lon stage 0
     - +12.3 (0 of 64)
     - +12.7 (0 of 64)
     - -
     - -
     - +12.6 (0 of 256)
   * - angle lon stage 1
     - +10.1 (0 of 174)
     - +11.2 (0 of 174)
     - -
     - -
     - +11.1 (0 of 696)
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
     - +12.8 (0 of 764)
   * - angle lon stage 4
     - +10.6 (0 of 191)
     - +11.8 (0 of 191)
     - -
     - -
     - +11.7 (0 of 764)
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
     - +13.6 (0 of 764)
   * - angle lon stage 7
     - +12.7 (0 of 147)
     - +16.0 (0 of 147)
     - -
     - -
     - +15.3 (0 of 588)
   * - angle lat stage 0
     - +11.3 (0 of 155)
     - +11.5 (0 of 155)
     - -
     - -
     - +11.3 (0 of 620)
   * - angle lat stage 1
     - +10.4 (0 of 185)
     - +11.4 (0 of 185)
     - -
     - -
     - +11.3 (0 of 740)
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
     - +11.5 (0 of 756)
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
     - +11.9 (0 of 756)
   * - angle lat stage 6
     - +13.3 (0 of 159)
     - +18.2 (0 of 159)
     - -
     - -
     - +17.7 (0 of 636)
   * - angle lat stage 7
     - +11.1 (0 of 101)
     - +17.8 (0 of 101)
     - -
     - -
     - +17.6 (0 of 404)
   * - angle scale multiplier
     - +11.1 (0 of 291)
     - +15.2 (0 of 291)
     - -
     - -
     - +15.0 (0 of 1164)
   * - angle, other
     - +10.8 (0 of 443)
     - +11.6 (0 of 443)
     - -
     - -
     - +11.5 (0 of 1772)
   * - footprint
     - +11.2 (0 of 687)
     - +13.4 (0 of 687)
     - -
     - -
     - +13.1 (0 of 2748)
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
     - +14.9 (0 of 1960)
   * - line buffer, other
     - +12.4 (0 of 4362)
     - +14.3 (0 of 4362)
     - -
     - -
     - +14.4 (0 of 17444)
   * - filter
     - +9.7 (0 of 1547)
     - +11.0 (0 of 1547)
     - -
     - -
     - +10.8 (0 of 6188)
   * - slice, other
     - +12.9 (0 of 404)
     - +17.9 (0 of 404)
     - -
     - -
     - +16.6 (0 of 1620)
   * - eye merge
     - -
     - -
     - +6.8 (0 of 520)
     - +15.2 (0 of 520)
     - +14.8 (0 of 520)
   * - spine stations
     - -
     - -
     - +4.9 (0 of 824)
     - +10.6 (0 of 824)
     - +9.7 (0 of 824)
   * - fill path
     - -
     - -
     - +5.4 (0 of 821)
     - +10.8 (0 of 821)
     - +10.1 (0 of 821)
   * - registers, counters, configuration
     - -
     - -
     - +6.4 (0 of 1218)
     - +10.4 (0 of 1218)
     - +9.9 (0 of 1218)
   * - spine, other
     - -
     - -
     - +13.5 (0 of 37)
     - +14.4 (0 of 37)
     - +13.6 (0 of 37)
   * - top ports
     - -
     - -
     - +10.4 (0 of 704)
     - +10.1 (0 of 704)
     - +9.4 (0 of 704)
   * - all
     - +9.7 (0 of 11906)
     - +10.9 (0 of 11906)
     - +4.9 (0 of 5758)
     - +10.1 (0 of 5758)
     - +9.4 (0 of 51730)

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
     - 2
     - 0
     - 0
     - 0
   * - -50 to -25
     - 38
     - 0
     - 0
     - 8
     - 0
     - 0
     - 0
   * - -25 to 0
     - 108
     - 0
     - 0
     - 22
     - 0
     - 0
     - 0
   * - 0 to 10
     - 91
     - 0
     - 0
     - 9
     - 0
     - 0
     - 0
   * - 10 to 25
     - 156
     - 50
     - 35
     - 11
     - 0
     - 0
     - 4
   * - 25 to 50
     - 271
     - 463
     - 474
     - 24
     - 5
     - 0
     - 1676
   * - 50 to 100
     - 412
     - 621
     - 682
     - 65
     - 323
     - 319
     - 2358
   * - 100 and above
     - 10827
     - 10772
     - 10715
     - 5721
     - 5534
     - 5543
     - 47796
