Integration notes
=================

The sampler is delivered as a hardened block, ``ems_top``, with four copies of the hardened slice
``ems_slice`` inside it. You place ``ems_top`` as one macro. Its ports, protocols and registers
are given in the interface description.

The block comes as two products. The base is release 3.1, whose line buffer is built from the
kit's 128-word register file. R64 is the derivative that release 4.0 adds, built from the kit's
64-word register file for a memory set that has no 128-word one. The sections before R64
derivative describe the base, and that section gives what differs in R64.

Every figure here that comes from the layout stands in a table generated from the routed
databases and the last sign-off run, and changes when the layout is redone. The tables below
come from the release run of release 3.1 (the README names the run and commit). R64's tables are
written in the release run of release 4.0 (see R64 derivative).

Views
-----

``make handoff`` writes every view of release 3.1 into ``build/handoff/``, one folder for each
level, from the final routed databases of both levels. ``make signoff`` writes them too. The files are not kept in
the repository. For ``ems_top`` they are:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/ems_top/``
   * - Layout, with the slices and cells merged and the SRAMs as empty cells
     - ``ems_top.gds``
   * - Abstract, with the supply pins ``VDD`` and ``VSS`` on M9 and M1 to M9 blocked
     - ``ems_top.lef``
   * - Timing at SS, TT and FF
     - ``ems_top_ss.lib``, ``ems_top_tt.lib``, ``ems_top_ff.lib``
   * - Clock latency that the port budgets refer to, for each timing view
     - ``ems_top_ss_latency.txt``, ``ems_top_tt_latency.txt``, ``ems_top_ff_latency.txt``
   * - Netlist
     - ``ems_top.v``
   * - Parasitics at SS, TT and FF, extracted as sign-off extracts them
     - ``ems_top_ss.spef``, ``ems_top_tt.spef``, ``ems_top_ff.spef``
   * - Constraints of the functional and scan shift modes, one file for each mode and corner
     - ``ems_top_ss.func.sdc`` to ``ems_top_ff.shift.sdc``, as listed in ``ems_top.modes.txt``

``build/handoff/ems_slice/`` holds the same views of the slice under the name ``ems_slice``, with
its supply pins on M6 and M1 to M6 blocked, and a netlist for LVS (``ems_slice.lvs.v``) beside
the netlist for simulation. The routed databases and DEF files stay in ``build/ems_top/final/``
and ``build/ems_slice/final/``.

Each timing view is written at its own corner alone, from the functional constraints without
their port driving cells, so that its arcs hold that corner's delays from an ideal edge at the
clock pin. The port budgets, however, refer to the mean clock arrival at the level's registers
(see Clock). The latency file next to each view gives that arrival for each clock, and you can
give it to the registers that drive and capture the block's ports when you time the block as a
macro. The arcs hold no derate, so you must apply your own OCV to them. The parasitics come from
the extraction that sign-off runs, in the open timer from the routed DEF with the kit's via
resistance (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7). The three files of
a level hold the same wires, because the kit has one set of extraction rules.

Constraints
~~~~~~~~~~~

You read each constraint file alone, with the level's netlist and the parasitics of its corner.
It holds the clocks, which it propagates through the routed tree, the mode's case analysis, the
derates, drivers, loads and exceptions, and the port budgets. Its first line says that it was
generated, by which script and from which file of ``constraints/``.

The port budgets count from the mean clock arrival at the level's registers. Sign-off finds that
reference in its timing session of each corner and gives every port delay the clock pin of the
register nearest the mean. Each file names that pin in its port delays, with a comment that gives
the mean. The pin differs between the corners, and for the top between the releases, so you must
read the file of the corner that you time. The functional and shift files of one corner name the
same pin.

Two things outside the files matter when you time with them:

- The kit's sequential Liberty puts a condition on ENA and SE on the falling clock-to-output arc
  of every ICG cell. With it, OpenSTA passes no edge through a clock gate whose test enable is
  held high, so in the shift mode every register behind a gate is left unclocked, some reference
  pins among them. Sign-off times that arc without the condition, and so must you.
  ``make handoff`` writes such copies of the kit's files into ``build/flow/handoff-cells/``.
- The parasitics files are those that sign-off extracts. The layout's own extraction, which the
  timing views and latency files are written from, also gives the vias the kit's resistance, but
  its resistor networks differ a little: the slice's clock latency at SS reads 176.8 ps on the
  delivered file against 177.2 ps on the layout's (run record Release 3.1).

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-handoff`` checks the views. It first reads only the top's LEF, its SS and FF timing views and their latency
files, places ``ems_top`` in an empty floorplan, connects its supplies and times every port group
against its budget, as you would at chip level. It then reads every constraint file alone with
its level's hand-off netlist and the parasitics that sign-off extracts, without anything of the
sign-off tool. Each reference pin must be the register nearest the mean arrival within 0.1 ps,
and each mode and corner must leave no endpoint unconstrained and no negative slack.

``make check-release-views`` holds the views to the declaration and to release 3.1's declared
interface in ``flow/interface``, which holds the outlines, pins and constraints of the release's
views. A later change in metal alone is held in the same way to the release that it changes.
Every pin of both LEFs must keep its name, direction, use, layer, edge and place in the order
along its edge. The clocks and port budgets of every constraint file must be
those of the grade (``clk`` at 740 ps and the budgets of the table under Timing), and the clock
latency of each level at each corner must lie within 10 ps of the value declared in
``flow/handoff_declaration.toml``. A copy of the views with one pin, one budget or one latency
changed must fail the check.

Releases
--------

Release 4.0 adds the R64 derivative (see R64 derivative). The base stays release 3.1, and the
release run of release 4.0 holds the base's GDS of both levels to release 3.1's.

Release 3.1 is release 3.0 made ready for chip integration at the top. The outlines, the slice
places, the keep-out, the function cycle for cycle at every port, the port budgets and every
target are release 3.0's. The slice is release 3.0's byte for byte (GDS, LEF, netlists, timing
views, latency files and constraints), with new parasitics files. At the top the pins follow a
planned order (see Outline and pins), so you must take the top's views of release 3.1 and route
to the new pin places:

.. list-table::
   :header-rows: 1

   * -
     - Release 3.0
     - Release 3.1
   * - Top pins
     - where the pin placer put them over the spine, bus bits interleaved
     - every port group contiguous and in bit order, in the order of the pin plan
   * - ``clk`` pin
     - M3, 0.018 um wide, at x 113.013 um
     - M7, 0.16 um wide, at x 113.360 um, on the M7 track nearest the trunk
   * - ``cfg_clk`` pin
     - M7, 0.032 um wide, at x 113.104 um
     - M7, 0.16 um wide, at x 117.904 um, beside the register port
   * - Parasitics files of both levels
     - the layout's own extraction
     - the extraction that sign-off runs
   * - Clock latency of ``clk`` at the top, SS, TT and FF
     - 329.8, 252.6 and 211.6 ps
     - 325.5, 249.6 and 209.3 ps
   * - Clock latency of ``cfg_clk`` at the top, SS, TT and FF
     - 46.0, 36.0 and 30.6 ps
     - 47.2, 36.9 and 31.4 ps
   * - Clock latency of ``clk`` in the slice, SS, TT and FF
     - 177.2, 134.8 and 112.4 ps
     - unchanged

The views that change are the top's GDS, LEF, netlist, timing views, latency files and
constraints, and the parasitics files of both levels. Take all of the top's views from one
release.

Release 3.0 is release 2.2's function, cycle for cycle at every port, laid out again from the
RTL in a smaller block. ``ID`` reads 0x454D5303 as in release 2.2, and the footprint tells the two
apart. The port budgets, clocks, resets, latency in cycles and throughput are release 2.2's, so
your budgets and tests stay. The footprint is new, so you must take every view of release 3.0
and place and balance the block again:

.. list-table::
   :header-rows: 1

   * -
     - Release 2.2
     - Release 3.0
   * - Block outline
     - 245.106 x 317.520 um (77,826 um2)
     - 227.178 x 307.260 um (69,803 um2)
   * - Slice outline
     - 97.524 x 150.120 um
     - 96.552 x 144.990 um
   * - Spine between the slices
     - 40 um
     - 24 um
   * - Pins over the spine
     - 449 north and 313 south, on M5 and M7
     - 465 north and 297 south, on M3, M5 and M7, two tracks apart
   * - Chain ports of the north slices (``scan_in[10:3]``, ``scan_out[10:3]``)
     - south edge
     - north edge
   * - Keep-out with its halo, centre
     - (122.553, 105.840) um
     - (113.589, 102.420) um
   * - Supply bumps in the sign-off's IR analysis
     - 24 VDD and 24 VSS, six columns
     - 20 VDD and 20 VSS, five columns
   * - Clock latency of ``clk`` at the top, SS, TT and FF
     - 341.4, 262.2 and 220.2 ps
     - 329.8, 252.6 and 211.6 ps
   * - Clock latency of ``clk`` in the slice, SS, TT and FF
     - 197.5, 150.6 and 125.7 ps
     - 177.2, 134.8 and 112.4 ps
   * - Clock latency of ``cfg_clk`` at the top, SS, TT and FF
     - 49.7, 38.3 and 31.9 ps
     - 46.0, 36.0 and 30.6 ps

The top GDS now holds each library cell's shapes once, as the kit draws them, where release 2.2's
held the shapes of every cell that the slices use twice, with the same geometry.

Release 2.2 is revision 3, made from release 2.1's routed databases in metal alone. Every cell of
both levels stays where it is, and two things change at the interface:

.. list-table::
   :header-rows: 1

   * -
     - Release 2.1
     - Release 2.2
   * - ``ID``
     - 0x454D5302
     - 0x454D5303
   * - Colour of a pixel whose ring miss bit is set
     - zero
     - 0x08020080, 128 in each channel

Everything else at the ports and registers is release 2.1's, as the interface description sets
out under Revisions. The slice's LEF is release 2.1's byte for byte, and the outlines, pins, port
budgets and declared latency per corner are release 2.1's, so you can keep your floorplan, budgets
and clock balance. The GDS of both levels and the other views are new, written from the changed
layouts, so you must take all of them from one release.

Release 2.1 is release 2.0 laid out again as the base for later changes in metal alone. The
function, the grade, the budgets, the outlines and every pin's name, order, edge, layer and place
are release 2.0's, so the slice abstract and the block are drop-in replacements. The only change
at the interface is the clock latency:

.. list-table::
   :header-rows: 1

   * -
     - Release 2.0
     - Release 2.1
   * - Clock latency of ``clk`` at the top, SS, TT and FF
     - 331.9, 247.6 and 200.1 ps
     - 341.4, 262.2 and 220.2 ps
   * - Clock latency of ``clk`` in the slice, SS, TT and FF
     - 186.9, 143.2 and 120.4 ps
     - 197.5, 150.6 and 125.7 ps
   * - Clock latency of ``cfg_clk`` at the top, SS, TT and FF
     - 50.7, 38.5 and 31.7 ps
     - 49.7, 38.3 and 31.9 ps
   * - ``ID``
     - 0x454D5302
     - 0x454D5302, its bits 7:0 from tie pairs

The latency grew because the top's clock cells are now SLVT, like the slices' own, and the slices
stand a few ps ahead of the top on routed wires at SS and FF instead of behind. Balance your
clock to the new figures, given in the latency file beside each timing view. Every view comes from
the new layout, so take all of them from one release.

Metal changes
~~~~~~~~~~~~~

Both levels carry spare groups (the plan, Spare cells and metal changes): 25 in each slice and 17
in the spine (19 in releases 2.1 and 2.2), each with four inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a BUFx4,
two delay cells and two scan flops, the spine's group at the register file with its flops on
``cfg_clk``. A later release that changes only metal keeps every cell in place, so its views
change in the routing layers it lists, and its ``ID`` revision field tells it apart. Such a change
is made by the metal-only ECO stage and judged by a sign-off configuration of its own with this
release's limits and a frozen table of the layers it must leave alone.

Release 2.2 is the first such release. Its slice part takes six spare gates and is routed on M1
to M5, and its top part moves one V1 of the revision ties. The block's GDS holds the changed
slices. These masks change from release 2.1:

.. list-table::
   :header-rows: 1

   * - GDS
     - Masks that change
   * - ``ems_slice``
     - M2, M3, M4, M5, V1, V2, V3, V4
   * - ``ems_top`` without the slices
     - M1, M2, V1
   * - ``ems_top`` as delivered, with the slices
     - M1, M2, M3, M4, M5, V1, V2, V3, V4

The slice's M1 mask is unchanged, because its new M1 wiring lies inside the cells' pins. The
top's M1 and M2 change by two slivers of 36 and 90 nm2 that the moved via's enclosures add. Every
other layer, the front end and M6 to M9 among them, is release 2.1's. The release record gives
the comparison layer by layer.

After the release layouts, ``make eco-grey eco-grey-handoff`` builds release 2.2 and writes its
views into ``build/handoff-2.2/``. The release run, ``make signoff RELEASE=1``, builds and signs
off release 2.1 and then release 2.2. Release 2.1 is what the flow builds before the change, in
``build/handoff/``, and ``make release-2.0-views`` rebuilds release 2.0 in ``build/release-2.0/``.

Release 2.0 is the 1.35 GHz speed grade: the same function as release 1.2, cycle for cycle, with
``clk`` at 740 ps. What changes for you against release 1.2:

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2
     - Release 2.0
   * - ``clk`` period
     - 889 ps
     - 740 ps
   * - Ray, fill and eye budgets outside the block
     - 360, 480 and 400 ps
     - 300, 400 and 333 ps
   * - Core scan ports in the functional mode
     - 480 ps
     - 333 ps
   * - Slice outline
     - 97.524 x 146.070 um
     - 97.524 x 150.120 um
   * - Block outline
     - 245.106 x 309.420 um
     - 245.106 x 317.520 um
   * - Clock latency of ``clk`` at SS, TT and FF
     - 348.2, 259.7 and 209.3 ps
     - 331.9, 247.6 and 200.1 ps

The pins keep their names, layers and edges. South pins keep their places, and north pins move
up with the north edge by 8.1 um at the same x. The bump array keeps its pitch and count and is
centred on the taller die. The latency of release 2.0 is its own and is declared per corner
rather than held to release 1.1's. Every view comes from the new layout, so you must take all of
them from one release. The tables of this note come from release 2.0.

Release 1.2 is a drop-in replacement for release 1.1, which is release 1.0 with ECO 1 (the
``ID`` register at revision 2 and saturating miss counters, as the interface description sets out
under Revisions). Release 1.2 has the same function, cycle for cycle, and draws 22% less power in
the workload. Its RTL skips SRAM reads of words that an SRAM already holds, and both levels were
laid out again.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.1
     - Release 1.2
   * - ``ID``
     - 0x454D5302
     - 0x454D5302
   * - Power in the workload at TT, slice
     - 47.9 mW
     - 37.2 mW
   * - Power in the workload at TT, block
     - 195.7 mW
     - 153.2 mW
   * - Clock latency of ``clk`` at SS and FF
     - 346.6 and 201.8 ps
     - 348.2 and 209.3 ps

The outlines, the pins of both levels, the bump array, the port budgets and the constraint files'
clocks are the same in both releases, and the latency moves by less than 10 ps. Every other view
(layout, netlists, parasitics, timing views, and the reference pins of the constraint files) comes
from the new layout, and you must take all of them from one release.

Outline and pins
----------------

The block is a rectangle with the four slices in two mirrored pairs around a vertical spine.
Slices 0 and 2 are placed unmirrored and slices 1 and 3 mirrored, so that every slice faces the
spine. The block routes its signals up to M7 and its supply grid up to M9, so you must keep all
of your own routing off the block.

.. include:: generated/block_outline.rst

The keep-out is reserved for the thermal sensor and process monitor, which you place there at
chip level. It holds no cell and no wire of the block up to M7, and the block's M8 and M9
supply straps pass over it.

All signal pins lie over the spine, on M3, M5 and M7: rays, the register port, the eye streams,
both clocks, both resets and the north slices' chain ports on the north edge, and fill, scan
enable, the spine's chains and the south slices' chain ports on the south edge. Each port group
is contiguous along its edge, in bit order from the west across the three layers, with no other
pin inside it. The clock pins are 0.16 um wide on M7 with four M7 tracks to the next M7 pin, and
``clk`` stands 0.229 um west of the clock trunk on the spine's centre line. The span of a group is
the range of its pin centres along the edge, measured from the south-west corner, as in every pin
table of this note. The plan gives the groups in order:

.. include:: plan.rst
   :start-after: .. pin-plan-start
   :end-before: .. pin-plan-end

.. include:: generated/block_ports.rst

Clock
-----

``clk`` runs at 740 ps and ``cfg_clk`` at 10 ns, asynchronous to each other. The block's port
delays refer to the mean clock arrival at its port registers, which are the registers that drive
or capture the block's ports, and not to the clock pin. Your clock tree must therefore deliver
each clock to its pin earlier, by that latency, than to the registers at the other end of each
port, so that both ends see the same edge.

The table below gives the mean, minimum and maximum arrival over the port registers, behind the
``BUFx2`` driver that the constraints put on every input, the clock pins included. The minimum
and maximum give the spread that the hold and setup margins across the boundary must cover. Use
the SS latency for setup and the FF latency for hold. The latency files next to the timing views
give the mean over all of the top's own registers after an ideal edge at the pin, as the views'
arcs count (at SS, 325.5 ps for ``clk`` and 47.2 ps for ``cfg_clk``), so they read 17 ps and
29 ps below the table at SS. Use the files with the timing views, and the table with the netlists
and parasitics.

.. include:: ../runs/clock_arrivals.rst
   :start-after: .. port-latency-start
   :end-before: .. port-latency-end

The latency is nominal, the mean of the early and late arrival. The insertion delay and skew of
the whole tree, and the arrival at every slice clock port and SRAM clock pin, are given in the
clock arrival table of the runs.

Timing
------

The block's port budgets follow the specification, each the same share of the 740 ps period as
of release 1.2's 889 ps. Each ready output takes its stream's budget. In the functional mode the
core scan ports take the eye stream's 333 ps, and ``scan_in[2]`` and ``scan_out[2]`` the register
port's. The core scan ports run the length of the spine to the slices, and their paths use up to
338 ps inside the block at SS, so 333 ps outside leaves them +41.8 ps at sign-off (run T7).
Each budget is the time taken outside the block, referred to the mean arrival at the port
registers (see Clock), and every minimum delay is zero. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving
every input and 4 fF on every output, as the constraints do. Drive the inputs through at least
that buffer's delay, because the ray inputs keep only 5.5 ps of hold at FF with it.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``rayN_valid``, ``rayN_data``, ``rayN_ready``
     - ``clk``
     - 300
     - 300
   * - ``fill_valid``, ``fill_data``, ``fill_ready``
     - ``clk``
     - 400
     - 400
   * - ``eyeN_valid``, ``eyeN_data``
     - ``clk``
     -
     - 333
   * - ``reg_*``
     - ``cfg_clk``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out`` but bit 2
     - ``clk``
     - 333
     - 333
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``cfg_clk``
     - 4,000
     - 4,000

In scan shift every port has 4,000 ps outside the block on its clock. The
resets are bounded by one ``clk`` period from their pins and have no hold check, and paths
between ``clk`` and ``cfg_clk`` end on synchronizers or on handshake data held stable.

To time the block with your design, you read its routed netlists and parasitics (Views) with the
functional or shift constraints, and the slice's netlist and parasitics under each of the four
slice instances.

Power
-----

``VDD`` and ``VSS`` enter the block on its M9 straps, which are its supply pins. The static IR
drop of the sign-off rests on a bump array over the block. Each bump is a square pad centred
between two M9 straps of its own net, and feeds each of them at three points along the pad.
Your grid must hold every feed point at the nominal supply and deliver its current there. The
points themselves are listed in the power sources of the top's sign-off configuration
(``signoff/ems_top.toml``).

.. include:: generated/power_feed.rst

The block takes the whole of the 2% static drop per rail that the specification allows, shared
between the levels as the last table gives, because the drops of the two levels add. Any drop in
your grid ahead of the feed points therefore comes on top and must be budgeted at chip level.
Sign-off books each SRAM at its Liberty clock energy plus 2 mW.

Reset
-----

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain, as the interface
description states. Both are active low and asynchronous, and each is synchronized inside the
block on its own clock. At power-up you bring the block up in this order:

#. Run both clocks and hold both resets low for at least three cycles of each clock.
#. Release the resets, in either order.
#. Write ``MAP_WIDTH``, ``MAP_HEIGHT`` and ``FOOTPRINT_SCALE``, then write 1 to ``UPDATE`` and
   wait for its acknowledge. The core copy of the configuration has no reset, so this update
   must come before the first ray.
#. Send fill beats and rays.

Either reset may later be asserted alone, in mid-traffic, with the outcome that the interface
description gives.

Scan
----

The block has 19 scan chains. Each chain stays inside one level and one clock domain, and every
register of the block is on one of them. You shift the chains with ``scan_en`` high and both
clocks at 100 MHz. A scan flop has only an inverting output, so a chain of odd length
returns its pattern inverted, as the last column shows.

.. include:: generated/scan_chains.rst

``scan_en`` is not registered. It is buffered straight to the scan-enable pins and the clock
gates' test enables, and the block is timed with it held at a constant in each mode (low in
functional mode, high in shift). You must therefore hold ``scan_en`` low in functional mode,
keep it high for a whole shift, and change it only while both clocks are stopped.

Reusing the slice
-----------------

A chip that places ``ems_slice`` on its own uses the slice's abstract and timing views (Views),
and the slice ports and their protocol in the interface description. Every functional input of
the slice goes straight into a port register and every functional output comes from one. The
slice routes on M1 to M6 and obstructs them over its whole outline, so your wires can cross it on
M7 and above only. All its signal pins lie on one edge, so a slice placed mirrored (FN), as the
block places slices 1 and 3, has them on the other side.

.. include:: generated/slice_abstract.rst

The slice's ``rst_n`` takes a reset that is already synchronized to ``clk``. Each slice has four
scan chains of its own, which use the slice's ``scan_in`` and ``scan_out`` bits in order.

R64 derivative
--------------

R64 is the sampler for a memory set that offers the kit's 64-word register file
(``fakeregfile_64x64``) and not the 128-word one. Each bank of the line buffer, one
``fakeregfile_128x64`` in the base, is two 64-word arrays split by bit 6 of the word address, so
a slice holds 16 arrays and the block 64. The function cycle for cycle at every port, the ports,
the registers, the clocks, the port budgets and every target but the die and power goals are
release 3.1's. Both products read ``ID`` 0x454D5303, and the footprint tells them apart. The port
budgets, drivers and loads under Timing, the power-up order under Reset and the use of the scan
ports and ``scan_en`` under Scan therefore hold for R64 as written.

Take R64 when your memory set has no 128-word register file. Otherwise take the base, whose die
is 17% smaller and whose power goal is 64 mW lower. What changes against release 3.1:

.. list-table::
   :header-rows: 1

   * -
     - Release 3.1
     - R64 (release 4.0)
   * - SRAMs in a slice and in the block
     - 8 and 32 ``fakeregfile_128x64``
     - 16 and 64 ``fakeregfile_64x64``
   * - Block outline
     - 227.178 x 307.260 um (69,803 um2)
     - 248.238 x 338.580 um (84,048 um2)
   * - Slice outline
     - 96.552 x 144.990 um (13,999 um2)
     - 107.082 x 160.650 um (17,203 um2)
   * - Keep-out with its halo, centre
     - (113.589, 102.420) um
     - (124.119, 112.860) um
   * - ``clk`` pin
     - M7, 0.16 um wide, at x 113.360 um
     - M7, 0.16 um wide, at x 124.112 um
   * - ``cfg_clk`` pin
     - M7, 0.16 um wide, at x 117.904 um
     - M7, 0.16 um wide, at x 128.720 um
   * - Supply bumps
     - 20 a rail, five columns by eight rows at 43.2 x 40.0 um
     - 27 a rail, six columns by nine rows at 43.2 x 39.3 um
   * - M8 and M9 straps
     - 1.6 um wide, each rail every 10.8 um
     - 2.0 um wide, each rail every 6.0 um
   * - Power goal, slice and block
     - 47.9 and 195.7 mW
     - 63.9 and 259.7 mW

Every view of R64 comes from the R64 layout. Take all of a block's views from one product, and
place and balance the block again when you change from one product to the other.

R64 views
~~~~~~~~~

``make r64-layout`` builds both levels of R64 from the RTL in a separate source tree under
``build/r64/`` and writes their views into ``build/r64/build/handoff/``. ``make signoff`` writes
them too. That folder has the same folders and file names as the base's ``build/handoff/`` (see
Views), and the routed databases stay in ``build/r64/build/ems_top/final/`` and
``build/r64/build/ems_slice/final/``. As in the base, the layout holds the SRAMs as empty cells,
here of ``fakeregfile_64x64``.

R64's timing views are written from the parasitics that it delivers, the extraction of each
routed level as sign-off makes it, so the views and the SPEF files agree. The base's views stay
as release 3.1 wrote them, from the layout's own extraction, about 0.4 ps apart on the slice's
latency.

Both products use the cell names ``ems_slice`` and ``ems_top`` in their views. You cannot put the
views of both products in one library unless you rename the cells of one of them.

``make r64-check-release-views`` runs the check of the release views (see Checking the views) on
R64. It holds R64's views to R64's hand-off declaration and to R64's declared interface in
``flow/interface-r64``, which was declared from the hand-off views of layout run Q4. Every pin,
constraint file and latency is held to R64's values in the same way as the base's are held to
release 3.1's.

R64 outline and pins
~~~~~~~~~~~~~~~~~~~~

The block keeps the base's floorplan (see Outline and pins), grown with the slices. The four
slices stand in two mirrored pairs around the 24.030 um spine, and the keep-out lies on the spine
a third of the die height from the south edge. The block routes its signals up to M7 and its
supply grid up to M9, as the base does.

The pins follow release 3.1's pin plan, with the same groups in the same order along each edge,
each group contiguous and in bit order. The 465 north and 297 south pins keep their names,
directions and edges and stay on M3, M5 and M7. Their places are computed again on the new die,
and 526 of the 762 signal pins lie on another of the three layers than in release 3.1, so you
must route to R64's pin places. ``clk`` stands on M7 on the track nearest the clock trunk,
0.007 um west of the spine's centre line, and ``cfg_clk`` stays beside the register port.

The slice keeps its 415 signal pins on M4 on its east edge, in the base's order, at new places
along the taller edge. Its supply pins are on M6, and it obstructs M1 to M6 over its whole
outline.

R64 power feed
~~~~~~~~~~~~~~

R64 is fed as the base is (see Power). ``VDD`` and ``VSS`` enter on the block's M9 straps, and
the static IR drop of the sign-off rests on a bump array over the block. The array has six
columns by nine rows at 43.2 x 39.3 um, 27 bumps a rail, each a 16 um pad on M9. It leaves bands
of 4.1 um without a bump at the north and south edges (5.6 um in release 3.1). Each pad feeds the
two M9 straps of its own net that it covers at three points along the pad, 162 points a rail.
The points are listed in the power sources of the sign-off configuration of the level
``ems_top-r64``. The top's M8 and M9 straps are 2.0 um wide, with each rail every 6.0 um.

Sign-off books each of the 64 arrays at its Liberty clock energy plus 2 mW. The power goals are
release 3.1's plus 2 mW for each added array, so the goal of a slice is at most 63.9 mW and that
of the block at most 259.7 mW. The static drop is shared between the levels as in the base,
0.5% per rail in the slice and 1.5% in the top.

R64 clock latency
~~~~~~~~~~~~~~~~~

The clocks and their periods are the base's. The latency that the port budgets refer to is
R64's, declared for each corner in R64's hand-off declaration:

.. list-table:: Declared clock latency (ps)
   :header-rows: 1

   * - Clock
     - Release 3.1, SS, TT and FF
     - R64, SS, TT and FF
   * - ``clk`` at the top
     - 325.5, 249.6 and 209.3
     - 356.9, 273.9 and 229.7
   * - ``cfg_clk`` at the top
     - 47.2, 36.9 and 31.4
     - 47.1, 37.3 and 32.3
   * - ``clk`` in the slice
     - 177.2, 134.8 and 112.4
     - 197.1, 150.2 and 125.4

The latency file next to each of R64's timing views must lie within 10 ps of these values, as
the check of the release views requires. Balance your clock to R64's figures when you take R64.
R64's constraint files name the reference pins of R64's layout, so you must read R64's file of
the corner that you time. The arrival at R64's port registers, which the table under Clock gives
for the base, stands in R64's clock arrival table of the runs, which the release run writes
beside the base's.

R64 tables
~~~~~~~~~~

``make r64-integration-tables`` writes R64's generated tables into ``doc/generated-r64/`` in the
release run of release 4.0. They have the form and the file names of the base's tables in
``doc/generated/``, which these notes include under Outline and pins, Power, Scan and Reusing the
slice:

- the block outline, slice placement and keep-out (``block_outline.rst``)
- the block's port groups (``block_ports.rst``)
- the power feed, with the supply pins, feed points, bump centres and static drop of each level
  (``power_feed.rst``)
- the scan chains (``scan_chains.rst``)
- the slice abstract, its port groups and its port budgets (``slice_abstract.rst``)

Read R64's slice places, port spans, feed points, chain lengths and slice pin places there.

Regenerating the tables
-----------------------

The generated tables name their run and commit in their first line. After a layout run you
write them again with ``make signoff RUN=name``, which runs the whole flow and sign-off of both
products and ends by writing the tables of both, the base's into ``doc/generated/`` and R64's
into ``doc/generated-r64/``. On databases and sign-off reports that already exist, the first line
below writes the base's arrival table and integration tables alone, and the second R64's
integration tables::

   make check-clock-arrivals record-clock-arrivals integration-tables RUN=name
   make r64-integration-tables RUN=name
