.. ============================================================================
.. spec.rst
.. Orizaba-VMF block specification
.. ============================================================================

==================================
Orizaba-VMF Block Specification
==================================

1. Design
=========

Orizaba-VMF is the video memory front end and compositor of an 8K television
SoC. It fetches six display planes from memory over one AXI4 read manager
port, scales and blends them four pixels per core cycle, and hands the result
to the display engine through an asynchronous FIFO. It is one flat block in
ASAP7, named ``orizaba_vmf``, running at 1.175 GHz with 18 SRAM macros.

The six planes are main video luma and chroma, picture-in-picture (PIP) luma
and chroma, and two overlays. Each plane has its own read port, and each port
raises burst requests as its burst buffer drains. A QoS arbiter ranks the
requests and issues one per cycle. Read data lands in the port's burst buffer,
a 64 x 256 single-port macro. Unpackers turn the 10-bit samples into pixels.
Main video passes a bilinear zoom with three rotating line buffers, PIP passes
a bilinear scaler, and a blender alpha-mixes PIP and the two overlays over
main video. The pixel FIFO hands four-pixel groups to the timing generator in
the pixel clock domain, which drives the pixel bus. Configuration arrives over
a 16-bit daisy-chained register ring.

The compositor width is the parameter ``LANES`` (2 to 4). It produces
``LANES`` pixels per core cycle, 4.7 Gpixel/s at four lanes, against the
2.0 Gpixel/s active rate of 8K60. The value used is recorded in the README
with the synthesis run that chose it.

1.1 Units
---------

The units are listed below in data-flow order. Each is one module in one file.

============================  =========  ===============================================
Unit                          Clock      Function
============================  =========  ===============================================
``read_port`` x6              clk_core   Burst addresses per line, buffer reservation,
                                         request, flush at frame start, clock gate
``qos_arbiter``               clk_core   Credits, ranking, one grant per cycle
``axi_read_manager``          clk_core   AR queue and registers, R registers, skid,
                                         registered RREADY, buffer write stage
``burst_buffer`` x6           clk_core   One 64 x 256 macro, read priority over write
``unpacker`` x6               clk_core   Beats into six-pixel chunks, line padding
``main_zoom``                 clk_core   Line buffers (nine 256 x 128), bank mux, tap
                                         selection, bilinear zoom in ``LANES`` lanes
``pip_scaler``                clk_core   Line buffers (three 256 x 128), tap selection,
                                         bilinear scaler in ``LANES`` lanes
``overlay_plane`` x2          clk_core   Window, pixel alignment, plane alpha
``blender``                   clk_core   Three alpha mixes over main video
``frame_control``             clk_core   Frame start, core shadow, group sequencing,
                                         output queue, performance counters
``pixel_fifo``                both       Asynchronous FIFO of four-pixel groups
``timing_generator``          clk_pix    Raster, pixel shadow, underflow, pixel outputs
``ring_node``                 clk_ring   Ring protocol, register file, committed set,
                                         status, counter copies
============================  =========  ===============================================

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``sram_64x256``, ``sram_256x128``, ``clock_gate``, ``sync_cell`` and
``reset_sync``. Only the wrappers name kit cells or macros. The package
``orizaba_pkg`` holds the configuration record and the register addresses.

1.2 Releases
------------

The releases of the block are listed in the following table.

=======  ======================================================================
Release  Change
=======  ======================================================================
1.0      First release, signed off. ``CTRL`` bit 6 is unused and reads 0.
1.1      Engineering change order 1, display mute. ``CTRL.MUTE`` (bit 6) shows
         border colour on every active cycle while the raster keeps running
         (section 7.4). It is a functional ECO on the signed-off layout of
         release 1.0, with no change to ports, pins or timing models.
1.2      The 1.3 GHz speed grade of release 1.1 (section 13).
1.3      The grade's tape-out base, with spare cells (section 14).
1.4      Engineering change order 2, ``ARQOS`` by plane and ``REVISION``, a
         metal-only change of release 1.3 (section 15).
1.5      Release 1.4's function with the held words of section 11.5 kept
         through their sender's own reset, the counter copies kept across a
         core reset (section 8.2), and a 32-entry output queue at two lanes
         (section 11.3), laid out again as the grade's tape-out base.
=======  ======================================================================

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The three functional clocks are asynchronous to each other.

=============  ===========  ==================  ==========================================
Clock          Period       Setup uncertainty   Domain
=============  ===========  ==================  ==========================================
clk_core       0.851 ns     25.5 ps             read path, compositor, FIFO write side
clk_pix        1.6835 ns    50.5 ps             FIFO read side, raster, pixel bus
clk_ring       5.0 ns       150 ps              register ring, register file
=============  ===========  ==================  ==========================================

Hold uncertainty is 8 ps on every clock. clk_pix is the 8K60 pixel rate of
2,376 MHz over four pixels per cycle.

2.2 Modes
---------

The modes are ``func`` and ``scan``. In ``scan`` the tester drives all three
clock ports from one 100 MHz source and holds ``scan_en`` at 1. Every clock
gate then passes its clock through its test enable, and every flop shifts
through its scan input. The scan SDC defines one 10 ns clock on each clock port
(``scan_clk_core``, ``scan_clk_pix``, ``scan_clk_ring``). Sixteen chains are
stitched after placement, each within one clock domain: chains 0 to 13 in
clk_core, chain 14 in clk_pix and chain 15 in clk_ring. In ``func``,
``scan_en`` must be 0.

2.3 Resets
----------

Each domain has its own active-low reset pin (``rst_core_n``, ``rst_pix_n``,
``rst_ring_n``). Each pin enters a two-flop ``reset_sync`` in its own domain,
and every flop is reset synchronously from its output. The internal reset
asserts two or three cycles after the pin falls and releases two or three
cycles after it rises.

Every crossing carries its sender's reset state through a ``sync_cell``. A
receiver ignores a sender's toggles, levels and pointers while it sees the
sender in reset and for three of its own cycles after. A receiver coming out
of its own reset adopts the synchronized value of every incoming toggle and
level as its starting value and raises no event from it.

While a domain is in reset, no port behind it accepts or offers a transfer:
``m_axi_arvalid`` and ``m_axi_rready`` are low during a core reset,
``pix_de``, ``pix_hs``, ``pix_vs`` and ``pix_data`` are 0 during a pixel
reset, and ``ring_out_valid`` is low during a ring reset. Ring words that
arrive while the ring logic is in reset are dropped.

The table below gives what a reset of one domain alone does.

=============  ===================================================================
Reset          Effect
=============  ===================================================================
rst_core_n     Read ports, arbiter, AR queue, R registers and skid, unpackers,
               compositor, core shadow and output queue return to their reset
               state. ``STATUS.READ_ERROR`` is cleared. The fabric is reset with
               ``rst_core_n``, so no read is outstanding afterwards. The FIFO
               write pointer returns to 0 and the read side sees the core in
               reset and returns its read pointer to 0. The raster keeps running
               and shows border colour for every active line until the
               compositor restarts, with ``STATUS.UNDERFLOW`` set. After the
               reset the core waits for the next frame start, loads its shadow
               from the pixel shadow there, and restarts at line 0. The
               performance counters start again at that frame start. A core
               reset returns the frame count to 0, so ``FRAME_COUNT`` reads 1
               after the first frame start that follows it. If that frame start
               comes while clk_ring still ignores the core, up to about 14
               clk_core cycles after the reset ends, it first reads 2, after the
               next one. The counter words held for clk_ring and their toggle are
               kept, so until then the counter copies read the last frame that
               the core latched (section 8.2).
rst_pix_n      Raster counters, FIFO read side and pixel outputs return to their
               reset state, and the pixel shadow and frame toggle three clk_pix
               cycles after the reset asserts (section 11.5).
               ``STATUS.UNDERFLOW`` is cleared. The write side sees the pixel
               domain in reset, returns its pointer to 0 and drops the frame in
               progress.
               Eight clk_pix cycles after the reset ends the raster starts at a
               frame start (line 0 of the vertical front porch), the pixel shadow
               loads the committed set there, and the frame start goes to the
               core, which flushes its read ports (section 3.6) and starts the
               new frame.
rst_ring_n     The register file returns to its defaults and the counter copies
               to their reset values. The committed set returns to the defaults
               and the status clear toggles to 0 one clk_ring cycle later
               (section 11.5). clk_core clears the counter words
               that it holds for clk_ring while it sees the ring in reset. The
               shadows in clk_pix and clk_core are left as they are until the
               next commit, or until their own domain is reset. The picture on
               the pixel bus is not disturbed.
=============  ===================================================================

2.4 Minimum reset lengths
-------------------------

A reset pin must stay low long enough for its own domain to clear and for every
other domain to see it through a two-flop synchronizer. The slowest observer
is clk_ring, which needs four of its cycles, so every reset is at least 20 ns.

=============  =========  ==============================================
Reset          Minimum    In cycles of each clock
=============  =========  ==============================================
rst_core_n     20.4 ns    24 clk_core, 13 clk_pix, 5 clk_ring
rst_pix_n      20.2 ns    12 clk_pix, 24 clk_core, 5 clk_ring
rst_ring_n     20.0 ns    4 clk_ring, 24 clk_core, 12 clk_pix
=============  =========  ==============================================

The resets may overlap in any way. After ``rst_ring_n`` rises, the first ring
word is accepted in the third clk_ring cycle, whatever the other resets do.
Words in the first two cycles are dropped.

Where a reset pin changes between clock edges and no synchronizer goes
metastable, as in simulation, the timing after ``rst_pix_n`` rises is exact.
Let e0 be the first rising clk_pix edge that samples the pin high. The first
raster cycle (h = 0, v = 0, the frame start) begins at the ninth edge after
e0, and the registered pixel outputs show it from the tenth. In silicon each
synchronizer may add one cycle.

3. Memory Read Path
===================

3.1 Ports and planes
--------------------

The port number is also the AXI ``ARID``.

======  ================  ==================  ==================  ================
Port    Plane             Samples per beat    Pixels per beat     Lines
======  ================  ==================  ==================  ================
0       main luma         24 Y                24                  MAIN_SRC_H
1       main chroma       24 Cb/Cr            24                  MAIN_SRC_H
2       PIP luma          24 Y                24                  PIP_SRC_H
3       PIP chroma        24 Cb/Cr            24                  PIP_SRC_H
4       overlay 0         24 (Cb, Y, Cr, Y)   12                  OV0_WIN_H
5       overlay 1         24 (Cb, Y, Cr, Y)   12                  OV1_WIN_H
======  ================  ==================  ==================  ================

A port is active in a frame when its plane is enabled in the core shadow
(``CTRL``). An active port fetches every line of its plane, in order, once per
frame, starting at the frame start.

3.2 Bursts and addresses
------------------------

Every burst is 16 beats of 32 bytes (512 bytes): ``ARLEN`` = 15,
``ARSIZE`` = 5, ``ARBURST`` = INCR, ``ARCACHE`` = 0011, ``ARPROT`` = 010.
``ARQOS`` is 0000 when the granted port was not urgent. From release 1.4 an
urgent request of port 0 or 1 (main luma, main chroma) carries 1100 and one
of ports 2 to 5 carries 1000, so that the fabric serves main video first
when several planes are urgent (section 15.1). Releases 1.0 to 1.3 give
1000 for every urgent request.

Plane bases and strides are held in units of 512 bytes, so every burst starts
on a 512-byte boundary and never crosses a 4 KB boundary. For a plane of width
W pixels and P pixels per beat:

* beats per line B = ceil(W / P)
* bursts per line N = ceil(B / 16)
* burst n of line L starts at (BASE + L x STRIDE + n) x 512 bytes

``ARADDR[8:0]`` is always 0. The beats of the last burst of a line past beat
B are fetched and dropped. Software must set STRIDE to at least N.

3.3 Buffer reservation
----------------------

Each burst buffer holds 64 beats and is used as a circular queue with a write
and a read pointer. A port counts the beats stored and not yet read, the
beats reserved and not yet written, and its bursts outstanding. It requests
a burst when all of these hold:

* it is active and has a burst of the current frame left to request,
* it is not flushing,
* 64 - stored - reserved >= 16,
* fewer than four bursts are outstanding.

A grant adds 16 to reserved and 1 to outstanding. Each beat written moves one
place from reserved to stored, and the write stage decrements outstanding on
the beat with ``RLAST``. Every R beat therefore has a place before its burst
is requested.

These limits set the read latency that the block carries at 8K60. A
full-width overlay is the port that tolerates the least latency. It shows one
beat of 12 pixels every three clk_pix cycles (5.93 clk_core cycles), 640 beats
in the 1,920 active cycles of a line. A main video port takes at most 160
beats a line (3,840 pixels at a vertical step of 1) and a PIP port 96 on
average (1,536 pixels at a step of 1.5), into line buffers that run a line
ahead (section 11.4). The worst setting with every plane enabled therefore has
both overlays at full width, and main video and PIP at these widths and steps.
The two overlays then request together, so one overlay's burst always follows
the other's 16 beats on the R channel, and at the start of a line main video
and PIP refill as well. The latency of a burst is counted from the cycle of
its AR handshake to the cycle of its first beat, any wait behind other bursts
included, with the fabric returning one beat per cycle.

The longest latency at which this setting is shown without underflow depends
on ``LANES``, because the compositor takes ``LANES`` pixels of the overlay per
cycle:

=====  ===============  =====================
LANES  Longest latency  Source
=====  ===============  =====================
2      303 cycles       derivation and run
3      321 cycles       derivation and run
4      332 cycles       run only
=====  ===============  =====================

The runs (``latency_lanes``) return whole bursts in request order, each at the
latest cycle that keeps it and every later burst within L cycles of its AR
handshake, allowing 22 cycles a burst for the 16 beats and the cycles in
which ``RREADY`` is low. The bursts that a frame start requests at once, and
those queued behind them, come without delay in the vertical blanking. At the
latency of the table every frame is whole, and one cycle more breaks lines.

A port holds at most its 64 beats in flight or stored, so four bursts of the
later overlay must come back in the time that the port takes for 64 of its
beats, less the cycles that the port spends on them itself.

At three and four lanes the compositor outruns the display, which sets the
pace. At three lanes the budget is given in the following table.

=======================================================  =======
Term                                                     Cycles
=======================================================  =======
Display time of 64 overlay beats (192 clk_pix cycles)    379.8
Unpacker read to AR handshake, after the other overlay   -4
First beat from the R pins to the unpacker               -2
Unpacker reads of the 16 beats of a burst                -54
Latency that four bursts sustain                         319.8
=======================================================  =======

The unpacker reads a burst's beats as the compositor takes three pixels of
the overlay per cycle. A line starts with the compositor 74 cycles ahead of
the display, because the pixel FIFO, the output queue and the overlay plane
fill during the horizontal blanking, and a beat that the compositor waits for
reaches the pixel bus 22 cycles after it is read. These two figures, and the
54 cycles of the table, were measured in simulation at three lanes (run
``latency_budget``). The first refill of a line
is requested with 49 beats (290.8 cycles) still to show. A latency L
therefore leaves 74 + 290.8 - 6 - L cycles of lead after it, the 6 being the
request and return cycles of the table, and each of the eight later refills
of the line takes L - 319.8 more. The lead stays above 22 cycles up to
L = 321 cycles. A single late burst at the start of a line may take up to
337 cycles at three lanes.

At two lanes the compositor takes two pixels a cycle, 2.350 Gpixel/s against
the display's 2.376, and sets the pace itself: the unpacker reads one overlay
beat every 6 cycles through the whole line. The port requests a burst 4
cycles after the read of a burst's last beat frees 16 places, and the
burst's first beat is read 49 reads later. The overlay plane holds pixels
ahead of the compositor, so that the unpacker may read that beat up to 12
cycles late before the compositor waits. The budget is given in the
following table, its terms measured at two lanes (run ``latency_lanes``).

=======================================================  =======
Term                                                     Cycles
=======================================================  =======
Compositor time of 64 overlay beats (6 cycles each)      384
Unpacker reads of the 16 beats of a burst                -90
Unpacker read to AR handshake                            -4
First beat from the R pins to the unpacker               -2
Late read that the overlay plane covers                  12
Latency that four bursts sustain                         300
=======================================================  =======

With a latency L above 300 cycles, the compositor waits for the later
overlay once in every 64 of its beats (192 groups), at the nine refills of a
line that come after the beats fetched in the horizontal blanking, and a line
loses up to 9 x (L - 300) cycles. Being slower than the display, the
compositor never makes these cycles up within the line. Its lead at the start of a line,
about 37 entries (section 11.3), less the 21 entries that it falls behind
over the line, lets a line lose 31 clk_core cycles, wherever they fall: a
stall of 31 cycles forced at group 200, 1,000, 1,900 or 1,919 leaves the
line whole, and one of 32 breaks it (run ``latency_lanes``). A latency L
therefore leaves every line whole while 9 x (L - 300) <= 31, up to
L = 303 cycles. At 304 cycles a line loses 32 to 36 cycles and breaks near
group 1,824; at 321 cycles lines break near group 624.

3.4 Arbitration
---------------

The arbiter keeps a 16-bit credit per port in units of 1/256 beat. Every cycle
each port's credit grows by ``QOS_RATE_p`` and is capped at ``QOS_CAP`` x 256.
A grant takes 16 x 256 from the granted port's credit, stopping at 0.

A requesting port is urgent when its stored plus reserved beats are fewer than
``QOS_URGENT``. Among the requesting ports, urgent ports rank first, then the
port with the highest credit. Equal ports are taken in round-robin order,
starting after the last port granted. One request is granted per cycle, and
only when the AR queue has a free entry. The grant and the credit update
happen in the same cycle.

Ranking uses the credits held at the start of the cycle. The refill and the
cap apply first, and a grant then takes its 16 x 256 from the capped value. Credits are 0 after reset, and the round-robin order
then starts as if port 5 had the last grant. A port's request reflects its
plane enable and urgency level of the previous cycle, so a request made
before a frame start can be granted in the cycle after it, and that burst is
flushed. A plane of width 0 or with 0 lines requests nothing.

From a port's request, an idle arbiter drives ``m_axi_arvalid`` within four
cycles: the request register, the grant, the AR queue entry and the AR output
register. ``ARID``, ``ARADDR`` and ``ARQOS`` are 0 after reset and change
only with a new request.

3.5 R path
----------

``m_axi_rready`` comes from a register. A beat taken at the pins (``RVALID``
and ``RREADY``) is held in the R input register in the next cycle. In each
cycle the write stage takes at most one beat, the head of a two-entry skid if
the skid holds one, and otherwise the beat in the R input register. It writes
the beat into the burst buffer of its ``RID`` at that port's write pointer,
unless the port's unpacker reads the same buffer in that cycle. The buffers
are single-port, so the read wins and the beat waits in the skid. The skid
head always goes before the beat in the R input register.

``RREADY`` for the next cycle is high when the skid will hold no beat after
this cycle, or will hold one beat while ``RREADY`` is low now (the skid's
next count plus the present ``RREADY`` is at most 1). It depends on registers
only. The plan's simpler rule, lowering ``RREADY`` only while the skid is
full, lets the skid overflow. Both rules were checked in the pipeline model
of section 12.

A beat with ``RRESP`` other than OKAY is used as returned and sets
``STATUS.READ_ERROR``. A beat with ``RID`` 6 or 7 is dropped and sets
``STATUS.READ_ERROR``.

3.6 Frame restart
-----------------

At every frame start each active or busy port flushes. It stops requesting.
Beats for it that reach the write stage are dropped and still count ``RLAST``.
When its outstanding count reaches 0, it empties its buffer and its unpacker,
and only then requests the first burst of the new frame. Beats of an abandoned
frame therefore never enter the new one, although the new bursts carry the
same ``ARID``. In normal operation every port is idle at the frame start, and
the flush takes one cycle. Source lines that a frame never uses (below the
last line its steps reach) are fetched as far as the buffers allow, and are
dropped by the flush at the next frame start.

3.7 Unpacking
-------------

Memory packs three 10-bit samples into the low 30 bits of each 32-bit word,
24 samples per beat. Sample s of a beat (0 to 23) is
``RDATA[32 x floor(s/3) + 10 x (s mod 3) + 9 : 32 x floor(s/3) + 10 x (s mod 3)]``.
Bits 30 and 31 of each word are ignored.

* Luma port: sample s is the luma of pixel s of the beat.
* Chroma port: sample s is the chroma of pixel s, Cb for even s and Cr for odd s.
* Overlay port: samples (4p, 4p+1, 4p+2, 4p+3) are (Cb, Y, Cr, Y) of pixels
  2p and 2p+1. Pixel 2p carries Y = sample 4p+1 and Cb = sample 4p, and pixel
  2p+1 carries Y = sample 4p+3 and Cr = sample 4p+2.

Pixel x of a line lies in beat floor(x / P) of that line. The unpacker hands
pixels on in chunks of six.

4. Pixel Format
===============

A pixel is 20 bits: luma Y in bits [9:0] and chroma C in bits [19:10]. The
chroma of a pixel at an even screen column is Cb and at an odd column Cr, so
Cb and Cr of a 4:2:2 pair sit on the pair's two pixels. Window positions and
widths are even to keep this order. A four-pixel group carries pixel p at
bits [20p+19:20p], with p = 0 the leftmost.

Line buffers store six pixels per 128-bit word, pixel q at bits [20q+19:20q].
Bits [127:120] are 0.

5. Compositor Arithmetic
========================

All arithmetic below is exact. Positions are unsigned fixed-point numbers with
12 fraction bits, and ``>>`` on a signed value rounds toward minus infinity.

5.1 Screen
----------

The active area is 4 x ``H_ACTIVE`` pixels wide and ``V_ACTIVE`` lines high.
Screen column n and active line k count from 0 at the top left. The
compositor produces every pixel of every active line, in raster order.

5.2 Interpolation
-----------------

    lerp(a, b, w) = a + (((b - a) x w + 32) >> 6)

with 10-bit samples a and b and a 6-bit weight w (0 to 63). The result lies
between a and b.

5.3 Bilinear sampling of a plane
--------------------------------

A plane of W x H source pixels (W even) is sampled at output column x and
output line y, both counted from the plane's own origin, with steps SX and SY:

* u = x x SX, v = y x SY
* i = u >> 12, f = bits [11:6] of u
* j = v >> 12, g = bits [11:6] of v
* i0 = min(i, W - 1), i1 = min(i + 1, W - 1)
* j0 = min(j, H - 1), j1 = min(j + 1, H - 1)

Luma, with Y(c, r) the luma of source pixel c of source line r:

* h0 = lerp(Y(i0, j0), Y(i1, j0), f), h1 = lerp(Y(i0, j1), Y(i1, j1), f)
* out_Y = lerp(h0, h1, g)

Chroma is sampled on the chroma grid, where chroma sample m sits at luma
column 2m. Let t = x mod 2 (0 takes Cb, 1 takes Cr) and C(c, r) the chroma of
source pixel c:

* uc = u >> 1, ic = uc >> 12, fc = bits [11:6] of uc
* m0 = min(ic, W/2 - 1), m1 = min(ic + 1, W/2 - 1)
* h0 = lerp(C(2 m0 + t, j0), C(2 m1 + t, j0), fc), and h1 likewise on j1
* out_C = lerp(h0, h1, g)

5.4 Main video
--------------

Main video covers the whole active area, with x = n, y = k, W =
``MAIN_SRC_W``, H = ``MAIN_SRC_H``, SX = min(``MAIN_STEP_X``, 0x1000) and
SY = min(``MAIN_STEP_Y``, 0x1000). The zoom only enlarges, because two line
buffer words per line per cycle feed the lanes. W is at most 3,840. When
``CTRL.MAIN_EN`` is 0, the background is border colour (section 5.7).

5.5 Picture-in-picture
----------------------

PIP covers columns ``PIP_WIN_X`` to ``PIP_WIN_X`` + ``PIP_WIN_W`` - 1 and
lines ``PIP_WIN_Y`` to ``PIP_WIN_Y`` + ``PIP_WIN_H`` - 1, with x = n -
``PIP_WIN_X``, y = k - ``PIP_WIN_Y``, W = ``PIP_SRC_W``, H = ``PIP_SRC_H``,
SX = min(``PIP_STEP_X``, 0x1800) and SY = min(``PIP_STEP_Y``, 0x1800). W is at
most 1,536. The scaler covers steps up to 3/2, because it reads one buffer word per
line per cycle, and that word with the two before it is its window.

5.6 Overlays
------------

Overlay o covers columns ``OVo_WIN_X`` to ``OVo_WIN_X`` + ``OVo_WIN_W`` - 1 and
lines ``OVo_WIN_Y`` to ``OVo_WIN_Y`` + ``OVo_WIN_H`` - 1 at one source pixel
per screen pixel. The pixel at screen column n of line k is pixel
n - ``OVo_WIN_X`` of overlay line k - ``OVo_WIN_Y``.

5.7 Blending
------------

With an 8-bit plane alpha a, the effective alpha is alpha = a + (a >> 7), from
0 to 256, and

    mix(bg, fg, a) = bg + (((fg - bg) x alpha + 128) >> 8)

applied to Y and to C. The pixel at screen column n of line k is

* p0 = the main video pixel, or border colour when ``CTRL.MAIN_EN`` is 0
* p1 = mix(p0, PIP pixel, ``PIP_ALPHA``) inside the PIP window, else p0
* p2 = mix(p1, overlay 0 pixel, ``OV0_ALPHA``) inside overlay 0's window, else p1
* p3 = mix(p2, overlay 1 pixel, ``OV1_ALPHA``) inside overlay 1's window, else p2

A plane whose enable bit is 0 has no window. Border colour at column n is
Y = ``BORDER_Y`` and C = ``BORDER_CB`` for even n, ``BORDER_CR`` for odd n.

5.8 Limits on the configuration
-------------------------------

Bit 0 of every window column (``_WIN_X``), window width and source width
register is fixed at 0, so a write of 101 reads back and acts as 100. Window
lines (``_WIN_Y``, ``_WIN_H``) take any value. An enabled main or PIP plane
needs a source width of at least 2 and at least one source line. Otherwise the
pixels of the frame are unspecified, and the raster, the read path and later
frames are not affected. Source widths above
the line buffer size act as the size (3,840 for main, 1,536 for PIP). Windows
must lie inside the active area. A window that does not gives unspecified
pixels inside the active area, and never stops the raster or the read path.

6. Frame Sequencing and Configuration
=====================================

6.1 Frame start
---------------

The frame start is the first cycle of the raster's vertical front porch
(section 7.2). The timing generator sends it to clk_core by a toggle, with a
frame parity bit that alternates from frame to frame. The core sees the
toggle change in cycle E. It loads its shadow and parity, latches the
counters and drops every group in flight in cycle E+1, pulses ``frame_start``
to the read ports and planes in cycle E+2, and issues the first group of the
new frame in cycle E+3 at the earliest. In all, on receiving it the core:

* loads its shadow from the pixel shadow, which is stable for the whole frame,
* flushes the read ports (section 3.6) and the compositor,
* latches the performance counters of the frame just ended,
* starts the new frame at line 0, group 0.

A frame start that arrives while the compositor is still on the previous frame
abandons the rest of that frame.

The loaded ``CTRL.MUTE`` (section 7.4) is held in the timing generator apart
from the pixel shadow that the core copies, so the core never sees it. A muted
frame is fetched and composited like any other, and its performance counters
are the same.

6.2 Commit
----------

Software writes the register file in clk_ring, then writes 1 to ``COMMIT``.
The commit copies the whole register file into the committed set in one
clk_ring cycle and flips the commit generation bit, which reaches clk_pix as a
level through a ``sync_cell``. The committed set is held unchanged until the
pixel domain has loaded it.

At its next frame start, the timing generator sees the changed generation,
loads the pixel shadow from the committed set, and returns the generation it
loaded to clk_ring as a level. The core loads its own shadow from the pixel
shadow at the same frame start, so both domains change on the same frame, and
a frame in flight is never reformatted. ``CTRL.MUTE`` is copied by the commit
and loaded at that frame start with the rest of the committed set, so it takes
effect in the same frame as every other field of its commit.

``COMMIT.PENDING`` reads 1 from the commit until clk_ring sees the loaded
generation, and also while the pixel domain is in reset. It reads 0 within
three clk_ring cycles of the frame start that loads the commit. A write of 1 to
``COMMIT`` while it is pending is refused: the register file is not copied,
the response word of the ring packet has bit 0 set, and
``STATUS.COMMIT_REFUSED`` is set. Software may keep writing the register file
after a commit, since the committed set does not change until the next
accepted commit.

A commit is accepted at the clk_ring edge after the one that samples the data
word of its packet. Where no synchronizer goes metastable, as in simulation, it
takes effect at a frame start whose cycle begins on the third clk_pix edge
after that clk_ring edge or on a later one, and otherwise at the next frame
start. The minimum lead of a commit ahead of a frame start is therefore three
clk_pix edges, which is more than two clk_pix cycles. In silicon the
synchronizer may add one edge, so a commit with a lead of three or four edges
may take effect at either frame. Both domains always change on the same
frame.

A ring reset cancels every commit that the pixel domain has not loaded when it
sees the ring in reset, on the second clk_pix edge after the ring's internal
reset asserts (section 2.3). The ring then returns the committed set to its
defaults and the generation to the one last loaded. When the reset pin falls
after the clk_ring edge that samples the data word of a commit, the internal
reset asserts one clk_ring cycle after the commit is accepted at the earliest,
and clk_pix sees it on the third clk_pix edge after the acceptance at the
earliest. A frame start that begins on that edge still loads the commit, so a
commit made at the minimum lead takes effect whatever ring reset follows it. A
commit made after a ring reset needs no longer lead. Its data word is sampled
on the fourth clk_ring edge after the pin rises at the earliest, when the
pixel domain no longer ignores the ring.

Because a ring reset cancels a commit that is not loaded, a ``MUTE`` of 1
committed but not loaded never takes effect. A ``MUTE`` already loaded stays in
effect through the ring reset, which leaves the pixel shadow as it is, until a
later commit loads ``MUTE`` = 0.

After a pixel reset, the first frame start loads the committed set whatever
the generation. It comes eight clk_pix cycles after the reset ends, so that
the core, which ignores the pixel domain for three of its own cycles after
seeing it leave reset, never misses it. During a pixel reset the loaded
generation returned to clk_ring differs from the commit generation, so
``COMMIT.PENDING`` stays 1 until that first load. If clk_pix still sees the
ring in reset when its own reset ends, the committed set and the pixel shadow
are both the defaults, and ``PENDING`` reads 0 once the pixel domain is out of
reset. After a core reset, the first frame start loads the pixel
shadow as at every frame start.

6.3 Status
----------

Status bits are sticky in their source domain and reach clk_ring as levels
through a ``sync_cell``. ``UNDERFLOW`` lives in clk_pix, ``READ_ERROR`` in
clk_core and ``COMMIT_REFUSED`` in clk_ring. Writing 1 to a bit of ``STATUS``
flips that bit's clear toggle, which returns to the source domain, and the
source clears the bit. An event in the same source cycle as the clear sets the
bit again. A status bit reads 1 within five clk_ring cycles of its event,
and reads 0 within eight clk_ring cycles of the write that clears it, after
the toggle has gone to the source and the level has come back.

7. Pixel FIFO and Timing Generator
==================================

7.1 Pixel FIFO
--------------

The pixel FIFO holds 16 entries. An entry is one four-pixel group of 80 bits,
a line mark, a 13-bit active line number and the frame parity. The line mark
is set on the first group of each active line, and the line number and parity
are valid with it. Pointers cross as Gray codes through ``sync_cell`` stages.
Either side's reset returns both pointers to 0 through the reset handshake of
section 2.3.

7.2 Raster
----------

Horizontal values are in groups of four pixels, vertical values in lines.
A line begins with its blanking, and a frame begins with its vertical
blanking.

==========  =========================================  ===================
Position    Range                                      Meaning
==========  =========================================  ===================
h           0 to HF - 1                                front porch
h           HF to HF + HS - 1                          horizontal sync
h           HF + HS to HF + HS + HB - 1                back porch
h           HF + HS + HB to HT - 1                     active
v           0 to VF - 1                                front porch lines
v           VF to VF + VS - 1                          vertical sync lines
v           VF + VS to VF + VS + VB - 1                back porch lines
v           VF + VS + VB to VT - 1                     active lines
==========  =========================================  ===================

HF, HS, HB, HA are ``H_FRONT``, ``H_SYNC``, ``H_BACK``, ``H_ACTIVE`` and
HT = HF + HS + HB + HA, and VF, VS, VB, VA likewise with VT. Active line
k = v - (VF + VS + VB). ``pix_de`` is 1 in active positions of active lines,
``pix_hs`` is asserted for h in the sync range, and ``pix_vs`` is asserted on
every cycle of the vertical sync lines. ``CTRL.HS_POL`` and ``CTRL.VS_POL``
give the asserted level (1 is active high). ``pix_data`` carries the group
during ``pix_de`` (border colour while muted, section 7.4) and 0 otherwise.
The frame start is the cycle h = 0, v = 0.

The raster needs HS, VS, HA and VA of at least 1, HF + HS + HB of at least 8
and VF + VS + VB of at least 1. The defaults are the 8K60 timing: HA = 1920,
HF = 88, HS = 44, HB = 198 (HT = 2250), VA = 4320, VF = 16, VS = 20,
VB = 44 (VT = 4400).

7.3 Line alignment and underflow
--------------------------------

The timing generator reads one group from the FIFO on each active cycle of a
displayed line. Outside active cycles, and in the active cycles of a line
shown as border colour, it discards every head group that does not belong to
a line still to come in the current frame, one per cycle, and stops at the
line mark of the next active line of the current frame parity. A group
belongs to the line of the last line mark before it.

A line is displayed from the FIFO when the mark of that line is at the head at
its first active cycle. If the mark is not there, or the FIFO is empty at any
active cycle of the line, the rest of that line is border colour and
``STATUS.UNDERFLOW`` is set. The groups of the broken line are discarded, and
the next line is displayed normally if its mark is at the head in time. One
underflow therefore never shifts later pixels.

7.4 Display mute
----------------

Release 1.1 adds a display mute, so that the display engine's transmitter can
show a flat picture during a mode change or a content-protection handover
while the raster keeps running. From the frame start that loads a committed
``CTRL.MUTE`` of 1 until the frame start that loads a committed ``MUTE`` of 0,
every active cycle carries the border colour group on ``pix_data``. This is the
same 80-bit group as a border cycle, from the border registers loaded for that
frame. ``pix_data`` is 0 outside active cycles, and ``pix_de``, ``pix_hs`` and
``pix_vs`` are the same as without mute.

The mute acts on the pixel output register alone. While muted, the FIFO is
read, aligned and drained as in section 7.3, and an underflow sets
``STATUS.UNDERFLOW`` as without mute, although the picture does not show it.
The first unmuted frame therefore shows the pixels it would have shown had the
mute never been set.

A pixel reset clears the loaded ``MUTE``, and the first frame start after the
reset loads the committed ``MUTE`` with the rest of the committed set (section
6.2). A ``MUTE`` of 1 that is still committed therefore mutes that first frame
again. A core reset leaves the loaded ``MUTE`` unchanged. The ring reset rule
is given in section 6.2.

8. Register Ring and Register Map
=================================

8.1 Ring packets
----------------

A packet is two 16-bit words on consecutive clk_ring cycles with
``ring_in_valid`` high: a header, then a data word. The first valid word after
a cycle with ``ring_in_valid`` low, or after a complete packet, is a header.

======  ===========  ==============================================================
Bits    Field        Meaning
======  ===========  ==============================================================
15      RESPONSE     0 in a request, set by the node that serves it
14      WRITE        1 write, 0 read
13:8    HOPS         nodes still to pass before the target
7:0     ADDRESS      register address
======  ===========  ==============================================================

A node forwards a packet whose RESPONSE is 1 unchanged, and one whose HOPS is
not 0 with HOPS decremented. It serves a request with HOPS = 0: a write
stores the data word, a read replaces the data word with the register value,
and the header leaves with RESPONSE set. The data word of a write response is
0, or 1 when the write was a refused commit. Every word leaves on
``ring_out_data`` exactly two clk_ring cycles after it entered, with
``ring_out_valid``, and ``ring_out_data`` is 0 when ``ring_out_valid`` is
low. A lone header is forwarded unchanged and not served. Reads of
unassigned addresses return 0, and writes to them or to read-only registers
are ignored.

8.2 Register map
----------------

Registers are 16 bits. Unused bits read 0. All registers but ``COMMIT``,
``STATUS`` and the counters are copied by a commit. A read returns the register
file, not the shadows.

=======  ==================  ======  =========  ====================================================
Address  Name                Bits    Default    Meaning
=======  ==================  ======  =========  ====================================================
0x00     ID                  15:0    0x4F56     block identity, read-only
0x01     CTRL                6:0     0x0030     bits 0 to 6: MAIN_EN, PIP_EN, OV0_EN, OV1_EN, HS_POL, VS_POL, MUTE
0x02     COMMIT              0       0          write 1 commits, reads PENDING
0x03     STATUS              2:0     0          bit 0 UNDERFLOW, 1 READ_ERROR, 2 COMMIT_REFUSED, write 1 clears
0x04     H_ACTIVE            10:0    1920       active groups per line
0x05     H_FRONT             9:0     88         front porch groups
0x06     H_SYNC              9:0     44         sync groups
0x07     H_BACK              9:0     198        back porch groups
0x08     V_ACTIVE            12:0    4320       active lines
0x09     V_FRONT             9:0     16         front porch lines
0x0A     V_SYNC              9:0     20         sync lines
0x0B     V_BACK              9:0     44         back porch lines
0x0C     BORDER_Y            9:0     64         border luma
0x0D     BORDER_CB           9:0     512        border Cb
0x0E     BORDER_CR           9:0     512        border Cr
0x0F     REVISION            3:0     1          metal revision, read-only (release 1.4, section 15.1)
0x10     MAIN_LUMA_LO        15:0    0          main luma base, address bits 24:9
0x11     MAIN_LUMA_HI        14:0    0          main luma base, address bits 39:25
0x12     MAIN_CHROMA_LO      15:0    0          main chroma base, address bits 24:9
0x13     MAIN_CHROMA_HI      14:0    0          main chroma base, address bits 39:25
0x14     MAIN_STRIDE         15:0    0          line stride in 512-byte units
0x15     MAIN_SRC_W          11:0    3840       source width, bit 0 fixed at 0
0x16     MAIN_SRC_H          12:0    2160       source lines
0x17     MAIN_STEP_X         12:0    0x0800     horizontal step, 12 fraction bits
0x18     MAIN_STEP_Y         12:0    0x0800     vertical step, 12 fraction bits
0x20     PIP_LUMA_LO         15:0    0          PIP luma base, address bits 24:9
0x21     PIP_LUMA_HI         14:0    0          PIP luma base, address bits 39:25
0x22     PIP_CHROMA_LO       15:0    0          PIP chroma base, address bits 24:9
0x23     PIP_CHROMA_HI       14:0    0          PIP chroma base, address bits 39:25
0x24     PIP_STRIDE          15:0    0          line stride in 512-byte units
0x25     PIP_SRC_W           10:0    1536       source width, bit 0 fixed at 0
0x26     PIP_SRC_H           12:0    864        source lines
0x27     PIP_STEP_X          12:0    0x1000     horizontal step, 12 fraction bits
0x28     PIP_STEP_Y          12:0    0x1000     vertical step, 12 fraction bits
0x29     PIP_WIN_X           12:0    0          window column, bit 0 fixed at 0
0x2A     PIP_WIN_Y           12:0    0          window line
0x2B     PIP_WIN_W           12:0    1536       window width, bit 0 fixed at 0
0x2C     PIP_WIN_H           12:0    864        window lines
0x2D     PIP_ALPHA           7:0     0xFF       plane alpha
0x30     OV0_BASE_LO         15:0    0          overlay 0 base, address bits 24:9
0x31     OV0_BASE_HI         14:0    0          overlay 0 base, address bits 39:25
0x32     OV0_STRIDE          15:0    0          line stride in 512-byte units
0x33     OV0_WIN_X           12:0    0          window column, bit 0 fixed at 0
0x34     OV0_WIN_Y           12:0    0          window line
0x35     OV0_WIN_W           12:0    7680       window width, bit 0 fixed at 0
0x36     OV0_WIN_H           12:0    4320       window lines
0x37     OV0_ALPHA           7:0     0xFF       plane alpha
0x38     OV1_BASE_LO         15:0    0          overlay 1, as overlay 0
0x39     OV1_BASE_HI         14:0    0
0x3A     OV1_STRIDE          15:0    0
0x3B     OV1_WIN_X           12:0    0
0x3C     OV1_WIN_Y           12:0    0
0x3D     OV1_WIN_W           12:0    7680
0x3E     OV1_WIN_H           12:0    4320
0x3F     OV1_ALPHA           7:0     0xFF
0x40     QOS_RATE_0 to _5    7:0     0x20       credit per cycle of ports 0 to 5 (0x40 to 0x45), 1/256 beat
0x46     QOS_CAP             7:0     64         credit cap in beats
0x47     QOS_URGENT          6:0     16         urgency level in beats
0x50     PIX_COUNT_LO        15:0    0          pixels of the last frame, bits 15:0, read-only
0x51     PIX_COUNT_HI        15:0    0          bits 31:16, read-only
0x52     CYCLE_COUNT_LO      15:0    0          busy cycles of the last frame, bits 15:0, read-only
0x53     CYCLE_COUNT_HI      15:0    0          bits 31:16, read-only
0x54     FRAME_COUNT         15:0    0          frame starts seen by the core, read-only
=======  ==================  ======  =========  ====================================================

Reading ``PIX_COUNT_LO`` or ``CYCLE_COUNT_LO`` captures the upper half, and a
following read of the ``_HI`` register returns the captured value, so a
counter read low then high is consistent. A read of a ``_HI`` register returns
the half captured by the last read of its ``_LO`` register, or 0 if there was
none since the ring reset.

The counter copies keep their values through a core reset. After one they
read the counts that the core latched last, which are those of the frame
that had just ended if the core took its frame start before the reset
reached it, and those of the frame before otherwise, until the core latches
new counts (section 2.3).

``CTRL.MUTE`` (bit 6) is added in release 1.1 by engineering change order 1
(section 7.4). Every write of ``CTRL`` writes it together with bits 5:0.

``REVISION`` (0x0F) is added in release 1.4 by engineering change order 2
(section 15.1). It reads the metal revision, 1, in bits 3:0 and 0 in bits
15:4, and a write leaves it unchanged. In releases 1.0 to 1.3 the address is
unassigned and reads 0, so software tells the ARQOS encoding from it.

9. Performance Counters
=======================

The core counts, for each frame, the pixels it writes into the pixel FIFO and
the clk_core cycles in which the FIFO, with the output queue in front of it,
could take another group, from the first group issued in the frame up to the
frame's last group. Every written entry counts four pixels. A cycle in which
the full FIFO holds the compositor back is not counted, and a cycle in which
the compositor waits for a plane is, so the ratio measures the compositor's
own rate whatever the pixel clock drains. At the next frame start both counts are latched, ``FRAME_COUNT``
increments, and the counts restart. The latched values cross to clk_ring by a
toggle and are held there for reading. A frame that was abandoned by a frame
start latches the counts it reached.

The throughput figure is ``PIX_COUNT`` / ``CYCLE_COUNT``, pixels per core
cycle while the compositor works on a frame. Its goal is 0.95 x ``LANES``
(3.8 at four lanes).

10. Floorplan and Clocking
==========================

10.1 Outline and regions
------------------------

The outline is a rectangle wider than tall, with aspect 1.25:1 or less, sized
for 62% utilization of standard cells and macros over the core at the trial
netlist, and frozen at RTL freeze. The macro area is 26,190 um2: six
33.25 x 46.8 um burst buffers and twelve 16.72 x 84.0 um line buffers. Data
flows from the north edge down to the line buffers and back north to the pixel
bus.

==================  ============================================================
Region              Contents
==================  ============================================================
North band          AR queue and registers under the AR pins (north-west), R
                    input registers and skid under the R pins
Burst-buffer row    Six 64 x 256 macros in three mirrored pairs under the R pins,
                    pins facing a shared channel with both ports' control and
                    unpackers
North-east corner   Pixel FIFO, timing generator, pixel output registers
Middle band         Arbiter (west), frame control, ring node (west), overlay
                    planes, compositor lanes, return pipeline to the FIFO
Line-buffer row     Twelve 256 x 128 macros along the south edge in mirrored
                    pairs, main zoom's nine to the west and PIP's three to the
                    east, bank mux and tap selection north of them
==================  ============================================================

Macro pins are on one side edge on M4, so mirrored pairs face each other
across a channel. Macros keep a halo with no cells under them. Signals route
on M1 to M7. The power grid has followpin rails, straps over the macros that
reach their M4 supply pins, and M8 and M9 straps, with block pins on M9.
Static IR drop is at most 2.5% per rail, with 4 mW per 256 x 128 macro and
3 mW per 64 x 256 macro.

10.2 Pins
---------

The north edge holds, west to east: the AR group, ``clk_core`` and
``rst_core_n``, the R group (control first, then ``m_axi_rdata`` by byte lane
0 to 31), ``clk_pix`` and ``rst_pix_n``, and the pixel bus. The ring enters on
the west edge with ``clk_ring`` and ``rst_ring_n`` and leaves on the east.
Scan pins are on the south edge. A script writes this order from the port
list.

10.3 Clock tree and skew schedule
---------------------------------

Each functional clock has at most 380 ps of insertion delay and at most 60 ps
of skew among sinks outside the schedule. Port registers stay outside the
schedule. The schedule is one file with a row per group: its members by query,
its offset and the reason. The starting schedule follows.

=========================  ========  =================================================
Group                      Offset    Reason
=========================  ========  =================================================
Line-buffer macros (12)    -60 ps    Read path through the bank mux into tap selection,
                                     and the macro's 50 ps input hold
Burst-buffer macros (6)    -60 ps    The macro's 50 ps input hold after the R fan-out,
                                     and the read path into the unpackers
=========================  ========  =================================================

On the routed layout the read paths out of both groups keep over 200 ps of
setup at SS without an offset, while the macros' input hold at FF misses by up
to 16 ps without one. The routed schedule therefore keeps both offsets for the
input hold alone, as listed below.

=========================  ====================  ==================================================
Group                      Offset (SS / FF)      Reason
=========================  ====================  ==================================================
Line-buffer macros (12)    -60 ps / -36 ps       The macro's 50 ps input hold on the write word and
                                                 address at FF
Burst-buffer macros (6)    -60 ps / -47 ps       The macro's 50 ps input hold after the R fan-out
                                                 and on the read pointer at FF
=========================  ====================  ==================================================

The macro views are typical only, so their delays are derated by 10%: the
clock-to-output is 240 ps late at SS and 196 ps early at FF. An offset built
from buffers shrinks at FF (about -36 ps for -60 ps at SS), so offsets are
stated and measured at both corners. No offset exceeds 120 ps, and each is met
within 15 ps on the routed database. Hold buffers, those at macro inputs
included, stay under 7% of the standard-cell area, and SLVT cells are at most
35% of cells.

11. Microarchitecture
=====================

11.1 Read path signals
----------------------

The read port's ``request`` and ``urgent`` come from registers. The arbiter
computes ``grant`` from them in the same cycle, and the port, the credits and
the AR queue all update at the end of that cycle. The granted port's
``burst_address`` enters the AR queue with the grant.

The write stage raises ``beat_done[p]`` for the beat of port p that it takes
in a cycle, with ``beat_last`` from its ``RLAST``. It takes no beat for port p
in a cycle in which ``read_busy[p]`` is high. The burst buffer writes the beat
at the port's ``write_address`` unless the port is flushing.

An unpacker raises ``beat_read`` only while ``beat_available`` is high. The
buffer reads the port's ``read_address`` in that cycle, the port advances its
read pointer, and the word arrives on ``read_data`` in the next cycle. It
reads the padding beats after the last beat of each line too, and drops them.

11.2 Chunks
-----------

An unpacker hands on six pixels per chunk with ``chunk_valid`` and
``chunk_ready``. It drops its state and any chunk it holds at ``frame_start``. Pixel q of the chunk sits at bits [20q+19:20q]. From a luma
or chroma port the sample is in the pixel's low 10 bits and the upper 10 bits
are 0. From an overlay port the chunk holds Y and C as in section 4.
``chunk_last`` marks the last chunk of a source line, which holds
W - 6 x (ceil(W/6) - 1) valid pixels. Its other pixels carry whatever memory
data follows the line in its beat.

11.3 Compositor groups
----------------------

Frame control issues groups of ``LANES`` pixels in raster order. ``group_next``
describes the next group: its first column, its active line, and whether it is
the first or last group of the line and the last of the frame. A line of
4 x ``H_ACTIVE`` pixels takes ceil(4 x ``H_ACTIVE`` / ``LANES``) groups, and
lanes past the line's end in its last group carry no pixel.

Every plane raises ``ready`` when it can serve ``group_next`` if it is issued
in this cycle. ``ready`` never depends on ``group_issue`` in the same cycle.
Frame control issues a group when every plane is ready and its output queue
has room for every group in flight, so the plane pipelines never stall. The
planes present the group's pixels exactly ``PLANE_LATENCY`` (8) cycles after
the issue, and the blender presents the mixed pixels ``BLEND_LATENCY`` (4)
cycles after that. A plane that is not enabled is always ready.

Columns within a line run 0, ``LANES``, 2 x ``LANES`` and so on, because
the planes step their source positions from group to group. Groups in flight
at a frame start are dropped by frame control, since the planes already use
the new frame's configuration. A plane's ``ready`` is low in the
``frame_start`` cycle and for up to about ten cycles after, while its derived
settings settle.

The output queue packs the lanes into four-pixel FIFO entries, with the line
mark, line number and frame parity on the first entry of each line. It holds
32 entries at two lanes and 16 at three and four. Its pointers wrap at a
power of two, so no other size is allowed.

The queue carries the lead that the compositor builds up in the horizontal
blanking. An 8K60 line has 1,920 active clk_pix cycles (3,232 ns), in which
the raster takes four pixels a cycle, 2.376 Gpixel/s, while the compositor
makes ``LANES`` pixels per clk_core cycle when no plane stalls. The table
below gives the deficit over one active line at 1.175 GHz.

=====  ==============  ===========================  =============
LANES  Compositor      Deficit per line             Queue entries
=====  ==============  ===========================  =============
2      2.350 Gpixel/s  84 pixels, 21 entries        32
3      3.525 Gpixel/s  none                         16
4      4.700 Gpixel/s  none                         16
=====  ==============  ===========================  =============

At three and four lanes the compositor outruns the raster, and a plane stall
is made up within the line. At two lanes the lead must exceed 21 entries.
The lead at a line's first active cycle is about five entries more than the
queue holds, well short of the FIFO and the queue together. The queue's
credits also cover the groups in flight through the 12-cycle pipeline, the
write side sees the reads late through the pointer crossing, and the planes
stall at the start of a line. With 8 and 16 entries the two-lane build breaks 8K60 lines
near groups 1,170 and 1,900 of 1,920, which puts the lead at 13 and 21
entries (run ``fix_queue_trials``). With 32 entries the lead is about 37, and
its margin of about 16 entries lets a line lose 31 clk_core cycles of plane
stall (section 3.3, run ``latency_lanes``).

11.4 Line buffers
-----------------

Source line r of a plane may start filling when r < 3, or when r is at most
j0 + 2 of the output line being produced (section 5.3). For PIP, once the
window's part of a line has been issued, j0 of the next line counts instead,
so that steps between 1 and 1.5 do not stall at line changes. Main video is
ready for a line when its source line j1 is completely filled. PIP is ready
when the line is outside its window, when the group has no lane inside it, or
when the line has been primed.

The PIP scaler reads its line buffers as a stream. For each group it finds E,
the word of the last lane's chroma tap 2 x floor(i/2) + 2 + t, capped at the
line's last word, and reads word R + 1 when E > R, where R is the last word
read. Before a line's first covered group it reads word 0 alone. Every tap of
a group lies within 10 pixels from 2 x floor(i0/2) of lane 0, and E advances
by at most one word per group, so the newest word and the two before it hold
every tap.

11.5 Crossings
--------------

Every signal between clock domains is listed below. Each passes through a
``sync_cell`` at the receiver, unless it is a bus that is sampled only after a
synchronized toggle or level shows it is stable.

=========================  ===========  ===========  ==============================
Signal                     From         To           Scheme
=========================  ===========  ===========  ==============================
reset states (3)           each         others       level, two flops
FIFO write pointer         clk_core     clk_pix      Gray code, two flops
FIFO read pointer          clk_pix      clk_core     Gray code, two flops
FIFO entries               clk_core     clk_pix      held while the pointer shows them
frame toggle               clk_pix      clk_core     toggle, two flops
frame parity               clk_pix      clk_core     held with the toggle
pixel shadow               clk_pix      clk_core     held for the frame
commit generation          clk_ring     clk_pix      level, two flops
committed set              clk_ring     clk_pix      held while the commit is pending
committed ``MUTE``         clk_ring     clk_pix      held while the commit is pending
loaded generation          clk_pix      clk_ring     level, two flops
underflow status           clk_pix      clk_ring     level, two flops
read error status          clk_core     clk_ring     level, two flops
status clear toggles (2)   clk_ring     pix, core    toggle, two flops
counters toggle            clk_core     clk_ring     toggle, two flops
counters                   clk_core     clk_ring     held until the next frame
=========================  ===========  ===========  ==============================

A receiver sees a sender's reset within three of its own cycles, and stops
taking its words then. A word held for another domain, and the toggle or
level that qualifies it, therefore changes on its sender's own reset only
after the receiver sees that reset, so a receiver never copies a word while
a reset changes it. The table below gives when each sender's reset reaches
its held words.

==========================================  ======  ================================================
Held words                                  Sender  On the sender's own reset
==========================================  ======  ================================================
counters, counters toggle                   core    kept; cleared while clk_core sees the ring in
                                                    reset, when clk_ring copies nothing
pixel shadow, frame toggle and parity       pix     reset three clk_pix cycles (5.1 ns) after the
                                                    reset asserts; clk_core sees it within 2.6 ns
                                                    and takes the shadow no later than 3.4 ns
committed set, committed ``MUTE``, commit   ring    reset two clk_ring cycles (10 ns) after the
generation, status clear toggles                    reset asserts, one after the register file;
                                                    clk_pix sees it within 5.1 ns and stops
                                                    loading, and clk_core within 2.6 ns
FIFO entries                                core    never reset
==========================================  ======  ================================================

11.6 Clock gating
-----------------

Each read port with its unpacker, the main zoom, the PIP scaler and each
overlay plane runs on its own gated copy of clk_core. A gate is open in every
cycle of a core reset and in the ``frame_start`` cycle, and also in the cycles
given in the table below. In every other cycle it is closed and its gated clock
does not toggle. In scan mode every gate passes the clock (section 2.2).

==================  ==============================================================
Unit                Gate also open
==================  ==============================================================
``read_port``       plane enabled in the core shadow, the cycle after it was
                    enabled, flushing, a burst outstanding or a beat stored
``main_zoom``       main video enabled
``pip_scaler``      PIP enabled, or a group in its pipeline
``overlay_plane``   overlay enabled, or a group in its pipeline
==================  ==============================================================

The gates save power only, and no result at the ports depends on them.

12. Read Path Models
====================

12.1 Models
-----------

The read path in clk_core (``read_port``, ``qos_arbiter``, ``axi_read_manager``,
``burst_buffer`` and ``unpacker``) is checked in two Murphi models before its
RTL is written. The message model follows requests, grants, AR requests and R
beats with their IDs and RLAST as atomic events in any order. The pipeline
model steps the same read path one clk_core cycle at a time, with the AR queue
and output register, the R input register, the two-beat skid, the registered
RREADY and the single-port buffers. Both models include the frame restart
flush. They run with ``make model``, outside CI.

Every beat carries a tag with its burst's sequence number in the frame, its
beat index and a frame mark. At a frame start, every beat and request still in
flight and every place in a buffer is marked old, so the models can tell a beat
of an abandoned frame from a new one even where the two have the same ID and
sequence number. Each buffer place also records whether it is free, reserved
for a given beat, or full, which allows every write and read to be checked
against its owner.

12.1.1 Events
~~~~~~~~~~~~~

The events of each model are listed in the following table.

============================  =====================================  ========================================
Event                         Message model                          Pipeline model
============================  =====================================  ========================================
Request and grant             one grant to any requesting port       one grant per cycle to any requesting
                              while the AR queue has a free entry    port when the queue count is below two
AR                            queue to output register, fabric       same, with ARREADY chosen each cycle
                              accepts, each as its own step
R beat                        fabric returns the next beat of any    fabric offers the next beat of any ID
                              ID and the write stage handles it      while RREADY is high, or stalls
                              in the same step
Write stage                   writes, or discards during a flush     skid head first, else input register;
                                                                     blocked by a read of the same buffer
Unpacker read                 any cycle with a beat stored           any subset of ports each cycle
Frame start                   all ports at once                      all ports in one cycle
Flush end                     own step once outstanding is zero      cycle after outstanding is zero
============================  =====================================  ========================================

12.1.2 Sizes
~~~~~~~~~~~~

Both models are run at the smallest size at which requests of two ports
collide in the AR queue, the skid and the fabric. The sizes are compared with
the design in the following table.

=================================  ======  =============  ==============
Quantity                           Design  Message model  Pipeline model
=================================  ======  =============  ==============
Read ports                         6       2              2
Burst buffer (beats)               64      4              4
Burst length (beats)               16      2              2
Outstanding bursts per port        4       2              2
AR queue entries                   2       2              2
R skid (beats)                     2       none           2
Bursts per port and frame          many    3              3
Frame starts before frame end      any     2              2
=================================  ======  =============  ==============

Three bursts per frame make the third burst wrap the buffer. Frame starts that
come before every port has finished its frame are limited to two in a run, so
that a port that can never finish still shows as a deadlock instead of being
hidden behind a further frame start. Once every port has finished, a frame
start is always possible and the ports begin their next frame.

12.1.3 Properties
~~~~~~~~~~~~~~~~~

The properties checked are listed in the following table. A beat or request
that arrives where the state does not expect it is an error.

===================  ==================================================================
Property             Check
===================  ==================================================================
Buffer ownership     A write lands only on the place reserved for its burst and beat,
                     and a reservation covers only free places.
Frame ownership      A beat marked old is never written or read.
Data order           Every read returns the next beat of the port's frame, and stored
                     beats and reserved places follow the read pointer in frame order.
Skid                 The skid never holds more than two beats.
Counts               Stored, reserved and outstanding stay within their ranges, stored
                     plus reserved never exceeds the buffer, and outstanding equals the
                     bursts in flight.
Unexpected messages  An R beat or RLAST for a port with nothing outstanding, or an AR
                     request beyond the outstanding limit, is an error.
Deadlock             No state is reached in which every choice leaves the state
                     unchanged.
Frame completion     From every state, a state is reachable in which every port has
                     read its whole frame.
===================  ==================================================================

12.2 Rules Settled
------------------

12.2.1 RREADY
~~~~~~~~~~~~~

RREADY for the next cycle is asserted when the skid will hold no beat after
this cycle's moves, or when it will hold one beat and RREADY is low in this
cycle, that is ``RREADY_next = (skid_next + RREADY <= 1)``. A beat accepted
at the pins while RREADY is high reaches the input register one cycle later, so
the rule counts such a beat as present whenever RREADY is high. It uses only
registers, so RVALID stays out of the RREADY flop's input logic. A read conflict
in a stream of beats drops RREADY for one cycle, and the write stage has no idle
cycle afterwards.

The rules tried in the pipeline model are compared in the following table. The
cycles lost per conflict are derived by hand from a stream of one beat per cycle
with one read conflict and were not measured by the model.

=========================================================  ========  ===================  ===========
RREADY for the next cycle is high when                     Result    RREADY low per       Uses RVALID
                                                                     conflict (cycles)
=========================================================  ========  ===================  ===========
skid will hold fewer than two beats                        overflow  0                    no
skid will be empty                                         pass      2                    no
skid and input register will hold at most one beat         pass      1                    yes
skid will be empty, or hold one beat with RREADY low now   pass      1                    no
=========================================================  ========  ===================  ===========

The first row lowers RREADY only while the skid is full, which overflows the
skid (section 12.4.1). The last row is the rule settled.

12.2.2 Write Stage and Outstanding Count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write stage takes the skid head whenever the skid holds a beat, and the beat
in the input register enters the skid tail. A beat taken from the input register
ahead of the skid head lands in another burst's place (section 12.4.2).

RLAST decrements the port's outstanding count at the write stage, whether the
beat is written or discarded. Counting RLAST at the pins lets a flush end while
beats of the abandoned frame still wait in the skid (section 12.4.5).

A grant tests the AR queue count at the start of the cycle, so a grant never
depends on ARREADY in the same cycle.

12.2.3 Frame Restart
~~~~~~~~~~~~~~~~~~~~

At a frame start every port enters a flush. A flushing port does not request,
its unpacker does not read, and every beat for it that reaches the write stage
is discarded and still counts its RLAST. In the cycle after the port's
outstanding count is zero, its write pointer, read pointer, stored count and
reserved count are set to zero and the flush ends. The port requests the first
burst of the new frame from the next cycle on.

The following points were decided with the models.

* The buffer is emptied by resetting its pointers and counts, not by draining.
  Waiting for the buffer to drain deadlocks, because the unpacker is held
  during the flush (section 12.4.6).
* The unpacker must not read during the flush. Otherwise it returns beats of
  the abandoned frame as the new frame's data (section 12.4.4).
* A grant in the same cycle as the frame start is allowed. Its burst belongs to
  the abandoned frame, counts as outstanding and is discarded on return.
* A frame start during a flush keeps the port flushing, and the flush ends when
  the outstanding count reaches zero as before.

12.2.4 Outstanding Limit
~~~~~~~~~~~~~~~~~~~~~~~~

With a 64-beat buffer, 16-beat bursts and four outstanding bursts, the
reservation alone keeps a port below the outstanding limit. Four bursts in
flight leave at least 49 beats reserved or stored, because the bursts of one ID
return in order, so fewer than 16 beats are free. The models show the same at
their size, where removing the limit leaves the state count unchanged. The
outstanding count is still needed for the end of the flush.

12.3 Results
------------

The runs of ``make model`` gave the results in the following table, with
rumur 2025.02.02, the verifier compiled with ``-O2 -mcx16`` and run on four
threads.

=================  ==========  =======  ===========  =======  ========
Model              State bits  States   Rules fired  Time     Result
=================  ==========  =======  ===========  =======  ========
read_messages      160         66,064   204,115      1 s      no error
read_pipeline      190         116,698  648,958      17 s     no error
=================  ==========  =======  ===========  =======  ========

About 13 s of the pipeline model's time is the frame completion check. Larger
sizes were run once by hand and are not part of ``make model``. Their results
are given in the following table.

=================================================  ==================  ======================
Change from the sizes in section 12.1.2               read_messages       read_pipeline
=================================================  ==================  ======================
4 bursts per frame, 3 frame starts before the end  200,146 states,     392,227 states,
                                                   4 s, no error       59 s, no error
3 ports                                            9,355,326 states,   stopped after 600 s
                                                   277 s, no error     without a result
=================================================  ==================  ======================

The pipeline model with three ports was not checked.

12.4 Counterexamples
--------------------

Each counterexample below was found with a rule other than the one settled, and
each is a directed testbench case. Beats are written as (port, burst, beat),
cycles are clk_core cycles counted from the first grant, and the sizes are those
of the models. In the testbench the same sequence applies with 16-beat bursts.
With the settled rules, each case must end with every beat of the new frame read
in order and no beat lost or duplicated.

12.4.1 Skid Overflow
~~~~~~~~~~~~~~~~~~~~

Found in the pipeline model with RREADY falling only while the skid is full.

1. Port 0 and port 1 are each granted bursts 0 and 1 in cycles 1 to 4.
2. The fabric returns the four beats of port 0 in cycles 4 to 7, and then the
   beats of port 1 in cycles 8 and 9. Port 0 then holds three beats.
3. The unpacker of port 0 reads in cycles 8, 9 and 10. In cycle 8 beat (0, 1, 1)
   is blocked and enters the skid. In cycle 9 it is blocked again, beat
   (1, 0, 0) queues behind it, and RREADY is still high. In cycle 10 the skid
   holds two beats, its head is blocked, and beat (1, 0, 1) from the input
   register has no place.

With the settled rule RREADY falls in cycle 9 and rises again once the skid
has drained, and beat (1, 0, 1) is accepted after that.

12.4.2 Input Register Ahead of the Skid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in the pipeline model with the write stage taking the input register
before the skid head.

1. Port 0 is granted bursts 0 and 1 and both AR requests are accepted.
2. Beat (0, 0, 0) is written in cycle 5.
3. In cycle 6 the unpacker of port 0 reads, and beat (0, 0, 1) is blocked and
   enters the skid while beat (0, 1, 0) is accepted.
4. In cycle 7 beat (0, 1, 0) is written into the place reserved for (0, 0, 1).

12.4.3 Frame Restart Without a Flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in both models with the buffer emptied at the frame start and no flush.

1. Port 0 is granted burst 0 and the fabric accepts its AR request.
2. A frame start comes. Port 0 empties its buffer and starts the new frame at
   burst 0.
3. The fabric returns beat (0, 0, 0) of the abandoned frame, and it is written
   into the new frame's buffer.

The testbench case should also let the new frame's burst 0 be granted before
the old beats return, by holding RVALID low after the frame start. The old beat
then has the same ID, sequence number and place as the new one, so the two
frames must carry different data for the case to detect the fault.

12.4.4 Unpacker Read During a Flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in both models with the unpacker allowed to read while its port flushes.

1. Port 0 is granted burst 0, and beat (0, 0, 0) is written in cycle 5.
2. A frame start comes in cycle 5.
3. The unpacker of port 0 reads beat (0, 0, 0) of the abandoned frame in
   cycle 6 as the first beat of the new frame.

12.4.5 RLAST Counted at the Pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in the pipeline model with RLAST decrementing the outstanding count when
the beat is accepted at the pins.

1. Port 0 is granted bursts 0 and 1, and beats (0, 0, 0) and (0, 0, 1) are
   written in cycles 5 and 6.
2. In cycle 7 a frame start comes and the unpacker of port 0 reads. Beat
   (0, 1, 0) is blocked and enters the skid, and beat (0, 1, 1) is accepted
   with RLAST, which sets the outstanding count to zero.
3. In cycle 8 the skid head is discarded, beat (0, 1, 1) enters the skid, and
   the flush ends.
4. In cycle 9 beat (0, 1, 1) of the abandoned frame is written into the emptied
   buffer.

With the settled rule beat (0, 1, 1) is discarded in cycle 9 and the flush ends
in cycle 10.

12.4.6 Flush Waiting for the Buffer to Drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in both models with the flush ending only when the outstanding count is
zero and the buffer is empty.

1. Ports 0 and 1 each receive one whole burst, and none of its beats is read.
2. A frame start comes. Both ports flush with beats stored and the unpackers
   held.
3. No port can leave the flush, and no new frame is requested. The models
   report the deadlock once their second early frame start has been used.

12.5 Limits of the Models
-------------------------

The models leave out the following, and none of it is checked by them.

* Ports beyond two and the design's sizes. The three-port pipeline model did
  not finish.
* Ranking by urgency and credit. Any requesting port may win a grant, and in
  the message model a grant may also be delayed.
* Addresses, line sequencing and the beat data. A frame is three bursts per
  port, and a beat is its tag.
* Unpacker internals. A read takes one whole beat in any cycle the model
  chooses.
* AXI handshake stability. The fabric chooses each cycle whether and which beat
  to offer, which includes every ordering a compliant fabric produces but does
  not keep an offered beat stable while RREADY is low. RRESP is not modelled.
* Core reset. The fabric is reset with clk_core, so a core reset returns the
  whole read path to the models' start state.
* Read port clock gating.
* A frame start that reaches the ports in different cycles. Both models apply
  it to every port at once.
* More than two frame starts before every port has finished its frame.
* Fair scheduling. Frame completion is checked as reachable from every state,
  not as reached under every schedule.

In the message model the skid, the R input register and the read conflict are
abstracted, because a beat is written or discarded in the step that returns it.

13. Speed Grade 1.3 GHz
=======================

The 1.3 GHz grade serves the SoC's premium bin, in which the memory fabric,
the AXI port and clk_core run at 1.3 GHz. It is release 1.1's RTL (release
1.0's RTL with the display mute) implemented again from synthesis to GDS, and
it is planned as release 1.2. The outline, the pins and the pin order are release
1.1's, so the chip top takes either grade into the same slot. The function,
the register map and the cycle behaviour are those of release 1.1.

13.1 Clocks and constraints
---------------------------

Only clk_core changes. The grade's clocks are listed below.

=============  ===========  ==================  =====================================
Clock          Period       Setup uncertainty   Change from release 1.1
=============  ===========  ==================  =====================================
clk_core       0.769 ns     23.1 ps             1.3 GHz in place of 1.175 GHz
clk_pix        1.6835 ns    50.5 ps             none
clk_ring       5.0 ns       150 ps              none
=============  ===========  ==================  =====================================

Hold uncertainty stays 8 ps, the scan shift clock 100 MHz, and every port
delay (AXI 400 ps in and 380 ps out, pixel bus 750 ps, ring 2.5 ns) as in
section 2. Timing is judged at SS (0.63 V, 100 C, 5% OCV) for setup and at FF
for hold, as for the release.

The grade's constraints are the release's, with the clk_core period line
changed from 851.0 to 769.0 ps. The values that follow from it are listed
below, and no other value differs.

==========================================  ===========================  ==========  ==========
Value                                       Rule                         Release     Grade
==========================================  ===========================  ==========  ==========
clk_core period                             1.3 GHz                      851.0 ps    769.0 ps
clk_core setup uncertainty                  3% of the period, to 0.1 ps  25.5 ps     23.1 ps
Crossing bounds into and out of clk_core    one clk_core period          851.0 ps    769.0 ps
Gray pointer bounds (both pointers)         80% of the clk_core period,  680 ps      615 ps
                                            whole ps, rounded down
``rst_core_n`` to its synchronizer          one clk_core period          851.0 ps    769.0 ps
Scan ports of chains 0 to 13, mode func     half a clk_core period       425.5 ps    384.5 ps
==========================================  ===========================  ==========  ==========

The boundary constraints for the chip top follow the same rules (period,
uncertainty, core scan port budget and core reset bound). The scan mode
constraints have no clk_core value and are shared.

Every reset must still give clk_ring four cycles (20 ns). The minimum
lengths of section 2.4 become those below, counted up to whole cycles as
there.

=============  =========  ==============================================
Reset          Minimum    In cycles of each clock
=============  =========  ==============================================
rst_core_n     20.8 ns    27 clk_core, 13 clk_pix, 5 clk_ring
rst_pix_n      20.2 ns    12 clk_pix, 27 clk_core, 5 clk_ring
rst_ring_n     20.0 ns    4 clk_ring, 27 clk_core, 12 clk_pix
=============  =========  ==============================================

13.2 Timing budgets
-------------------

A path inside clk_core loses 82.0 ps of period and gains 2.4 ps of
uncertainty, so its slack moves by -79.6 ps. A port keeps its external delay,
so an AXI path loses the same 79.6 ps of internal budget. A crossing bound of
one clk_core period loses 82.0 ps with no uncertainty credit and the pointer
bound 65 ps. A core scan port's budget is half a period, so its slack moves
by 41.0 ps less the 2.4 ps of uncertainty, -38.6 ps. The
table gives each class's worst path on release 1.1's routed layout at SS,
timed once under the release's constraints and once under the grade's
(``make grade-path-classes``, run ``grade_budgets``), and the gain that the
class needs for zero slack. Its figures differ from the release's path record
by up to 0.2 ps, since they come from the layout's own extraction. Paths that
touch a macro are estimates, because the SRAM views are typical only.

=====================================================  ==========  ==========  ==========
Path class (worst path)                                Release     At 769 ps   Gain
                                                       1.1 (ps)    (ps)        needed (ps)
=====================================================  ==========  ==========  ==========
PIP scaler multipliers (``s4_chroma_weight`` to        +7.5        -72.1       72.1
``s5_chroma_product``)
Blender multiply-add (``pip_stage1`` to                +7.5        -72.0       72.0
``base_stage2``)
Overlay planes (group ready)                           +14.1       -65.5       65.5
Main zoom multipliers (``s4_luma_weight`` to           +15.6       -64.0       64.0
``s5_luma_product``)
AXI R inputs (``m_axi_rid`` to ``read_error``)         +26.7       -52.9       52.9
Read ports (``next_line_address``)                     +29.5       -50.1       50.1
Frame control (cycle counter carry)                    +41.9       -37.7       37.7
QoS arbiter (credit update)                            +66.2       -13.4       13.4
Clock gate enables, every gate on clk_core (worst:     +89.3       +9.7        none
line-buffer gate)
Burst-buffer write path, with its offset (estimate)    +103.3      +23.7       none
Scan ports of chains 0 to 13                           +107.8      +69.2       none
FIFO word into ``pix_data`` (one-period bound)         +160.1      +78.1       none
AXI outputs, AR and RREADY                             +199.2      +119.6      none
Line-buffer read through the bank mux (estimate)       +272.1      +192.4      none
clk_pix to clk_core (pixel shadow, one-period bound)   +462.7      +380.7      none
Gray pointers into their synchronizers                 +510.4      +445.4      none
clk_core to clk_ring (counter words)                   +629.7      +547.7      none
clk_ring to clk_core (clear toggle)                    +688.0      +606.0      none
``rst_core_n`` to its synchronizer                     +693.5      +611.5      none
=====================================================  ==========  ==========  ==========

The first eight classes need 13 to 72 ps. The multipliers of the PIP scaler,
the blender and the main zoom, and the overlay planes' group logic, need
about 65 to 72 ps, some 10% of their data path. The grade aims at about 10 ps
of setup in hand at the flow's own extraction, so the largest gain planned is
about 82 ps, and the clock gate enables need a few ps as well.

The AXI R decode is the hardest class for its length. It needs about 53 ps
(63 ps with the margin) of a 399 ps path, within the 345.9 ps that the
400 ps input delay leaves of the period after uncertainty. The pin wire from
the north edge, the port driver and the flop's setup do not speed up with
SLVT, so the gates between them must lose well over 16%. Port registers stay
outside the skew schedule, so the layout's only levers are the Vt swap,
sizing and the capture register's place near the R pins. If these fall
short, the path stays open, and the RTL change that closes it is a register
on ``m_axi_rid`` ahead of the decode, which delays the error flag by one
cycle.

13.3 Threshold voltages
-----------------------

Synthesis maps to RVT and LVT as for the release, and the clock trees are
built from LVT buffers alone. The grade's flow also loads the SLVT libraries,
and its repair may swap any cell on a path that misses, a flop included,
after placement, after the clock tree or in the routed ECO stage. The cones that are expected to take SLVT are
the eight classes above that need a gain: the multiplier and adder trees of
the PIP scaler, the blender and the main zoom, the overlay group logic, the
AXI R decode, the read ports' address adders and the frame counters. A swap
from LVT to SLVT takes about 15 to 20% off a gate's delay at SS, enough for
the 82 ps on a 600 to 700 ps data path. Only the cells on paths that miss are
swapped, not whole cones. The first placement at 769 ps, with release 1.1's
floorplan and the same repair, swapped 4,857 cells (5.1% of 95,079) and
missed by 71.5 ps on 18 endpoints (run ``grade_place_769``). Counting the
swaps still to come after the clock tree, the share is expected below 10%,
against the specification's 35%. The own check ``slvt_share`` measures it on
the routed layout, and a share near the limit would call for a script that
keeps SLVT to the failing cones and returns the rest to LVT. At TT an SLVT cell leaks about ten times as much as its LVT twin and a
hundred times as much as its RVT one (``INVx2``: 10.1 nW, 0.97 nW and
0.10 nW), so the block's leakage rises with the share and is reported beside
release 1.1's.

13.4 Clock tree and skew schedule
---------------------------------

The clock trees are built as for the release, with LVT buffers, and the
insertion delay is expected near release 1.1's (347 ps at SS on clk_core).
The schedule keeps its two groups and their offsets, since both still pay
for the macros' 50 ps input hold at FF, which does not depend on the period.
The offsets' cost (about 58 ps of setup into the macros at SS) stays as it
is, while the slack it leaves falls with the period: the burst-buffer write
path keeps an estimated +23.7 ps with its -60 ps offset at 769 ps, and the
line-buffer clock gate's enable +9.7 ps. No group is added, because none of
the classes that need a gain ends at a macro, and an earlier clock on a
multiplier's launch or a later one at its capture would move the miss to the
next stage of the same pipeline.

13.5 Hold, power and IR drop
----------------------------

Hold does not depend on the period, but SLVT cells on a short path are faster
at FF, so hold is repaired at FF after the clock tree with 5 ps of margin and
again in the routed ECO stage with 10 ps, as for the release. The ECO stage
repairs setup before hold, so a cell swapped to SLVT there is covered by the
hold repair that follows. The hold-buffer
share is expected near release 1.1's 2.0%, against 7%.

Dynamic power scales with the clk_core frequency, by 1.3 / 1.175 = 1.106 for
clk_core's share. Scaling the whole of release 1.1's 166.5 mW in the
workload at TT gives 184.2 mW, an upper bound, and the SLVT leakage adds
about 0.1 mW at TT (some 7,000 cells at about 10 nW). The macros are taken at 4.43 mW
(256 x 128) and 3.32 mW (64 x 256), their 1.175 GHz figures scaled with the
clock. Static IR drop follows the current, so release 1.1's 1.38% (VDD) and
1.24% (VSS) are expected to become about 1.5% and 1.4%, within 2.5%, on the
same grid.

Measured on the grade's layout with the workload at its own clocks (run
``grade_signoff_own_clocks``), the power is 184.3 mW and the static drop
1.43% (VDD) and 1.40% (VSS).

13.6 Floorplan
--------------

The floorplan, the macro placement, the pin order, the power grid and the
scan plan (sixteen chains, one domain each) are release 1.1's. The die is
283.986 x 228.15 um.

14. Tape-out Base of the 1.3 GHz Grade
======================================

Release 1.3 is the layout of the 1.3 GHz grade that goes to tape-out. It is
release 1.2 built again with two additions: islands of spare cells, which a
later metal-only change can wire into the logic, and a leakage recovery stage,
which returns cells that the timing does not need to a higher threshold
voltage. The RTL is release 1.1's, and the constraints, the floorplan, the
macro placement, the pin order, the power grid and the scan plan are release
1.2's. The outline, the pins and the pin order are unchanged, so the chip top
takes release 1.3 into release 1.2's slot. The flow settings are in
``base1300/config.mk`` and the flow's targets in ``base1300/base.mk``.

14.1 Island contents
--------------------

Every island holds the cells below. A two-input multiplexer is built from an
AO22 and an inverter on its select, since the library has no multiplexer
cell. The instance names are ``spare_NNN_ROLEk``, where ``NNN`` is the island
number and ``k`` counts cells of one role.

=======  ====================  =====  ==============================================
Role     Master                Count  Use
=======  ====================  =====  ==============================================
flop     SDFHx1_ASAP7_75t_L    2      scan flop, the design's own type
icg      ICGx1_ASAP7_75t_R     1      clock gate, the design's own type and Vt
buf      BUFx6f_ASAP7_75t_L    2      repeater or fanout buffer, 60 um of wire
xor      XOR2x2_ASAP7_75t_L    1      parity, compare
xnor     XNOR2x2_ASAP7_75t_L   1      parity, compare
aoi      AOI22x1_ASAP7_75t_L   2      and-or gate
oai      OAI22x1_ASAP7_75t_L   2      or-and gate
mux      AO22x1_ASAP7_75t_L    2      multiplexer data gate
muxinv   INVx1_ASAP7_75t_L     2      multiplexer select inverter
nand     NAND2x1_ASAP7_75t_L   4      general logic
nor      NOR2x1_ASAP7_75t_L    4      general logic
inv      INVx2_ASAP7_75t_L     4      general logic, polarity
tie      TIELOx1_ASAP7_75t_R   8      ties of the 63 inputs, 8 a tie at most
=======  ====================  =====  ==============================================

The logic cells are LVT at x1 or x2, and the flops LVT, because a spare gate
on a clk_core path must fit the slack of that path. Their delays at SS with a
20 ps input slew are listed below (``base1300/spare_delays.py``, run
``spare_delays``), with a load of 2.88 fF for a gate and of 11.52 fF for the
buffer (60 um of wire at 0.17 fF/um with one input) and the clock gate.

====================  =========  =============  ============
Master                To pin     Delay at SS    Of 769 ps
====================  =========  =============  ============
SDFHx1_ASAP7_75t_L    QN         72.9 ps        9.5%
ICGx1_ASAP7_75t_R     GCLK       93.2 ps        12.1%
BUFx6f_ASAP7_75t_L    Y          29.6 ps        3.9%
XOR2x2_ASAP7_75t_L    Y          45.6 ps        5.9%
AO22x1_ASAP7_75t_L    Y          42.5 ps        5.5%
AOI22x1_ASAP7_75t_L   Y          28.0 ps        3.6%
NAND2x1_ASAP7_75t_L   Y          27.9 ps        3.6%
NOR2x1_ASAP7_75t_L    Y          24.7 ps        3.2%
INVx2_ASAP7_75t_L     Y          15.8 ps        2.1%
====================  =========  =============  ============

A gate of 16 to 46 ps fits a clk_core path with that much slack at SS. A
spare at the 26 um reach adds about 4.4 fF of wire each way, which takes a
NAND2x1 to 42.6 ps and an AO22x1 to 55.2 ps at 5.76 fF. The 10 ps reserve of
section 14.5 is smaller than any of these, so a change can use a spare gate
only on a path that kept more slack than the gate costs. Section 14.7 gives
the slack left at the registers of the units that take register changes.
SLVT would save about 15% of these delays, but 3,570 spare cells in SLVT would
add about a quarter to the recovered design's leakage, so the spares stay
LVT. The clock gate is RVT like the design's
twelve gates, so that a gated branch built from a spare matches their delay.
A spare cell's Vt can't be changed by a metal-only change.

14.2 Grid and density
---------------------

Island centres lie on a square grid of 24 um over the core, with the grid
centred in the core area. A centre that falls on a macro moves to the
nearest row if that is within half a pitch, and is dropped otherwise. A
Manhattan reach of 24 um from a grid point covers its square, and an island
spreads over about 2 to 8 um, so every standard cell lies within the 30 um
reach of each spare type. After the grid, the plan samples every fifth row
every 3 um and adds an island at the farthest point until every point lies
within 26 um of a centre.

The ring node's registers, the frame control, the QoS arbiter and the timing
generator take register changes, so the islands are denser there. For each
of these units the box that holds the middle 80% of its cells (10th to 90th
percentile in x and in y) gets a second island at the centre of every grid
square inside it, unless an island already lies within 8 um. The unit boxes
overlap, so the frame control's squares also serve most of the timing
generator. Release 1.3's plan is given below (run ``base_flow``).

=========================  ========  ==================  ===================
Region                     Islands   Box (um)            Area per island
=========================  ========  ==================  ===================
Grid                       92        whole core          576 um2
Frame control              7 added   73.7-274.2 x        350 um2
                                     116.9-146.6
Ring node                  2 added   52.4-112.6 x        380 um2
                                     116.1-147.7
QoS arbiter                1 added   66.6-86.3 x         250 um2
                                     150.1-162.8
Timing generator           0 added   54.1-239.1 x        329 um2
                                     116.6-159.3
Coverage pass              0         whole core          none
=========================  ========  ==================  ===================

The 102 islands hold 3,570 cells of 389.6 um2, 2.5% of the standard-cell
area, within the 1% to 3% allowed.

14.3 Placement and ties
-----------------------

The islands are placed by the grade's flow after detailed placement and
before the clock tree (``base1300/spare_insert.tcl``, run from the flow's
pre-tree hook). Each cell takes the free, legal site nearest to its island's
centre and is fixed there, so the tree, the repairs and the legalizer work
around it. The placed design is the grade's, and the tree, the repair and
the routing are redone with the islands in place. Inserting the spares into
the free sites of release 1.2's routed database would keep its tree and
wires, but would need an incremental route through the finished wiring and
would leave each island wherever fill remains. Both give the same coverage,
and the flow's way keeps every step of the grade's flow and its checks.

Every input of a spare cell, the flops' and the clock gate's clock pins
included, is tied low by a tie cell of its own island, eight inputs at most a
tie. The tie's Liberty view sets no fanout or load limit. Eight inputs keep
each tie net inside its island, under about 5 fF. The outputs are left open. A low clock, enable and data hold every spare
flop and gate static, so the spares draw leakage only. Spare cells and their
tie nets are dont_touch, so repair, resizing, buffering and the recovery of
section 14.5 skip them. Fill removal takes only fill cells, by their masters,
so it never takes a spare. The
flops are held once the tree is built, because the tree builder stops on a
dont_touch register.

14.4 Using a spare by metal
---------------------------

A metal-only change cuts a spare input from its tie net and joins it to the
new logic, and joins the spare's output to its loads. The spare keeps its
place and master, and the base layers stay as they are.

A spare flop joins a clock domain when its CLK pin is joined to a leaf net of
that domain's tree near the island. That adds one sink to a leaf buffer, so
the change must time the flop's clock arrival and the leaf's skew. Spare
flops are kept off the scan chains, because a flop whose clock is tied off
cannot shift, and clocking 204 unused flops would load the trees and need
hold repair on their shift paths. Every flop of the design stays on its chain.
A change that uses a spare flop puts it by metal on the nearest chain of
its own clock domain (chains 0 to 13 for clk_core, 14 for clk_pix, 15 for
clk_ring), never on the nearest chain as such, because a clk_ring island
(island 092, placed for the ring node) lies 0.3 um from a clk_pix chain
flop. The net from one chain flop's QN to the next flop's SI is cut, the first QN is
joined to the spare's SI and the spare's QN to the next SI, and SE is joined
to the nearest net of the scan_en tree. The chain grows by one flop, and the
shift data past the spare is inverted once more, since the flop has QN only.
The chain table of the integration notes and the scan-shift check must then
be updated, and hold on the two new shift paths checked at FF, with a spare
buffer as delay if needed. The scan-shift check lets a spare flop or clock
gate stay off the chains only while every input is tied in its own island,
so a spare that a change wires in without a chain fails it.

A spare clock gate takes its clock from the level of the tree where the
design's gates sit, that is from the trunk above the balanced leaves, or the
change must time the extra latency. A gate hung on a leaf net adds its own
93 ps at SS below the balanced tree, which the launching and capturing flops
of its branch see as skew. Its SE pin is joined to the scan_en tree, as the
design's gates are.

14.5 Leakage recovery
---------------------

The recovery stage (``base1300/recover.tcl``) runs on the routed database
after the timing ECO stage, with the routed wires' own extraction, setup at
SS and hold at FF, both modes. It swaps cells to the next higher threshold
voltage with the same footprint, SLVT to LVT and then LVT to RVT, so no cell
moves and no wire changes. Each swap is timed at once. It is kept if the
worst setup path through the cell keeps the reserve at SS and undone
otherwise, so every swap is judged against the slack that the swaps before it
left. Cells are tried in order of falling slack. A last pass tries every SLVT
cell left once more and records the slack that its swap would leave.

The stage never swaps a clock-tree cell, a spare cell, a dont_touch cell or a
cell on a port's net, whose delay the pin budgets of section 13.1 count on.
Hold at FF must stay at least 5 ps at sign-off. Because the flow's extraction
reads the scan-input hold paths up to 4 ps longer than sign-off's, the stage
demands at least 10 ps, or the value before the stage if lower, and undoes
any swap in the fan-in of an endpoint that falls under it.

The reserve is 10 ps of setup slack at SS at sign-off, the worst slack that
the stage may leave. It is kept for the metal-only changes that the spares
are for. The stage counts it in the flow's extraction, which reads long,
heavily loaded wires faster than sign-off does: after a first recovery to
10 ps in the flow, sign-off read the burst-buffer write paths 6.2 ps lower,
at +4.4 ps. The flow therefore keeps 20 ps, and the routed ECO stage
before the recovery repairs setup to the same 20 ps. Cells on the paths into
and out of the registers of the ring node, frame control, QoS arbiter and
timing generator go from LVT to RVT only where 45 ps remains, the cost of a
spare NAND2 at the islands' reach (section 14.1). The SLVT to LVT pass keeps
the 20 ps reserve everywhere, so that no SLVT cell is left whose swap would
keep it.

14.6 Targets
------------

Release 1.3 must meet release 1.2's targets and those below.

==============================================  ==============================
Target                                          Limit
==============================================  ==============================
Spare area                                      1% to 3% of the standard cells
Reach of each spare type from every cell        30 um, Manhattan
Worst setup slack at SS after recovery          +10 ps
Hold slack at FF                                +5 ps
Standard-cell leakage at TT                     60 uW at most (release 1.2:
                                                95.2 uW)
SLVT cells whose swap to LVT keeps the reserve  none
Throughput at the grade's clocks                2.85 pixels per cycle
==============================================  ==============================

The leakage at SS and FF and the workload power at the grade's clocks are
reported beside release 1.2's.

14.7 Measured
-------------

The base's figures against the targets are given below, from the flow and
the sign-off of release 1.3 (runs ``base_flow``, ``base_recover``, ``base_leakage`` and
``base_signoff_slack``).

==============================================  ==============================
Figure                                          Release 1.3
==============================================  ==============================
Islands, spare cells, spare area                102, 3,570, 389.6 um2 (2.51%)
Worst reach of a spare type                     26.49 um (XOR2/XNOR2)
Worst setup slack at SS, flow / sign-off        +20.0 / +15.5 ps
Hold slack at FF, sign-off                      +9.3 ps
Standard-cell leakage at TT                     36.5 uW (release 1.2: 95.2 uW)
SLVT cells                                      702 of 100,115 (7,970 before
                                                the recovery)
SLVT cells whose swap keeps the reserve         none of 701 tried, one port
                                                buffer kept
Throughput at the grade's clocks                3.00 pixels per cycle
==============================================  ==============================

The recovery left every register of the ring node and 885 of the timing
generator's 886 D inputs with 45 ps or more at SS. Of the frame control's
2,433 and the QoS arbiter's 101 D inputs, 70 and 68 keep less, down to
10 to 25 ps, because the SLVT to LVT pass works to the 20 ps reserve on
every path. Before the recovery every one of them had 45 ps or more
(``make base-unit-slack``).

15. Metal-only Change on the Tape-out Base (Release 1.4)
========================================================

Release 1.4 is release 1.3 changed in its metal and via layers alone, by
engineering change order 2. It gives main video the higher read priority in
the memory fabric and adds a register that tells software which encoding the
block uses. Every cell keeps its place and master, fill included, and the
clock tree, the outline, the pins and the timing budgets of the ports are
release 1.3's. The RTL is release 1.1's with the display mute patch and
``metal1300/arqos.patch``, and the layout settings are in ``metal1300/``.

15.1 Function
-------------

``ARQOS`` is set by the port of the request and its urgency (section 3.4), as
given below. It is 0 after a core reset, is loaded with each request and
leaves a clk_core register, like the other AR fields.

==========================================  ===============  ==================
Request                                     Release 1.4      Releases 1.0-1.3
==========================================  ===============  ==================
Urgent, port 0 or 1 (main luma, chroma)     1100             1000
Urgent, port 2 to 5                         1000             1000
Not urgent                                  0000             0000
==========================================  ===============  ==================

Bit 2 is therefore set exactly when bit 3 is set and ``ARID`` is 0 or 1.
``REVISION`` (0x0F) reads the metal revision in bits 3:0, 1 in release 1.4,
and 0 in bits 15:4. A write to it is accepted on the ring and changes nothing.

15.2 Spare cells
----------------

Synthesis kept ``ARQOS[2]`` as a register that holds 0: its D input is an
AND2 of its own value and the hold term (out of reset and no pop), so
the change needs no spare flop and adds no clock sink or chain flop. The new
next value is

    next = hold ? ARQOS[2] : (reset_n & urgent & (id < 2) of the head entry)

where the head entry is selected by the queue's head pointer from the two
entries' QN outputs. The register sits by its port on the west edge, 70 um
north of the AR queue. Only the hold term is late (it follows
``m_axi_arready``), so the whole next value is made in island 052 beside the
queue and a spare BUFx6f drives it to the register's D pin. The hold term is
taken from the AND2x4 that makes it beside the queue, not from the 70 um net
that carries it north, to keep that net's wire and load as they are. The
AND2 that held the register at 0 is left with its output open.

``REVISION`` is one more term of bit 0 of the ring node's read mux, in
clk_ring. Address 0x0F is the AND of two decodes that the register read
already holds (address bits 7:3 equal 1, and bits 2:0 equal 7, the latter
inverted), and an AO22 ORs it into the read value ahead of the AO221 that
selects it for ``ring_out_data[0]``.

Each spare was taken from the island nearest to the logic that it joins. The
table below lists them with their inputs (run ``metal_logic``).

===============  ========  ============================================  =========
Spare            Master    Function                                      Reach um
===============  ========  ============================================  =========
spare_052_nand0  NAND2x1   entry 1: id bit 2 or bit 1 (QN inputs)        3.5
spare_052_nor0   NOR2x1    entry 1: urgent and id below 2                1.9
spare_052_nand1  NAND2x1   entry 0: id bit 2 or bit 1 (QN inputs)        2.4
spare_052_nor1   NOR2x1    entry 0: urgent and id below 2                3.6
spare_052_mux0   AO22x1    head entry, by the head pointer and its QN    5.9
spare_052_inv1   INVx2     reset_n from the inverted reset beside it     4.7
spare_052_nand2  NAND2x1   not (reset_n and head entry)                  1.9
spare_052_inv0   INVx2     hold term inverted                            2.6
spare_052_oai0   OAI22x1   next value: hold selects ARQOS[2] (QN)        53.9
spare_052_buf0   BUFx6f    drives the next value 70 um to the register   81.0
spare_041_inv0   INVx2     address bits 2:0 equal 7                      10.6
spare_041_mux0   AO22x1    read value bit 0 or address 0x0F              13.8
===============  ========  ============================================  =========

The reach is the Manhattan distance from the spare to the nearest other cell
on each of its nets, the worst of its nets. The OAI22 takes ``ARQOS[2]``'s QN
from the register 54 um away, and the buffer's load is that register. All
other spares lie within 14 um of the logic they join.

15.3 Routing
------------

The change touches 35 nets, which are routed again whole: 15 nets of the base
that gain or lose a pin, 12 new nets and 8 tie nets that lose a spare input.
Every other wire is held. For the routing session each other routed net is
made special, with its shapes copied as special wires, and its own wire is
detached and attached again afterwards, because the router otherwise moves
the neighbours of the nets that it routes. The touched nets are routed on M2
to M5.

Each metal and via layer is a mask. The change alters five metal layers (M1
to M5, M1 by the via landings on the cells' pins) and four via layers (V1
to V4), nine masks. M6 and above and V5 and above are release 1.3's.

15.4 Timing
-----------

Setup is judged at SS and hold at FF in sign-off's extraction. The paths
through the spares are given below, worst of each spare, in mode func (run
``metal_signoff``). In mode scan the same registers shift through their SI
pins, and the paths through the spares meet setup by more than 7 ns and hold
by 56.3 ps.

================================================  ==========  ==========
Path                                              Setup SS    Hold FF
================================================  ==========  ==========
``m_axi_arready`` to ``ARQOS[2]``, hold term      +33.1 ps    +56.8 ps
Head pointer and queue entries to ``ARQOS[2]``    +411.4 ps   +78.9 ps
Synchronized core reset to ``ARQOS[2]``           +272.2 ps   +151.9 ps
Ring address to ``ring_out_data[0]`` (clk_ring)   +3839.7 ps  +126.2 ps
================================================  ==========  ==========

The OAI22 takes ``ARQOS[2]``'s QN over 54 um, so that QN now drives a longer
wire. The output path to ``m_axi_arqos[2]``, against its 380 ps budget, fell
from +175.0 to +79.5 ps at SS, and the register's D path from +42.1 to
+33.1 ps, both in each release's sign-off extraction (run ``metal_checks``).
The other AR outputs are unchanged to 0.3 ps. A spare buffer of island 082,
beside the register, could take that load off the QN in a later revision.

The hold term's AND2x4 drives two new loads beside it, and its net is routed
again whole. This costs the 46 other AR registers behind it 5.8 to 8.6 ps:
the path from ``m_axi_arready`` to ``ARADDR[6]`` fell from +27.7 to +20.6 ps
at SS in sign-off's extraction (design review finding 37). It stays above
the worst path of clk_core.

The flow's extraction read the ``m_axi_arready`` path at +26.6 ps. The worst
slack of each path group is release 1.3's in both modes, as given below, so
the setup reserve left for later changes is that of release 1.3, +15.5 ps at
SS on the burst-buffer write paths.

===================  ===============  ===============  ===============  ===============
Path group (func)    Setup SS, 1.3    Setup SS, 1.4    Hold FF, 1.3     Hold FF, 1.4
===================  ===============  ===============  ===============  ===============
clk_core             +15.5 ps         +15.5 ps         +10.0 ps         +10.0 ps
clk_pix              +270.4 ps        +270.4 ps        +13.0 ps         +13.0 ps
clk_ring             +1823.6 ps       +1823.6 ps       +10.7 ps         +10.7 ps
gated clock          +51.6 ps         +51.6 ps         +10.0 ps         +10.0 ps
===================  ===============  ===============  ===============  ===============

In mode scan the worst setup at SS moved from +7382.7 to +7377.7 ps (scan
clock) and every hold figure stayed. The change's own paths in sign-off's
extraction gave +33.1 ps, more than the 6.2 ps by which the flow had been
seen optimistic on long loaded wires (section 14.5).

15.5 Targets
------------

Release 1.4 must meet release 1.3's boundary and the targets below.

==============================================  ==============================
Target                                          Limit
==============================================  ==============================
Cells added, removed, moved or resized          0
Base layers, clock tree, pins, outline          release 1.3's
Nets rerouted                                   100 at most
Setup slack at SS, both modes                   0 ps
Hold slack at FF, both modes                    +5 ps
Port budgets                                    release 1.3's
Throughput at the grade's clocks                2.85 pixels per cycle
==============================================  ==============================

15.6 Measured
-------------

The change's figures are given below (runs ``metal_logic``, ``metal_route`` and
``metal_signoff``).

==============================================  ==============================
Figure                                          Release 1.4
==============================================  ==============================
Spares in use                                   12, in islands 052 and 041
Cells added, removed, moved, resized            0, 0, 0, 0
Frozen classes, sign-off                        0 changes in each
Nets rerouted                                   35
Masks changed                                   9 (M1 to M5, V1 to V4)
Worst setup slack at SS, flow / sign-off        +20.0 / +15.5 ps
Hold slack at FF, sign-off                      +9.3 ps
Throughput at the grade's clocks                3.00 pixels per cycle
==============================================  ==============================
