First routed slice
==================

The slice was taken from detailed placement through scan stitching, the clock tree, repair,
routing and its hand-off views at commit d843a9b (``TAPS`` = 3). The whole flow takes about four
minutes at eight threads, and two runs gave the same result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Detailed placement, ideal clock
     - +28.5
     -
   * - Clock tree, before repair
     - +1.3
     - -21.6
   * - Clock tree, after repair
     - +25.2
     - +10.0
   * - Global route, after repair
     - +14.5
     - +10.6
   * - Detailed route, extracted
     - +14.8
     - +11.1

Sign-off's timing checks on the routed DEF (``--only slack,electrical,clocks``) give:

.. code-block:: text

   setup_slack_func_SS_ns 0.020   hold_slack_func_FF_ns 0.011
   clock_latency_ns 0.192         clock_skew_ns 0.026
   port_skew_ns 0.008             clock_slew_ps 32.5

The first attempt failed ``electrical``: ``ray_valid``, ``fill_valid`` and ``cfg_load`` drove
clock-gate enables and logic straight from the port, with no buffer at the port. Every slice
input now gets a buffer at its port before the clock tree (commit 81515ca), and the rerun passes.

The tree has 515 buffers in six to seven levels. At SS the registers see the clock 181.5 to
208.9 ps after the slice's clock port and the SRAM clock pins 179.7 to 200.0 ps, so the SRAMs sit
within 13 ps of the registers' mean (DR9). Hold buffers are 4.1% of the cell area (2,660 cells)
and SLVT cells 10.6% of all cells. The router left no violation and global routing no overflow.

Utilization on the routed database is 55.0%, not 53%. The routed cell area is 1.11 times the
area that the floorplan took from the netlist, against the 1.04 it allowed. The floorplan now
uses the measured growth, so that the next run lands on 53%, which gives a core of about 106 um
by 134.46 um and an aspect of 1.27.

Not run here: DRC, LVS, power, IR drop and a whole sign-off.
