Release 3.1
===========

Release 3.1 is release 3.0 made ready for chip integration at the top. The top's 762 ports follow a
pin plan instead of the pin placer, ``clk`` and ``cfg_clk`` are wide M7 pins at planned places,
and the hand-off parasitics of both levels are the extraction that sign-off runs. The RTL, the
function, the outlines, the slice places, the keep-out and every target are release 3.0's, and
the slice's GDS is release 3.0's byte for byte. Release 3.0 (commit f582c30, run M10) stays
signed off and buildable from its commit.

Release 3.1 is commit ef8810d, signed off by run M11. The layout runs P1 and P2 settled the order
of the groups, and the whole sign-off runs S11 and T11 on P2's layouts renewed
``runs/signoff.csv`` before it. The release run was made on a fresh clone with ``build/`` a link
to an empty folder::

   git clone main m11
   ln -s /var/cache/ems/m11/build build
   make signoff RELEASE=1 RUN=M11

It built both levels from the RTL to GDS and hand-off views, signed off the slice with the
release bars while it rebuilt release 3.0 from commit f582c30 in a clone of its own and held that
clone's GDS to M10's, then signed off the top with the release bars and ran every project check,
the mutant and counter proofs, the slice comparison, the equivalence proofs of the placed and
routed slice, the check of the views against release 3.1's declaration, the GDS checks with the
slice held to release 3.0's SHA-256, the area and path tables, the congestion maps, the clock
arrival table, the figures record and the integration tables. It took 53 min 52 s on 15 cores.
Its GDS of both levels is byte-identical to that of P2, S11 and T11, and the slice's to release
3.0's:

.. code-block:: text

   3fe0782adbf3b9bb5dccae04cf32d40bfeb3802829b58878757ee513c76c25b8  ems_slice/final/ems_slice.gds
   73b50b966e59b0a9431a0f6c1827df72b291e10355d56c2ddc3330c3472e617b  ems_top/final/ems_top.gds

Release 2.2 is not rebuilt in this run, and so the proof of the RTL against release 2.2's changed
netlists (``make prove-fold``) is not run either. The RTL is release 3.0's, which M10 proved.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ems_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ems_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed (slice: die_area_um2 13999, at most 14300; power_mw 41.088, at most 47.9)
   PASS  goals        4 of 4 items passed (top: die_area_um2 69803, at most 72000; power_mw 169.34, at most 195.7)
   PASS  record       15 of 15 items passed (slice), 19 of 19 (top)
   release 3.0: handoff/ems_slice/ems_slice.gds: OK, handoff/ems_top/ems_top.gds: OK (M10's SHA-256)
   build/handoff/ems_slice/ems_slice.gds: OK (release 3.0's SHA-256)
   four-state: PASS
   scan-shift: PASS (slice and top)
   flat-timing: PASS (func slow +23.2, func fast hold +9.3, shift slow +165.1, shift fast hold +9.3)
   clock-arrivals: PASS (insertion 374 ps, skew 32 ps, hold buffers 3.0% and 5.0%, slices 3.4 to 9.0 ps ahead at SS, 1.3 to 9.0 at FF)
   layout-shares: PASS (spares 1.00% and 2.56%, reach 23.1 and 25.5 um); its two changed copies fail, as they must
   Floorplan check passed (slice and top); the rotated SRAM and the seven faulty top copies fail, as they must
   handoff user: PASS, every port group meets its budget at ss and ff
   handoff timing: 12 passed, 0 failed
   release views: every check passes against release 3.1's declaration; the six changed copies fail, as they must
   gds cells: PASS (2 s), twice; the copy that adds the slice's cells fails, as it must
   slice in top: PASS; the copy merged with a changed slice fails on M2, as it must
   prove-mutants: every proof passed, and every check of a visible change failed
   prove-counters: every proof passed, and both changed copies failed
   equivalence: placed and routed slice EQUIVALENT (exit 0)
   compare-slice: the slice matches 1dec5ff with grey misses in every run, and the broken copy, the mutant and the black copy fail
   reset-aim: the RTL passes with the reset inside the window and a full quiet time, and both copies fail
   integration-tables: PASS

Release 3.0 against 3.1
-----------------------

Sign-off figures are from S10 and T10 (release 3.0) and S11 and T11 (release 3.1), which the
release runs M10 and M11 repeat. Project checks are from M10 and M11.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.0
     - Release 3.1
   * - Setup at SS, slice / top
     - at least 0
     - +23.2 / +45.8 ps
     - +23.2 / +56.2 ps
   * - Hold at FF, slice / top
     - at least 0
     - +10.8 / +9.3 ps
     - +10.8 / +9.3 ps
   * - Flat timing, func setup at SS / hold at FF
     - at least 0
     - +19.9 / +9.4 ps
     - +23.2 / +9.3 ps
   * - Flat timing, shift setup at SS / hold at FF
     - at least 0
     - +163.7 / +9.4 ps
     - +165.1 / +9.3 ps
   * - Worst top setup path
     -
     - ``scan_in[15]`` into ``u_slice3``
     - ``fill_data[57]`` into the fill port
   * - Core scan ports in func, routed top
     - budget 333 ps
     - +44.1 ps
     - +58.8 ps
   * - Insertion delay / skew, SS
     - 595 / 100 ps
     - 379 / 37 ps
     - 374 / 32 ps
   * - Slices ahead of the top's mean, SS / FF
     - 0 to 18 ps
     - 9.7 to 12.0 / 5.7 to 10.1 ps
     - 3.4 to 9.0 / 1.3 to 9.0 ps
   * - Hold buffers, slice / top
     - under 10%
     - 3.0 / 4.5%
     - 3.0 / 5.0%
   * - SLVT, slice / top
     - at most 35%
     - 17.3 / 7.7%
     - 17.3 / 5.7%
   * - Static IR, slice VDD / VSS
     - 0.5%
     - 0.47 / 0.38%
     - 0.47 / 0.38%
   * - Static IR, top VDD / VSS
     - 1.5%
     - 1.25 / 1.17%
     - 1.30 / 1.17%
   * - Workload power, slice / top
     - 47.9 / 195.7 mW
     - 41.09 / 169.36 mW
     - 41.09 / 169.34 mW
   * - Die, slice / top
     - 14,300 / 72,000 um2
     - 13,999 / 69,803 um2
     - 13,999 / 69,803 um2
   * - Throughput
     - at least 5.40 Gpixel/s
     - 5.4054
     - 5.4054
   * - Spares, share / reach, top
     - at most 3% / 30 um
     - 2.72% / 27.8 um
     - 2.56% / 25.5 um
   * - Top cells
     -
     - 1,291.5 um2
     - 1,291.9 um2
   * - First global route of the top, overflow
     -
     - 328 (M3 144, M5 113, M6 1, M7 70)
     - 413 (M3 201, M4 1, M5 92, M6 1, M7 118)

Declared clock latency of the top, release 3.0 against 3.1 (ps, SS / TT / FF): ``clk`` 329.8 /
252.6 / 211.6 against 325.5 / 249.6 / 209.3, ``cfg_clk`` 46.0 / 36.0 / 30.6 against 47.2 / 36.9 /
31.4. The slice's stays 177.2 / 134.8 / 112.4.

Pin plan
--------

The plan (Environment-map sampler plan, Top pins) places each group contiguous and in bit order on
the 533 places clear of the straps: 230 on M3, 172 on M5 and 131 on M7, with 267 west and 263
east of ``clk``. The pictures show each edge's pins by layer and group, with the M5 and M7 straps
in grey (``make top_pin_pictures``):

.. image:: ../doc/images/pins_m11_north.png
   :width: 800

.. image:: ../doc/images/pins_m11_south.png
   :width: 800

Two orders were laid out. P1 put each stream's valid first and its ready last, and the fill
stream's valid and ready at the ends of its group. At placement its top ports fell to +24.4 ps
(release 3.0: +50.4) on ``ray0_ready``, which the core reset synchronizer beside ``rst_n`` drives
to the far west end of the edge, and ``fill_valid`` into the fill port's clock gate was the second
worst port path after routing (+54.6 ps). P2 moves valid and ready to the inner end of each ray
and eye group and to the middle of the fill group:

.. list-table:: Worst setup slack by class at the top (ps), from the path classes
   :header-rows: 1

   * - Class
     - Stage
     - Release 3.0
     - P1
     - P2
   * - Top ports
     - placed
     - +50.4
     - +24.4
     - +57.4
   * - Top ports
     - global route
     - +39.6
     - +33.2
     - +40.9
   * - Top ports
     - routed
     - +54.0
     - +45.9
     - +56.7
   * - Core scan ports (func)
     - routed
     - +44.1
     - +40.1
     - +58.8
   * - All
     - global route
     - +16.9
     - +17.2
     - +37.3
   * - All
     - routed
     - +44.1
     - +40.1
     - +56.7

P2 is the release's order. Its worst top paths are the fill stream's inputs into the fill port
registers (+56.2 ps at sign-off, ``fill_data[57]``), then the core scan ports in func
(+58.8 ps routed) and ``fill_ready`` from the reset synchronizer (+99.1 ps).

Congestion
----------

The router's first global route of the top overflowed on 328 gcell edges in release 3.0, on 464 in
P1 and on 413 in P2, all in the 4 um strips beside the keep-out. The nets there are the same in
each: the configuration bits (``map_width``, ``map_height``, ``footprint_scale``, ``cfg_load``)
into the south slices, whose configuration pins stand beside the keep-out, and the fill bits that
one station drives into all four slices. The pins change which of them start west or east, not
how many pass. After its repair the router left 400 edges over the adjusted capacity with free
tracks on each, and detailed routing and the ECO stage ended with no violation, as in
release 3.0. The congestion map of P2 at global route (``make top_congestion``) reads the strips
at 94.8 and 95.0% on M3 and 91.4 and 90.2% on M5 (release 3.0: 94.9 and 95.1%, 90.2 and 92.8%):

.. image:: ../doc/images/congestion_m11_ems_top.png
   :width: 600

Clock pins
----------

``clk`` stands at x 113.360 um on M7, 0.16 um wide, 0.229 um west of the trunk on the spine's
centre line, where the M5 straps close 113.490 to 114.102 um. ``cfg_clk`` stands at 117.904 um,
beside ``reg_rdata[31]``, the east end of the register port. The nearest M7 pin to either stands
four tracks away. Release 3.0's ``clk`` stood on M3 0.576 um west of the trunk. The trunk's first
buffer stays 3 um below the pin. On the new layout the insertion delay is 374 ps (379 in release
3.0) and the declared latency 325.5 ps at SS (329.8).

Hand-off parasitics
-------------------

The layout's own extraction already gives the vias the kit's resistance: the layout context sets
it from the kit's RC script from placement on, so the routed databases carry it (17.2 ohm a cut on
V1, read back from the slice's final database). Extracting that database with the cut layers set
to zero ohms gives another file, and with them set to 1,000 ohms another again, so the layout's
extraction uses them. The notes of releases 1.1 to 3.0 said that it did not, which was wrong at
least for release 3.0, whose final slice database from M10 carries the same values. The two extractions still differ: on the slice the open timer's, which
sign-off runs, has 274,670 resistors and 10.06 Mohm in all, and the layout tool's 304,622
resistors and 9.87 Mohm, and the slice's clock latency at SS reads 176.8 ps on the first and 177.2
ps on the second. Release 3.1 delivers the open timer's extraction of the routed DEF with the
kit's via resistance for both levels (``make handoff``), and the check of the views and the flat
timing read the delivered files. The timing views and latency files stay written from the
layout's extraction, so the slice's are release 3.0's byte for byte.

Revision stubs
--------------

In P2 the ECO stage added 46 hold buffers (worst hold 5.4 ps at FF against its 10 ps margin) and
routed one of their nets across the via site of revision bit 5. The final stage draws the
revision stubs after routing, and its extraction stopped on the short between
``u_registers._148_`` and ``net1410``. The final stage now checks the routed top after the stubs,
takes the wires off every other net in a violation and routes it again around them. In P2 that
was ``net1410`` alone, and the check then found no violation outside the stubs' own dead ends.

Sign-off excerpts
-----------------

.. code-block:: text

   setup/func/SS 0.056206 ns (at least 0), fill_data[57] to u_fill.u_port.out_data[57]$_DFF_P_/D
   output_setup/func/SS 0.099054 ns (at least 0), u_core_reset_sync.q$_DFF_P_/QN to fill_ready
   drop/VDD 1.298 % (at most 1.5), 9.09 mV at clkbuf_0_g_ray_1__u_station__001_ (122.958, 294.03)
   drop/VSS 1.169 % (at most 1.5), 8.18 mV at u_slice2 (50.443, 75.884)

What is weak
------------

- The south slices stand 1.3 and 1.5 ps ahead of the top's mean at FF, inside the 0 to 18 ps
  window but close to its lower edge (release 3.0: 5.7 ps at least). The balance aims at 5 ps on
  its own timing of the routed top, which reads the south slices 1.9 and 2.2 ps ahead at FF.
- The top's first global route overflows on 413 gcell edges against release 3.0's 328, all beside
  the keep-out. It routes clean after repair.
- The eye streams stand west of ``clk`` and the register port east of it because one eye stream
  and the register port do not fit one side together. Either of the two arrangements fits, and
  only P2's was laid out.
- The timing views are written from the layout's extraction and the parasitics files come from
  the open timer's, which differ by 0.4 ps in the slice's clock latency at SS.
- Older items stay: the typical-only SRAM model, no glitch power, sampled DRC, no LVS deck, the
  counter proofs from the reset synchronizer with ``scan_en`` at 0, 709 of 18,174 RTL compare
  points of the slice on random runs (the 114 retimed registers), slice cells 6.8% under
  baseline A0 against the 7.5% aim, and M5's unrecorded hashes.
