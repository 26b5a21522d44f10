Top on the 1.5:1 slices
=======================

The top's floorplan script derives the die from the slice outline, so the 97.524 x 146.070 um
slices gave a die of 245.106 x 309.420 um (75,841 um2, against the goal of at most 76,500 um2)
with no change to the script. The spine stays 40.014 um wide, the pair channel 7.002 um and the
edge gaps 5.022 to 5.238 um. The keep-out moved to (122.553, 103.140) um, a third of the new
height, and the floorplan check passes on the placed top.

Paths at placement
------------------

Rays for the south pair and fill for the north pair now cross 158 to 231 um. A report of the port,
station and eye paths of the placed top (``4_place_paths.rpt``, commit c37ab84) was read before
routing, at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack
   * - Ray ports to their registers
     - ``g_ray[2].u_port.out_valid``
     - +289.3 ps
   * - Fill ports to their registers
     - ``u_fill.u_port.out_valid``
     - +242.4 ps
   * - Stations to the slices
     - ``u_slice2/footprint_scale[1]``
     - +284.9 ps
   * - Slices to the eye stations
     - ``g_eye_station[3].u_station.out_data[32]``
     - +527.1 ps
   * - Eye stations to the ports
     - ``eye1_data[0]``
     - +368.5 ps

So one station per stream still serves, and the latency stays at 45 cycles with no RTL change.
The placed top's worst slack, -81.3 ps, is on the scan inputs of the north slices, which the
scan stage stitches and buffers after placement. At commit c37ab84 the top read -0.6 ps after the
clock tree and +32.5 ps at SS after routing.

Hold buffers in the ECO
-----------------------

The first routed top had +4.4 ps of hold at FF on ``u_registers.address[5]``, and 78 endpoints
below the ECO's margin of 10 ps. The ECO added 1,145 hold buffers, and the top's hold buffers rose
to 9.1% of its cell area, against the limit of 10%:

.. code-block:: text

   [INFO RSZ-0046] Found 78 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1145 hold buffers.
   Hold buffers: 1826 cells, 119.6 um2, 9.1 % of cell area

Tracing the new buffers to their endpoints showed them on the ray port, fill and eye station
registers, whose hold met the margin: the hold repair's default also pads endpoints that meet it.
A trial with a margin of 6 ps still added 701 buffers for 2 endpoints below it. The ECO now
repairs the endpoints below the margin alone (commit 61cf24c), as the routing stage already did.
The figures are those of 61cf24c:

.. list-table::
   :header-rows: 1

   * - Figure
     - Padding every endpoint
     - Endpoints below the margin
   * - Hold buffers added by the ECO
     - 1,145
     - 79
   * - Hold WNS at FF, top's extraction
     - +12.8 ps
     - +10.1 ps
   * - Hold WNS at SS
     - +34.7 ps
     - +20.2 ps
   * - Top hold buffers
     - 9.1% of cell area
     - 4.6%

Bump array
----------

The bump array was laid from the die's corner, which gave the 309 um die 18 VDD and 17 VSS bumps
and no bump in the northernmost 53 um. The array is now centred, with as many 43.2 x 40 um
columns and rows as fit inside a 4 um edge: 6 x 8, 24 bumps a rail (commit 00df592). The feed
points in the top's sign-off configuration are written from the routed top.

Clean build on the placed abstract
----------------------------------

A build of both levels from an empty ``build/`` (``make slice_layout top_layout``) laid the top
out on the placed slice abstract, because the make include chose the slice views by whether the
routed ones existed when make started. That abstract is written before the slice's clock tree,
so its ``clk`` pin carries the slice's clock sinks, and the top's final report showed::

   Pin                                    Limit    Slew   Slack
   u_slice3/clk                          320.00  382.57  -62.57 (VIOLATED)
   clk_south_east_port2976/Y             368.64  379.81  -11.17 (VIOLATED)   (max capacitance)

The GDS merge also left the slices out (145 cells under ``ems_top`` against 235). The top now
takes the routed slice's views in every build, and the placed abstract only with
``SLICE_ABSTRACT=placed`` (commit a316e3d). Rebuilt on the routed views, the top's final report
has no slew or capacitance miss, and read setup +25.0 ps at SS and hold +10.1 ps at FF. At
8ef30a3, where the input port buffers also keep inside the core's height, the final report reads
setup +31.2 ps at SS and hold +10.1 ps at FF, after the ECO added 71 hold buffers for 70
endpoints (743 in all, 4.5% of the top's cell area).

Sign-off of the top
-------------------

Run T5 was a whole sign-off of the top of 8ef30a3 on the slices of run S5 (the same GDS as S4),
with 144 feed points a rail (six a bump) written from the routed top. Every check passed but the
record, which still held the figures of the old die::

   FAIL  record       17 of 19 items passed, 0 s
           fail setup_slack_ns: 0.028786, recorded as 0.052379 (within 0.0178)
           fail wire_length_um: 1.5172e+05, recorded as 1.4425e+05 (within 2.89e+03)
   SIGNOFF FAIL ems_top (not signed off): 29 passed; failed: record

The top's rows of ``signoff.csv`` were renewed from that run with
``scripts/signoff_figures.py --new-layout``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old die (run M1)
     - 1.5:1 slices (run T5)
   * - Die
     - 261.954 x 286.200 um, 74,971 um2
     - 245.106 x 309.420 um, 75,841 um2 (goal at most 76,500)
   * - Setup WNS at SS, sign-off
     - +52.4 ps
     - +28.8 ps
   * - Hold WNS, sign-off
     - +13.5 ps
     - +8.6 ps
   * - Top cell area
     - 1,266 um2
     - 1,257 um2
   * - Wire length
     - 144.3 mm
     - 151.7 mm
   * - Power, workload at TT
     - 196.5 mW
     - 195.7 mW
   * - Static drop, VDD and VSS, of the top's 1.5% share
     - 1.37% and 1.27%
     - 1.10% and 1.15%
   * - Hold buffers, top
     - 6.1% of cell area
     - 4.5%

The worst setup path is now a scan input in functional mode, ``scan_in[9]`` to
``u_slice1/scan_in[2]`` (+28.8 ps at SS), which runs from the south edge to a slice scan port on
the fill stream's budget of 480 ps. The worst hold is ``reg_wdata[8]`` into the register file at
FF (+8.6 ps). The drop fell although the
straps are longer. The centred array has 24 bumps a rail, where the old die had 21.
