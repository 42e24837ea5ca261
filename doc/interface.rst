.. ============================================================================
.. interface.rst
.. Orizaba-VMF ports, protocols and ordering rules
.. ============================================================================

=====================================
Orizaba-VMF Interface Specification
=====================================

1. Ports
========

Orizaba-VMF has an AXI4 read manager port and a pixel bus on its north edge,
a configuration ring entering on the west and leaving on the east, and scan
pins on the south. Every port is listed below with its clock, its value while
the logic behind it is in reset, and its budget in mode ``func``. Every port
is budgeted at 2.0 ns against its chain's scan clock in mode ``scan``.

=====================  =====  =====  =========  =============  ===========================
Port                   Dir    Bits   Clock      In reset       Budget (func)
=====================  =====  =====  =========  =============  ===========================
clk_core               in     1      .          .              1.175 GHz
rst_core_n             in     1      async      .              section 4
m_axi_arid             out    3      clk_core   0              380 ps output delay
m_axi_araddr           out    40     clk_core   0              380 ps output delay
m_axi_arlen            out    8      clk_core   15             380 ps output delay
m_axi_arsize           out    3      clk_core   5              380 ps output delay
m_axi_arburst          out    2      clk_core   1              380 ps output delay
m_axi_arcache          out    4      clk_core   3              380 ps output delay
m_axi_arprot           out    3      clk_core   2              380 ps output delay
m_axi_arqos            out    4      clk_core   0              380 ps output delay
m_axi_arvalid          out    1      clk_core   0              380 ps output delay
m_axi_arready          in     1      clk_core   ignored        400 ps input delay
m_axi_rid              in     3      clk_core   ignored        400 ps input delay
m_axi_rdata            in     256    clk_core   ignored        400 ps input delay
m_axi_rresp            in     2      clk_core   ignored        400 ps input delay
m_axi_rlast            in     1      clk_core   ignored        400 ps input delay
m_axi_rvalid           in     1      clk_core   ignored        400 ps input delay
m_axi_rready           out    1      clk_core   0              380 ps output delay
clk_pix                in     1      .          .              594 MHz
rst_pix_n              in     1      async      .              section 4
pix_data               out    80     clk_pix    0              750 ps output delay
pix_de                 out    1      clk_pix    0              750 ps output delay
pix_hs                 out    1      clk_pix    0              750 ps output delay
pix_vs                 out    1      clk_pix    0              750 ps output delay
clk_ring               in     1      .          .              200 MHz
rst_ring_n             in     1      async      .              section 4
ring_in_data           in     16     clk_ring   dropped        2.5 ns input delay
ring_in_valid          in     1      clk_ring   dropped        2.5 ns input delay
ring_out_data          out    16     clk_ring   0              2.5 ns output delay
ring_out_valid         out    1      clk_ring   0              2.5 ns output delay
scan_en                in     1      .          .              0 in func, 1 in scan
scan_in                in     16     scan       .              2.0 ns (scan)
scan_out               out    16     scan       .              2.0 ns (scan)
=====================  =====  =====  =========  =============  ===========================

The constant AR fields hold their values in reset as well as after it.

The ports, pin positions and budgets are those of release 1.0. Release 1.1
adds the display mute of engineering change order 1 (specification sections
1.2 and 7.4) as a functional ECO and changes none of them.
Release 1.4, a metal-only change of the 1.3 GHz grade's tape-out base,
changes the values that ``m_axi_arqos`` carries (section 2.1) and changes no
port, pin or budget.

2. AXI4 Read Manager
====================

2.1 Requests
------------

The block issues only reads, as 16-beat INCR bursts of 32-byte beats on
512-byte aligned addresses (specification section 3.2). ``ARID`` is the read
port (0 to 5), and each ID has at most four bursts outstanding. ``m_axi_arvalid``
stays high with the address fields stable until ``m_axi_arready`` is sampled
high. A port's bursts are issued in address order, line by line.

``ARQOS`` gives the fabric the urgency of the request, as below
(specification section 15.1). A port is urgent while its burst buffer holds
fewer than ``QOS_URGENT`` stored and reserved beats (specification section
3.4). The fabric should serve the higher value first. The value is 0 after a
core reset and changes only with a new request.

======================================  ============  ================
Request                                 Release 1.4   Releases 1.0-1.3
======================================  ============  ================
Urgent, ``ARID`` 0 or 1 (main video)    1100          1000
Urgent, ``ARID`` 2 to 5                 1000          1000
Not urgent                              0000          0000
======================================  ============  ================

Bits 1:0 are always 0. Software reads ``REVISION`` (0x0F), which returns 1
in release 1.4 and 0 before, to learn which encoding the block uses.

2.2 Read data
-------------

The fabric must return the beats of one ID in the order of that ID's requests,
with ``RLAST`` on the sixteenth. Beats of different IDs may interleave at any
beat boundary. ``m_axi_rready`` comes from a register and may fall at any time
while a burst buffer is busy. Every beat is used as returned. ``RRESP`` other
than OKAY, and an ``RID`` of 6 or 7, set ``STATUS.READ_ERROR``, and a beat with
``RID`` 6 or 7 is dropped.

The longest read latency at which the 8K60 timing with every plane enabled is
displayed without underflow depends on ``LANES``: 303 clk_core cycles at two
lanes, 321 at three and 332 at four. It is counted from the cycle of a
burst's AR handshake to the cycle of its first beat, with the fabric
returning one beat per cycle and any wait behind other bursts counted
(specification section 3.3).

2.3 Reset
---------

The fabric must be reset with ``rst_core_n``, because the block forgets every
outstanding burst in a core reset. After a reset of the pixel domain alone the
block keeps accepting the beats of bursts already issued and drops them
(specification section 3.6).

3. Pixel Bus
============

The pixel bus carries one four-pixel group per ``clk_pix`` cycle in the
format of specification section 4, with ``pix_de``, ``pix_hs`` and ``pix_vs``
as in specification section 7.2. All four outputs leave registers in clk_pix.
``pix_data`` is 0 whenever ``pix_de`` is 0. After ``rst_pix_n`` the first
cycle is a frame start, and the first line is a vertical front porch line.

While ``CTRL.MUTE`` is in effect (release 1.1, specification section 7.4),
every cycle with ``pix_de`` at 1 carries the border colour group instead of the
picture. ``pix_de``, ``pix_hs`` and ``pix_vs`` are the same as without mute.

4. Resets
=========

Each reset pin is asynchronous to every clock and synchronized in its own
domain. The effect of each reset alone, the minimum lengths and the first
accepted ring word are given in specification sections 2.3 and 2.4. Resets
may be asserted and released in any order and any overlap.

5. Configuration Ring
=====================

Packets, forwarding and the two-cycle latency are given in specification
section 8.1, and the registers in section 8.2. A node serves one packet at a
time, in the order the packets arrive, so a read after a write to the same
register returns the written value. Words that arrive during a ring reset,
and in the first two cycles after it, are dropped and not forwarded.

6. Meeting Requests
===================

The table below lists every place where two requests can meet on one address
or resource, with the outcome.

==========================================  ================================================
Requests                                    Outcome
==========================================  ================================================
R beat and unpacker read on one burst       The read wins. The beat waits in the skid and
buffer in one cycle                         is written in a later cycle, in order.
Requests of several ports in one cycle      One grant, by urgency, then credit, then round
                                            robin (specification section 3.4).
Two ports reading the same memory address   Independent, no ordering between the ports.
Bursts of different IDs in flight           Their beats may interleave in any order.
Ring write and read of one register,        Served in arrival order.
back to back
Ring write to a register and a commit       The commit copies the register file as it is
in the following packet                     after the write.
Commit while a commit is pending            Refused: no copy, response data 1,
                                            ``STATUS.COMMIT_REFUSED`` set.
Commit arriving near a frame start          Takes effect at that frame or the next one.
                                            Which one is free. Both domains always change
                                            on the same frame.
Register write during a frame               Only the register file changes. The picture
                                            changes after a commit and a frame start.
Status event and its clear in one source    The event wins and the bit stays set.
cycle
Counter read and counter update             The update replaces the ring copy in one clk_ring
                                            cycle. A low then high read pair is consistent
                                            (specification section 8.2).
Frame start while the compositor is still   The rest of the old frame is dropped, and the
on the previous frame                       read ports flush.
Commit of ``CTRL.MUTE`` and other fields    All take effect at the same frame start.
Ring reset after a commit of                The commit is cancelled and the mute never takes
``CTRL.MUTE`` = 1 not yet loaded            effect. A mute already loaded stays in effect.
Underflow while muted                       The FIFO is read and aligned, and
                                            ``STATUS.UNDERFLOW`` set, as without mute.
==========================================  ================================================
