Environment-map sampler interface
=================================

The sampler (``ems_top``) takes four ray streams from the view transform and one fill stream from
the frame fetch, and returns two eye streams of filtered pixels to the compositor. A register port
on its own clock sets the map size and the footprint scale and reads counters.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports
   * - ``clk``
     - 740 ps (release 2.0), 889 ps (release 1.2)
     - rays, fill, eye streams
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - register port

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain. Both are active low
and may change at any time. Each is synchronized by two flip-flops on its own clock, and every
register behind it uses a synchronous reset. If edge t of its clock is the first to sample a reset
low and edge r the first to sample it high, the registers behind it are reset on edges t + 2 to
r + 1 and run again from edge r + 2. A signal at edge k is its value as edge k samples it. Each
reset must be held low for at least three cycles of its clock.

The input and output delays of the ports refer to the mean arrival of ``clk`` (or ``cfg_clk``)
at the sampler's port registers, not to the clock pin. The clock that you deliver to the ``clk``
pin must be balanced so that the sampler's port registers see the same edge as the registers that
drive and capture its ports. The sampler's own insertion delay from the pin is at most 595 ps at
the slow corner.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     -
     - north
   * - ``ray0_valid`` .. ``ray3_valid``
     - in
     - 1
     - ``clk``
     - north
   * - ``ray0_data`` .. ``ray3_data``
     - in
     - 56
     - ``clk``
     - north
   * - ``ray0_ready`` .. ``ray3_ready``
     - out
     - 1
     - ``clk``
     - north
   * - ``eye0_valid``, ``eye1_valid``
     - out
     - 1
     - ``clk``
     - north
   * - ``eye0_data``, ``eye1_data``
     - out
     - 64
     - ``clk``
     - north
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1 each
     -
     - north
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``cfg_clk``
     - north
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - north
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - south
   * - ``fill_data``
     - in
     - 272
     - ``clk``
     - south
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - south
   * - ``scan_en``
     - in
     - 1
     -
     - south
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     -
     - south

Slice ``n`` takes ray stream ``n``. Eye 0 carries slices 0 and 1, eye 1 slices 2 and 3. Every
functional output of ``ems_top`` comes straight from a register.

Word layouts
------------

Ray word (``rayN_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - x, signed Q1.14
   * - 31:16
     - y, signed Q1.14 (up)
   * - 47:32
     - z, signed Q1.14
   * - 48
     - line_last
   * - 49
     - tile_last
   * - 55:50
     - tile_id

The direction need not be normalized (the figures of the plan's Accuracy hold for lengths of 0.5
and more), but each component must lie in [-2, 2) and the direction must not be zero. Longitude
is measured from +z toward +x, and the sample point is ``u = W (1/2 + lon / 2 pi)``,
``v = H (1/2 - lat / pi)`` in texels, with texel centres at half-integer coordinates.

Texel (32 bits): red in bits 29:20, green in 19:10, blue in 9:0. Bits 31:30 carry the texel's
column window, bits 8:7 of its map column in even texels and bits 10:9 in odd ones, so that each
pair of texels holds bits 10:7 of its column. The frame fetch sets them on every beat.

Fill word (``fill_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255:0
     - eight texels, texel k in bits 32k+31:32k, of ring columns 8g + k
   * - 259:256
     - group g
   * - 269:260
     - padded row p
   * - 271:270
     - slice

Eye word (``eyeN_data``): pixel a (the even slice) in bits 31:0, pixel b (the odd slice) in bits
63:32. Each pixel holds its colour in bits 29:0, laid out as a texel, its valid bit in bit 30 and
the ray's line_last in bit 31. ``eyeN_valid`` is the OR of the two valid bits. A pixel whose valid
bit is clear is all zero.

The map
-------

The map is W texels wide and H high, with W a multiple of 8 from 8 to 128 or a multiple of 128
up to 2048, and H from 2 to 1022. The frame fetch sends padded rows: row 0 carries map row 0
again, rows 1 to H carry map rows 0 to H - 1, and row H + 1 carries map row H - 1 again. Each
texel of map column c goes to ring column c mod 128.

Each of the 16 ring rows of a slice holds one padded row p (in ring row p mod 16) and, of that
row, one window of 128 consecutive columns (modulo W). A ray reads padded rows p0 and p0 + 1 (see
the plan's Row fraction) at ``TAPS`` consecutive columns around u, modulo W. On padded rows 0 and
H + 1 it reads the columns W/2 away instead, which is the pole reflection, so the windows of those
two rows must lie around the opposite longitude.

Residency
~~~~~~~~~

A tap reads a resident texel only when its ring row holds its padded row, the group of 8 columns
that contains it has been written since that row was loaded, and the window of the word read
matches the tap's column. Otherwise the pixel has its ring miss bit set, its colour is the miss
colour, and the spine counts a miss for the slice. The miss colour is zero in revision 2 and
0x08020080 in revision 3, which is 128 (0x080) in each channel, so that a late fill shows as a
flat dim grey and stands apart from black texels. The following cases give a miss:

- any tap after a core reset, until its row's groups are filled again (the SRAMs keep stale data);
- a tap on a group that has not been written since a beat of a new padded row took the ring row;
- a tap whose column lies in another window of 128 columns than the one filled (W of 256 and up).

Polar tiles
~~~~~~~~~~~

Near a pole, neighbouring rays span many longitudes, and rays on either side of the pole read the
same ring columns of rows 0 and 1 (or H and H + 1) in different windows. The sampler cannot hold
rays back, so this is a rule of the ray port: the view transform must send the rays of a polar
tile in longitude passes, each pass small enough that the taps of every row fit one window, and
the frame fetch must fill each pass's rows before its rays are due (see Fill visibility). The
pixels leave in ray order, so the compositor receives a polar tile in the same passes.

Ray and fill protocol
---------------------

Rays and fill beats use valid/ready. A transfer takes place in every cycle in which valid and
ready are both high on the rising edge of ``clk``. ``rayN_ready`` and ``fill_ready`` are high in
every cycle outside a core reset, so a source never waits, and a ray is never stalled once
accepted.

A fill beat is taken only by the slice named in bits 271:270. Beats are written in the order
accepted, and a later beat to the same word replaces the earlier one.

Latency
~~~~~~~

A ray accepted in cycle a leaves as a pixel on its eye port in cycle a + 45, for every ray and
every slice. The eye ports have no ready and must be taken when valid.

Fill visibility
~~~~~~~~~~~~~~~

A ray accepted in cycle a sees every fill beat accepted up to cycle a + 30 and none accepted
later (D = 30). Fill beats overtake rays. A beat that the ray needs may be sent up to 30 cycles
after the ray, and a beat that replaces a row must not be accepted before cycle a + 31, where a
is the cycle in which the last ray that reads the old row was accepted. A beat accepted in cycle
a + 30 is written on the same clock edge on which the ray reads the line buffer, and the line
buffer forwards it, so the rule holds exactly.

Slice ports
-----------

Every functional input of ``ems_slice`` is registered at the port and every functional output
comes straight from a register. A ray on the slice's ports in cycle s - 1 is in the slice's input
register in cycle s, and its pixel is in the output register, and on the pixel ports, in cycle
s + 39. The slice registers its ``rst_n`` at the port as well, so with t and r as in Clocks and
resets for the slice's ``rst_n``, its logic is reset on edges t + 1 to r, and ``ray_ready`` is low
at those edges and high from edge r + 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronized core reset (active low)
   * - ``ray_valid``, ``ray_data``
     - in
     - 1, 56
     - ray, as at the top port
   * - ``ray_ready``
     - out
     - 1
     - high outside reset
   * - ``cfg_load``
     - in
     - 1
     - configuration load marker
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 270
     - fill beat for this slice, without the slice field
   * - ``map_width``, ``map_height``, ``footprint_scale``
     - in
     - 12, 10, 12
     - core-domain copies of the configuration
   * - ``pix_valid``, ``pix_data``
     - out
     - 1, 39
     - colour in 29:0, ray bits 55:48 in 37:30, ring miss in 38
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, not registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

The configuration inputs change only together with a pulse on ``cfg_load``, and at least 48
cycles apart. Each unit of the slice that uses the configuration copies it when the marker passes
the unit's stage, so every ray uses exactly one configuration: the one present when the marker
ahead of it entered the slice. A ray on the ports in the same cycle as ``cfg_load`` uses the new
configuration.

Registers
---------

The register file is in the configuration domain. Addresses are byte addresses, and every
register is 32 bits wide.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x454D5302 (revision 2), 0x454D5303 (revision 3)
     - block identifier and revision (see Revisions)
   * - 0x0004
     - ``MAP_WIDTH``
     - RW
     - 2048
     - W in bits 11:0
   * - 0x0008
     - ``MAP_HEIGHT``
     - RW
     - 1022
     - H in bits 9:0
   * - 0x000C
     - ``FOOTPRINT_SCALE``
     - RW
     - 256
     - footprint scale in bits 11:0 (Q4.8)
   * - 0x0010
     - ``UPDATE``
     - W
     - 0
     - writing 1 to bit 0 applies the configuration; reads 0
   * - 0x0100 + 16n
     - ``PIXELS_n``
     - R
     - 0
     - pixels made by slice n
   * - 0x0104 + 16n
     - ``TILES_n``
     - R
     - 0
     - pixels of slice n with tile_last set
   * - 0x0108 + 16n
     - ``MISSES_n``
     - R
     - 0
     - pixels of slice n with the ring miss bit set, saturating

Unused bits read zero and writes to them are ignored. An address that is not listed, a
misaligned one included, is unmapped: it reads zero, ignores writes and is acknowledged like any
other. Writes to read-only registers are ignored.

Counters are 32 bits and are cleared by a core reset. ``PIXELS_n`` and ``TILES_n`` wrap, and the
pixel or tile counted at 0xFFFFFFFF takes them to zero. ``MISSES_n`` saturates. Once it reaches
0xFFFFFFFF it keeps that value under further misses until a core reset clears it, so a reading of
0xFFFFFFFF means at least that many misses since the last core reset.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

You raise ``reg_req`` with ``reg_addr``, ``reg_we`` and, for a write, ``reg_wdata``, and hold all
of them until ``reg_ack``. ``reg_ack`` is high for exactly one ``cfg_clk`` cycle, and
``reg_rdata`` is valid in that cycle for a read (zero for a write). You may drop ``reg_req`` in
any cycle after ``reg_ack``. The register file takes the next request only after it has seen
``reg_req`` low for one cycle. For a plain register, ``reg_ack`` is high at edge e + 2, where e is
the first ``cfg_clk`` edge that samples ``reg_req`` high. A counter read answers in about six
cycles, and an update once the core has applied it and the handshake has returned to idle.

Configuration update
~~~~~~~~~~~~~~~~~~~~

Writes to ``MAP_WIDTH``, ``MAP_HEIGHT`` and ``FOOTPRINT_SCALE`` change only the registers. A write
of 1 to ``UPDATE`` copies the three into a staging register and hands them to the core domain
through a four-phase handshake. The core copies them in one cycle, which is called cycle c here,
and the write is acknowledged after that. Every ray accepted in cycle c or later uses the new
configuration, and every ray accepted before cycle c the old one, so no ray mixes the two. Cycle c
lies between the cycle in which ``reg_req`` rose and the cycle in which ``reg_ack`` is seen.
Updates are at least 48 core cycles apart, because each takes a full handshake.

After power-up an update must come before the first ray, because the core copy has no reset.

Counter read
~~~~~~~~~~~~

A read of a counter asks the core domain for a copy through a second four-phase handshake. The
core copies the counter into a hold register in one cycle and the configuration side returns that
copy. A read includes every pixel that left its eye port before its edge e, and no pixel whose
ray was accepted after the ``cfg_clk`` edge at which ``reg_ack`` is seen.

Resets in mid-traffic
---------------------

Core reset alone
~~~~~~~~~~~~~~~~

With t and r as in Clocks and resets for ``rst_n``, ``rayN_ready`` and ``fill_ready`` are low at
edges t + 2 to r + 1, and the first ray and fill beat are accepted at edge r + 2 and processed
normally. Pixels due on an eye port up to edge t + 2 still leave.

- Dropped: every ray and fill beat accepted but not yet finished, and every later pixel.
  ``eyeN_valid`` stays low until the first pixel of a new ray.
- Cleared: the written bits of every ring row, so every tap misses until its group is filled
  again, and the counters.
- Kept: the core copy of the configuration. The slices load it again at the end of the reset, so
  rays after a core reset use the last configuration applied.
- Register port: plain registers answer as usual. The core takes neither handshake from edge
  t + 3 to r + 49, the last 48 after the reset ends (42.7 ns at a ``clk`` period of 889 ps,
  35.5 ns at 740 ps), so a counter read or an update that meets a core reset waits for the whole
  reset and is acknowledged after edge r + 49. A counter read in progress completes with one
  whole copy, taken before or after the reset. The hold register changes at edge r + 50 at the
  earliest, at least 49 cycles (36.3 ns at 740 ps) after edge t + 2, on which the reset clears
  the acknowledge. A configuration side that sampled the acknowledge before the reset cleared it
  captures the hold register at most 20 ns after the acknowledge falls, so the register never
  changes under that capture.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

With t and r as in Clocks and resets for ``cfg_rst_n``, the configuration logic takes no request
while it is in reset. ``reg_ack`` is low from edge t + 3. An access taken before the reset can
still be acknowledged at edge t + 2. The registers return to their reset values and any other
request in progress is dropped without an acknowledge. Rays, fills and pixels are not affected,
and the core keeps the configuration it last applied, which may now differ from the registers'
contents. An update that the core copies before it sees the request fall, at most three ``clk``
cycles after edge t + 2 of ``cfg_clk``, stays applied. Any other is lost whole. A request held at
edge r + 2 is taken there.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A fill beat and a ray's read of the same word on one clock edge
     - The read returns the beat (see Fill visibility)
   * - Two fill beats to the same word
     - The later beat wins
   * - A fill beat of a new padded row and rays still reading the old one
     - The frame fetch's order decides, by the visibility rule
   * - A register write during an update
     - The update carries the values staged when it started
   * - Pixels and a counter read
     - See Counter read
   * - A core reset and a counter read
     - The read returns one whole copy, taken before or after the reset
   * - A core reset and an update
     - The update completes after the reset
   * - A configuration reset and an update
     - The update is applied whole or not at all
   * - Rays of one slice
     - In order. The four slices are independent of each other.
   * - Fill beats and rays
     - No order between the streams beyond the visibility rule

Revisions
---------

The ``ID`` register tells the revisions apart. This description is of revisions 2 and 3, which
differ only in the ``ID`` value and the miss colour (see Residency). Revision 1 differs from
revision 2 only in its ``ID`` value and in the miss counters, which wrap.

.. list-table::
   :header-rows: 1

   * - Release
     - Revision
     - ``ID``
     - What differs
   * - 1.0
     - 1
     - 0x454D5301
     - ``MISSES_n`` wraps to zero on the next miss after 0xFFFFFFFF, like the other counters.
       The miss colour is zero.
   * - 1.1 (ECO 1 on release 1.0), 1.2 and 2.0
     - 2
     - 0x454D5302
     - As release 1.0, but ``MISSES_n`` keeps 0xFFFFFFFF until a core reset.
   * - 2.1
     - 2
     - 0x454D5302
     - As release 2.0 at the ports and registers. Bits 7:0 of ``ID`` come from tie pairs.
   * - 2.2
     - 3
     - 0x454D5303
     - As release 2.1, but the miss colour is 0x08020080.
   * - 3.0
     - 3
     - 0x454D5303
     - As release 2.2 at the ports and registers, cycle for cycle. A new footprint: outlines,
       pin places and the declared clock latency are release 3.0's own.

Ports, clocks, resets, addresses, latency and throughput are the same in every revision.

Releases 2.2 and 3.0 are revision 3 and read the same ``ID``, because ``ID`` names the function,
which they share. Their footprints tell them apart: release 2.2 keeps release 2.1's outlines and
pins (a slice of 97.524 x 150.120 um in a block of 245.106 x 317.520 um), while release 3.0 has a
slice of 96.552 x 144.990 um in a block of 227.178 x 307.260 um, with other pin places. Rehearsal R1
of release 2.1, which was never released, also read 0x454D5303, with another function (a third
synchronizer stage), so an ``ID`` of 0x454D5303 stands for release 2.2 and the releases after it,
R64 included (Design review, MR7).

Bits 31:8 of ``ID`` are the block type, 0x454D53. Bits 7:0 are the revision. From release 2.1 on
they come from a pair of tie cells per bit, so that a later revision can change them in metal
alone, with no new cell. Revision 3 takes bit 0 from the tie-high of its pair, in release 2.2 by a
change of the wiring and in release 3.0 from its RTL. A metal revision
that changes the function also changes this field.

R64 derivative
--------------

Release 4.0 also comes as R64, whose line buffer is built from 64-word register files. R64
behaves as the base at every port, cycle for cycle. Everything in this description holds for it
unchanged, including the register map, the latency of 45 cycles, the miss colour and the outcome
wherever requests meet. Both products read ``ID`` 0x454D5303, because ``ID`` names the function,
which they share. The footprint tells them apart. R64 has its own outlines, pin places and
declared clock latency.

.. list-table::
   :header-rows: 1

   * - Product
     - Slice outline
     - Block outline
     - SRAMs in the block
   * - Base (release 3.1)
     - 96.552 x 144.990 um
     - 227.178 x 307.260 um
     - 32 ``fakeregfile_128x64``
   * - R64 (release 4.0)
     - 107.082 x 160.650 um
     - 248.238 x 338.580 um
     - 64 ``fakeregfile_64x64``

Both products use the cell names ``ems_slice`` and ``ems_top`` in their hand-off views, and R64's
views are delivered in a folder of their own. You cannot put the views of both products in one
library unless you rename the cells of one of them.
