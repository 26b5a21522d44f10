Runs B1 and B2: spare groups, revision ties and the clock balance on routed wires
================================================================================

Run B1 is the first layout of release 2.1 at commit fb78a0c: release 2.0's outline, die and pins,
with spare groups in both levels, the eight revision tie pairs of ``ID`` and a balance stage on
the routed top. It was judged at placement and global route first, then routed with the release
flow and timed flat.

Spares at placement
-------------------

The slice takes 25 groups on a grid of five columns and five rows, one column in the pin channel
between the SRAM columns and four over the logic east of them. The spine takes two staggered
columns at a 40 um step each, 10 um in from either slice edge, with end groups where a column's
steps stop short of the die edge, a ``cfg_clk`` group at the register file and one more at the
eye merge. Points with no register within 30 um are left out. A first try without the end groups
left a ray station register in the spine's north-west corner 36.8 um from any group:

.. code-block:: text

   Spare reach: 2043 registers, worst 36.8 um at g_ray\[0\].u_port.out_data\[2\]$_DFF_P_ (limit 30.0 um)
   Spare reach: 2043 registers, worst 28.3 um at g_ray\[2\].u_station.out_data\[14\]$_DFF_P_ (limit 30.0 um)

The legalizer parted three revision pairs by a site or two in the first top layout, so the scan
stage now puts each pair into the nearest free gap of its row that takes both cells, and holds
them there (``FIRM``). The eight pairs moved by 0 to 0.54 um.

.. list-table:: Placement and global route against release 2.0 (G2)
   :header-rows: 1

   * - Figure
     - Release 2.0 (G1, G2)
     - B1
   * - Slice utilization with the spares
     - 53.32%
     - 53.52%
   * - Slice spares, area and share of the logic cells
     - none
     - 25 groups, 51.4 um2, 0.93%
   * - Spine spares, area and share of the logic cells
     - none
     - 19 groups, 39.2 um2, 2.99%
   * - Worst register to group, slice and spine (routed)
     -
     - 23.8 and 27.4 um
   * - Slice global route: setup, hold, overflow
     - +18.9 ps, +10.1 ps, 0
     - +14.5 ps, +10.1 ps, 0
   * - Slice routed: setup, hold (router's timer)
     - +18.1 ps, +11.1 ps
     - +15.9 ps, +10.9 ps

The spine's share is at the plan's 3% bound. Repair sized nine of its spare flops up to SDFHx2
and SDFHx3, because they are left free for the tree builder. That growth is counted.

Clock balance
-------------

In release 2.0 the slices' registers stood 15.5 to 25.1 ps behind the top's mean on routed wires,
worse at FF than at SS (run M6, nominal arrivals of the port registers). Two causes were found.
The top's tree was LVT and the slices' own trees are SLVT, so from SS to FF the top's arrival
fell by 140 ps and the slices' by 135 ps, which left FF 5 ps further behind. Delay changed by a
buffer moves FF by about 0.4 to 0.6 of what it moves SS, so no buffer trim could bring both
corners into an 18 ps window from there. And the tree is balanced on placement parasitics, which
had the slices 19 ps further ahead than flat timing on the routed top did.

The fix has three parts. The top's clock cells are SLVT, except the top head, the two splits and
the four port buffers, which are LVT so that they can be moved either way. The slice branches
lose their middle buffer. The tree aims the slices 28 ps ahead on the placement estimate (the
window's middle and the measured 19 ps). The routed stage ``7_balance`` then times the slices'
port registers flat at SS and FF, with the routed top's netlist and extraction and the slices'
netlist and parasitics, prices every choice of SLVT, LVT or RVT for the top head, each split and
each port buffer with the top's own timer on its routed wires, and takes the choice nearest the
window's middle at the worse corner. The flavours share one footprint and pin shapes, so no wire
changes. It chose an SLVT top head, an RVT and an LVT split, and an SLVT port buffer for
``u_slice0``:

.. code-block:: text

   Balance: top head SL, splits R and L, worst distance from the aim 3.4 ps
   Balance: u_slice0 port buffer SL, flat lag -19.3 ps at SS and -10.5 ps at FF, predicted -11.0 and -7.9 ps

.. list-table:: Lead of each slice's port registers on the top's mean (ps, flat, nominal)
   :header-rows: 1

   * - Slice
     - M6, SS
     - M6, FF
     - B1 before the stage, SS
     - FF
     - B1 after, SS
     - FF
   * - ``u_slice0``
     - -15.9
     - -20.3
     - 19.3
     - 10.5
     - 11.2
     - 7.9
   * - ``u_slice1``
     - -16.1
     - -20.4
     - 21.1
     - 11.6
     - 9.0
     - 7.7
   * - ``u_slice2``
     - -21.1
     - -25.3
     - 15.6
     - 6.9
     - 10.8
     - 5.6
   * - ``u_slice3``
     - -19.6
     - -23.8
     - 16.6
     - 7.8
     - 11.7
     - 6.5

The stage's prediction was within 0.3 ps of the flat timing after it. Flat FF hold from the top
into the slices rose from +26.9 ps (G2) to +61.3 ps, and flat setup in the functional mode fell
from +19.5 to +12.5 ps, since the paths from the slices into the eye stations now start later
against the top. The top's mean arrival rose from 347.0 to 355.6 ps at SS, so the declared
latency of ``clk`` at the top is 341.4, 262.2 and 220.2 ps at SS, TT and FF, against release
2.0's 331.9, 247.6 and 200.1 ps. The slice's own latency rose from 186.9 to 197.5 ps at SS with
the spare flops on its tree.

Run B2: the lead aimed at 5 ps
------------------------------

B1's whole sign-off of the top passed every timing item, but its worst setup slack fell from
release 2.0's +41.8 ps to +3.3 ps, on a core scan port in the functional mode:

.. code-block:: text

   setup/func/SS 0.003303 ns (at least 0), scan_in[7] to u_slice1/scan_in[0]

The path is an input on the south edge, three repair buffers up the spine (106 ps) and the pin of
the north-east slice. It ends at the slice's clock, so each ps by which the slices lead the top
comes off it, and so do the shorter slice branches. Run B2 (commit 5530af2) aims the lead at 5 ps
instead of the window's middle, with 1 ps kept from either edge, and leaves the rest of the flow
as it was. A routed ECO aimed at 20 ps of setup in a trial did not shorten the path (+14.3 ps
before and +14.6 ps after at the router's timer, +9.0 ps at sign-off either way), so it was not
kept.

.. list-table:: B1 against B2
   :header-rows: 1

   * - Figure
     - B1
     - B2
   * - Lead of the slices' port registers, SS
     - 9.0 to 11.7 ps
     - 2.8 to 7.5 ps
   * - Lead, FF
     - 5.6 to 7.9 ps
     - 2.8 to 6.7 ps
   * - Top setup at sign-off, SS (the scan port path)
     - +3.3 ps
     - +9.0 ps
   * - Flat setup in the functional mode, SS
     - +12.5 ps
     - +10.5 ps
   * - Flat FF hold from the top into the slices
     - +61.3 ps
     - +58.6 ps
   * - Insertion delay and skew, SS
     - 393 and 40 ps
     - 395 and 38 ps

The top's mean and the declared latency did not move, because the top head is SLVT in both.

What was not checked
--------------------

The balance stage's choice is judged by the clock arrival table of the final layout, not by the
stage itself. The revision via sites are drawn after the timing ECO and checked by sign-off's DRC
and LVS only.
