R64 top: die, bump array and grid at placement
==============================================

Run RT1 laid out the R64 top at commit 9a961e3 on the placed slice's abstract
(``make r64-top_route SLICE_ABSTRACT=placed``) and measured its static drop with
``signoff run signoff/ems_top-r64.toml --only power,ir -D slice=placed -D layout=build/r64/build/flow/ems_top/7_route``.
The figures are estimates. The slices are the placed abstract, each booked at its 63.9 mW
goal, and the top has its tree and routes but no balance or ECO.

Die and pins
------------

The floorplan derives the die from the slices as in release 3.1. The R64 slice of
107.082 x 160.650 um gives 248.238 x 338.580 um (84,049 um2 against at most 86,000), a spine of
24.030 um, a pair channel of 7.014 um and edge gaps of 5.022 to 5.226 um. The keep-out is centred
at (124.119, 112.860) um. The pin plan finds 536 places clear of the straps (232 on M3, 173 on M5,
131 on M7), 275 west and 258 east of ``clk``, for 255 and 209 north pins. ``clk`` stands on M7 at
124.112 um, 0.007 um from the trunk. The floorplan check of the top passes, and its seven copies
fail on their faults (``make r64-check-floorplan-top SLICE_ABSTRACT=placed FLOORPLAN_SLICE=``).

Static drop
-----------

The layout's placement DEF has no routed net, so sign-off's power check cannot extract it. The
drop was therefore measured on the routed top, whose grid is the one of placement.

Release 3.1's array, six columns by eight rows 40 um apart, leaves 21.3 um at the north and south
edges without a bump. Nine rows 39.3 um apart leave 4.1 um (5.6 um in release 3.1), with 27 bumps a
rail. That alone took little off the slices, whose current crosses M8 and M9 from the bumps. M8
and M9 then took their widest strap, 2.0 um, with each rail every 6.0 um.

.. list-table::
   :header-rows: 1

   * - Worst drop, outside the slices' clock port rows
     - Release 3.1's grid, 6 x 8 bumps
     - Release 3.1's grid, 6 x 9 bumps
     - R64 grid, 6 x 9 bumps
   * - VDD, in a slice
     - 1.368%
     - 1.251%
     - 0.987%
   * - VSS, in a slice
     - 1.435%
     - 1.411%
     - 1.083%
   * - VDD, spine
     - 1.252%
     - 1.132%
     - 0.907%
   * - VSS, spine
     - 1.269%
     - 1.268%
     - 0.906%
   * - North edge band, VDD / VSS
     - 1.252% / 1.193%
     - 1.101% / 0.939%
     - 0.832% / 0.873%

The top's drop is 1.08% against its 1.5%, a margin of 0.42%, with the slices at their goal.
At the plan's 57.6 mW a slice it would read about 10% less.

Sign-off's own verdict still fails::

   fail drop/VDD: 6.7661 % (at most 1.5), 47.4 mV at clk_south_east_port2354 (133.542, 85.59)
   fail drop/VSS: 7.014 % (at most 1.5), 49.1 mV at clk_south_east_port2354 (133.542, 85.32)

Each of the four clock port buffers drives the placed abstract's ``clk`` pin, which carries the
slice's whole unbuffered clock net (410 fF against 2.7 fF in release 3.1's routed view), and so
draws 0.28 mW. It stands at the east end of a row that stops at the slice's halo (135.054 um), 5 um
from the last M5 strap pair at 129.9 um, on M1 and M2 rails alone. With the routed slice's pin the
buffer draws about a hundredth of that. Away from those rows the spine reads at most 0.91%, but
the same row ends will carry the slices' clock port buffers and the tree's leaves in the routed
top too.

Routing and timing
------------------

The paths of the placed top (``make r64-top_place_paths SLICE_ABSTRACT=placed``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack, R64 on the placed abstract
     - Release 3.1 (run M11)
   * - Ray ports to their registers
     - +237.2 ps
     - +224.8 ps
   * - Fill ports to their registers
     - +161.5 ps
     - +185.0 ps
   * - Stations to the slices
     - +149.2 ps
     - +256.5 ps
   * - Slices to the eye stations
     - +447.1 ps
     - +410.0 ps
   * - Eye stations to the ports
     - +311.6 ps
     - +310.8 ps

Fill loses 23.5 ps on its longer run to the north pair. The station paths end at the placed
abstract's input constraints, which differ from the routed view's, so they compare only roughly.
The whole placed top reads +76.1 ps, TNS 0.

The first global route overflowed 5,520 gcell edges (5,981 in M11), and after repair 462 edges
exceed the adjusted capacity by 483 tracks (M3 231, M5 103, M7 149), against 413 tracks in M11.
The tightest area is the keep-out's south-east corner, (130.0, 104.9) to (132.2, 107.2) um, at
134%. Detailed routing ended with no violation.

Not run
-------

The slice's floorplan check, which knows only the base's two SRAM columns and stops on the R64
slice. The routed slice, which does not route clean yet, and so its views, power and GDS. Clock
balance, ECO, DRC, LVS and a whole sign-off of the top.
