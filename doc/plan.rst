Environment-map sampler plan
============================

The sampler turns view rays into filtered pixels from an equirectangular environment map, for both
eyes of the headset. Four identical slices (``ems_slice``) each take one ray stream and make one
pixel per cycle. A vertical spine between them (``ems_top``) carries rays and fill data in, merges
the pixels into two eye streams, holds the register file and roots the clock. The slice is a
hardened partition, placed four times in the top. The core clock ``clk`` runs at 1.351 GHz
(740 ps) in release 2.0 and the configuration clock ``cfg_clk`` at 100 MHz, asynchronous to it.
Release 1.2 is the same design at 1.125 GHz (889 ps).

Release 4.0 adds R64, a derivative whose line buffer is built from 64-word register files. The
sections before R64 derivative describe the base design, release 3.1, and R64 follows them
wherever that section does not say otherwise.

What is seen at the ports and registers is specified in the interface description.

Data flow
---------

A ray enters on its top port, passes one spine station and reaches the slice input register.
Inside the slice the angle unit turns the direction into the map coordinates u and v, the
footprint unit turns latitude into a tent half-width and the tap weights, the address unit maps
each tap to a bank and word of the line buffer, the line buffer returns two rows of texels and the
filter blends the rows and sums the taps per channel. The pixel leaves through the slice output
register, one spine station and the eye merge.

Fill beats enter on the south port, pass the same number of stations to every slice and are
written through the second SRAM port of the slice that the beat selects.

The size parameter ``TAPS`` is the number of longitude taps per pixel, from 3 to 6. It is set to 3,
the value whose slice comes nearest the planned size (see Sizes). With three taps the pole clamp
limits the tent to a half-width of 1.5 texels.

Number formats
--------------

All formats are two's complement where signed. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity, and ``>>`` a logical one. Every intermediate value is exact in the
stated width, so the reference model and the RTL agree bit for bit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Width
   * - Ray component x, y, z
     - signed Q1.14
     - 16
   * - CORDIC x and y
     - signed, 16 fractional bits
     - 22
   * - Angle
     - signed, units of 2^-20 turn
     - 20
   * - u, v
     - unsigned, units of 1/64 texel
     - 17, 16
   * - Secant, footprint scale
     - unsigned Q4.8
     - 12
   * - Tent half-width s, raw weight a
     - unsigned, units of 1/256 texel
     - 10
   * - Normalized weight w
     - unsigned, 1.0 = 256
     - 9
   * - Row fraction f
     - unsigned, 1.0 = 64
     - 6

Angle unit
----------

Longitude is measured from +z toward +x and latitude from the x-z plane toward +y, so
``lon = atan2(x, z)`` and ``lat = atan2(y, sqrt(x^2 + z^2))``. The unit runs two CORDIC
vectoring chains in series, because the latitude chain needs the magnitude from the longitude
chain. Angles are kept in units of 2^-20 turn, so the longitude wraps by plain overflow.

Octant fold
~~~~~~~~~~~

Each component is sign-extended to 22 bits and shifted left by 2 (``x16 = x << 2``). Then::

   sx = x < 0          sz = z < 0
   ax = |x16|          az = |z16|
   swap = ax > az
   a = swap ? ax : az
   b = swap ? az : ax

The folded angle ``theta = atan2(b, a)`` lies in [0, 1/8 turn].

Piecewise seed
~~~~~~~~~~~~~~

The three fold bits select the longitude's base and the sign with which ``theta`` is applied.
The base already holds the half-turn offset of ``u``, so the seed gives the map phase directly.

.. list-table::
   :header-rows: 1

   * - sx
     - sz
     - swap
     - Longitude
     - Seed (2^-20 turn)
     - Sign
   * - 0
     - 0
     - 0
     - theta
     - 524288
     - \+
   * - 0
     - 0
     - 1
     - 1/4 - theta
     - 786432
     - \-
   * - 0
     - 1
     - 0
     - 1/2 - theta
     - 0
     - \-
   * - 0
     - 1
     - 1
     - 1/4 + theta
     - 786432
     - \+
   * - 1
     - 0
     - 0
     - -theta
     - 524288
     - \-
   * - 1
     - 0
     - 1
     - -1/4 + theta
     - 262144
     - \+
   * - 1
     - 1
     - 0
     - -1/2 + theta
     - 0
     - \+
   * - 1
     - 1
     - 1
     - -1/4 - theta
     - 262144
     - \-

The map phase is ``u_phase = (seed + sign * theta) mod 2^20``.

Iterations
~~~~~~~~~~

Both chains use the same 16 vectoring iterations, i = 1 to 16. Iteration 0 is not needed,
because the folded angle is at most 1/8 turn and the remaining steps sum to 0.152 turn. Each
iteration is::

   if y >= 0:  x' = x + (y >>> i)   y' = y - (x >>> i)   z' = z + T[i]
   else:       x' = x - (y >>> i)   y' = y + (x >>> i)   z' = z - T[i]

with ``x0 = a``, ``y0 = b``, ``z0 = 0``, both shifts taken from the old x and y, and
``T[i] = round(2^20 * atan(2^-i) / (2 pi))``. z is 20 bits signed. After 16 iterations x holds
the magnitude times the chain gain ``K = prod(sqrt(1 + 2^-2i)) = 1.164435`` and z holds
``theta``.

.. list-table::
   :header-rows: 1

   * - i
     - T[i]
     - i
     - T[i]
   * - 1
     - 77376
     - 9
     - 326
   * - 2
     - 40884
     - 10
     - 163
   * - 3
     - 20753
     - 11
     - 81
   * - 4
     - 10417
     - 12
     - 41
   * - 5
     - 5213
     - 13
     - 20
   * - 6
     - 2607
     - 14
     - 10
   * - 7
     - 1304
     - 15
     - 5
   * - 8
     - 652
     - 16
     - 3

For x = z = 0 the chain takes the ``y >= 0`` branch every time and ``u_phase`` is arbitrary
but fixed. Any longitude is correct at the exact pole.

Latitude chain
~~~~~~~~~~~~~~

While the longitude chain runs, y is scaled by the same gain with shifts alone, so that the
latitude chain compares like with like::

   yk = y16 + (y16 >>> 3) + (y16 >>> 5) + (y16 >>> 7) + (y16 >>> 11) - (y16 >>> 13)

The sum is 1.164429, 6 ppm below K. The latitude chain folds ``yk`` against the magnitude
``m`` (the longitude chain's final x, never negative)::

   sy = yk < 0
   ay = |yk|
   swap2 = ay > m
   a2 = swap2 ? ay : m
   b2 = swap2 ? m : ay

and runs the 16 iterations on ``(a2, b2)``, which give ``theta2``. Then::

   lat_abs = clamp(swap2 ? 2^18 - theta2 : theta2, 0, 2^18)
   lat     = sy ? -lat_abs : lat_abs
   v_phase = 2^19 - 2 * lat                      (21 bits, 0 to 2^20)

Scale to texels
~~~~~~~~~~~~~~~

The map size comes from the configuration (width W, height H)::

   u = (W * u_phase) >> 14        (17 bits, 1/64 texel, 0 <= u < 64 W)
   v = (H * v_phase) >> 14        (16 bits, 1/64 texel, 0 <= v <= 64 H)

The angle unit passes ``u``, ``v`` and ``lat_abs`` to the footprint unit.

Footprint unit
--------------

Secant
~~~~~~

The longitude width grows with the secant of latitude. The secant is read from a table of 65
points over [0, 1/4 turn] and interpolated linearly::

   S[j] = min(4095, round(256 / cos(j * pi / 128)))   for j = 0 to 63,  S[64] = 4095
   l    = min(lat_abs, 2^18 - 1)
   j    = l >> 12
   t    = (l >> 4) & 255
   sec  = S[j] + (((S[j+1] - S[j]) * t) >> 8)

The table saturates at 16.0 from 87.2 degrees of latitude on, which is beyond the pole clamp for
every footprint scale above 0.1875.

Tent half-width and pole clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the footprint scale ``scale`` (Q4.8, 256 for 1.0)::

   s = clamp((scale * sec) >> 8, 256, 128 * TAPS)

The lower bound keeps at least linear interpolation. The upper bound is the pole clamp: a tent of
half-width ``TAPS / 2`` texels still falls entirely on the ``TAPS`` taps, so the footprint never
truncates.

Taps and raw weights
~~~~~~~~~~~~~~~~~~~~

Texel centres lie at half-integer u. The first tap column and the distance of each tap from the
sample point are::

   c0  = (u - 32 * TAPS + 32) >>> 6              (signed, -3 <= c0 < W)
   d_k = 64 * (c0 + k) + 32 - u                  (k = 0 to TAPS - 1, 1/64 texel)
   a_k = max(0, s - 4 * |d_k|)
   A   = sum of a_k

``A`` is at least 256, because the nearest tap lies within half a texel and ``s`` is at least one
texel.

Normalization
~~~~~~~~~~~~~

The weights are divided by their sum through a reciprocal table of 33 points over [1, 2) with
linear interpolation::

   L   = position of the leading one of A        (8 to 12)
   n   = A << (12 - L)                           (13 bits, bit 12 set)
   j2  = n[11:7]
   t2  = n[6:0]
   R   = Rb[j2] - (((Rb[j2] - Rb[j2+1]) * t2) >> 7)
   w_k = (a_k * R + 2^(7+L)) >> (8 + L)

with ``Rb[j] = round(2^21 / (32 + j))`` for j = 0 to 32. The interpolation error of the
reciprocal is below 2.5e-4, and the weights sum to 256 within a few units.

Row fraction
~~~~~~~~~~~~

Padded row p holds map row p - 1, and rows 0 and H + 1 repeat the pole rows at the opposite
longitude. The two rows around v and the fraction between them are::

   r  = v - 32                                   (signed)
   p0 = (r >>> 6) + 1                            (0 to H)
   f  = r & 63

The pixel reads padded rows ``p0`` and ``p0 + 1``.

Address unit
------------

Each tap column is wrapped into the map, and a tap on a pole row is moved by half the map width,
which is the pole reflection::

   c_k  = c0 + k
   cw_k = c_k < 0 ? c_k + W : (c_k >= W ? c_k - W : c_k)
   for row p in (p0, p0 + 1):
       cr = (p == 0 or p == H + 1) ? (cw_k + W/2) mod W : cw_k

A texel of padded row p and column cr sits in ring row p[3:0], parity p[0], bank cr[2:1], word
{p[3:1], cr[6:3]} and half cr[0]. Its group is cr[6:3] and its window cr[10:7]. The ``TAPS``
consecutive columns of one row touch at most four consecutive column pairs, and W is a multiple
of 8, so every bank of a parity is read by at most one pair, also across the seam and after the
reflection. A bank that no tap uses is not read.

Line buffer
-----------

The line buffer holds a ring of 16 padded rows by 128 columns in eight ``fakeregfile_128x64``
SRAMs, four banks by two parities. Each 64-bit word holds the two texels of one column pair, the
even column in bits 31:0.

Fill
~~~~

A fill beat of padded row p and group g writes the word {p[3:1], g} of all four banks of parity
p[0], bank b taking texels 2b and 2b + 1 of the beat. Each ring row keeps a tag (p[9:4]) and a
written bit for each of its 16 groups. A beat whose tag differs from the row's tag stores the new
tag and leaves only its own written bit set; any other beat sets its written bit. A core reset
clears every written bit.

Residency
~~~~~~~~~

A tap is resident when its ring row's tag equals p[9:4], the written bit of its group is set and
the window of the word read equals cr[10:7]. The window is taken from bits 31:30 of both texels of
the word (c[8:7] from the even texel, c[10:9] from the odd one). A pixel any of whose
``2 * TAPS`` taps is not resident has its ring miss bit set and the miss colour (0x08020080) in
place of its colour, so that stale SRAM contents never reach the output.

Read and fill in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM does not promise what a read returns when a write to the same word lands on the same
clock edge, and the two clock pins may differ by the clock skew. Each bank therefore compares its
read word with the fill word that is written on the same edge. On a match the SRAM read is
suppressed and the registered fill word is forwarded, and the tag and written bit are checked as
they are after that write. The fill is thus seen by the read in every case, which fixes the
visibility distance D of the interface description.

Reads of a held word
~~~~~~~~~~~~~~~~~~~~

The SRAM output keeps the last word read until the next read, and neighbouring rays of a tile
read the same words again and again. Each SRAM wrapper therefore keeps the address of its last
read and whether that word is still unchanged, and it clocks the array only for a word that it
does not hold. A write of the held word, and a core reset, drop the hold. A read and a write of
one word on one edge never reach the wrapper, because the line buffer forwards the beat in place
of that read (see above), so the word that the output holds is always the one that a read would
return. In the slice workload this leaves 465 of 8,192 reads, and the read clocks draw 0.65 mW
in place of 11.48 mW (the power record of the runs). The wrapper's logic is eight 7-bit
comparators and 64 registers.

Filter
------

For tap k, row r (0 for p0, 1 for p0 + 1) and channel ch (red bits 29:20, green 19:10,
blue 9:0)::

   b_k   = t(0, k) * (64 - f) + t(1, k) * f       (16 bits)
   P     = sum of b_k * w_k                        (28 bits)
   pixel = min(1023, (P + 2^13) >> 14)

The slice's pixel word carries the colour in bits 29:0, the ray's bits 55:48 in bits 37:30 and
the ring miss bit in bit 38.

Pipeline
--------

The latency is constant. A ray accepted at a top port in cycle a leaves as a pixel on its eye
port in cycle a + 45, within the 56 cycles allowed.

.. list-table::
   :header-rows: 1

   * - Cycles after acceptance
     - Section
   * - 1 to 2
     - Spine: ray port register and one station
   * - 3
     - Slice input register
   * - 4 to 25
     - Angle unit: fold and seed (1), longitude iterations two per stage (8), latitude fold (1),
       latitude iterations two per stage (8), latitude result (1), scale (2), output (1)
   * - 26 to 30
     - Footprint
   * - 31 to 33
     - Address, with the weight normalization in parallel
   * - 34 to 35
     - Line buffer: address register and SRAM read, data register
   * - 36 to 41
     - Filter
   * - 42
     - Slice output register
   * - 43 to 45
     - Spine: station, eye merge, output register

Fill beats take the fill port register, one station, the slice input register and the write
register, so a beat accepted in cycle b is written on the clock edge that ends cycle b + 4. The
line buffer reads for a ray accepted in cycle a on the edge that ends cycle a + 34.

Configuration and resets
------------------------

The core copy of the configuration sits in the spine and has no reset. When it is loaded, the
spine sends a load marker to every slice beside the new values, through the same number of
stations as the rays, and it sends one again in the first cycle after every core reset. The
marker travels down the slice pipeline in every cycle, whether or not a ray is present, and each
unit that uses the configuration copies the values from the slice's port registers as the marker
moves into its stage. Updates are at least 48 cycles apart and the last unit that copies is the
address unit, 30 cycles behind the slice input, so the port registers still hold the marker's
values when it arrives. A single epoch bit carried by the rays would lose an update that no ray
separates from the next, and a core reset that returns the bit to zero would leave the units
with an older copy.

The register file, the configuration handshake and the counter handshake follow the interface
description. Only their request, acknowledge and state registers are reset. With t and r as in
the interface description (Clocks and resets), the core side takes neither handshake from edge
t + 3 to r + 49 of a core reset, the last 48 cycles after the reset ends, which is 42.7 ns at
889 ps and 35.5 ns at 740 ps. The hold register therefore changes at edge r + 50 at the earliest,
at least 49 cycles (36.3 ns at 740 ps) after edge t + 2, on which the reset clears the
acknowledge. A configuration side that sampled the acknowledge before it was cleared captures
the hold register two ``cfg_clk`` edges after that sample, at most 20 ns after the acknowledge
falls, so an acknowledge raised before the reset has been used or has gone before the hold
register can change.

Floorplan
---------

Slice
~~~~~

The slice is about 1.5 times as tall as wide at 53% utilization, counting cells, taps and SRAMs
over the core of the routed slice. Its outline is part of the slice abstract, so the slice
settings fix it in rows and sites, and each netlist is held to the routed utilization band of 52
to 54% instead.

Release 3.0 takes its outline from the routed slice of run N1, which laid the recovered netlist
out on release 2.2's outline: 5,116 um^2 of standard cells, 80 um^2 of taps and 2,247 um^2 of
SRAMs, 7,443 um^2 in all::

   area   = 7,443 um^2 / 0.53 = 14,043 um^2, aim 14,000 um^2
   width  = sqrt(14,000 um^2 / 1.5) = 96.61 um, 1,788 sites of 0.054 um = 96.552 um
   height = 14,000 um^2 / 96.552 um = 145.0 um, 537 rows of 0.27 um = 144.990 um

The slice is therefore 96.552 x 144.990 um (13,999 um^2, aspect 1.502), within the 14,300 um^2 of
the specification, and the routed slice of run N2 fills 53.24% of it. Releases 2.0 to 2.2 have a
slice of 97.524 x 150.120 um (14,640 um^2, aspect 1.539) and releases 1.0 to 1.2 one of 97.524 x
146.070 um. The cells come from synthesis at high effort, with registers that are equal or
constant from reset on joined or dropped, and from hold repair with delay cells (run record
Baseline of the area recovery).

The eight SRAMs stand in two columns of four on the outer (west) edge, with their pins facing the
spine. Parity 0 is in the outer column and parity 1 in the inner one, and both parities of a bank
sit at the same height, bank 0 at the bottom. The core is 10.6 um taller than four abutted SRAMs
(134.4 um), so each column is spread over the whole height with three equal gaps of 3.504 um (73
M4 tracks), which keeps every SRAM pin on an M4 track. The SRAMs block M1 to M4 over their whole
outline, so the signals of the outer column's registers cross the inner column in the gaps on M2
and M4 or over the SRAMs on M6, the one horizontal layer above them. The gaps carry the M5 straps
from one SRAM to the next as well. Soft placement blockages keep logic out of the gaps, and the
rows through them keep their taps.

An 8 um channel between the columns takes the outer column's pins, and an exclusive region over
it holds only the registers that drive or capture those pins, with their repeaters. The rest of
the logic is placed by the timing-driven placer without fences. All ports are on M4 on the east
edge, the longer edge, which faces the spine: ray, pixel, configuration and scan ports in the
upper half (141 ports, 0.48 um apart), the clock port in the middle between reset and scan
enable, and fill in the lower half (271 ports, 0.24 um apart).

Top
~~~

Slices 0 and 2 are placed R0 and slices 1 and 3 MY, so that every slice faces the spine. The
channel between the north and south pairs and the gaps to the die edge are at most 10 um. The
floorplan script derives the die from the slice outline and the spine, with every slice on whole
M4 tracks::

   width  = 5.022 + 96.552 + 24.030 + 96.552 + 5.022 = 227.178 um
   height = 5.040 + 144.990 + 7.026 + 144.990 + 5.214 = 307.260 um

The die is 69,803 um^2, within the 72,000 um^2 of the specification (release 2.2: 245.106 x
317.520 um, 77,826 um^2, with a 40 um spine). The gaps leave room for the supply straps, and the
pair channel for the clock root.

The spine's width is set by the north edge. It carries 465 ports: the clocks and resets (4), four
ray streams (232), both eye streams (130), the register port (83), and the chain ports of the
north slices (16). The ports stand over the spine, two tracks apart on M3 (0.072 um), M5
(0.096 um) and M7 (0.128 um), and clear of every M5 and M7 strap that comes within 5 um of the
edge by 0.15 um. Over the 23.03 um between the slices' edges, less half a micron at each side,
that leaves 533 places: 230 on M3, 172 on M5 and 131 on M7 (release 3.0's plan gave about 610,
counting only the straps that reach the edge). On M5 and M7 alone the spine would have to be 28
to 30 um wide (Design review, AR2). The south edge carries the fill stream (274), scan enable,
the spine's three chains (6) and the chain ports of the south slices (16), 297 ports. Each slice's
chain ports are on the edge nearest that slice, so that its scan paths in functional mode stay
short, and the spine's chains start and end on the south edge.

The 12 x 12 um keep-out for the thermal sensor and process monitor, with its 2 um halo, is
centred on the spine a third of the die height from the south edge, at (113.589, 102.420) um.
The whole 16 x 16 um square, halo included, is a placement blockage and a routing blockage on M1
to M7. The spine's buses pass it on both sides in strips of 4.0 um, beside the upper halves of the
south slices' edges. About 350 nets pass it: the fill stream's 270 bits and the north pair's fill
valid bits, configuration, the south pair's pixels, scan enable, reset and two clock branches. The
two strips hold about 470 vertical tracks on M3, M5 and M7, clear of the straps.

Rays for the south pair and fill for the north pair run about 160 to 230 um along the spine, with
one station per stream, so the latency stays at 45 cycles.

Slices route on M1 to M6 and the top up to M7, which alone crosses the slices. M8 and M9 carry
power. Below 240 um of die width the bump array has five columns instead of six: 20 VDD and 20
VSS bumps of 16 um on a checkerboard of 43.2 x 40.0 um.

Top pins
~~~~~~~~

Every port group stands contiguous along its edge, in bit order from the west, with no other port
inside it. A group is a stream's data, valid and ready, an eye stream, the register port, one
slice's chain ports (``scan_in`` and ``scan_out`` of its four chains) or the spine's chain ports.
Within a group the pins take the free places of M3, M5 and M7 in order of x, so that bit order
follows x across the layers. The spare places of an edge are shared out equally between the gaps
before, between and after its groups.

The order follows the data flow. Each slice's ray group stands on the side of the spine that faces
the slice. The north slice's stream ends at the north pair, so it takes the outer place, and the
south slice's stream, which runs past the north slice to the south pair, takes the inner place.
The north slices' chain ports stand outermost, nearest their slice's edge. The groups that serve
both sides, the two eye streams (each merges a west and an east slice), the register port and the
clocks and resets, stand in the middle. ``clk`` takes the M7 track nearest the trunk, which runs
down the spine's centre line at 113.589 um, and clear of the straps: the M5 pair over the centre
line closes 113.490 to 114.102 um, so ``clk`` stands at 113.360 um, 0.229 um west of it. Each eye
stream merges a west and an east slice and the register port serves all four, so none of them has
a side of its own. West of ``clk`` there are 267 places and east of it 263. One eye stream beside
the register port on one side would need 274, so the two eye streams stand together west of
``clk`` with ``rst_n`` (255 pins), and the register port east of it with ``cfg_clk`` and
``cfg_rst_n`` (209 pins). ``cfg_clk`` stands beside the register port, where its tree starts. Within a ray or eye group, valid and ready stand at the inner end,
because ready comes from the core reset synchronizer beside ``rst_n`` and valid enables the port
registers' clock gate. On the south edge the fill stream stands in the middle with its valid and
ready between data bits 135 and 136, at the middle of its port registers, and the south slices'
chain ports stand outermost.

The clock pins are 0.16 um wide on M7, the first width of M7's width table above a signal pin's
0.032 um. A shape that wide needs 0.072 um to its neighbours, which closes the next two M7 tracks
on each side. One more track is kept free, so the nearest M7 pin stands four tracks away.

The pins are placed one by one in the power stage, after the grid, because the straps that they
must clear exist only then (Design review, IF3). The script stops on a group that does not fit its
side. Layout run P2 placed them as follows (um):

.. pin-plan-start

.. list-table:: Pin plan of release 3.1
   :header-rows: 1

   * - Group
     - Edge
     - x from
     - x to
     - Pins
     - Order from the west
   * - ``scan_in[6:3]``, ``scan_out[6:3]`` (slice 0)
     - north
     - 102.105
     - 102.321
     - 8
     - ``scan_in[3]`` to ``[6]``, then ``scan_out[3]`` to ``[6]``
   * - ``ray0``
     - north
     - 102.396
     - 105.633
     - 58
     - ``data[0]`` to ``[55]``, valid, ready
   * - ``ray2``
     - north
     - 105.708
     - 107.505
     - 58
     - ``data[0]`` to ``[55]``, valid, ready
   * - ``eye0``
     - north
     - 107.577
     - 111.036
     - 65
     - ``data[0]`` to ``[63]``, valid
   * - ``eye1``
     - north
     - 111.132
     - 113.148
     - 65
     - ``data[0]`` to ``[63]``, valid
   * - ``rst_n``
     - north
     - 113.265
     - 113.265
     - 1
     - on M3
   * - ``clk``
     - north
     - 113.360
     - 113.360
     - 1
     - on M7, 0.16 um wide
   * - ``reg_*``
     - north
     - 114.252
     - 117.648
     - 83
     - req, we, ``addr[0]`` to ``[15]``, ``wdata[0]`` to ``[31]``, ack, ``rdata[0]`` to ``[31]``
   * - ``cfg_clk``
     - north
     - 117.904
     - 117.904
     - 1
     - on M7, 0.16 um wide
   * - ``cfg_rst_n``
     - north
     - 118.161
     - 118.161
     - 1
     - on M3
   * - ``ray3``
     - north
     - 118.428
     - 121.680
     - 58
     - ready, valid, ``data[0]`` to ``[55]``
   * - ``ray1``
     - north
     - 121.936
     - 123.728
     - 58
     - ready, valid, ``data[0]`` to ``[55]``
   * - ``scan_in[10:7]``, ``scan_out[10:7]`` (slice 1)
     - north
     - 123.993
     - 124.236
     - 8
     - ``scan_in[7]`` to ``[10]``, then ``scan_out[7]`` to ``[10]``
   * - ``scan_in[14:11]``, ``scan_out[14:11]`` (slice 2)
     - south
     - 103.905
     - 104.124
     - 8
     - ``scan_in[11]`` to ``[14]``, then ``scan_out[11]`` to ``[14]``
   * - ``fill_*``
     - south
     - 106.192
     - 117.648
     - 274
     - ``data[0]`` to ``[135]``, valid, ready, ``data[136]`` to ``[271]``
   * - ``scan_en``
     - south
     - 119.529
     - 119.529
     - 1
     - on M3
   * - ``scan_in[2:0]``, ``scan_out[2:0]`` (spine)
     - south
     - 121.617
     - 121.761
     - 6
     - ``scan_in[0]`` to ``[2]``, then ``scan_out[0]`` to ``[2]``
   * - ``scan_in[18:15]``, ``scan_out[18:15]`` (slice 3)
     - south
     - 122.988
     - 123.216
     - 8
     - ``scan_in[15]`` to ``[18]``, then ``scan_out[15]`` to ``[18]``

.. pin-plan-end

Every group spans M3, M5 and M7. The floorplan check holds the groups to this order, each
contiguous and in bit order, and the clock pins to their layer, width, free tracks and place.

Clocks
------

The ``clk`` pin is at the north edge above the spine. A trunk of placed buffers runs down the
spine to a root in the channel between the pairs, and four branches reach the slice clock ports.
The south branches split above the keep-out and pass it on opposite sides, so that mirrored
slices see mirror-image wiring. The top's clock gates and its ungated registers hang on a head
for each half of the spine, and the tree builder grows leaves below them. The groups behind the
gates and heads are then padded to the latest group's arrival. Releases 1.0 to 1.2 padded them to
no less than the arrival that gave release 1.0's clock latency (346.6 ps at SS). Release 2.0 has
no such floor: its latency is its own, declared per corner, because the port budgets count from
the mean arrival at the port registers and need no absolute latency. Last, delay is added ahead
of the top's head until the slices' registers stand ahead of the top's on the placement estimate.

The slices' port registers must stand 0 to 18 ps (two tolerances) ahead of the top's mean
arrival, never behind, at SS and at FF, because the top's tightest paths run from the slice
outputs and a slice behind the top would cost hold on every bit from the top into it. Each ps of
lead comes off the paths from the top into the slices, so release 2.1 aims at 5 ps. Two things
kept release 2.0's slices behind on routed wires. The placement estimate had them 19 ps further
ahead than the routed top timed flat, and the top's tree was LVT while the slices' own trees are
SLVT, so the top's arrival fell 5 ps more from SS to FF than the slices' did. A change of one
buffer moves FF by 0.4 to 0.6 of what it moves SS, so no trim could then bring both corners into
the window. In release 2.1 the top's clock cells are SLVT, and the slice branches have a split
and a port buffer only. The top head, the two splits and the four port buffers are LVT, so that
the routed stage ``7_balance`` can move each of them either way by its threshold voltage alone.
That stage times the slices' port registers flat at SS and FF, with the slices' netlist and
parasitics, prices each choice of SLVT, LVT or RVT for these seven cells on the routed top's
extracted wires, and takes the choice nearest 5 ps ahead at the worse corner with 1 ps kept from
either edge. The flavours share one footprint and pin shapes, so the wiring stands.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Insertion delay, clock pin to any sink, SS
     - at most 595 ps: about 300 ps in the top and 250 ps in the slice
   * - Skew over all sinks of both levels, SRAM clock pins included
     - at most 100 ps
   * - Hold buffers
     - under 10% of cell area at each level
   * - SLVT cells
     - at most 35%

In release 3.0 the same tree follows the 24 um spine. The trunk, the root in the pair channel and
the south branches' split above the keep-out take their places from the spine's edges, and the
branches pass the keep-out in the 4 um strips beside it, 2.5 um in from the slices' edges. The
balance window and its aim stay, and the declared latency per corner is release 3.0's own. On the
routed layouts the insertion delay is 379 ps and the skew 37 ps, with the slices' port registers
9.7 to 12.0 ps ahead of the top's mean at SS and 5.7 to 10.1 ps at FF (runs N4 and M9).

The clock arrival table of the runs gives the routed figures of the release. In release 2.0 the
insertion delay was 406 ps and the skew 39 ps, with the slices' port registers 16 to 21 ps behind
the top's mean at SS and 20 to 25 ps at FF. The trunk was not padded to the planned 300 ps,
because added delay would only add variation.

The SRAM clock pins are balanced with the slice's registers. A planned lead would shrink by half
at the fast corner and leave no hold margin, so the SRAM inputs take a delay cell where fast-corner
hold needs one (SRAM hold 50 ps, typical view derated by 10%).

Hold is repaired with a margin of 10 ps in the slice and 3 ps in the top before detailed routing.
A timing ECO on each routed level then repairs any endpoint below 5 ps of setup or 10 ps of hold
on the extracted wires, because flat timing reads hold a few ps worse than a level alone. The
slice needs none. The top's ECO mends only the endpoints below the margin, because the repair's
default also pads endpoints that meet it, which put 1,145 hold buffers into the top for 78
endpoints.

The port delays refer to the mean clock arrival at the port registers, which is the reference of
the specification's port budgets. An eye output has 740 - 27 - 333 = 380 ps from its register's
clock edge. Referred to the clock pin, with the planned 550 ps of insertion delay, it would miss
by 170 ps before any clock-to-output delay, so the integration notes state the reference and the
chip's clock tree must deliver the matching latency. The block's latency at each corner is in the
latency file beside each timing view.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input goes straight into a port register and every output comes from one, so a
slice port needs little time inside the slice. The spine's station registers drive the slice
ports across a channel of at most 10 um. The slice constraints give 55% of the period outside the
slice, an input and an output delay of 407 ps at 740 ps (489 ps at 889 ps), and leave 333 ps - 27
ps of uncertainty for the port wire, the input buffer and the register setup. Run G1 measured the
slice side at +33.2 ps against that budget and run G2 the top side, flat, at +151.5 ps, so the
share stays at 55%.

The core scan ports are timed in the functional mode too, from the mean arrival at the slices'
scan registers, and they run the length of the spine. Run G0 measured them at 346 ps inside the
block at 740 ps, so neither the fill stream's 400 ps nor release 1.2's 480 ps outside would leave
them room. Their budget is the eye stream's 333 ps, which left +41.8 ps at sign-off in release
2.0 (run T7). The slices' lead of release 2.1 and their shorter branches take that margin down to
about +9 ps, on ``scan_in[7]`` into ``u_slice1``, whose path is a wire from the south edge to the
north slice and gains nothing from repair.

Power
-----

Slices have M1 and M2 rails and M5 and M6 straps, with supply pins on M6. The M5 straps repeat
every 5.4 um from the west edge, and one more pair stands 1.2 um inside the east edge, where the
output registers and their clock buffers sit beside the ports. M5 straps run densely over each
SRAM so that each rail reaches the SRAM's M4 supply pins through at least 30 via cuts.
The top's M8 and M9 straps cover the die and join the slices' M6 pins and the spine's grid
through M7.

Sign-off books each SRAM at its Liberty clock energy, 1.345 pJ for each clock edge or 3.03 mW for
a clock pin that runs every cycle, plus the 2 mW of the requirements. With both clocks free
running an SRAM would draw 8.1 mW, 11.5 mA at 0.7 V. The SRAM wrapper therefore gates the write
clock to fill beats and the read clock to valid reads of that bank. A bank is read in about 70% of
cycles at four taps, and written in one cycle of eight at the full fill rate, so an SRAM was
estimated at about 4.5 mW. Under the workload at ``TAPS`` = 3, sign-off booked each SRAM of
release 1.1 at 1.5 to 1.8 mW of Liberty power plus the 2 mW (run R2). Release 1.2 reads only the
words that an SRAM does not already hold (see Line buffer), and sign-off books each SRAM at 0.28
to 0.35 mW plus the 2 mW (run S6).

The static drop is at most 2% per rail in all, shared as 0.5% in the slice and 1.5% in the top,
because the drops of the two levels add.

The block is fed from a bump array on M9. The bumps are 16 um pads on a checkerboard of columns
43.2 um apart (four M9 strap pitches) and rows 40 um apart, alternating VDD and VSS, so that
bumps of one rail stand 58.9 um apart on the diagonal. The array is centred on the die with as
many columns and rows as fit inside 4 um of its edge, six by eight, so 24 bumps serve each rail. Each pad is centred between
two M9 straps of its own net, which take its current at three points each. At about 200 mW for
the whole block, 290 mA at 0.7 V, each bump carries about 12 mA. ``scripts/bump_sources.py``
writes the feed points from the routed top into the top's sign-off configuration.

Accuracy
--------

The reference model compares the fixed-point arithmetic with double precision over 4,000 random
directions at W = 2048 and H = 1022 (``make accuracy``, ``TAPS`` = 3). Errors are in texels.
The directions have lengths from 0.5 to 1.9. A shorter direction has fewer significant bits, and
its error grows about in inverse proportion to its length.

.. list-table::
   :header-rows: 1

   * - Iterations
     - Longitude, latitude within 60 degrees (max / rms)
     - Longitude, all (max / rms)
     - Latitude (max / rms)
   * - 12
     - 0.112 / 0.047
     - 0.494 / 0.049
     - 0.122 / 0.047
   * - 14
     - 0.073 / 0.017
     - 0.556 / 0.023
     - 0.082 / 0.018
   * - 16
     - 0.087 / 0.013
     - 0.572 / 0.021
     - 0.098 / 0.016

Sixteen iterations bring the rms error to a sixtieth of a texel. The maximum is then set by the
16 fractional bits of the chain and by the input's 14, not by the iteration count. The large
longitude errors lie above 85 degrees of latitude, where a small horizontal component leaves few
significant bits and the footprint is clamped wide in any case. For the same u, v and half-width,
the filter is within 3.7 LSB of double precision (rms 0.9 LSB). The weights sum to 256 within one
unit at three or four taps and within two at five or six, so a flat field comes out within 4 LSB
of its level (8 LSB at five or six taps).

Spare cells and metal changes
-----------------------------

Release 2.1 is the base for changes in metal alone, so both levels carry spare groups placed
after global placement. A group holds four inverters (INVx1 and INVx2), two NAND2, two NOR2, one
AOI22, one OAI22, one XOR2, one BUFx4, two HB1 delay cells and two SDFHx1 scan flops, with a
tie-high and a tie-low for their inputs, about 2.06 um2 in all. The inverters, NAND, NOR and the
AND-OR pairs rebuild a decode, an enable or a handshake term, the XOR a counter bit or a compare,
the buffer a long or heavy net, and the delay cells mend hold on a changed path. The two flops
take a register fix. There is no spare clock gate, because a gate added in metal would change the
clock tree and the scan stage requires every gate's test enable on ``scan_en``.

Gate inputs and the flops' D are tied low, gate outputs are open, and the gates are kept from
repair. The flops are left free for the tree builder, clocked from the ungated tree of their
domain, with their scan enables on the scan enable tree and their scan path in their domain's
chains, so that a flop taken by a change is still scanned. The slice has 25 groups on a grid of
five columns and five rows, one column in the SRAM pin channel, about 0.9% of its cells' area.
The spine has two staggered columns at a 40 um step each, with end groups, a ``cfg_clk`` group at
the register file and one more at the eye merge, at most 3% of its cells' area. In release 3.0's
24 um spine the columns stand 4 um in from either slice edge, because the north ports' registers
spill up to 8 um past the spine into the edge gaps, and the spine has 17 groups (release 2.2: 10
um in from the edges of the 40 um spine, 19 groups). Every register of a level has a group within 30 um,
Manhattan between cell centres.

The revision field of ``ID``, bits 7:0, comes from eight tie pairs in the register file, a
tie-high and a tie-low per bit, side by side in one row and held there. The bit's net reaches the
tie it uses through one V1 on that tie's M1 output, its M2 runs on over the other tie's output,
and the other tie's output is carried in M1 to the same height. A revision bit then changes by
moving its V1 to the other tie. On release 2.1's wiring the via's own enclosures also change M1
and M2 by slivers, so such a change declares M1, V1 and M2 (see Release 2.2).

A change in metal is an RTL and bench patch in ``eco/`` with a list of spare reconnections. The
stage clears ``dont_touch`` on the spares it takes, reconnects them on a copy of the routed
database, routes only the changed nets in a session opened from the DEF with every other net
held as special wiring, and splices that wiring back, because the router moves neighbouring
wires and clock trunks when it reroutes on the database. The routing session is skipped when no
changed net is left to route. Each level's part of a change has its own sign-off configuration
with the release's limits and a frozen table that lists every layer outside the part.

Release 2.2
~~~~~~~~~~~

Release 2.2 is revision 3, made in metal alone from release 2.1's routed databases (commit
ea66bdf, run M7). Its change, ``grey``, gives a pixel whose ring miss bit is set the colour
0x08020080, 128 in each channel, and sets ``ID`` to 0x454D5303. Release 2.1 stays signed off, and
the flow still builds it byte for byte as the base.

The change in ``eco/grey/`` has two parts, one for each level. It holds one RTL patch, one bench
patch and a reconnection list for each level with its own layers line. The RTL patch sets the
filter's output colour to ``MISS_COLOUR`` when ``colour_miss`` is set, and ``REVISION`` to 8'h03
in the register file. The bench patch keeps the locked cases, rewrites the expected colour of a
marked pixel to 0x08020080 at the compare and expects the new ``ID``. Make applies both patches to one copy of ``rtl/`` and ``tb/`` in
``build/eco/grey/src``, which both levels and both benches read. Every make variable, run folder
and target of a part is keyed by change and level (``ECO_grey_ems_slice_RUN``,
``build/flow/ems_top-grey``, ``eco-grey-ems_top``), so the parts never share a folder or a rule.

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Declared layers
     - Frozen exceptions
   * - ``ems_slice``
     - Bits 7, 17 and 27 of the filter's output register take their old D OR the miss, as
       NAND2(INV(D), QN of ``u_filter.colour_miss``), from six spares of groups 23 and 18
     - M1 to M5, V1 to V4
     - the six spares, and the D pins of ``u_filter.out_data[7]``, ``[17]`` and ``[27]``
   * - ``ems_top``
     - Revision bit 0's V1 moves from the tie-low's bar to the tie-high's stub (x from 123.309
       to 123.471 um)
     - M1, V1, M2
     - ``u_registers._384_``, the AO221 that reads bit 0 into ``ID``

The other 27 colour bits already read zero on a miss, as 0x08020080 needs. The slice part moves
18 pins and routes its 12 changed nets on M2 to M5, with every other net held as special wiring.
It needs M5 because the miss register's output net, which takes three more loads, runs on M5.
The changed slice's LEF is release 2.1's, byte for byte.

The top part has no net to route. A trial of it alone on release 2.1's top (``make
eco-grey-ems_top-alone``), with V1 alone declared, stopped at the stage's layer check, because
M1 lost two shapes and gained one and M2 lost one and gained one. The via's own enclosures (M1
18 x 22 nm, M2 28 x 18 nm) reach 2 nm below the tie-high's M1 stub and 5 nm past the end of the
M2 wire, which release 2.1 drew with the wire's half-width extension of 9 nm. V1 alone therefore
cannot change the bit on release 2.1's wiring, and the top part declares M1, V1 and M2 and
freezes every other layer. Its exception is a synthesized name, valid for this base only.

The top part reads the changed slice, not release 2.1's. It copies the changed slice's LEF and
Liberty at SS, TT and FF into ``build/flow/ems_top-grey/views`` and merges the changed slice's
GDS. Its sign-off configuration names those views and the changed slice's sign-off report under
``[[macro]]``, and the top's checks read the changed slice's netlist, parasitics and DEF.

Each part has a sign-off configuration of its own (``signoff/ems_slice-grey.toml`` and
``signoff/ems_top-grey.toml``), built from its level's release configuration with the same
limits, modes, port budgets, crossings, power sources and goals, which reads the design from the
patched copy. Its frozen table starts from
release 2.1's DEF, keeps ports, netlist, clock tree, placement, base layers, pins, pin order and
outline, and lists every layer outside the part. No cell may be added, removed, resized or moved.
Equivalence runs against the patched RTL, and the patched benches run on the patched RTL and
netlist. ``make eco-grey-checks`` then runs on the changed layouts:

- Flat timing in both modes at SS and FF over the changed top and slices
- The clock arrival table with its 0 to 18 ps window, and scan shift through every chain of both
  levels
- The four-state run on the patched RTL
- The layout shares with both reconnection lists and the patched register file
- The check of the views against release 2.1's outlines, pins and declared latency
- The slice cell in the delivered top GDS against the changed slice's GDS, layer by layer
- The masks that change, for each level and for the block

The release run, ``make signoff RELEASE=1``, builds release 2.1 and signs it off, then applies
the change to both levels, signs the changed levels off and runs every check above.

RTL freeze
----------

The RTL is frozen at commit 4879580. From there on an RTL change needs a reason from a report, a
review or a failing test. The outline of releases 1.0 to 1.2 (97.524 x 146.070 um) and their die
(245.106 x 309.420 um) follow from the cell area measured on that RTL.

The 740 ps grade, release 2.0, keeps release 1.2's RTL unchanged. Run G0 met 740 ps with it at
every stage from global route on and flat, because synthesis builds faster arithmetic for the
shorter clock, so no lever of the grade's plan was needed. The grade's RTL is frozen as it stands
at commit 1dec5ff. Its outline (97.524 x 150.120 um) and die (245.106 x 317.520 um) follow
from the cell area measured on it at 740 ps. Release 2.1 changes one thing in the RTL: the
revision bits of ``ID`` come from the tie pairs of ``ems_tie_pair`` instead of a constant, with
the same value. Release 2.2 left ``rtl/`` as release 2.1 has it and made revision 3 from a patch
applied to a copy. Release 3.0 folds that patch into ``rtl/`` and ``tb/`` (commit abb96e8), so
releases 2.1 and 2.2 are now built from commit 896fb2b (``make release-2.2-views``). Its outline
(96.552 x 144.990 um) and die (227.178 x 307.260 um) follow from the cell area measured on the
folded RTL.

Sizes
-----

The first synthesis of the slice, with every register kept, gave these counts. ``TAPS`` = 3 comes
nearest the planned 26,000 cells, and the estimate is corrected to the measured size. The angle
unit alone takes about 14,400 cells, because its two chains of 16 iterations are pipelined over
22 stages of 60 to 90 bits each.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Slice cells
   * - 3
     - 31,356
   * - 4
     - 33,537
   * - 6
     - 39,843

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (measured at first synthesis)
     - SRAMs
   * - ``ems_slice``
     - 31,356 at ``TAPS`` = 3
     - 8
   * - ``ems_top`` (own logic)
     - 5,269
     - 0
   * - Whole
     - 130,693
     - 32

Release 1.2's synthesis gives 31,653 slice cells, with the SRAM wrappers' comparators and held
addresses, and 5,388 in the top, 131,968 in all. At 740 ps the same RTL synthesizes to 33,361
slice cells and 5,359 in the top, 138,803 in all.

R64 derivative
--------------

R64 is the sampler for a memory set that offers the kit's 64-word register file
(``fakeregfile_64x64``, 8.36 x 28.0 um) and not the 128-word one. Each bank of the line buffer,
one ``fakeregfile_128x64`` in the base, is two 64-word arrays split by bit 6 of the word address.
The function, the clock grade and every target are release 3.1's. Only the memories, the slice
floorplan, both outlines and both power grids change. Use R64 when your memory set has no
128-word file. Otherwise use the base, whose die is 17% smaller and whose power goal is 64 mW
lower.

The base stays release 3.1's in the same tree. ``make r64-TARGET`` runs the base's target TARGET in
a copy of the tree (``build/r64/src``), in which the derivative's files stand in place of the
base's. The RTL modules keep their names, so both products deliver cells named ``ems_slice`` and
``ems_top``, and the locked benches run on R64 unchanged.

.. list-table::
   :header-rows: 1

   * - Base file
     - R64 file
     - What it changes
   * - ``designs/ems_slice.json``, ``design.json``
     - ``designs/ems_slice-r64.json``, ``designs/ems_top-r64.json``
     - The SRAM wrapper, ``rtl/r64/ems_sram.sv`` in place of ``rtl/ems_sram.sv``
   * - ``constraints/ems_slice*.sdc``, ``constraints/ems_top*.sdc``
     - ``constraints/ems_slice-r64*.sdc``, ``constraints/ems_top-r64*.sdc``
     - The derates of the 64-word file
   * - ``flow/ems_slice/``
     - ``flow/ems_slice-r64/`` (settings, floorplan, power, scan)
     - Outline, arrays, grid and spare groups
   * - ``flow/ems_top/``
     - ``flow/ems_top-r64/`` (settings, power)
     - Die, bump array and grid
   * - ``signoff/ems_slice.toml``, ``signoff/ems_top.toml``
     - ``signoff/ems_slice-r64.toml``, ``signoff/ems_top-r64.toml``
     - Levels ``ems_slice-r64`` and ``ems_top-r64``, with their own locked limits and power goals

R64 bank
~~~~~~~~

The wrapper keeps the base wrapper's ports: 7-bit read and write addresses and 64-bit data. The
``lo`` array holds words 0 to 63 and the ``hi`` array words 64 to 127, each addressed by bits
5:0. A write clocks only the array that holds the word, and a read that fetches clocks only one
array, so the read energy per read is the base's.

The bank holds one word, as the base's wrapper does. A read of the word last fetched, from either
array, is served without clocking an array, and a write of that word or a core reset drops the
hold. Each array's output keeps the last word it read. The held address is loaded on every fetch,
and its bit 6 selects the output, so the output always shows the array that fetched the word
asked for. A select register loaded on every served read would hold the same value, so the
select needs no register of its own (Design review, RD5).

.. list-table:: Gates and selects of one bank
   :header-rows: 1

   * - Cell
     - Enabled by
     - Drives
   * - ``u_hold_gate``
     - a fetch (a read of a word that the bank does not hold)
     - the clock of ``held_address``
   * - ``u_read_gate_lo``
     - a fetch with read address bit 6 clear
     - ``rclk`` of ``u_memory_lo``
   * - ``u_read_gate_hi``
     - a fetch with read address bit 6 set
     - ``rclk`` of ``u_memory_hi``
   * - ``u_write_gate_lo``
     - a write with write address bit 6 clear
     - ``wclk`` of ``u_memory_lo``
   * - ``u_write_gate_hi``
     - a write with write address bit 6 set
     - ``wclk`` of ``u_memory_hi``
   * - Output select
     - bit 6 of ``held_address``
     - ``read_data``, from ``hi`` when set and ``lo`` when clear

Five clock gates serve a bank, 40 a slice, against 16 in the base, where the held address rides
on the array's read clock. A slice has 32 SRAM clock pins and the block 128, each behind its own
gate. All of them count in the skew and insertion targets, as the base's do.

The 64-word file has the 128-word file's Liberty timing and energy: read data 218 ps after
``rclk``, setup and hold 50 ps and 1.345 pJ a clock edge. It has a typical view only, so the
constraints derate it by 10% either way, as the base's constraints derate the 128-word file.
Timing through the arrays is therefore an estimate. The output select adds one 2:1 select
between the arrays and the forward select in front of the line buffer's data register. The path
still fits the cycle, so no register is added. The line buffer keeps cycles 34 and 35, and the
latency stays 45 cycles.

R64 slice floorplan
~~~~~~~~~~~~~~~~~~~

The outline follows the base's rule, 53% utilization at 1.5:1. The area is what trial B (below)
held at global route, 9,108 um^2 of cells, taps and arrays::

   area   = 9,108 um^2 / 0.53 = 17,185 um^2
   width  = sqrt(17,185 um^2 / 1.5) = 107.04 um, 1,983 sites of 0.054 um = 107.082 um
   height = 17,185 um^2 / 107.082 um = 160.48 um, 595 rows of 0.27 um = 160.650 um

The slice is therefore 107.082 x 160.650 um (17,203 um^2, aspect 1.50), within its goal of
17,600 um^2. The routed slice holds 9,154 um^2 of it (53.2%). The outline first derived from the
synthesized netlist with release 3.0's growth to the routed slice, 16,984 um^2, would have held
trial B's area at 53.6% already at global route, too near the band's 54% for the growth that
follows.

The arrays keep the base's rules: pins on one long edge, on M4 only, orientation R0 or MY, and
every pin on an M4 track. A column of 160.65 um takes four arrays, so the sixteen stand in four
columns. A band of four columns over the whole height would leave the logic at about 63% (Design
review, RD1), so each column is a stack that leaves rows at its ends for logic and for the
wiring that crosses the band. Arrays in a stack stand 0.224 um apart, because arrays that abut
break the M4 spacing rule along their edges (eight router violations in the first detailed
route). Two arrangements were laid out to global route (``make r64-arrangements``):

- A: two pairs of columns, each pair around one shared pin channel (outer column MY, inner R0),
  with both parities of a bank at one height.
- B: four columns, all mirrored to face east, with a pin channel after each but the last, and
  each stack split into two pairs around a gap for M2 and M4.

.. list-table:: Trials A and B
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Array band
     - 47.5 x 112.1 um
     - 54.5 x 128.1 um
   * - Logic density outside the band (netlist estimate)
     - 43.1%
     - 50.1%
   * - Global route
     - stopped with 70 gcell edges short of tracks after 50 extra iterations
     - no overflow after 6 extra iterations
   * - Share of the die above what detailed routing can fill
     - 20%
     - 7.2%
   * - Tightest area
     - 144%, at (39.9, 49.0) um in the band's east column
     - 128%, at (47.9, 36.5) um in the band's east column
   * - Gcells over the arrays at 90% or more, M5 / M6
     - 29.8% / 19.9%
     - 8.6% / 3.3%
   * - Worst setup after the clock tree, SS
     - +9.1 ps
     - +21.1 ps

In the trials the arrays of a stack stood 0.032 um apart, so B's band has since grown to
128.7 um.

The slice takes B. In A the outer pair's wiring crosses the inner pair over the arrays, where M5
and M6 are the only free layers, and both run over their capacity there. B carries the channels'
wiring out through the split gap on M2 and M4, and its paths after the clock tree are 12 ps
better. Its logic density of about 50% is the most that the fix of the review allows (Design
review, RD1).

In B column b holds both parities of bank b, parity 0 below parity 1 and ``lo`` under ``hi``.
The columns are 7.03 um apart, which leaves 5.03 um of channel between the arrays' halos. The
split gap is 16.032 um, and the band is 54.53 x 128.7 um. Soft blockages keep cells out of the gap
over the columns, and the rows through it keep their taps. An exclusive region over each of
channels 0 to 2 holds the registers that only its column's arrays use, 144 cells each. The east
column's pins face the logic and need no region. The write data registers serve both parities of
a bank, so a bank stands in one column, where those registers stay in one channel. The rest of
the logic lies east of the band, placed by the timing-driven placer without fences, and the
ports are on M4 on the east edge, as in the base.

Each pin channel has a spare column of its own with five groups, beside four columns in the
logic, 35 groups in all. The channels' registers then stay within the 30 um reach of a group
(Design review, RD6).

R64 power grids
~~~~~~~~~~~~~~~

The slice's grid is the base's with two changes, each set from the IR map of a routed layout.
The core's M5 straps stop at the arrays' halo, so one more M5 pair stands just east of the band,
where the first 5 um of logic was otherwise fed by its M2 rails alone. The array grid keeps 0.2 um around each
array instead of 1.0 um, so that the core's M5 straps reach the first row beside an array, which
was otherwise fed from the channels alone. Over each array M5 straps every 1.2 um give each rail
266 V4 cuts to the array's M4 supply pins, where the grid script requires 30.

.. list-table:: Worst static drop of the slice, each array booked at 2 mW
   :header-rows: 1

   * - Grid
     - Worst drop
     - Where
   * - Base's grid
     - 0.71% of VDD
     - clock buffers just east of the band
   * - With the M5 pair east of the band
     - 0.69% of VDD
     - clock buffers in the split gap, on the first row beside an array
   * - With the array grid's halo at 0.2 um
     - 0.38% of VDD and of VSS (record run S12)
     - clock leaf buffers in the logic, within the slice's 0.5%

Sign-off's power and IR check needs routed nets. At placement it stops with "extraction found no
routed net", so each grid's drop was measured on its first detailed route, before any timing
ECO, and not at placement as the review's fix asks (Design review, RD2).

The top keeps the bump pads and the 43.2 um columns and has six columns by nine rows 39.3 um
apart, 27 bumps a rail, which leaves bands of 4.1 um without a bump at the north and south
edges. M8 and M9 straps are 2.0 um wide with each rail every 6.0 um, in place of 1.6 um every
10.8 um. With release 3.1's grid the top on the placed slice's abstract read 1.37% and 1.44%
outside the slices' clock port rows, with the final grid 0.99% and 1.08% (run RT1, each slice
booked at its 63.9 mW goal). On the routed slice's views the top reads 0.91% of VDD and 1.00% of
VSS against its 1.5% (record run T12).

R64 top
~~~~~~~

The top is release 3.1's grown with the slices. The floorplan script derives the die in the same
way::

   width  = 5.022 + 107.082 + 24.030 + 107.082 + 5.022 = 248.238 um
   height = 5.040 + 160.650 + 7.014 + 160.650 + 5.226 = 338.580 um

The die is 84,048 um^2, within its goal of 86,000 um^2. The spine stays 24.030 um, since the north
pins set it. The pin plan keeps release 3.1's groups and order and computes the places again, 536
clear of the straps, 275 west and 258 east of ``clk``. The keep-out is centred at
(124.119, 112.860) um, a third of the die height from the south edge.

The top's clock balance times the slices on the parasitics that the hand-off delivers, which the
clock arrival table reads too (make variable ``BALANCE_PARASITICS=delivered``, which the
derivative's build sets). It keeps its aim of 5 ps, so that every slice stands at least 3 ps ahead
of the top's mean at SS and FF (Design review, RD3). The base's balance times them as before.
The timing views are written from the delivered parasitics too (``VIEW_PARASITICS=delivered``).

The eye outputs' registers stand near the clock's root on the taller die. The port budgets count
from the mean arrival of the top's registers, which an integrator's clock meets without the early
derate that the layout's timing gives the reference pin, so the integrator's timing of the views
first read the outputs' hold at -0.6 ps at FF where the layout read +21.1 ps. The top's ECO
therefore asks the eye outputs for 18 ps more hold than its margin (``eco_output_hold_extra``),
and the check of the views reads +18.5 ps.

R64 sizes
~~~~~~~~~

Cell counts and Liberty areas are from synthesis at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 3.1)
     - R64
   * - Arrays in a slice
     - 8 ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 16 ``fakeregfile_64x64`` (8.36 x 28.0 um)
   * - Arrays in the block
     - 32
     - 64
   * - SRAM clock pins, slice and block
     - 16 and 64
     - 32 and 128
   * - Clock gates in a slice's SRAM wrappers
     - 16
     - 40
   * - Slice cells
     - 30,167
     - 30,339
   * - Slice registers
     - 5,546
     - 5,552
   * - Slice Liberty area with the arrays
     - 6,440.4 um^2
     - 7,957.5 um^2
   * - Slice standard cells, flops at scan size
     - 4,643 um^2
     - 4,693 um^2
   * - Slice outline
     - 96.552 x 144.990 um, 13,999 um^2
     - 107.082 x 160.650 um, 17,203 um^2
   * - Routed slice utilization
     - 53.24%
     - 53.44%
   * - Slice die-area goal
     - 14,300 um^2
     - 17,600 um^2
   * - Die
     - 227.178 x 307.260 um, 69,803 um^2
     - 248.238 x 338.580 um, 84,048 um^2
   * - Die-area goal
     - 72,000 um^2
     - 86,000 um^2
   * - Power goal, slice and block
     - 47.9 and 195.7 mW
     - 63.9 and 259.7 mW
   * - Power at sign-off, slice and block
     - 41.09 and 169.34 mW
     - 59.22 and 241.91 mW

The power goals add 2 mW for each added array to the base's. Both stand in the levels' sign-off
configurations as the team's goals (Design review, RD4), and the locked limits fix the 2 mW for
each array.

R64 checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off's lock, design, bench, coverage and mutant checks at both R64 levels
     - pass
   * - ``make compare-slice-r64``, the R64 slice against release 3.1's (ef8810d) at every output in
       every cycle, with reads across bit 6 of each bank required
     - 4 seeds of 2,000,000 cycles pass, and all five faulty copies fail
   * - ``make r64-mutants``, the locked slice bench's ten runs on each bank-select mutant
     - select inverted caught by 10 runs, a write to both arrays by 7, the ``lo`` read clock
       gated by a read of ``hi`` by 10
   * - ``make check-floorplan-slice-r64``, the placed slice against arrangement B
     - passes, and copies with an array turned, an array off its M4 tracks and a bank split
       across columns fail
   * - Whole sign-off of the R64 slice (record run S12)
     - SIGNOFF PASS, setup +23.7 ps at SS, hold +11.2 ps at FF, 59.22 mW, 17,203 um^2
   * - Whole sign-off of the R64 top (record run T12)
     - SIGNOFF PASS, setup +36.0 ps at SS, hold +8.8 ps at FF, 241.91 mW, 84,048 um^2

The release run of release 4.0 signs all four levels off with the release bars and runs every
project check on both products (run record Release 4.0).
