.. ============================================================================
.. specification.rst
.. Zugspitze-TMO block specification
.. ============================================================================

==============================
Zugspitze-TMO Specification
==============================

1. Overview
===========

Zugspitze-TMO (block and top module ``tmo``) is the HDR tone-mapping output
formatter of a video decoder. It reads losslessly compressed reference frames
(10-bit PQ, BT.2020, 4:2:0, 8x4 tiles) over one 128-bit AXI4 master,
tone-maps them with a curve built from the previous frame, and writes SDR
raster (BT.709, RGB 10:10:10:2) back over the same master. The block runs at
one pixel per ``clk_core`` cycle at 1.1 GHz. Two instances serve the two
display outputs of the SoC. The 1.1 GHz block (configuration ``tmo``) is laid
out by the flow from the RTL. A speed grade at 1.2 GHz with the same function,
outline and pins is specified in section 13, and a compact outline of the
1.1 GHz block for a set-top SoC in section 14. A layout of the 1.1 GHz block
with a clock gate on every SRAM clock pin (``tmo-lp``), for the same slot, is
specified in section 15.

The main figures are listed below. Cell and area figures are estimates until
synthesis gives counts.

============================  ==============================================
Item                          Value
============================  ==============================================
Core clock ``clk_core``       909 ps (1.1 GHz)
Register clock ``clk_reg``    5.0 ns (200 MHz), asynchronous to ``clk_core``
Throughput                    1 pixel per ``clk_core`` cycle inside a frame
Read latency at full rate     up to 200 ``clk_core`` cycles
Frame width                   256 to 4096 pixels, in steps of 256
Frame height                  4 to 4096 lines, in steps of 4
Decode lanes ``NUM_LANES``    3 (parameter, 2 or 3)
Standard cells                48,356 at the first synthesis
SRAM macros                   8, 4,406 um2 together
Core outline                  187.6 x 124.7 um (3:2), 54% at synthesis
Implementation                one flat level in ASAP7
============================  ==============================================

2. Architecture
===============

2.1 Units
---------

Pixels pass the units below in order. Every unit boundary is a valid/ready
interface with a registered ready (a two-entry skid buffer), so no ready path
spans more than one unit.

==================  ==========================================================
Unit                Function
==================  ==========================================================
``tmo_desc``        Descriptor queue (2 entries), frame sequencing, interrupt
``tmo_axi_rd``      AR and R channels, in-order tag FIFO that routes read data
``tmo_hdr``         Header fetch through a 4-beat landing FIFO into the cache
``tmo_fetch``       Payload fetch into a 32-beat buffer, tiles to the lanes
``tmo_lane``        Bit unpacker, median predictor, reconstruction
``tmo_merge``       Tiles back into order, chroma replicated 2x2
``tmo_csc``         Fixed BT.2020 Y'CbCr to R'G'B'
``tmo_pq``          64-segment interpolated PQ EOTF per component
``tmo_stats``       log2 max(R,G,B) histogram with luminance sums
``tmo_curve``       Curve build between frames
``tmo_gain``        Curve lookup, interpolation, R, G and B times gain
``tmo_gamut``       Programmable 3x3 matrix
``tmo_oetf``        BT.1886 encoding by a fixed interpolated table
``tmo_pack``        10:10:10:2 packing into the staging buffers
``tmo_axi_wr``      Raster writes, 64-beat line-segment bursts
``tmo_regs``        Register file (``clk_core``)
``tmo_regport``     Request/acknowledge front end (``clk_reg``)
==================  ==========================================================

The pixel stream between units carries a start-of-frame flag ``sof`` on the
first pixel and an end-of-frame flag ``eof`` on the last pixel of a frame.

2.2 Pipeline
------------

The latencies of the units without stalls are given below. They were taken in
simulation at a read latency of 40 cycles and are counted in ``clk_core``
cycles from the item at the unit's input to the same item at its output.

======================================  =========  ==========================
Step                                    Cycles     Item
======================================  =========  ==========================
Descriptor accepted to first AR         6          frame
Header taken by ``tmo_fetch`` to AR     6          tile
R port to payload buffer                2          beat
Payload buffer to lane                  2 + beats  tile
Lane decode                             54         tile (48 samples)
Lane bank full to ``tmo_merge`` output  3          tile
``tmo_csc``                             3          pixel
``tmo_pq``                              4          pixel
``tmo_stats``                           1          pixel
``tmo_gain``                            6          pixel
``tmo_gamut``                           3          pixel
``tmo_oetf``                            4          pixel
``tmo_pack`` to staging write           4          four pixels
Segment complete to first AW            2          segment
AW to first W                           3          burst
======================================  =========  ==========================

A header is taken by ``tmo_fetch`` from the header cache, and the AR is its
tile's payload AR. At the ports the first tile's payload AR follows the R
beat of its header by 11 cycles (run 042). The first pixel of a frame leaves
``tmo_merge`` about 160 cycles after its descriptor at that read latency. The pixel path from ``tmo_merge`` to the
staging buffer takes 25 cycles. The first write burst of a frame follows
about 1,050 cycles after the first pixel, once its first segment is complete.
The histogram write of a pixel follows 5 edges after ``tmo_stats`` takes it.

2.3 Frame sequence
------------------

``tmo_desc`` accepts a descriptor while ``ENABLE`` and ``READY`` are set and
its two-entry queue has space. The front end may start reading a frame
before the previous frame is done, so consecutive frames follow each other
without a gap in the read stream. It fetches the headers of a tile row ahead
of their payloads and keeps fetching while the header cache and the payload
buffer have space.

The statistics of frame N and the gain of frame N, which uses the curve built
from frame N-1, run side by side on the linear pixel stream. When the last
pixel of frame N has passed ``tmo_stats`` and the gain lookup, ``tmo_curve``
builds the next curve and clears the bins. ``tmo_stats`` holds the first pixel
of frame N+1 at its input until the build is done. Everything ahead of
``tmo_stats`` keeps fetching and decoding in the meantime, so the build costs
only its own cycles.

A frame is done when the write response of its last burst has arrived. Frames
complete in descriptor order.

2.4 Stalls
----------

The pixel stream stalls for three reasons only. The staging buffer that
``tmo_pack`` would fill next is still being written out, the frame barrier at
``tmo_stats`` waits for a curve build, or ``tmo_pq`` holds a frame for a table
access (section 6.3). Read data never stalls, because ``m_axi_rready`` is held
high and space for each burst is reserved before its AR is issued.

Inside a unit every stage register has its own clock gate, enabled by the
registered valid of the stage that feeds it. A stage that holds its data on a
stall keeps its gate closed.

3. Frame Format
===============

3.1 Geometry and order
----------------------

A frame is ``W`` pixels wide and ``H`` lines high, with ``W = 256 * (WIDTH +
1)`` and ``H = 4 * (HEIGHT + 1)`` from the descriptor. It is divided into tiles
of 8 x 4 pixels. A tile row holds ``W / 8`` tiles. Tiles are numbered in raster
order of tiles, tile row by tile row and left to right. The pixel stream inside
the block follows the same order, and inside a tile the pixels run in raster
order (x fastest, 32 pixels).

A tile carries 48 samples, which are 8 x 4 luma (Y) and 4 x 2 of each chroma
component (Cb, Cr). Pixel ``(x, y)`` of a tile takes ``Cb[x >> 1][y >> 1]`` and
``Cr[x >> 1][y >> 1]``.

3.2 Tile header
---------------

Each tile has a 32-bit header. Headers are stored contiguously from the
header base, tile ``n`` at byte address ``HDR_BASE * 256 + 4 * n``, in the
little-endian byte order of the AXI data bus.

========  ==========  ========================================================
Bits      Field       Meaning
========  ==========  ========================================================
3:0       ``WY``      Residual width of Y in bits, 0 to 10
7:4       ``WCB``     Residual width of Cb in bits, 0 to 10
11:8      ``WCR``     Residual width of Cr in bits, 0 to 10
31:12     ``OFFSET``  Payload address, ``PAY_BASE * 256 + 64 * OFFSET``
========  ==========  ========================================================

A width field of 11 to 15 is decoded as 10, for the payload layout and for its
length alike.

3.3 Tile payload
----------------

The payload starts on a 64-byte boundary and is read as a burst of
``ceil(BITS / 128)`` beats, with ``BITS = 30 + 31 * WY + 7 * (WCB + WCR)``
(1 to 4 beats, at most 480 bits). Payload bit ``k`` is bit ``k mod 128`` of
beat ``k / 128``. The fields follow one another from bit 0 without gaps, and
each field is stored least significant bit first:

#. Y sample 0, raw, 10 bits.
#. Y residuals of samples 1 to 31, ``WY`` bits each.
#. Cb sample 0, raw, 10 bits.
#. Cb residuals of samples 1 to 7, ``WCB`` bits each.
#. Cr sample 0, raw, 10 bits.
#. Cr residuals of samples 1 to 7, ``WCR`` bits each.

Samples of a component are numbered in raster order inside the tile. A
residual of width ``w`` is a two's-complement number of ``w`` bits, sign
extended (``w = 0`` gives 0). Bits beyond the last field are ignored. An
encoder may choose any width that holds every residual of the component. The
smallest such width keeps the payload shortest.

3.4 Reconstruction
------------------

Each component is reconstructed on its own, with ``L`` the sample to the left,
``A`` the sample above and ``C`` the sample above left::

    pred = L                       first row, x > 0
    pred = A                       first column, y > 0
    pred = median(L, A, L + A - C) otherwise
    s    = (pred + residual) mod 1024

The median of three equals ``min(L, A)`` when ``C >= max(L, A)``,
``max(L, A)`` when ``C <= min(L, A)``, and ``L + A - C`` otherwise. A tile
depends on no other tile, so lanes decode whole tiles independently.

4. Pixel Arithmetic
===================

Every stage is bit-exact to the reference model. ``>>`` is an arithmetic shift
(floor). Rounding is half up, written as adding half of the divisor before the
shift. ``clip(v, lo, hi)`` saturates. Division truncates.

4.1 Colour conversion (``tmo_csc``)
-----------------------------------

BT.2020 narrow-range Y'CbCr is converted to full-range 10-bit R'G'B'::

    y = Y - 64          u = Cb - 512          v = Cr - 512
    R = clip((4783 * y + 6896 * v + 2048) >> 12, 0, 1023)
    G = clip((4783 * y - 770 * u - 2672 * v + 2048) >> 12, 0, 1023)
    B = clip((4783 * y + 8799 * u + 2048) >> 12, 0, 1023)

4.2 PQ EOTF (``tmo_pq``)
------------------------

Each component ``c`` has its own 64-word table ``T_c`` of 28-bit words, written
by software. For a code ``x`` (10 bits)::

    i = x[9:4]      f = x[3:0]      word = T_c[i]
    base  = word[27:12]                 (16 bits)
    slope = word[11:0]                  (12 bits, unsigned)
    lin   = min(base + ((slope * f + 2) >> 2), 65535)

The linear value is 16 bits. The slope is the rise over four codes, so a
segment spans up to 16,380. The tables that the tests load put 1000 cd/m2 at
65535 and saturate above it. The tables case also loads tables with 4000,
3000 and 2000 cd/m2 at 65535 for R, G and B.

Stage 1 of ``tmo_pq`` registers the codes and starts the table read, and it
loads only a pixel that enters. A first pixel held for a table access
(section 6.3) waits in the input register, and stage 1 stays gated off until
the pixel is released.

4.3 Statistics (``tmo_stats``)
------------------------------

For each pixel of linear ``R, G, B``::

    m   = max(R, G, B)
    e   = floor(log2 m), 0 when m = 0
    bin = 8 * e + (((m << 3) >> e) & 7)          (0 to 127)
    lum = (17216 * R + 44433 * G + 3886 * B + 32768) >> 16

Bin ``bin`` of the histogram adds 1 to its 24-bit count, which saturates at
2^24 - 1, and ``lum`` to its 40-bit luminance sum. The sum can't overflow,
because a frame has at most 2^24 pixels and ``lum`` is at most 65534. The
histogram word is
``{sum[39:0], count[23:0]}`` (count in bits 23:0). The result does not depend
on the order of the pixels, but the read-modify-write must count every pixel
of a run in one bin, including runs broken by one other bin (x, y, x).

4.4 Curve build (``tmo_curve``)
-------------------------------

After the last pixel of a frame has passed ``tmo_stats`` and the gain lookup,
``tmo_curve`` builds the next curve from the 128 bins (``c_b`` counts,
``s_b`` sums) and clears them::

    N    = sum of c_b
    clip = (N >> 5) + 1
    k_b  = min(c_b, clip)
    r    = (N - sum of k_b) >> 7
    a_b  = k_b + r
    D    = sum of a_b
    P_b  = a_0 + ... + a_(b-1)                 (P_0 = 0)
    T_b  = min(((2 * P_b + a_b) * 65536 + D) / (2 * D), 65535)
    Q_b  = (T_b * T_b + 32768) >> 16
    M_b  = (2 * s_b + c_b) / (2 * c_b)        when c_b > 0
    M_b  = ((8 + (b & 7)) << (b >> 3)) >> 3    when c_b = 0
    M_b  = 1                                   when the above gives 0
    g_b  = min((Q_b * 2048 + M_b) / (2 * M_b), 65535)

Candidate points ``n_p`` (p = 0 to 255) are ``n_(2b) = g_b``,
``n_(2b+1) = (g_b + g_(b+1) + 1) >> 1`` for b < 127, and ``n_255 = g_127``.
Each new point is blended with the old point ``o_p``::

    G_p = o_p + ((n_p - o_p + 4) >> 3)

Curve word ``p`` holds ``{G_p[15:0], S_p[15:0]}`` (gain in bits 31:16), with
``S_p = clip(G_(p+1) - G_p, -32768, 32767)`` for p < 255 and ``S_255 = 0``.
Gains are unsigned Q6.10 (1024 is unity). A build takes at most 8,192 cycles
from the curve lookup of the frame's last pixel in ``tmo_gain`` to the end of
the build. After each core reset the curve is set to
unity (``G_p = 1024``, ``S_p = 0``) and the bins are cleared before ``READY``
rises. The first frame after a core reset is therefore mapped with unity gain.

4.5 Gain (``tmo_gain``)
-----------------------

For each pixel, with ``m`` and ``e`` as in section 4.3::

    q    = ((m << 8) >> e) & 255          (0 when m = 0)
    p    = 16 * e + (q >> 4)
    f    = q & 15
    gain = clip(G_p + ((S_p * f + 8) >> 4), 0, 65535)
    R'   = min((R * gain + 512) >> 10, 65535)        (likewise G', B')

Frame ``N`` uses the curve built from frame ``N - 1``. For a curve written by
the build, the interpolated gain lies between ``G_p`` and ``G_(p+1)``, or
between ``G_p`` and the saturated slope's end, so the clip never acts. It
bounds the result for any curve word.

4.6 Gamut matrix (``tmo_gamut``)
--------------------------------

With coefficients ``K_ij`` (signed 16-bit, Q2.13) and inputs ``x_j``::

    out_i = clip((K_i0 * x_0 + K_i1 * x_1 + K_i2 * x_2 + 4096) >> 13, 0, 65535)

The reset value is the BT.2020 to BT.709 conversion given below.

=====  ========  ========  ========
Row    j = 0     j = 1     j = 2
=====  ========  ========  ========
0      13603     -4814     -596
1      -1021     9281      -68
2      -149      -824      9164
=====  ========  ========  ========

Software writes coefficients to a shadow set. A commit copies all nine to the
active set at the next frame start at ``tmo_gamut``, so every frame uses one
complete matrix.

4.7 BT.1886 encoding (``tmo_oetf``)
-----------------------------------

A fixed 64-segment table over octaves of the input ``x`` (16 bits) gives the
output code::

    e  = floor(log2 x)                         (x > 0)
    s  = 4 * e + (((x << 2) >> e) & 3)         (0 to 63)
    f  = ((x << 10) >> e) & 255
    v  = B_s + ((K_s * f + 128) >> 8)
    V  = min((v + 2) >> 2, 1023)               (V = 0 when x = 0)

``B_s`` and ``K_s`` are 12-bit unsigned constants. With
``z_s = 2^e * (1 + (s & 3) / 4)`` the start of segment ``s`` and
``F(z) = 4092 * (z / 65535)^(1 / 2.4)``, ``B_s = floor(F(z_s) + 0.5)`` and
``K_s = floor(F(z_(s+1)) + 0.5) - B_s``. The reference model and the RTL take
the table from one generator. Its first entries are ``B_0 = 40``, ``K_0 = 4``
and its last are ``B_63 = 3871``, ``K_63 = 221``. Segments 1, 2, 3, 5 and 7
are never selected, because inputs below 4 have too few bits to reach them.

4.8 Packing (``tmo_pack``)
--------------------------

A pixel is the 32-bit word ``{2'b11, B[9:0], G[9:0], R[9:0]}``. Four pixels
of one line fill a 128-bit beat, pixel ``4k + i`` of a segment line in bits
``32i + 31 : 32i`` of beat ``k``.

5. Memory Access
================

5.1 Frame descriptor
--------------------

A descriptor is one 128-bit transfer on the descriptor port. Its fields are
listed below.

==========  ==============  ==================================================
Bits        Field           Meaning
==========  ==============  ==================================================
31:0        ``HDR_BASE``    Header base, address bits 39:8
63:32       ``PAY_BASE``    Payload base, address bits 39:8
93:64       ``RAS_BASE``    Raster base, address bits 39:10
105:94      ``RAS_STRIDE``  Raster line stride in KB (1 to 4095)
109:106     ``WIDTH``       Width in 256-pixel strips, minus 1
119:110     ``HEIGHT``      Height in 4-line tile rows, minus 1
127:120     reserved        Ignored
==========  ==============  ==================================================

The stride should be at least ``WIDTH + 1`` KB so that lines do not overlap.
The block does not check it and writes every burst at the address given in
section 5.3. Header, payload and raster addresses are formed modulo 2^40.

5.2 Reads
---------

Headers of one tile row (``W / 8`` headers, ``W / 2`` bytes) are read in
bursts of 4 beats (64 bytes). Each tile's payload is one burst of 1 to 4
beats. A payload burst is issued only after its header has arrived. Every
burst lies inside one 64-byte block, so no burst crosses a 4 KB boundary.
Read data returns in the order of the ARs, because all reads use one ID.

5.3 Raster writes
-----------------

The raster is written in segments of 256 pixels by 4 lines (one strip of one
tile row). Each line of a segment is one 64-beat burst (1 KB) at::

    RAS_BASE * 1024 + (4 * row + line) * RAS_STRIDE * 1024 + strip * 1024

with ``row`` the tile row, ``line`` 0 to 3 and ``strip`` 0 to ``WIDTH``.
Segments are written in stream order (tile row by tile row, strip by strip),
and the four lines of a segment in line order. Beat ``k`` of a burst holds
pixels ``4k`` to ``4k + 3`` of the segment line.

6. Registers
============

6.1 Register map
----------------

Registers are 32 bits wide and addressed by word (``reg_addr[9:0]``). No
read has a side effect. A write performed twice has the effect of one, except
that a clear of ``IRQ_STATUS`` repeated after a register reset also clears an
event that came in between (section 8.2). The map is given below.

==========  =================  ====  ==========================================
Address     Name               Type  Fields
==========  =================  ====  ==========================================
0x000       ``CTRL``           rw    0 ``ENABLE``, 1 ``TABLE_UPDATE``,
                                     4 ``IRQ_ENABLE``
0x001       ``STATUS``         ro    0 ``HOLD``, 1 ``MATRIX_PENDING``,
                                     2 ``FRAME_ACTIVE``, 3 ``READY``,
                                     15:8 ``PQ_FRAMES``
0x002       ``IRQ_STATUS``     w1c   0 ``FRAME_DONE``, 1 ``RD_ERROR``,
                                     2 ``WR_ERROR``
0x003       ``MATRIX_COMMIT``  wo    0 ``COMMIT`` (write 1)
0x004       ``FRAME_COUNT``    ro    15:0 frames done since reset
0x010-018   ``MATRIX0..8``     rw    15:0 shadow coefficient, ``K_ij`` at
                                     0x010 + 3i + j
0x100-13F   ``PQ_R``           rw    27:0 word ``i`` of ``T_R`` at 0x100 + i
0x140-17F   ``PQ_G``           rw    27:0 word ``i`` of ``T_G``
0x180-1BF   ``PQ_B``           rw    27:0 word ``i`` of ``T_B``
==========  =================  ====  ==========================================

Other addresses read 0 and ignore writes. ``MATRIX_COMMIT`` reads 0. Bits
not listed read 0 and ignore writes, so a coefficient written sign-extended to
32 bits reads back as its 16-bit pattern. Every register except the PQ tables
takes its reset value on a core reset. ``CTRL``, ``IRQ_STATUS``,
``FRAME_COUNT`` and ``STATUS.PQ_FRAMES`` reset to 0 and the matrix to the
values of section 4.6.

6.2 Control and status
----------------------

* ``ENABLE`` lets descriptors be accepted. Clearing it stops new descriptors
  only. Frames already accepted finish, with every read beat and write
  response taken.
* ``FRAME_ACTIVE`` is 1 while a frame has been accepted and is not yet done.
* ``READY`` is 1 once the curve and histogram have been initialised after a
  core reset. No descriptor is accepted before.
* ``FRAME_DONE`` is set when a frame is done, and ``FRAME_COUNT`` counts the
  same events modulo 2^16.
* ``RD_ERROR`` is set by a read beat whose ``m_axi_rresp`` is not OKAY, and
  ``WR_ERROR`` by a write response whose ``m_axi_bresp`` is not OKAY. The
  data is used as received and the frame completes.
* Writing 1 to a bit of ``IRQ_STATUS`` clears it. An event in the same cycle
  as its clear leaves the bit set.
* ``irq_frame_done`` is ``FRAME_DONE and IRQ_ENABLE``, a level.

6.3 PQ table access
-------------------

A frame sees one PQ table throughout. The block offers two ways to change the
tables:

* Held update. Software sets ``TABLE_UPDATE``. The next frame is then held at
  the input of ``tmo_pq``, and ``HOLD`` is 1 while ``TABLE_UPDATE`` is 1 and no
  frame is in ``tmo_pq``. Table accesses made while ``HOLD`` is 1 are performed
  at once. Clearing ``TABLE_UPDATE`` releases the frame.
* Single access. A PQ access made while ``HOLD`` is 0 waits until no frame is in
  ``tmo_pq``, and the next frame is held until the access is done. During a
  stream of back-to-back frames such an access completes at a frame end.

``PQ_FRAMES`` counts frames whose first pixel has entered ``tmo_pq``, modulo
256. Software can read it to learn which frames used the old tables. The PQ
tables are undefined after reset and must be written before ``ENABLE`` is set.

6.4 Matrix commit
-----------------

Writing 1 to ``COMMIT`` marks the shadow set for loading. ``MATRIX_PENDING``
is 1 from the commit until the active set is loaded at the next frame start at
``tmo_gamut``. A commit made in the cycle of a load stays pending for the
following frame. Shadow writes made while ``MATRIX_PENDING`` is 1 are loaded
with the pending commit if they land before the frame start, so software
should wait for ``MATRIX_PENDING`` to fall before writing the next set.

7. Memories
===========

7.1 Macros
----------

Each macro is used behind a wrapper module (``tmo_sram_*``). All are
single-port except the histogram register file. Read data appears after the
clock edge that samples the address and is registered before any logic. The
kit's views are typical-only, so their timing carries a 10% derate and
figures that rest on them are estimates. The macros are listed below.

=================  ==================  ==============  =======================
Instance           Macro               Size (um)       Role
=================  ==================  ==============  =======================
``u_hdr_cache``    fakeram_256x64      16.72 x 42.0    Tile headers
``u_pq_lut0..2``   fakeram7_64x28      14.63 x 6.0     PQ tables R, G, B
``u_hist``         fakeregfile_128x64  8.36 x 33.6     Histogram bins
``u_curve``        fakeram7_256x32     8.36 x 42.0     Gain curve
``u_stage0..1``    fakeram_256x128     16.72 x 84.0    Staging ping-pong
=================  ==================  ==============  =======================

7.2 Word layouts
----------------

The word layout and access pattern of each macro are given below.

===============  ===============================  ==============================
Memory           Word                             Access
===============  ===============================  ==============================
``u_hdr_cache``  Slot ``2w`` in bits 31:0 and     Written from the landing FIFO
                 slot ``2w + 1`` in bits 63:32    one word a free cycle, one read
                 of word ``w``                    per two tiles
``u_pq_lutc``    Word ``i`` of ``T_c`` as in      One read a pixel, writes only
                 section 4.2                      from the register file
``u_hist``       ``{sum[39:0], count[23:0]}`` of  Read and write each cycle
                 bin ``b`` at address ``b``       (1R1W)
``u_curve``      ``{G_p[15:0], S_p[15:0]}`` at    One read a pixel, written by
                 address ``p``                    the build between frames
``u_stagek``     Beat ``k`` of line ``l`` of a    Pack writes one word each 4
                 segment at address ``64l + k``   cycles, writer reads one a
                                                  cycle
===============  ===============================  ==============================

The header cache is a circular buffer of 512 header slots used as a FIFO
across frames. Tile ``n`` of a frame sits in slot ``(h + n) mod 512``, with
``h`` the number of headers of earlier frames since reset. A frame holds a
multiple of 32 tiles, so a word never holds headers of two frames. A word is
free again once both of its tiles have been handed to a lane. The headers of
the next frame may be fetched while the current frame is read out of the
cache.

7.3 Contents after reset
------------------------

SRAM contents are undefined after reset. After each core reset ``tmo_curve``
writes the unity curve and clears the 128 bins before ``READY`` rises
(section 8.2). The header cache and staging buffers need no
initialisation, because every word is written before it is read. The PQ
tables are written by software.

8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

=============  ========  =========================  ============================
Clock          Period    Domain                     Notes
=============  ========  =========================  ============================
``clk_core``   909 ps    pixel path, AXI,           5.0 ns in ``shift``
                         descriptor, interrupt,
                         register file
``clk_reg``    5.0 ns    register port front end    5.0 ns in both modes
=============  ========  =========================  ============================

The only crossing is the register request. ``tmo_regport`` holds address,
data and direction stable and raises a request level. These fields have no
reset, and their clock gate stays closed in reset, so a register reset leaves
them unchanged while the core can still copy them. ``tmo_regs`` sees it
through a two-flop synchronizer, copies the access, performs it, holds the
read data and raises an acknowledge level, which returns through a two-flop
synchronizer. The data paths are qualified by these levels. The core also
returns a busy level, high from the copy of an access until it has seen the
request low after its acknowledge, and the front end raises a new request only
while busy and acknowledge are both low.

8.2 Resets
----------

Both resets are asynchronous active-low inputs. Each enters its domain
through a two-stage synchronizer that asserts and releases on clock edges.
All other flip-flops reset synchronously, because ASAP7 scan flip-flops have
no asynchronous reset, so a domain reset that asserted between edges would
reach their data inputs unsynchronized. A second two-stage synchronizer per
domain asserts asynchronously and releases synchronously, and it gates only
the handshake outputs of the ports. While a synchronized reset is asserted,
every clock gate of its domain is forced open, so that the synchronous reset
reaches every flip-flop. The exceptions are the gates of the read-data hold
in ``tmo_regs`` and of the request fields in ``tmo_regport``, which stay
closed in reset. In ``tmo-lp`` the SRAM clock gates are further exceptions,
described in section 15.3.

The minimum reset lengths are given below. Each covers the two synchronizer
stages of the domain copy, one cycle for the forced gate enables to pass the gate latches, one
cycle to apply the synchronous reset, and a margin for the receiving side of
the crossing.

================  ====================  ========================================
Reset             Minimum length        Afterwards
================  ====================  ========================================
``rst_core_n``    16 ``clk_core``       ``READY`` set at the 259th rising edge
                  cycles                of ``clk_core`` after ``rst_core_n``
                                        rises, ``desc_ready`` from the 260th,
                                        a waiting register request copied at
                                        the 35th
``rst_reg_n``     8 ``clk_reg``         next request after the core's busy
                  cycles                level is seen low
================  ====================  ========================================

A core reset alone ends every frame and AXI transaction in flight (the
interconnect is reset with it) and returns every register to its reset value.
The descriptor queue is emptied and the curve returns to unity. A register
request that it interrupts before the acknowledge has been seen is performed
again after it ends. Such a write lands after the reset, so a repeated
``CTRL`` write can set ``ENABLE`` before software has loaded the tables
(section 6.3). Software's first access after a core reset therefore writes
``CTRL`` with ``ENABLE`` 0. The core takes no request for 32 cycles after
its synchronized reset ends, so that a front end that saw an acknowledge
just before the reset has dropped its request first. The read-data hold
keeps its value through the reset, so an acknowledge already on its way
returns the data that was read.

A register reset alone abandons the front end's request. An access that the
core has copied is always performed, and the core's busy level keeps the next
request back until it is. The request fields keep their values through the
reset, so an access that the core copies while the reset takes effect is
performed as it was issued. The busy synchronizer resets to 1, so that the
front end waits for the core to report busy low through the synchronizer
after the reset. The master can't tell an abandoned access from one performed
without an acknowledge, so it issues the access again. A clear of
``IRQ_STATUS`` repeated in this way can also clear an event that came in
between. ``FRAME_COUNT`` counts every completion.

No port completes a transfer while the logic behind it is in reset.
``desc_ready``, ``m_axi_*valid``, ``m_axi_rready``, ``m_axi_bready`` and
``reg_ack`` are gated by their domain's port reset level, which asserts
asynchronously.

8.3 Modes
---------

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds
both at 1 and runs both clocks at 200 MHz. In ``shift`` every clock gate is
open through its test enable and both reset synchronizers are bypassed from
their ports.

9. Sizes and Margins
====================

9.1 Decode lanes
----------------

A tile holds 48 samples, and a lane reconstructs one sample a cycle. With
its pipeline a lane turns a tile around in about 53 cycles. The pixel stream
takes a tile every 32 cycles. Two lanes would deliver a tile about every 27
cycles, which carries the 1.5 samples per pixel of 4:2:0 with a sixth to
spare after their overhead. The block is built with three lanes
(``NUM_LANES = 3``). They decode a tile every 16 cycles, or about every 18
with their overhead, against the 32 needed. The lane count is the sizing
parameter of the block. The first synthesis gave 44,170 cells with two lanes
and 48,356 with three, and three lanes come nearest to the size of about
50,000 cells that the block is planned for.

9.2 Payload buffer and read latency
-----------------------------------

An incompressible tile is 480 bits and takes 4 beats, so full rate needs one
payload beat every 8 cycles. A buffer slot is reserved when its AR is issued
and freed when a lane has copied the tile into its own payload register. A
slot is therefore held for the read latency ``L`` plus about 16 cycles of
issue (6), return (2) and hand-over to a lane (2 plus one a beat). Full rate
holds while::

    (L + 16) / 8 <= 32 beats        that is  L <= 240 cycles

The front end was measured at full rate up to 240 cycles and at 942 pixels
per 1000 cycles at 260. The specification states full rate up to 200 cycles
(about 180 ns), which leaves 40 cycles of margin. On compressed content a
tile takes fewer beats, and the tolerated latency grows in proportion. A
16-beat buffer would hold full rate only to 112 cycles. At most 16 payload
bursts and one header burst are outstanding.

9.3 Header cache
----------------

A 4096-pixel tile row has 512 tiles, and two 32-bit headers fill one 64-bit
word, so the 256-word cache holds exactly one tile row. A header burst of 4
beats returns 8 cache words in 4 cycles, while the single-port cache also
serves one lookup per two tiles. The four-beat landing FIFO takes the burst at
full bus rate and drains into the cache one word in each cycle that the
lookup leaves free. Space in the FIFO is reserved before each header AR. At
full rate the cache needs one header beat every 128 cycles and one lookup
every 64 cycles, so the drain always keeps up.

9.4 Staging buffers
-------------------

A segment is 256 pixels by 4 lines, 1,024 pixels of 4 bytes, which is 256
beats and exactly one 256x128 macro. ``tmo_pack`` fills one buffer in 1,024
cycles, writing one word every 4 cycles, while ``tmo_axi_wr`` drains the other.
The pixel stream therefore needs 0.25 write beats a cycle. The writer moves
close to one beat a cycle while ``m_axi_wready`` is high, so the write channel
may be stalled for up to 768 cycles a segment in long stretches before the
pixel stream stalls. Each short stall with both W registers full costs the
writer about 3 cycles, because the staging read that found no free register
is repeated. With ``m_axi_wready`` low at random in 25% of the cycles the
writer still moves about 0.53 beats a cycle, twice the need.

9.5 AXI port budget
-------------------

The AXI ports have an input and output delay of 590 ps against the 909 ps
period. Taking off 27 ps of setup uncertainty, a 30 ps window of port-register
clock skew, about 20 ps of OCV on the clock paths and about 20 ps of flip-flop
setup leaves about 220 ps for logic and wire inside the block. Every AXI and
descriptor input is therefore captured in a flip-flop at once, and a ready
input updates only a few pointer and valid flip-flops. Each output channel
holds its beats in two registers selected by a registered pointer, so the
output path has one mux after its flip-flops and no wide select hangs on a
ready. This logic uses LVT or SLVT cells. The descriptor and interrupt ports
have 410 ps of delay and about 400 ps inside the block.

9.6 Curve build and vertical blanking
-------------------------------------

A build reads the 128 bins twice to form ``N`` and the clipped total (131
cycles each), then handles one bin at a time with up to three sequential
divisions and two blended points. A bin takes 44 cycles, or 36 when it is
empty and its mean division is skipped. Only 111 bins can be reached (bins 1
to 7, 9 to 11, 13 to 15, 17, 19, 21 and 23 need mantissa bits that a value
below 8 does not have), so the longest build was measured at 5,773 cycles
from the last pixel at ``tmo_stats``, against the bound of 8,192. A 4K120
frame of 3840 x 2160 pixels at 1.1 GHz leaves about 870,000 cycles of
vertical blanking, more than a hundred times the bound. On short test frames
the build shows as a gap between frames, which the throughput figure excludes
(section 12.2).

9.7 Outline
-----------

The outline is sized from the synthesized netlist, before the flip-flops are
swapped for scan flip-flops. In run 008 synthesis gave 48,564 cells with
8,275.7 um2 of standard cells, and the eight macros take 4,406.6 um2. The 3:2
core of 187.6 x 124.7 um (23,400.7 um2) therefore starts at 54.2%
utilisation. With about 2 um of margin the die is 191.7 x 129.1 um. The
layout settings keep that die and core (191.658 x 129.112 um, core from
(2, 2) um) and place every pin where the committed abstract has it, so that
each later layout drops into the same place. The netlist of run 045 fills
53.6% of that core at synthesis.

After the floorplan every plain flip-flop except the four of the domain reset
synchronizers becomes the scan flip-flop of the same drive (section 12.1). The
16,158 scan flip-flops take 5,890.0 um2 against 4,712.1 um2 as plain ones, so
the swap adds 1,177.9 um2, or 5.0% of the core, that the 54% does not count.

Utilisation is the area of the standard cells (tap cells included, fill cells
excluded) and the macros over the core area. The table gives it at each stage
of run 008, measured on that stage's database, and also with every scan
flip-flop counted at the size of its plain flip-flop.

=====================================  ==============  ===========  ==============
Stage of run 008                       Standard cells  Utilisation  Without scan
                                       (um2)                        growth
=====================================  ==============  ===========  ==============
Synthesized netlist                    8,275.7         54.2%        54.2%
Floorplan after the scan swap          9,462.1         59.3%        54.2%
Start of placement, with tap cells     9,555.2         59.7%        54.6%
Detailed placement                     9,816.2         60.8%        55.7%
Clock tree and repair after it         10,556.6        63.9%        58.9%
Routed, after repair at global route   10,692.5        64.5%        59.5%
=====================================  ==============  ===========  ==============

Placement therefore starts at 59.7%. In run 008 most of the later growth was
hold buffers, 6,711 of them after the tree and 1,651 at global route, on scan
hops between flip-flops of two clock gates. Section 9.8 gives the margins and
section 12.1 the chain order that removed most of them.

9.8 Clock tree and hold margins
-------------------------------

The clock tree must keep every edge within 80 ps of transition at SS, at
every pin of the tree from the root buffer to the register and SRAM clock
pins. The limit follows from the hold uncertainty. A receiver whose rail sits
a drop of dV from its driver's sees its switching threshold moved by dV, so an
edge of transition t (10% to 90%) crosses it later by dV x t / (0.8 VDD). At
the 3% drop limit this is 0.0375 t. Of the 8 ps of hold uncertainty, 3 ps is
left for supply noise, which gives t at most 80 ps. Both modes set the limit
with ``set_max_transition -clock_path``, and the clock report reads it at
every pin of the tree at SS, TT and FF.

The SRAM clock pins hang on the register tree after it is built, one level
of the tree ahead of the register leaves. An SRAM input must be held for
50 ps after the clock, against a few ps at a flip-flop, so with the SRAM
clocked at the depth of the leaves every address and data input needed about
three hold buffers. The inputs have more than 100 ps of setup slack at SS, so
one level of the tree (about 20 ps at FF) is given to hold. Each SRAM has a
large buffer beside its clock pins, driven by a large repeater that stands
beside the tree node two levels above the leaves. The long wire between them
is then driven by a strong cell and loaded by one input. Fed straight from
the tree over that wire, the SRAM buffers of run 008 saw up to 95 ps of
transition at SS.

Hold is repaired at FF after the tree and again at global routing, with a
margin of 5 ps over the 8 ps of hold uncertainty. The margin covers what a
path loses between the repair's estimate and extraction. Run 008 was repaired
to 10 ps and its worst hold slack at sign-off was +6.4 ps, so no path lost more
than 3.6 ps. The 5 ps keeps 1.4 ps over that loss. The repair pads only the
endpoints that miss the margin. Left to pad endpoints that met it as well, it
placed about 1,000 buffers at global routing where some 60 endpoints missed,
and left the buffered endpoints about 30 ps over the margin (run 015).

10. Floorplan
=============

The data flow forms a U. Reads enter in the north-west, pixels move down the
west side to the statistics in the south centre, and turn up the east side to
the raster writes in the north-east. Macros sit flush with the core edge,
because rows shorter than 14 um beside a macro get no tap cells. The pins of
every macro are on its left edge on M4, so each is mirrored to face its logic.
No macro is rotated, because a rotated macro's M4 supply stripes would run
parallel to the M5 straps and never meet them. The placement of the macros is
given below.

=================  ==============================================  ===========  ==========
Macro              Place                                           Orientation  Pins face
=================  ==============================================  ===========  ==========
``u_hdr_cache``    north-west corner                               MY           east
``u_pq_lut0..2``   stacked against the west side of ``u_hist``,    R0           west
                   from the south edge up
``u_hist``         south edge centre-west, upright                 MY           east
``u_curve``        south edge centre-east, 40 um east of           R0           west
                   ``u_hist``
``u_stage0``       east edge, against the north edge               R0           west
``u_stage1``       west of ``u_stage0`` with a 20 um channel,      MY           east
                   against the north edge
=================  ==============================================  ===========  ==========

Standard-cell rows stop 2 um short of every macro. The supply grid keeps
0.2 um around each macro for its own straps (section 11.2).

The statistics, curve build and gain lookup sit between ``u_hist`` and
``u_curve``. The pack and raster-write logic lives in the channel between the
two staging buffers, which opens onto the AXI write pins. The lanes, merge,
conversion and PQ occupy the west half, and the gain, matrix and encoding the
east half south of the staging buffers.

The pin sides are listed below.

=====================================  =================================
Interface                              Edge
=====================================  =================================
AXI read channels                      north, west half
AXI write channels                     north, east half
Descriptor, interrupt                  west
``clk_core``, ``rst_core_n``           west
Register port, ``clk_reg``,            south
``rst_reg_n``, scan
=====================================  =================================

The clock enters on the west edge and its root buffer sits at the core
centre. SRAM clock pins hang on the register tree after the tree is built.
Registers on port paths are kept within 30 ps of the mean clock arrival,
measured at every corner after the tree is built. Port registers sit behind
clock gates of their own (section 11.1), so their gate depth equals the rest
of the tree. Signals route on M2 to M7, and M8 and M9 carry power.

11. Power
=========

11.1 Clock gating
-----------------

Every register stage has a clock gate whose enable is its registered valid,
so that at least 90% of the flip-flops are gated. Above these fine gates each
unit without an SRAM has a coarse gate near the root of its branch, enabled
one cycle ahead of work from a registered look-ahead. Units with an SRAM take
the ungated clock, which their macros need. In ``tmo-lp`` each macro has a
gate of its own that passes only the edges of its accesses (section 15). The
multipliers stay quiet because
their input and pipeline registers hold while gated. No operand is isolated by
logic in the data path, so the critical paths do not grow.

The port registers have gates of their own, which open only while their port
has a transfer to take. The enables of these gates are listed below.

==========================  ===========================  ==========================================
Gate                        Registers                    Enabled while
==========================  ===========================  ==========================================
``u_desc.u_entry0_gate``    descriptor entry 0 (120)     a descriptor transfers into entry 0
``u_desc.u_entry1_gate``    descriptor entry 1 (120)     a descriptor transfers into entry 1
``u_axi_wr.u_port_gate``    AW, W and B control (12),    the writer takes a frame or has write
                            AW and W slot gates          responses due, or ``m_axi_bready`` is
                                                         still low after reset
``u_axi_rd.u_port_gate``    R capture and burst tags     ``ENABLE`` is set, a descriptor is queued,
                                                         a frame is in flight or a burst is open
==========================  ===========================  ==========================================

The entry enable is formed from ``desc_valid`` and ``desc_ready`` of the same
cycle, so the data is captured on the accepting edge. It passes two gates
after the port and leaves 294 ps of setup slack at the gate at SS after global
placement with ideal clocks. The port budget counts from the mean register
clock arrival, and in the tree of run 008 the gate's clock came about 105 ps
earlier than that, which leaves an estimated 190 ps. The write port gate
stays open until the cycle after the last response of every taken frame, so
clearing ``ENABLE`` loses no response. An idle block, enabled with no
descriptor, clocks only the root, the coarse gates, the SRAM clock pins and
the always-on flip-flops.

Stage 1 of ``tmo_pq`` takes no data while a first pixel is held at the input
of the unit (section 6.3), so its gate is enabled only in a cycle in which a
pixel enters (``enter``) and stays closed during the wait. The held pixel
starts no table read. At every edge of the wait where the pipeline advances,
``valid_1`` is loaded with 0, and it returns to 1 only at an edge where a pixel
enters and the gate opens. Stage 2 passes the stage 1 registers on, and a
stalled pixel reads its table word again, only while ``valid_1`` is 1, so
outputs, table contents, frame counts and register reads do not depend on what
the gate would have loaded during the wait. In the tables case the clock gate
checks of the testbench count about 15,900 ``clk_core`` cycles of waiting in
which a gate enabled by ``main_valid`` and ``advance`` alone would clock the
stage.

11.2 Power grid
---------------

The supply pins of the block are its M9 straps. The grid climbs from the row
rails to M9 through straps that turn by 90 degrees from layer to layer above
M5, and on every layer a VSS strap runs beside each VDD strap. The layers are
given below in um. The pitch is that of one net, the spacing lies between the
two nets' straps, and the offset is set from the core edge, or from the SRAM's
edge for the SRAM grid.

=====  ==========  =====  ======  =======  ======  ==================================
Layer  Direction   Width  Pitch   Spacing  Offset  Role
=====  ==========  =====  ======  =======  ======  ==================================
M1     horizontal  0.018  0.54    rows     rows    Row rails
M2     horizontal  0.018  0.54    rows     rows    Row rails
M5     vertical    0.120  5.4     0.072    0.300   Straps to the rails
M5     vertical    0.120  1.08    0.072    0.300   Over each SRAM, to its M4 stripes
M6     horizontal  0.288  2.7     1.062    0.513   Straps, also across the SRAMs
M7     vertical    0.544  5.4     2.156    3.278   Under the M9 straps
M8     horizontal  1.600  5.4     1.100    2.750   Spread between the M9 straps
M9     vertical    1.600  5.4     1.100    2.750   Supply pins
=====  ==========  =====  ======  =======  ======  ==================================

The rails are joined to each other along the rows and to M5 by stacked vias
at every M5 strap. M5 joins M6. M6 joins M7 and M7 joins M8 with cuts at a
78 nm pitch, which keeps the V6 and V7 spacing. M8 joins M9 with cuts at a
114 nm pitch, which keeps the V8 arrays legal. M3 and M4 carry no core grid.
In run 008 the block has 34 VDD straps on M9, centred at x = 7.502 + 5.4k um,
and 35 VSS straps at x = 4.802 + 5.4k um, from the die origin.

The supply pins of each SRAM are horizontal M4 stripes. The SRAM grid crosses
them with its own M5 straps at five times the core density, inside a halo of
0.2 um, and joins M4 to M5 and M5 to the M6 straps of the core grid. The
halo is kept small because with a larger one the halos of the stacked PQ
tables overlapped and cut the middle table's straps short of M6.

The static drop is limited to 3% per rail at TT, 21 mV of 0.7 V, from the
supply to any cell. The block and the levels above it share
this budget, since their drops add. The block takes 2.7% (18.9 mV) from the
bump points on its M9 straps to the pins of its cells and SRAMs. It leaves
0.3% (2.1 mV) per rail to the SoC, for the path from the supply to the bumps.

The drop is analysed with the SoC's bumps landing on the M9 straps. Each net
has a bump every 50 um in both directions, the VSS bumps 25 um east of the
VDD bumps, and the pattern is centred on the block. The 16 um pad of a bump
feeds each of the three M9 straps of its net under it at three points 6 um
apart. On this outline that is 12 VDD bumps (108 points) and 9 VSS bumps (81
points), whose places are listed in the Zugspitze-TMO Integration, section 9.

The load of the sign-off drop analysis of run 008 is given below. The SRAM
figures rest on the kit's typical-only views and on the 5 mW that the
analysis adds to each SRAM's own power, so they are estimates.

=============================================  ========  =================
Load                                           Power     Current per rail
=============================================  ========  =================
Standard cells, activity of the workload       10.7 mW   15.2 mA
Eight SRAMs, views plus 5 mW each (estimate)   67.9 mW   97.0 mA
Whole block                                    78.6 mW   112 mA
One PQ table, 3.1 plus 5 mW (estimate)         8.1 mW    11.6 mA
Register file, 6.1 plus 5 mW (estimate)        11.1 mW   15.8 mA
=============================================  ========  =================

The pitches follow from the drop of a strap segment of one pitch, with the
sheet resistances of the sign-off analysis (M5 0.463, M6 0.380, M7 to M9
0.401 ohm per square). A segment of length ``L``, width ``w`` and resistance
``R = rho * L / w`` that is fed at both ends drops ``I * R / 8`` for a load
``I`` spread along it and ``I * R / 4`` for a load at its middle. A strap fed
at one end drops ``I * R / 2`` for a load spread along it. The figures below
are estimates.

Across the logic the load is 4.8 uA/um2 on average (112 mA over the core).
A point is at most 25 um from a bump of its net in either direction. An M9
strap (0.25 ohm/um) carries the load of its 5.4 um band over 25 um, 0.65 mA
at the bump, and drops 2.0 mV. M8 carries the same load in the other
direction, so the upper straps cost the logic about 4 mV. At 10.8 um they
would cost twice as much. In run 008 the worst standard cell away from the PQ
tables and the register file sees 4.2 mV on VDD and 5.8 mV on VSS. The VSS
figure lies in the north-west corner, 28 um from the nearest VSS bump, since
VSS has 9 bumps to the 12 of VDD on this outline. The lower grid costs the logic
little. An M5 segment of 2.7 um between M6 straps (10.4 ohm) carries 12 uA
of logic and drops 0.02 mV. A rail segment of 5.4 um between M5 straps
(M1 and M2 together, 151 ohm) carries 2.3 uA and drops 0.04 mV, still under
0.5 mV at ten times the average density. The pitches of the rails and of M5
are therefore set by routing.

The small SRAMs set the pitches of M6 and M7. A PQ table (14.63 x 6.0 um)
draws 11.6 mA per rail, and the three tables and the register file beside
them draw 50.5 mA within about 25 um of a bump of each net. The table gives
the drop of each layer at one PQ table for the grid as built and for the
grid of run 006 (M6 at 5.4 um, M7 to M9 at 10.8 um).

=================  ====================  ========  ============  ==========  ==========
Layer              Segment               R (ohm)   Current       As built    Run 006
                                                                 (mV)        grid (mV)
=================  ====================  ========  ============  ==========  ==========
M5, SRAM grid      2.7 um, 13 straps     10.4      0.40 mA       0.5         0.5
                   cross the table                 spread
M6                 5.4 um, 2 straps      7.1       2.1 mA        1.9         15.2
                   cross the table                 spread
M7                 5.4 um, 2.7 straps    4.0       4.3 mA at     4.3         17.0
                   cross the table                 a point
M8 and M9          to the bump           n/a       50.5 mA of    8.6         about 17
                                                   the cluster   (measured)
Sum                                                              15.3        about 50
Measured at the                                                  18.4        48.2
PQ table
=================  ====================  ========  ============  ==========  ==========

For the run 006 grid one M6 strap crosses the table and the M7 straps come
every 10.8 um, so the M6 segment is 10.8 um long (14.3 ohm) and carries
8.5 mA, and an M7 strap carries 8.5 mA over a 10.8 um segment (8.0 ohm).
The M8 and M9 drop of the cluster, 8.6 mV at the standard cells beside the
tables in run 008, is taken as doubling with the pitch. The via arrays,
which the estimate leaves out, account for part of the rest.

The measured drops are given below. The figures with the SRAMs alone come
from the same analysis as sign-off's, run on the floorplan with the SRAMs'
power only.

=============================  ===========  ===========  ===========
Figure                         Run 006      Run 007      Run 008
=============================  ===========  ===========  ===========
Drop, SRAMs alone, VDD         47.8 mV      18.2 mV      not run
Drop, SRAMs alone, VSS         42.0 mV      16.2 mV      not run
Drop, whole load, VDD          48.2 mV      not run      18.4 mV
                               (6.9%)                    (2.63%)
Drop, whole load, VSS          42.5 mV      not run      16.3 mV
                               (6.1%)                    (2.33%)
Worst standard cell, VDD       not read     not run      8.6 mV
Worst standard cell, VSS       not read     not run      6.2 mV
=============================  ===========  ===========  ===========

Run 008 stays within the block's share of 18.9 mV, by 0.5 mV on VDD and
2.6 mV on VSS. The worst point on both rails is the pins of ``u_pq_lut0``,
so the PQ tables remain the place to watch.

11.3 Power targets
------------------

Power is analysed at TT on the final netlist with extracted parasitics, using
the activity of three testbench runs on short frames. The targets are given
below.

=============  ==========================================  ===================
Load           Run                                         Target
=============  ==========================================  ===================
Full           back-to-back frames (``test=workload``)     reference
Half           the same frames at half duty (4K60)         at most 60% of full
Idle           configured and enabled, no descriptor       at most 15% of full
=============  ==========================================  ===================

12. Test
========

12.1 Scan
---------

Scan uses SDFH flip-flops swapped in after the floorplan and stitched after
global placement, in eight chains. Chain 7 holds the ``clk_reg`` domain and
chains 0 to 6 the ``clk_core`` domain, balanced in length. Reset-synchronizer
flip-flops are not scanned, and no chain ends on a synchronizer's first stage.
A scan shift simulation flushes every chain.

A scan hop needs no logic, so its hold slack is the clock-to-output delay less
the skew between the two flip-flops. Flip-flops under one clock gate share a
branch of the tree, and their skew is small. The flip-flops of one gate
therefore follow each other in a chain, in columns of 5 um, and the gates
follow each other along columns of 20 um by the centre of their flip-flops.
Chains are cut from this order in equal lengths, so the eight chains change
gate about 220 times in all. Stitched by location alone, the chains of run
008 needed hold buffers on 5,650 hops between two gates.

12.2 Verification
-----------------

The reference model (``model/tmo_model.py``) computes the write beats of a
case from its memory image, descriptors and register writes. Its own check
(``model/check_model.py``) covers hand-worked values of every stage, tile
round trips and the committed cases. The testbench is written from this
specification and checks every write beat, in order, against the model's
output for the cases below.

=================  =============  ===================================================
Case               Frames         Content
=================  =============  ===================================================
basic              2 x 256x8      Natural content, mixed widths, permuted payloads
workload           3 x 512x8      Incompressible, compressed, incompressible;
                                  read latency 200
wide               1 x 4096x4     One tile row of 512 tiles, headers across a
                                  64 KB boundary
flat               2 x 256x8      Flat tiles at 0, 100, 700 and 1023, widths 0
                                  and 1, width fields above 10
samebin            2 x 256x8      Same-bin runs of 1, 2 and 3 and x, y, x
tables             3 x 256x8      Held PQ table update before frame 2
matrix             3 x 256x8      Matrix change with commit before frame 1
booth_1 to         2 x 256x8      Noise, then natural content, under one matrix
booth_5            each           committed before frame 0. Across the five cases
                                  every coefficient takes every radix-4 digit in
                                  every Booth row.
odd                256x4, 512x4   One segment, then two, under booth_1's matrix
                                  committed before frame 0. The staging buffer
                                  pointers cross a frame boundary at an odd
                                  segment and stand at 1 after the case.
=================  =============  ===================================================

The model's check counts the radix-4 digits that reach the output of each
multiplier over the cases, and fails when a Booth row misses a digit that a
legal operand can give.

The workload run prints ``FIGURE pixels_per_kcycle N``. That is 1000 times
the pixels of a frame's staging segments 1 to K-1 divided by the core cycles
between the first write beat of segment 1 and the first write beat of segment
K (the frame's last), and the lowest over the workload's frames. It must be at
least 990, and at least 997 in the 1.2 GHz grade (section 13.4). Other runs cover half load, idle, random AXI stalls, register
traffic and table updates during frames, each reset alone and both together
in mid-traffic and at their minimum lengths from random start states, and
error responses. The design review table lists the run that covers each
finding.

Every compare of a block output with the model or an expected value is
exact in four states. It uses ``!==`` or ``===`` after a known check, which
reports an unknown or high-impedance bit with a message that names the
output. The handshake and control outputs (every valid, ready, last,
strobe, address and length of the AXI port, ``desc_ready``, ``reg_ack`` and
``irq_frame_done``) must be known at every strobe of their clock from the
release of that domain's first reset on, through later resets. The data
outputs must be known whenever their valid or acknowledge is 1
(``m_axi_wdata`` with ``m_axi_wvalid``, ``reg_rdata`` with ``reg_ack``). The
bench's own protocol checks, such as the hold of a stalled request, follow
the same rule. A known check that ``tb/pending`` lists is still made, and
its unknown strobes are counted and printed apart from the failures. The
run then ends with ``BENCH PASS with a check open in tb/pending``.

The core reset run ends with an idle core reset, the odd case, a second
idle core reset and the basic case, which expects the reset matrix and
its first segment in staging buffer 0. A stage that kept the odd case's
matrix or a staging buffer pointer through the second reset would show at
the first write beat of the basic case. The both-resets run ends with a
scan shift. It enables an idle block, holds ``scan_en`` and ``test_mode``
high for 2000 ``clk_core`` cycles with both clocks running, then resets
both domains at their minimum lengths and checks the basic case against
the model. The port models stop judging transfers during the shift, since
in the layout the ports then carry scan data, and the known checks go on.

The clock gate checks (``make gate-checks``) run every bench run in the
four-state simulator with a rule for each gate enable. While ``scan_en``
and ``test_mode`` are both high, each of the 218 register clock gates must
rise at every edge of its clock, and in ``tmo-lp`` so must each SRAM clock
pin. The enable rules pause from the first shift edge until the core reset
that follows. In a register reset the read-data gate of ``tmo_regport`` must
be open and its request field gate closed. The stage 1 gate of ``tmo_pq``
must stay closed while a first pixel waits for a table update, and the
tables run prints the edges and cycles of that wait (``make pq-wait``).

Two unit tests run beside the bench (``make unit-tests``). The register
crossing test joins ``tmo_regport`` and ``tmo_regs`` with a transport delay
of 100 to 800 ps on each of the 39 request field bits, drawn anew for every
step, and sweeps a register reset of minimum length across the core's copy
of a write that waits out a core reset, at six times and 1,000 phases of
``clk_reg`` each. Every write that the core performs must be one that the
master issued. The histogram test preloads bins of ``tmo_stats`` to within
four counts of 2^24 - 1 and drives runs, alternating bins, spaced pixels
and a stall into them. Every count must end saturated and every sum exact.

The bench differs from that of release 1.5 in the files below. Two runs
gained a last step, and nothing before it changed. The other ten runs have
the stimulus, counts and figures of release 1.5, and so do the figures
that sign-off takes from the bench.

===============================  ============================================
File                             Change
===============================  ============================================
``tb/tmo_axi_memory.sv``         Known checks of every AXI output at every
                                 core strobe, and of the write data while it
                                 is valid. Exact compares of strobes,
                                 ``wlast``, data, addresses and lengths, of
                                 the hold checks and of the handshake check
                                 in reset. Reads the known checks that
                                 ``tb/pending`` lists.
``tb/tmo_desc_source.sv``        Known check of ``desc_ready`` at every core
                                 strobe. Exact check in reset.
``tb/tmo_reg_master.sv``         Known check of ``reg_ack`` at every
                                 ``clk_reg`` strobe and of ``reg_rdata``
                                 with each acknowledge. Exact check in reset.
``tb/tmo_tb.sv``                 Register reads checked known before their
                                 exact compares. Known check of
                                 ``irq_frame_done`` at every core strobe and
                                 exact compares in the masked-interrupt run.
                                 Open checks printed before the verdict. The
                                 last steps of the core reset run and of the
                                 both-resets run.
``tb/tmo_gate_checks.sv``        The shift rule of the 218 register clock
                                 gates, the pause of the enable rules, and
                                 the shift figures. The request field gate
                                 closed in a register reset. The stage 1
                                 gate rule and the wait figures that
                                 release 1.5 took from the ECO's patch.
``tb/tmo_regport_tb.sv``         The register crossing unit test.
``tb/tmo_stats_tb.sv``           The histogram count unit test.
``lp/gate_checks.patch``         The shift rule of the nine SRAM clock pins
                                 in place of a waiver that took any edge.
``tb/pending``                   The open known check of ``m_axi_araddr``
                                 (it replaces ``signoff/pending``).
``model/gen_cases.py``           The generator of the odd case.
``tests/cases/odd``              The odd case, as the generator writes it.
``model/tmo_model.py``           The saturating bin count.
``model/check_model.py``         A whole frame in one bin.
``tb/tmo_timing_tb.sv``          A probe of port timings for the documents
                                 (runs 042 and 046), not part of ``make
                                 test``.
``tb/tmo_wbound_tb.sv``          A probe of W ahead of AW (run 042), not part
                                 of ``make test``.
===============================  ============================================

13. Speed Grade at 1.2 GHz
==========================

13.1 Grade
----------

The 1.2 GHz speed grade (configuration ``tmo-1g2``) is a second layout of
the 1.1 GHz block with ``clk_core`` at 833 ps. It keeps the outline, signal
pins and supply pins of the 1.1 GHz block, so the SoC can place either grade
in the same place. The grade is built from a copy of the RTL and testbench
with the grade's own patches (section 13.2) in a build folder of its own, and
the 1.1 GHz block is not changed by it. What the two grades share and what
differs is given below.

============================================  ============================================
Same in both grades                           Own to the 1.2 GHz grade
============================================  ============================================
Function and RTL                              ``clk_core`` period of 833 ps and every
                                              figure derived from it
Testbench and reference model                 Port budgets of the ``clk_core`` ports
Outline, 191.658 x 129.112 um                 Layout settings
Signal pins, supply pins and their M8 and     Cell mix (drive strengths and Vt share)
M9 straps
Eight SRAM macros                             Placement, clock tree, hold buffers and
                                              chain order of its own layout
Scan (eight chains, modes), clock gates       Load of the drop analysis and the block's
                                              share of the drop (section 13.5)
Register map and reset values                 M5 straps over the PQ tables, twice as
                                              dense (section 13.5)
============================================  ============================================

The figures of the grade's layout in run 025 are given below against those
of release 1.2's layout in run 020.

==============================  ================  ================
Figure                          1.1 GHz grade     1.2 GHz grade
==============================  ================  ================
Standard cells at synthesis     48,496            48,762
SLVT share of cells             4.9%              8.0%
Setup slack, SS (ps)            +23.9             +19.8
Hold slack, FF (ps)             +2.6              +0.2
==============================  ================  ================

The Vt limit of the 1.1 GHz grade holds for the grade, with SLVT at most 28%
of cells.

13.2 RTL changes
----------------

The grade has no RTL change so far, and its RTL is that of the 1.1 GHz
block. The testbench instantiates ``tmo`` without parameters, so a variant
cannot be selected by a parameter. Every RTL change of the grade must be a
patch in ``grade_1g2/`` to the copy of the RTL and testbench, with a design
file of its own, and the grade's netlist is proved equivalent to that patched
copy.

13.3 Clocks and port budgets
----------------------------

The grade is timed at SS, 0.63 V, 100 C with OCV, and for hold also at FF.
Its clocks are given below.

=============  ========  ========  ================  ===============
Clock          Mode      Period    Setup             Hold
                                   uncertainty       uncertainty
=============  ========  ========  ================  ===============
``clk_core``   func      833 ps    27 ps             8 ps
``clk_reg``    func      5.0 ns    150 ps            8 ps
both           shift     5.0 ns    as in func        8 ps
=============  ========  ========  ================  ===============

The ``clk_core`` port budgets keep the shares of the period that the 1.1 GHz
grade has, rounded up to the next ps (541.45 and 374.85 ps). Every budget is
an input and output delay counted from the mean clock arrival at the block's
registers, and the ``clk_core`` ports keep their functional budgets in
``shift``. The budgets are given below.

==========================================  ========  =======  =============
Ports                                       Budget    Share    1.1 GHz grade
==========================================  ========  =======  =============
``m_axi_*``                                 542 ps    65%      590 ps
``desc_*``, ``irq_*``                       375 ps    45%      410 ps
``scan_in[6:0]``, ``scan_out[6:0]``,        375 ps    45%      410 ps
``func``
``reg_*``                                   2.5 ns    n/a      2.5 ns
Scan ports, ``shift``                       2.0 ns    n/a      2.0 ns
==========================================  ========  =======  =============

The register crossings in both directions and every path from
``rst_core_n`` are bounded by one core period, 833 ps.

The AXI ports leave 833 - 542 = 291 ps inside the block, against 319 ps at
1.1 GHz. After the deductions of section 9.5 (27 ps of uncertainty, a 30 ps
skew window, about 20 ps of OCV and about 20 ps of setup) about 190 ps remain
for logic and wire, against about 220 ps. The descriptor and interrupt ports
leave 458 ps, or about 360 ps after the same deductions. The path from
``rst_core_n`` through the port reset gate to ``m_axi_wvalid`` had 13.2 ps of
slack in its 319 ps at placement in run 003c, so at 291 ps it could have
missed by 14.8 ps. In the grade's layout of run 022 it had +13.4 ps placed
and +51.1 ps after the tree, where the outputs count from the mean arrival,
and it needed no change of its own.

13.4 Frame budget at 4K144
--------------------------

The grade carries 3840 x 2160 pixels at 144 frames a second. The pixel stream
of a frame must fit in the cycles of the frame together with the curve build
that holds the next frame at ``tmo_stats`` (section 2.3) and the descriptor
and first-segment overhead. The overhead is counted as if it did not overlap
the previous frame, although a queued descriptor lets the front end read
ahead. The budget is given below.

====================================================  ==============  ==========
Item                                                  Cycles          Origin
====================================================  ==============  ==========
Cycles of a frame at 1.2 GHz and 144 Hz               8,333,333
Curve build between frames, at most (section 4.4)     8,192
Left for the pixels                                   8,325,141
Pixels of a frame                                     8,294,400
Rate needed, pixels per 1000 cycles                   996.3           bar 997
Pixel stream at 997 per 1000 cycles                   8,319,358
Left for the descriptor and first segment             5,783
Descriptor to first pixel at a read latency of 200    about 480       section 2.2
First pixel to first write burst                      about 1,050     section 2.2
Margin                                                about 4,250
====================================================  ==============  ==========

The throughput bar of the grade is therefore 997 pixels per 1000 cycles,
measured as the bench's ``pixels_per_kcycle`` (section 12.2). The 990 of the
1.1 GHz grade would give 8,378,182 cycles of pixel stream and, with the
build, 143.1 frames a second at 1.2 GHz.

The workload run of the bench on the grade's RTL was made once, with the
grade's sources, the SRAM models, the kit's clock-gate model and the bench
files of the grade's design file, and the arguments ``+test=workload
+case=workload +period_ns=0.833``. It passed. The bench prints the lowest
``pixels_per_kcycle`` over the frames, the cycles from the moment the first
descriptor is offered to the write response of the last frame, and the window
of the power analysis. It prints neither the build gap nor the descriptor and
first-segment overhead, which are taken from sections 2.2 and 9.6. The
figures of the run are given below.

=====================================  ================  ==========
Figure                                 Value             Origin
=====================================  ================  ==========
Frames                                 3 x 512x8         case
Read latency                           200 cycles        case
``pixels_per_kcycle``, lowest frame    1000              measured
``cycles``, first descriptor offered   24,163            measured
to the last write response
Power window                           9,715 to          measured
                                       29,843 ns
Pixels of the run                      12,288            derived
Cycles beyond one a pixel              11,875            derived
=====================================  ================  ==========

The cycle figures equal those of release 1.2's sign-off record (run 020), as
expected for the same RTL, and only the end of the window in ns follows the
period. The 11,875
cycles beyond one a pixel hold two curve builds and the start and end of the
run together. They are less than the 38,933 cycles that a 4K144 frame leaves
beyond one cycle a pixel.

13.5 Static drop share
----------------------

The limit of 3% per rail (21 mV) is shared with the SoC as in section 11.2.
At 1.1 GHz the block takes 2.7% and leaves 0.3% (2.1 mV) to the SoC grid at
the load of the sign-off analysis, 78.0 mW in run 020. That load is 10.3 mW
of standard cells, 27.7 mW of the SRAMs' own power in the kit's views and
40 mW that the analysis adds at 5 mW per SRAM.

At 1.2 GHz the analysis adds 5.5 mW per SRAM, the 5 mW scaled with the clock.
The SRAMs' own power in the views is the energy of their clock pins, which
take the ungated clock, and 0.13 mW of leakage per macro, so all but the
leakage is scaled with the clock. Standard-cell power is scaled by 1.2/1.1.
The SoC grid's drop grows with the current that it carries, and the block's
share is what is left of 21 mV. The table gives the arithmetic. The figures
are estimates, since the SRAM power rests on typical-only views.

==============================  ==================  ==================  ==================
Item                            1.1 GHz grade       Scaling             1.2 GHz grade
                                (run 020)
==============================  ==================  ==================  ==================
Standard cells                  10.30 mW            x 1.2/1.1           11.24 mW
SRAMs' own power, clock pins    26.67 mW            x 1.2/1.1           29.09 mW
SRAMs' own power, leakage       1.03 mW             none                1.03 mW
Added SRAM load                 8 x 5 = 40.00 mW    8 x 5.5             44.00 mW
Whole load                      78.00 mW            x 1.094             85.36 mW
Current per rail at 0.7 V       111.4 mA            x 1.094             121.9 mA
SoC grid's share                2.10 mV (0.30%)     x 1.094             2.30 mV (0.33%)
Block's share                   18.90 mV (2.70%)    21 mV less the      18.70 mV (2.67%)
                                                    grid's share
==============================  ==================  ==================  ==================

As a first estimate, the drop that release 1.2 measured in run 020 is scaled
with the whole load, taking the distribution of the load as unchanged. The
estimate is given per rail below.

=====  ================  ==================  ================  ==========
Rail   Run 020           Scaled to           Block's share     Margin
                         85.36 mW
=====  ================  ==================  ================  ==========
VDD    2.63% (18.4 mV)   2.88% (20.1 mV)     2.67% (18.7 mV)   -1.4 mV
VSS    2.33% (16.3 mV)   2.55% (17.8 mV)     2.67% (18.7 mV)   +0.9 mV
=====  ================  ==================  ================  ==========

On VDD the estimate exceeds the share by 1.4 mV. The worst point of release
1.2's layout in run 020 was the pins of ``u_pq_lut0``, where M8 and M9 carry
about 8.6 mV of the drop and the straps up to M7 about 6.7 mV by the estimate
of section 11.2. The M8 and M9 straps are fixed by the supply pins of the
drop-in, so the 1.4 mV must come from the straps up to M7. The routed grade
measured 2.87% on VDD and 2.55% on VSS (run 023), with the PQ tables' supply
pins 20.1 mV down and no standard cell more than 10 mV.

The grade's grid therefore crosses the M4 supply pins of the three PQ tables
with M5 straps every 0.54 um, twice as often as over the other SRAMs, which
doubles the M4 to M5 and M5 to M6 cuts over them. The rest of the grid is
that of section 11.2. The drop is then given below against the share.

=====  =================  ================  ==========
Rail   Drop (run 024)     Block's share     Margin
=====  =================  ================  ==========
VDD    2.61% (18.3 mV)    2.67% (18.7 mV)   +0.4 mV
VSS    2.35% (16.4 mV)    2.67% (18.7 mV)   +2.3 mV
=====  =================  ================  ==========

``make power-grades`` holds each rail of each grade to its share, 2.70% for
the 1.1 GHz grade and 2.67% for the 1.2 GHz grade.

14. Compact Outline
===================

14.1 Outline
------------

The compact outline (configuration ``tmo-compact``) is a second layout of the
1.1 GHz block on a smaller die. A set-top SoC with one display output places
one ``tmo`` in a smaller slot beside its NoC, so the block is laid out at 65%
starting utilization instead of the 54% of section 9.7 to recover area. The
function, clocks, port budgets and pin sides are those of the 1.1 GHz block,
and so is the order of the pins along every edge, so the NoC and the
neighbouring wiring keep their topology. The compact is built from the RTL
and design file as they are, with no patch, in a build folder of its own, and
neither the 1.1 GHz block nor the 1.2 GHz grade is changed by it. What the
compact shares with the 1.1 GHz block and what differs is given below.

============================================  ============================================
Same as the 1.1 GHz block                     Own to the compact outline
============================================  ============================================
Function, RTL and design file                 Die and core, set explicitly
                                              (section 14.2)
Testbench and reference model                 Places of the SRAMs along their edges
                                              (section 14.3)
``clk_core`` at 909 ps, ``clk_reg``, modes,   Pin positions along each edge
uncertainties and port budgets                (section 14.4)
Limits of the 1.1 GHz block, and the block's  Supply pins (31 VDD and 32 VSS straps on
share of 2.70% of the 3% drop                 M9) and the bump map (section 14.5)
Edge, layer, shape and order along the edge   Placement density of 0.78
of every signal pin
Eight SRAM macros, each on the same edge, in  Placement, clock tree, hold buffers and
the same order and orientation                chain order of its own layout
Scan (eight chains, modes), clock gates       M5 straps over the PQ tables twice as
                                              dense, as in the 1.2 GHz grade
                                              (section 14.6)
Register map and reset values
Pitches and offsets of the supply grid
from the die origin (section 11.2)
============================================  ============================================

14.2 Sizes
----------

The compact is sized as section 9.7 sizes the 1.1 GHz block, from the netlist
of run 008 with 8,275.7 um2 of standard cells and 4,406.6 um2 of SRAMs,
12,682.3 um2 together. At 65% that needs a core of 19,511 um2, or
171.1 x 114.0 um at 3:2. The die is set at 174.8 x 118.2 um, and the core at
(2, 2) to (172.8, 116.2) um keeps the 1.1 GHz block's margin of 2 um on every
side. The core of 170.8 x 114.2 um (19,505.4 um2) holds that netlist at 65.0%.
The die of 20,661.4 um2 is 16.5% smaller than the 1.1 GHz block's
24,745.3 um2.

Die and core are set in the layout settings instead of being sized from the
utilization. The configuration's goal limits the die to 20,670 um2, and a
die sized at 65% from a netlist a few um2 larger would exceed it. The compact
is synthesized from the RTL of the 1.1 GHz block, which gives the netlist of
the block's own synthesis. In run 027 that netlist, from release 1.2's RTL,
had 48,334 cells and 12,547.7 um2 with the SRAMs, 64.3% of the core at
synthesis. The main figures of both outlines are given below.

============================  ============================  ============================
Figure                        1.1 GHz block                 Compact
============================  ============================  ============================
Die                           191.658 x 129.112 um          174.8 x 118.2 um
                              (24,745.3 um2)                (20,661.4 um2)
Core                          187.6 x 124.7 um              170.8 x 114.2 um
                              (23,400.7 um2)                (19,505.4 um2)
Rows                          17,866.6 um2 (run 027)        13,919.8 um2 (run 027)
Utilization at synthesis      54.2% (run 008)               64.3% (run 027)
Supply straps on M9           34 VDD, 35 VSS                31 VDD, 32 VSS
Placement density             0.62                          0.78
============================  ============================  ============================

Utilization is counted as in section 9.7. The table below gives the
standard-cell area at each stage of run 027 over the core (SRAMs included)
and over the rows, both on the compact and on the 1.1 GHz block's floorplan
for the same cells.

===================================  ========  ========  ========  ========  ========
Stage of run 027                     Cells     1.1 GHz   1.1 GHz   Compact   Compact
                                     (um2)     block     block     core      rows
                                               core      rows
===================================  ========  ========  ========  ========  ========
Synthesized netlist                  8,141.1   53.5%     45.6%     64.3%     58.5%
Floorplan after the scan swap        9,449.4   59.1%     52.9%     71.0%     67.9%
Start of placement, with tap cells   9,529.4   59.5%     53.5%     71.4%     68.5%
Detailed placement                   9,787.4   60.6%     54.9%     72.8%     70.3%
Clock tree and repair after it       9,927.4   61.2%     55.7%     73.5%     71.3%
Global route and repair              10,020.4  61.6%     56.2%     74.0%     72.0%
===================================  ========  ========  ========  ========  ========

The cells fill 68.5% of the compact's rows at the start of placement, against
53.5% of the 1.1 GHz block's, and 72.0% after the repair at global route.
Global placement of run 027 found a lowest feasible density of 0.701, against
0.547 in release 1.2's layout, so the 1.1 GHz block's placement density of
0.62 would stop global placement. Release 1.2's layout was placed 0.07 above
its lowest feasible density, and the same margin over 0.701, rounded up, gives
the compact's placement density of 0.78. The gate of the compact's floorplan
is an overflow of 0 at the first global route, made after the clock tree and
its repair. Run 027 had an overflow of 4 there, on M6 over the east edge of
``u_curve`` (section 14.3), and run 028 has 0.

14.3 Macro Placement
--------------------

The SRAMs keep the U of section 10. Each stands on the same edge as in the
1.1 GHz block, in the same order and orientation, and faces its logic. The die
is 16.9 um narrower and 10.9 um lower, so the places are derived again from
the data flow:

* ``u_hdr_cache`` stands in the north-west corner, facing the read logic.
* The staging buffers stand in the north-east, 20 um apart, facing each other
  across the write channel as in the 1.1 GHz block.
* ``u_curve`` stands on the south edge, as far east as a channel of 16 um
  between its keep-out and that of ``u_stage1`` allows. It is 42 um tall and
  ``u_stage1`` comes down to 32.1 um, so the two overlap by 12.1 um in height
  and their keep-outs face each other across that channel.
* The PQ tables are centred at x = 49.9 um, midway between the VSS bump at
  37.4 um and the VDD bump at 62.4 um (section 14.5), and stack from the south
  edge against the west side of ``u_hist``, as in the 1.1 GHz block.

The places of run 028 are given below, as the lower-left and upper-right
corners in um from the die origin.

=================  ==============================  ===========  ==========
Macro              Place (um)                      Orientation  Pins face
=================  ==============================  ===========  ==========
``u_hdr_cache``    (2.096, 74.064) to              MY           east
                   (18.816, 116.064)
``u_pq_lut0``      (42.594, 2.160) to              R0           west
                   (57.224, 8.160)
``u_pq_lut1``      (42.594, 8.640) to              R0           west
                   (57.224, 14.640)
``u_pq_lut2``      (42.594, 15.120) to             R0           west
                   (57.224, 21.120)
``u_hist``         (57.256, 2.160) to              MY           east
                   (65.616, 35.760)
``u_curve``        (90.504, 2.160) to              R0           west
                   (98.864, 44.160)
``u_stage1``       (119.360, 32.064) to            MY           east
                   (136.080, 116.064)
``u_stage0``       (156.072, 32.064) to            R0           west
                   (172.792, 116.064)
=================  ==============================  ===========  ==========

The rows stop 2 um short of every SRAM, and the PQ tables and ``u_hist``
abut, so their keep-outs count as one. The channels of rows between
keep-outs in run 028 are given below.

========================================  ==============  ==============
Channel                                   Between         Between
                                          keep-outs       macros
========================================  ==============  ==============
``u_stage1`` to ``u_stage0`` (staging)    16.0 um         20.0 um
``u_curve`` to ``u_stage1``               16.5 um         20.5 um
``u_hist`` to ``u_curve``                 20.9 um         24.9 um
========================================  ==============  ==============

Every channel must be at least 12 um wide, and the rows must form one region.
With the macro places of the 1.1 GHz block's script on the compact core,
``u_curve`` and ``u_stage1`` stand 3.7 um apart. ``u_curve`` reaches from the
south edge to 44.2 um and ``u_stage1`` from 32.1 um to the north edge, so
their joined keep-outs cut the east arm of the U from the rest of the rows.
The floorplan check fails on those places with a channel of -0.4 um and two
row regions of 11,031.7 and 2,908.1 um2.

In run 027 the channel between ``u_curve`` and ``u_stage1`` was 12.5 um.
Over an SRAM only M6 runs horizontally, and beside that channel ``u_curve``
and ``u_stage1`` block M2 and M4 on both sides. Nets from the statistics and
register decode west of ``u_curve`` to the gain lookup and matrix
coefficient registers placed in the channel therefore drop into it at the
east edge of ``u_curve``, where the first global route left an overflow of 4
on M6. The channel was widened to the staging channel's 16 um, which moved
``u_curve`` 4 um west and narrowed the gap to ``u_hist`` from 28.9 to 24.9 um.

14.4 Pins
---------

Every signal pin keeps the edge, layer and shape that it has in the 1.1 GHz
block's abstract, and the pins keep their order along every edge. A pin is
moved along its edge in proportion to the edge's length, by 174.8/191.658 =
0.9120 on the north and south edges and 118.2/129.112 = 0.9155 on the west
edge, onto the nearest track of its layer. The 1.1 GHz block packs its bus
pins two tracks (0.096 um) apart on M4 and M5, which scaled would be 0.088 um,
less than two tracks. Every pin is therefore placed at least two tracks after
the one before it, and no nearer to either corner than the 1.1 GHz block's pin
nearest a corner of that edge. A group spread by that rule grows along the
edge, so each half of an edge is laid out on its own and no pin crosses the
middle. Laid out whole, the north edge of run 027 had seven AXI read-data pins
pushed 0.6 um east, past the middle. The pins of run 028 are given below.

=====  =====  ====  ========================  ========================  ======  ========
Edge   Layer  Pins  Span, 1.1 GHz block (um)  Span, compact (um)        Scale   Narrowest
                                                                                pitch
=====  =====  ====  ========================  ========================  ======  ========
North  M5     384   28.620 to 171.564         26.124 to 154.668         0.9120  0.096 um
South  M5     97    0.780 to 190.764          0.780 to 173.964          0.9120  0.096 um
West   M4     133   0.780 to 128.268          0.780 to 117.420          0.9155  0.096 um
East   none   0
=====  =====  ====  ========================  ========================  ======  ========

On the north edge the 183 pins of the AXI read channels stand west of the
middle (87.4 um) and the 201 pins of the write channels east of it, as in
the 1.1 GHz block. The sign-off of the compact compares its ports, and the
edge and order of every signal pin, with the final layout of the 1.1 GHz
block.

14.5 Supply Feed and Drop Share
-------------------------------

The M8 and M9 straps keep the pitches and offsets of section 11.2 from the
die origin, so the narrower die has 31 VDD straps on M9 at x = 7.502 + 5.4k um
and 32 VSS straps at x = 4.802 + 5.4k um. The bump rule of section 11.2 is
applied to the compact die. Each net has a bump every 50 um in both
directions, the VSS bumps 25 um east of the VDD bumps, and the pattern is
centred on the die. The 16 um pad of a bump feeds the three M9 straps of its
net nearest its centre at three points 6 um apart. The bumps are given below
in um from the die origin.

=====  =====  =======================  ==================================  ======
Net    Bumps  Bump centres, x          Straps fed, x                       Points
=====  =====  =======================  ==================================  ======
VDD    12     12.4, 62.4, 112.4,       7.502 to 18.302, 56.102 to 66.902,  108
              162.4                    104.702 to 115.502,
                                       158.702 to 169.502
VSS    9      37.4, 87.4, 137.4        31.802 to 42.602,                   81
                                       80.402 to 91.202,
                                       134.402 to 145.202
=====  =====  =======================  ==================================  ======

The bump rows of both nets stand at y = 9.1, 59.1 and 109.1 um, and the points
of a bump at its row and 6 um above and below it. The points of the 1.1 GHz
block cannot be used on the compact die, because 20 of its 108 VDD points and
9 of its 81 VSS points lie on no strap there. Each outline therefore has a
list of its own in its sign-off configuration. The compact's is written from
the M9 straps of its layout, and ``make compact-feeds`` writes it again from
the final layout and fails on any difference.

The compact is the 1.1 GHz block with the same SRAM load, so it keeps the
share of section 11.2. The block takes 2.70% (18.9 mV) per rail from its bump
points and leaves 0.3% (2.1 mV) to the SoC.

The drop was estimated at the PQ tables before layout, from release 1.2's
measured drop (run 020). The tables stand at x = 42.6 to 57.2 um, between the
VSS straps fed at 42.602 um and the VDD straps fed at 56.102 um. Their worst
distance to a feed point is 9.2 um on VDD and 10.3 um on VSS, against 10.2 and
10.1 um in the 1.1 GHz block. The 8.6 mV of M8 and M9 at the tables (section
11.2) was scaled with that distance, 0.8 mV was added for the denser logic,
and the denser grid of the PQ tables (section 14.6) was taken at the gain
measured in the 1.2 GHz grade, about 1.6 mV on VDD and 1.3 mV on VSS at this
load. The estimate and the measurement are given below against the share.

=====  ===========  ================  ================  ===========  ========
Rail   Release 1.2  Estimate,         Estimate, denser  Run 027      Share
       (run 020)    release 1.2's     PQ grid
                    grid
=====  ===========  ================  ================  ===========  ========
VDD    2.63%        2.63%             2.40%             2.61%        2.70%
VSS    2.33%        2.47% to 2.60%    2.29% to 2.41%    2.18%        2.70%
=====  ===========  ================  ================  ===========  ========

The worst point of run 027 on both rails is at the PQ tables (``u_pq_lut0``
on VDD). The VDD figure lies at the upper end of the estimate.

14.6 Power Grid
---------------

The grid of the compact is that of the 1.1 GHz block (section 11.2), with the
M5 straps over the three PQ tables of the 1.2 GHz grade (section 13.5), every
0.54 um instead of every 1.08 um. The supply pins of the PQ tables were the
worst VDD point of release 1.2's layout in run 020 and of the 1.2 GHz grade's
in run 023. On the compact the denser logic around them adds to their drop,
and with the grid of section 11.2 the estimate leaves 0.07% (0.5 mV) to the
share on VDD. The denser straps double the M4 to M5 and M5 to M6 cuts over the
tables, and they change nothing above M6. ``make power-grades`` holds each
rail of the compact to the share of 2.70%.

14.7 Results
------------

The compact's layout met the limits of the 1.1 GHz block in run 030. After
routing, the last hold misses at FF (10 descriptor inputs, 3.7 ps short in
run 028) are mended by a hold repair on the routed database, which reads the
flow's own extraction and routes again only the nets of the cells it adds,
moves or resizes (run 029). The figures of the compact's layout in the record
run, run 030, are given below beside those of release 1.2's layout.

====================================  ==============  ==============
Figure                                Release 1.2     Compact
====================================  ==============  ==============
Setup slack at SS                     +23.9 ps        +16.0 ps
Hold slack at FF                      +2.6 ps         +11.2 ps
Port registers from the mean arrival  17.5 ps         18.6 ps
Drop, VDD                             2.63%           2.62%
Drop, VSS                             2.33%           2.18%
Signal wire                           298,724 um      288,830 um
Buffers (hold buffers)                3,639 (894)     4,246 (1,781)
Standard-cell power, full load, TT    10.528 mW       10.389 mW
Idle and half load of full, TT        12.6%, 46.9%    12.5%, 46.9%
====================================  ==============  ==============


15. SRAM Clock Gating
=====================

15.1 Gates
----------

In the 1.1 GHz block the SRAM macros take the ungated clock (section 11.1).
The kit's views charge 1.345 pJ at each rising and each falling edge of an
SRAM clock pin whether or not the macro is accessed, which is 2.96 mW per pin
at 1.1 GHz. The nine clock pins (the histogram register file has a read and a
write clock) draw 26.6 mW, more than twice the standard cells' full-load
power, and they draw it at idle and in reset as well. A TV SoC with one
display output in use parks the other instance, which then burns that power
for nothing.

The layout ``tmo-lp`` is the function of the 1.1 GHz block with every SRAM
clock pin behind a clock gate of its own, which passes an edge only in a
cycle in which its macro is accessed. It keeps the die, core, signal pins,
pin order and supply pins of the 1.1 GHz block at 1.1 GHz, so it replaces
that block in the same slot. The change is a set of patches in ``lp/`` that
``make lp-sources`` applies to a copy of the RTL and testbench, with a
design file of its own that adds the gate wrapper, so neither the RTL nor the
other configurations are changed by it. Its sign-off configuration keeps the
limits of the 1.1 GHz block and adds a goal on the whole-block power,
``power_mw`` at most 63.0 mW.

The gate wrapper ``tmo_sram_clkgate`` holds one ``ICGx4_ASAP7_75t_R``
(instance ``u_icg``) and has the ports ``clk``, ``en``, ``test_en`` and
``gclk``. Each SRAM wrapper contains one such gate per clock pin, enabled by
the macro's own access input (``ce``, or ``ren`` and ``wen`` for the register
file), and ``scan_en`` reaches its ``test_en`` through the unit. The nine
gates and their enables are given below. The depth counts gates from the
registers that the enable depends on.

==================================  ====  ======================================  =========================
Gate instance                       Pin   Access, the gate's enable               Depends on
==================================  ====  ======================================  =========================
``u_hdr.u_hdr_cache.u_clock_gate``  clk   ``read_now`` or ``write_now``           registers of ``tmo_hdr``,
                                                                                  about 3 levels
``u_pq.u_pq_lut0..2.u_clock_gate``  clk   (``access_go`` and ``pq_sel`` = n) or   registers and the
                                          ``enter``, for table n                  registered ``in_ready``
                                                                                  of ``tmo_stats``, about
                                                                                  4 levels, the longest
``u_stats.u_hist.u_read_gate``      rclk  ``curve_busy`` ? ``hist_ren`` :         registers, one mux
                                          ``valid_1``
``u_stats.u_hist.u_write_gate``     wclk  ``curve_busy`` ? ``hist_wen`` :         registers, one mux
                                          ``sum_1_valid``
``u_gain.u_curve.u_clock_gate``     clk   ``curve_busy`` ? ``curve_ce`` :         registers and the
                                          (``advance`` and ``main_valid``)        registered ``in_ready``
                                                                                  of ``tmo_gamut``, about
                                                                                  3 levels
``u_axi_wr.u_stage0.u_clock_gate``  clk   (``stage_we`` and not                   registers, 2 levels
                                          ``stage_buffer``) or (``read_issue``
                                          and not ``read_buffer``)
``u_axi_wr.u_stage1.u_clock_gate``  clk   (``stage_we`` and ``stage_buffer``) or  registers, 2 levels
                                          (``read_issue`` and ``read_buffer``)
==================================  ====  ======================================  =========================

In ``tmo_hdr``, ``read_now`` is ``words_available`` and not ``word_valid``
and not ``read_pending``, and ``write_now`` is a filled landing entry and not
``read_now``. In ``tmo_pq`` and ``tmo_gain``, ``advance`` is ``out_valid``
low or ``out_ready`` high. In ``tmo_pq``, ``enter`` is ``main_valid`` and
``advance`` unless a first pixel is held for a table update or a register
access (``main_sof`` and ``table_update`` or ``pq_req``).

No access condition depends on a port input in the same cycle. The ready
inputs behind them are the registered ``in_ready`` outputs of ``tmo_stats``
and ``tmo_gamut``, and ``stage_we`` is a register in ``tmo_pack``. Every
enable therefore settles early in its cycle, no gate needs a look-ahead, and
no gate passes an edge without an access. A closed gate leaves the macro as
with the clock running and the access input low, so the macro performs no
operation and its read data holds.

15.2 One Table Read per Pixel
-----------------------------

In the 1.1 GHz block a pixel held in stage 1 of ``tmo_pq`` or ``tmo_gain``
reads its table words again at every edge of a stall (``pixel_read = advance ?
enter : valid_1`` in ``tmo_pq``, ``lookup_ce = advance ? main_valid :
valid_1`` in ``tmo_gain``). In the workload the first pixel of frames 1 and
2 waits at ``tmo_stats`` through each curve build with the output of
``tmo_pq`` full, so a gate on the access would stay open through the builds
(finding L1 in the Zugspitze-TMO Design Review, section 5). A macro holds
its read data until its next access, so ``tmo-lp`` reads each word once, at
the edge that loads the pixel into stage 1, and stage 2 takes the held word
whenever the pixel moves on. The changes are the following:

* ``tmo_pq``: ``pixel_read`` is ``enter``, and the table addresses are
  ``main_r[9:4]``, ``main_g[9:4]`` and ``main_b[9:4]`` only. Stage 1 keeps
  only the 4 fraction bits of each code (``fraction_r_1``, ``fraction_g_1``
  and ``fraction_b_1``) in place of the codes ``r_1``, ``g_1`` and ``b_1``.
* ``tmo_gain``: ``lookup_ce`` is ``advance`` and ``main_valid``, the address
  is ``point``, and ``point_1`` is removed.

A second read would be needed only if another access to the same macro fell
between a pixel's read and its move into stage 2. Neither unit lets that
happen. In ``tmo_pq`` a register access starts (``access_start``) only while
no frame is inside the unit, which includes ``valid_1``. A first pixel is
blocked while ``pq_req`` is high, and ``pq_req`` stays high through
``access_go``, ``access_capture`` and ``pq_ack``, so the access has taken its
read data before the next pixel reads. In ``tmo_gain`` the curve build owns
the macro while ``curve_busy`` is high. The build starts only after
``lookup_eof``, when the last pixel of the frame has left stage 1, and the
barrier in ``tmo_stats`` holds the next frame until ``build_done``, which
falls in the same cycle as ``curve_busy``. No pixel is in stage 1 or in
front of it while the build accesses the curve. Both claims were also checked
in simulation by assertions bound into all 12 bench runs, which are not part
of the project, and neither failed.

The accesses and clocked cycles of each PQ table in the power window of the
workload run (24,163 cycles, 12,288 pixels) are given below, as the clock gate
checks count them.

================================  ===============  ================  ==============
Design                            Accesses         Rereads in        Clocked cycles
                                                   stalls
================================  ===============  ================  ==============
Release 1.2, ungated              23,386           11,098            24,163
Gates only, reads of release 1.2  23,386           11,098            23,386
``tmo-lp``, one read per pixel    12,288           0                 12,288
================================  ===============  ================  ==============

Stage 1 of ``tmo_gain`` never stalls in the workload, so the change to the
curve saves nothing in the power run. In the stalls run it removes the reads
of 13,341 stall cycles.

The other SRAM accesses were examined and are unchanged. ``tmo_stats`` reads
and writes its bin once per pixel, and its pipeline never stalls.
``tmo_curve`` accesses each bin or point once per pass, and its two read
passes over the bins are the algorithm (section 9.6). ``tmo_hdr`` reads each
64-bit word (two headers) once and writes each drained word once, and
``word_valid`` stops its reads while the header stream is stalled.

The staging buffers keep one kind of reread. ``tmo_axi_wr`` reads staging
words ahead into its two W registers, and a word that finds no free register
is read again, while the up to two reads behind it are discarded (section
9.4). In the stalls run that gives 2,500 staging reads for 1,024 beats (495
drops), and the workload and the other runs have none. The replay stays
because it keeps ``m_axi_wready`` off the read issue (section 9.5). Removing
it needs a credit count and more W registers, which is an architecture
change. Each reread is an access, and its gate passes its edge.

15.3 Reset and Scan
-------------------

Section 8.2 forces every clock gate of a domain open while its synchronized
reset is asserted. The SRAM gates are the exception. They open only for an
access, in reset as well, because the macros have no reset to apply and an
instance parked in reset would otherwise clock all nine SRAM pins. No SRAM
gate enable has a reset term. In reset every access condition is held low
by registers that the reset clears. ``curve_busy`` resets to 1 with
``curve_ce``, ``hist_ren`` and ``hist_wen`` at 0, which holds both histogram
pins and the curve, and the registers behind the other conditions reset to
values that hold them low.

An access in flight when the reset asserts still gets its edge, until the
synchronous reset reaches its registers a few cycles later. In the
``resets_core`` and ``resets_both`` runs, each with 1,792 cycles in core
reset, 124 and 121 SRAM edges fall in reset, every one with its access. The
parked run holds an enabled, idle block in core reset for 30,032 cycles, and
no SRAM pin is clocked. After a core reset ``tmo_curve`` writes the unity
curve and clears the bins (section 7.3) through the gates like any other
access. The minimum reset lengths of section 8.2 are unchanged.

In mode ``shift`` ``scan_en`` opens every SRAM gate through its test enable,
as it opens every other gate (section 8.3), so the macros see the shift
clock as in the 1.1 GHz block.

15.4 SRAM Clocks and Enable Timing
----------------------------------

Each SRAM clock pin leads the mean register arrival by one tree level, which
the 50 ps hold of the SRAM inputs needs (section 9.8). In the 1.1 GHz block a
large buffer beside the macro drives its clock pins, fed by a large repeater
from the tree. The project's gate wrapper (``tmo_clkgate``, an ICGx2) would
give about 167 ps of transition at SS into the 23 to 25 fF of an SRAM clock
pin, over the limit of 80 ps, and about 60 ps more delay than the buffer,
which is more than the level of lead (finding L2 in the Zugspitze-TMO Design
Review, section 5). The SRAM gate therefore stands ahead of the large buffer
and drives only the buffer's input over a few um. The clock path from the tree
to each SRAM pin is given below in its order, with the transition at SS at the
output of each stage at global route (run 033).

================  ==================  ===================================  ==================
Stage             Cell                Place                                Transition at SS
================  ==================  ===================================  ==================
Tap               net of the          chosen by arrival, within 60 um of   18 to 27 ps at the
                  register tree       the SRAM clock pin                   repeater's input
Repeater          ``BUFx12f``         2 um from the driver of the tap      13 to 23 ps
                                      net, toward the SRAM
Gate              ``ICGx4``           beside the buffer, on its far side   16 to 19 ps
                                      from the macro
Buffer            ``BUFx16f``         3 um outside the macro's pin edge    35.5 ps at most
SRAM clock pin    macro                                                    26 to 28 ps
================  ==================  ===================================  ==================

The histogram register file has one repeater, which feeds both of its gates,
and one buffer per pin, so the layout holds nine gates, nine buffers and
eight repeaters. Before the tree is built, the clock input of each SRAM gate
is taken off the root net, so that the tree does not balance it as a sink.
The gates are found as the drivers of the SRAM clock pins, and those pins by
their clock attribute on the macros. After the tree each gate is hung on the
tree through its repeater. The worst transition of the whole tree at SS is
71.0 ps at global route.

Each SRAM pin aims at the mean register arrival less one tree level, a level
being a leaf buffer and its wire as measured on the built tree (46.2 ps at
SS after the tree). The first form of the layout chose the tap by counting
levels, two above the nearest leaf driver. The levels of the tree differ by
up to about 80 ps, so six of the nine pins landed about 2.1 levels ahead
(100 to 107 ps at SS), and six repeaters hung on one net and saw 85 to 89 ps
of input transition, over the limit. The tap is now chosen by arrival. For
each SRAM, the layout takes the tree net within 60 um of the pin whose
arrival, plus the measured delay from the repeater's input to the pin, lands
nearest the aim, and repeats the choice up to four times with the new
delays. After the tree every pin lands within 7.7 ps of the aim. The taps
are four ``clknet_4_*`` nets and ``clknet_leaf_7``, 27 to 47 um from the
pins.

At global route the mean register arrival is 346.0 ps at SS and 191.9 ps at
FF, and one level takes 47.0 and 24.0 ps. The lead of each SRAM pin and the
worst slack into its macro's inputs are given below (run 033).

==================  ================  ========  =============  =============
SRAM clock pin      Lead at SS        Lead at   Hold at FF,    Setup at SS,
                    (levels)          FF        inputs         inputs
==================  ================  ========  =============  =============
``u_hdr_cache``     48.4 ps (1.03)    24.2 ps   +21.0 ps       +150.5 ps
``u_pq_lut0``       40.5 ps (0.86)    17.2 ps   +12.6 ps       +310.8 ps
``u_pq_lut1``       41.8 ps (0.89)    16.5 ps   +10.6 ps       +287.2 ps
``u_pq_lut2``       44.2 ps (0.94)    17.8 ps   +6.9 ps        +291.3 ps
``u_hist`` rclk     42.5 ps (0.90)    16.9 ps   +18.7 ps       +373.0 ps
``u_hist`` wclk     42.9 ps (0.91)    17.3 ps
``u_curve``         45.9 ps (0.98)    23.3 ps   +17.7 ps       +122.8 ps
``u_stage0``        60.7 ps (1.29)    33.3 ps   +24.1 ps       +337.9 ps
``u_stage1``        60.5 ps (1.29)    33.2 ps   +24.5 ps       +360.0 ps
==================  ================  ========  =============  =============

An SRAM input must stay stable for 50 ps after the edge at its clock pin,
and hold is checked with 8 ps of uncertainty. For an input launched by a
register at the mean arrival, with the SRAM pin 17 to 33 ps ahead at FF,
the register's clock-to-output and the path must therefore take 25 to 41 ps,
and the hold repair pads the paths that fall short. The repair
placed 798 hold buffers in the whole block, against 894 in release 1.2's
layout.

The gate enables are a path class of their own (``sram_enable``). An enable
is launched by a register near the mean arrival, 346.0 ps at SS, and
captured at the gate's clock input, which the pin's lead and the delay of
the gate and buffer (about 70 ps) put at 217 to 236 ps, 110 to 129 ps
(about 2.5 levels) ahead of the mean. With about 60 ps of enable setup for
the ICGx4 at SS, 27 ps of setup uncertainty and about 12 ps of OCV on the
capture clock, the enable is required at about 909 + 230 - 60 - 27 - 12 =
1,040 ps, and the report gives 1,026 to 1,038 ps. That leaves about 690 ps
after the launch for the clock-to-output, the enable logic (at most about
four gates, at the PQ tables) and the wire. At global route the enables
arrive at 671 to 851 ps, with slack of +183.7 to +365.7 ps, the worst from
``u_regs.table_update`` to the gate of ``u_pq_lut1``. Placed with ideal
clocks the class had +331.7 ps, and most of the difference is the lead of
the gate's clock over the mean.

The other path classes at global route meet with +15.0 ps at worst, and the
port registers lie within 14.5 ps of the mean arrival of ``clk_core`` and
6.6 ps of that of ``clk_reg`` at SS and FF.

15.5 Power per Pin
------------------

The power of each SRAM clock pin before layout is estimated from the
per-instance power of release 1.2's sign-off run (run 031), scaled by the
pin's clocked cycles in the power window of the workload run as the clock gate
checks count them (section 15.6). The window has 24,163 cycles, and every
pin of release 1.2 is clocked in each of them. The estimate is given below.

======================  ==========  ==========  ========  ========  ========
SRAM clock pin          Clocked     Clocked     Before    After     Saving
                        cycles,     cycles,     (mW)      (mW)      (mW)
                        release     ``tmo-lp``
                        1.2
======================  ==========  ==========  ========  ========  ========
``u_hdr_cache``         24,163      384         2.960     0.047     2.913
``u_pq_lut0..2``, each  24,163      12,288      2.959     1.505     1.454
``u_hist`` rclk, wclk   24,163      13,313,     5.919     3.167     2.752
                        each        12,545
``u_curve``             24,163      13,312      2.961     1.631     1.330
``u_stage0..1``, each   24,163      3,072       2.963     0.377     2.586
All nine pins                                   26.643    10.114    16.529
======================  ==========  ==========  ========  ========  ========

The sign-off figure ``power_mw`` holds the standard cells, the SRAMs' own
power in the kit's views (26.64 mW of clock pins and 1.03 mW of leakage in
release 1.2) and the 40 mW that the drop analysis adds at 5 mW per SRAM. It
was 77.95 mW for release 1.2's layout. Less the saving of 16.53 mW, the
estimate for ``tmo-lp`` is 61.4 mW, against the goal of at most 63.0 mW. The
1.6 mW left to the goal must hold the nine gates, whose clock inputs toggle
every cycle, and the change that a fresh layout makes in the standard cells,
which must stay within 2% of release 1.2's 10.528 mW at full load. The figures
rest on the kit's typical-only SRAM views, so they are estimates.

In the idle run, configured and enabled with no descriptor, no SRAM pin is
clocked once the initialisation after reset and the setup of the run are
done. Over the whole run the PQ tables are clocked 64 times each for their
table writes, the histogram's write clock 128 times for the clear and the
curve 256 times for the unity curve, and the other pins not at all.

In steady 4K streaming every pixel reads its PQ words, its bin and its curve
word, so those pins save nothing, and their saving in the table comes from
the builds of the short test frames. The header cache and the staging
buffers still save power. At one pixel a cycle the header cache is accessed
4 times in 128 cycles (two drained words and two lookups), which saves
2.87 mW, and each staging buffer 512 times in 2,048 cycles (256 writes and
256 reads), which saves 2.22 mW. Together that is about 7.3 mW of the
78 mW. The window of the table gives 8.1 mW for the same three pins, because
the stream stops in the builds.

15.6 Testbench
--------------

The clock gate checks of the testbench hold every SRAM pin to its accesses.
The bench's part of the change is one patch with the hunks below.

#. ``tmo_gate_checks.sv``, reset group: the comment states the exception of
   the SRAM gates and its reason.
#. ``tmo_gate_checks.sv``, a new SRAM section with the checks and counts
   described below.
#. ``tmo_tb.sv``: declares ``power_start_time`` and ``power_end_time``.
#. ``tmo_tb.sv``, workload, halfload and idle runs (four small hunks): set
   those variables beside the existing ``power_start_ns`` and
   ``power_end_ns`` prints.

The SRAM section judges each of the nine pins at every ``clk_core`` edge,
in reset too. An access must come with an edge, and an edge with an access.
It also fails an edge away from a ``clk_core`` edge, two rises in one cycle,
and an unknown clock or access level. Each pin has a look-ahead slot, 0 for
all nine, and the checks are waived while ``scan_en`` is high. In the idle
run any SRAM edge fails from the opening of the power window on, when the
block is configured and enabled. Each miss is an error that names the run,
the pin and the time and counts toward the bench's failure, and the counts
are printed at the end of every run. In the four-state simulator the access
inputs are unknown at the first three edges of the initial reset, and those
edges are neither judged nor counted.

No existing check, case or comparison is removed or loosened. The checks
were seen to fail on a copy whose header cache gate was enabled by ``ce`` or
busy and on one whose staging gates lost the read access (11 of 12 runs
each), and on release 1.2 ungated (all 12 runs, all nine pins in the
initial reset). With release 1.2's checks both bad copies pass every run
(run 032). All 12 runs pass on ``tmo-lp`` under ``make lp-gate-checks``.

A second patch adds the parked run (``test=parked``), which is used only for
the power in reset. It configures and enables the block and then holds it
in core reset. Once the reset has reached every register it prints the
window of the next 30,000 cycles as ``power_start_ns`` and
``power_end_ns``. The run is not in the bench's run list.

The figures that the checks print are given below, with ``<pin>`` one of
``header_cache``, ``pq_table_0`` to ``pq_table_2``, ``histogram_read``,
``histogram_write``, ``curve``, ``staging_0`` and ``staging_1``.

====================================  =============================  ===========================
FIGURE                                Runs                           Count
====================================  =============================  ===========================
``sram_<pin>_edges``,                 every run                      clocked cycles and
``sram_<pin>_accesses``                                              accesses of the pin
``sram_reset_cycles``,                every run                      core cycles in reset, and
``sram_reset_edges``                                                 SRAM edges in them
``sram_<pin>_window_edges``,          workload, halfload, idle       the same in the power
``sram_<pin>_window_accesses``                                       window
``sram_idle_edges``                   idle                           SRAM edges from the idle
                                                                     power window on
====================================  =============================  ===========================

15.7 Results
------------

The layout of run 034 met every limit and goal of ``tmo-lp`` with the
structure of section 15.4 and no repair after routing. Sign-off passed every
check but the record, which the record run writes. The figures of that run
are given below beside those of release 1.2's layout.

====================================  ==============  ==============
Figure                                Release 1.2     ``tmo-lp``
====================================  ==============  ==============
Setup slack at SS                     +23.9 ps        +23.8 ps
Hold slack at FF                      +2.6 ps         +3.4 ps
Port registers from the mean arrival  17.5 ps         10.4 ps
Clock-path transition at SS           67.3 ps         61.4 ps
Drop, VDD                             2.63%           2.15%
Drop, VSS                             2.33%           1.90%
``power_mw``, sign-off                77.95 mW        61.32 mW
Standard cells, full load, TT         10.528 mW       10.403 mW
SRAM macros, full load, TT            27.68 mW        11.15 mW
SRAM gates and clock buffers          0.254 mW        0.169 mW
Idle and half load of full, TT        12.6%, 46.9%    11.1%, 46.0%
====================================  ==============  ==============

In that run the SRAM macros' power at full load was within 0.01 mW of the
estimate of section 15.5 once their leakage (1.03 mW) is added, and every
pin's edges in the gate-level activity equalled the counts of the clock gate
checks. The standard cells drew 1.2% less than release 1.2's, within the 2%
that a fresh layout of the same function allows. The block's power at each
load and in core reset is given in the integration notes, section 14.
