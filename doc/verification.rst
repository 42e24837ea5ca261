.. ============================================================================
.. verification.rst
.. Testbench, runs and coverage of the block
.. ============================================================================

=============================
Orizaba-VMF Verification Plan
=============================

1. Testbench
============

The top-level testbench ``orizaba_vmf_tb`` was written from the Orizaba-VMF
Block Specification and the test-case files, without the RTL bodies. It drives
the block at its real clocks from its pins alone, checks every output in every
cycle, and compares every pixel group with an expected frame. The block stands
once, as ``dut``, with ``LANES`` at its default and ``scan_en`` and ``scan_in``
held at 0. A bench parameter ``LANES``, kept equal to that default (now 3),
sets the throughput goal.

A run is chosen with ``+test=NAME``. It prints ``BENCH PASS`` as its last line
only when every check passed and every coverage bin that the run is
responsible for was reached. Any failed check prints ``BENCH FAIL`` with the
time and the reason, and the run ends with ``$error``, or with ``$fatal``
after twelve failures. A watchdog ends a run after 400 us of simulated time.
The bench reads files but writes none, uses no DPI and reaches nowhere inside
``dut``.

1.1 Files
---------

The bench is made of the files below, which ``tb/bench.f`` lists after the
RTL and the macro models.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``tb/bench_pkg.sv``        Register map, memory pattern, arithmetic of
                           specification section 5,
                           setups, case loader, state shared by the modules,
                           failure count and coverage bins
``tb/axi_memory.sv``       AXI4 read fabric model and its protocol checks
``tb/ring_master.sv``      Ring driver and a model of one node of section 8.1
``tb/pixel_monitor.sv``    Raster checker and capture of active groups
``tb/scoreboard.sv``       Comparison of each group with the expected frame
``tb/bench_tests.sv``      Test sequences, as static tasks of one class
``tb/orizaba_vmf_tb.sv``   Top module, clocks, resets and the block
=========================  ====================================================

The test sequences sit in a class because the simulator compiles a class task
once, where a module task is copied into every caller. Kept in the module,
the sequences made the generated model six times larger and its build took
six minutes.

1.2 Clocks and resets
---------------------

``clk_core``, ``clk_pix`` and ``clk_ring`` run at 0.851 ns, 1.6835 ns and
5.0 ns, each from a start phase drawn from ``+seed``. Edges are placed on
absolute times, so rounding to the 1 ps precision never accumulates.
``+period_ns`` sets the ``clk_core`` period and scales the other two clocks,
the reset lengths and the sweep offsets by the same factor, which keeps the
clock ratios that the function depends on.

``+pix_period_ns`` and ``+ring_period_ns`` give ``clk_pix`` and ``clk_ring``
their own periods in place of the scaled ones. Once either is given, the
start phases, the commit pending window of the pixel monitor (three
``clk_ring`` and six ``clk_pix`` periods) and the minimum reset lengths follow
the clocks as run. The minimum lengths are then those of the rule of
specification section 2.4: four cycles of the slowest clock, counted up to
whole cycles of the reset's own clock and stated to 0.1 ns, never below the
four cycles. The run prints them on a second ``RUN`` line. At the release's
clocks the rule gives section 2.4's table, and at the grade's clocks section
13.1's (20.8, 20.2 and 20.0 ns). A period of zero or below fails the run.
Without the two plusargs every run is as before: the 24 bench logs of
releases 1.0 and 1.1 are the same line for line with and without this
change, the simulator's wall-time lines aside (run ``bench_top_periods``).

A run may lengthen one low phase of ``clk_ring`` to place a ring edge on a
chosen time. The commit sweep uses this for its 0.1 ns steps and the underflow
run for its random phases. The three domains are asynchronous, so this is a
phase step and no timing event.

All three reset pins are low at time 0. Each run releases them, writes its
setup over the ring, commits it and pulses ``rst_pix_n``, so that the first
frame start loads the new set at once (specification section 6.2) instead of
after the 16.7 ms default frame.

1.3 Fabric
----------

The fabric model is reset with ``rst_core_n``. It accepts AR requests under a
settable ``ARREADY`` (always, a percentage, or held low), returns the 16 beats
of each burst with ``RLAST`` after a settable latency and spread, and keeps the
order within an ID. Beats of different IDs are interleaved at random, rotated
so that no two beats in a row share an ID where that is possible, or returned
as unbroken bursts in request order. ``RVALID`` gaps, a hold of ``RVALID`` per
ID, bursts with ``RRESP`` SLVERR and stray beats with ``RID`` 6 or 7 can be
switched on. The data of every beat is the memory pattern of the test-case
contract.

Every AR request is checked for ``ARLEN`` 15, ``ARSIZE`` 5, INCR, ``ARCACHE``
0011, ``ARPROT`` 010, ``ARQOS`` 0000 or 1000, a 512-byte aligned address, no 4
KB crossing, ``ARID`` 0 to 5 and at most four bursts outstanding per ID. The
address must be the next burst of the port's frame under specification section
3.2, or the first burst of a frame of a committed set. The first request of
each port in a frame must carry ``ARQOS`` 1000 whenever ``QOS_URGENT`` is above
0, because the flush leaves the port empty. Every request must carry 0000 while
``QOS_URGENT`` is 0, and 1000 while it is above the 64 beats of a buffer.
``ARVALID`` and ``RREADY`` must be low from five cycles after ``rst_core_n``
falls to three cycles after it rises, and a pending AR request may not change
or be withdrawn before ``ARREADY`` outside that window. The model counts the
cycles with ``RREADY`` low, and those with ``RVALID`` high as well.

Credits are 0 after a core reset and round robin starts as if port 5 had the
last grant (specification section 3.4). After every core reset, while every
committed set gives its enabled ports one ``QOS_RATE``, the first request of
each port must therefore come in ascending ``ARID`` order, before any port's
second request. Every port is empty at that frame start, so the first round
goes to urgent ports of equal credit, or with ``QOS_URGENT`` at 0 to ports of
equal credit, and the granted port never ranks above the others.

1.4 Ring master
---------------

The ring master sends packets from a queue, one word per ``clk_ring`` cycle,
back to back or with idle cycles and lone headers between them. A node model
predicts every output word from the input two cycles earlier: the header with
``HOPS`` decremented, unchanged, or with ``RESPONSE`` set, and the data word
unchanged when the packet is forwarded. The output must match in every cycle,
``ring_out_data`` must be 0 while ``ring_out_valid`` is low, and both must be
0 from five cycles after ``rst_ring_n`` falls until a served word can leave.
Words in the first two cycles after the pin rises are expected to be dropped.
The data word of a served packet is returned to the test, which checks it.

1.5 Pixel bus and expected frames
---------------------------------

The pixel monitor predicts ``pix_de``, ``pix_hs`` and ``pix_vs`` for every
``clk_pix`` cycle from the raster of specification section 7.2 and the set that the frame
should show. After a pixel reset it waits for the first output that is not 0
and locks the raster there, with the committed set. The outputs must be 0 from
five cycles after ``rst_pix_n`` falls to three cycles after it rises, and
``pix_data`` must be 0 outside ``pix_de``.

The lock must fall on the exact raster start of specification section 2.4.
The bench releases ``rst_pix_n`` between two ``clk_pix`` edges, so e0 is the
next edge, the outputs show h = 0, v = 0 from e0 + 10, and the monitor, which
samples the pins on the rising edge, sees them at the twelfth edge after the
rise. Any other count fails. Where the pin happens to rise on an edge, the
edge may or may not sample it, and 11 to 13 are accepted.

Runs that place an event relative to a frame start take the frame start inside
the design as the ``clk_pix`` edge that begins its cycle (h = 0, v = 0). That
edge comes two edges before the monitor sees the cycle on the pins, because the
outputs are registered and the monitor samples them on the next edge.

A commit accepted within 25 ns of a frame start may take effect at that frame
or at the next one. For such a frame the monitor follows both sets and keeps
the one that the outputs show, first by the raster and then by the first
active group. A commit must take effect by the frame after the one it met. A
ring reset may cancel a pending commit (specification section 6.2), so after
one the monitor accepts either set until 25 ns after the pin fell, and the old
set from then on. The exact outcomes on both sides of the minimum lead are
checked by ``reset_min``.

The scoreboard compares every active group with the expected frame of the set
shown. A line may match the expected frame up to a group and be border colour
from there to its end, as specification section 7.3 allows after an underflow.
A run that allows no underflow fails on such a line. Any other group is a
failure.

Expected frames of the test cases come from ``expected.hex`` of each case in
``tests/cases``. Frames of the bench's own setups are computed by the bench
from specification section 5 and the memory pattern. The two readings of the
specification agree on every group of all fifteen cases, and the ``windows``
and ``scaling`` runs compare them again for every case up to 2048 groups.

2. Runs
=======

The twelve runs are listed below with the requirement, review finding
(Orizaba-VMF Design Review) or specification section that each one serves.
Every run also checks, in
every cycle, the AR requests and reset windows of section 1.3, the ring
protocol of section 1.4 and the raster of section 1.5.

====================================  ==========================================
Run                                   Serves
====================================  ==========================================
``+test=workload``                    findings 1 and 9, throughput goal
``+test=reset_core``                  reset requirement, findings 4, 15, 16
``+test=reset_pix``                   reset requirement, findings 4, 16
``+test=reset_ring``                  reset requirement, findings 4, 16
``+test=reset_min +seed=3``           reset requirement (minimum lengths)
``+test=commit_sweep``                findings 3 and 14
``+test=underflow +seed=5``           findings 5, 6 and 17
``+test=axi_interleave +seed=7``      findings 2 and 13
``+test=murphi``                      finding 12, section 12.4
``+test=windows``                     finding 11, section 5
``+test=scaling``                     section 5
``+test=registers``                   section 8
====================================  ==========================================

A second bench, ``clock_gate_tb``, has one run (``+seed=1``). It serves
specification section 11.6 and is described in section 6.2.

2.1 workload
------------

Case ``workload`` runs the 8K60 line timing on 16 lines with all six ports:
main video zoomed 2x, PIP reduced by 3/2, and both overlays. The run prints
this plane set and its need of beats per ``clk_core`` cycle at ``LANES`` pixels
per cycle (7,744 beats a frame, 0.189 beats per cycle at three lanes), against
the one beat that the R channel carries. Every group of two whole frames must
match the case, with no underflow. After the third frame start the counters are
read over the ring: ``PIX_COUNT`` must equal 4 x ``H_ACTIVE`` x ``V_ACTIVE``,
``FRAME_COUNT`` must have advanced by 2, and ``PIX_COUNT`` / ``CYCLE_COUNT``,
printed as ``FIGURE pixels_per_cycle``, must be at least 0.95 x ``LANES`` and
at most ``LANES``.

2.2 reset_core
--------------

``rst_core_n`` is pulsed alone in the middle of a frame of ``traffic``, once
after an odd and once after an even number of commits and ``READ_ERROR``
clears, each time with an uncommitted register write pending. ``ARVALID`` and
``RREADY`` must stay low in the reset, every line that starts after it must be
border colour until the next frame start, ``UNDERFLOW`` must be set, and the
next two frames must be exact. A ring read in the first ``clk_ring`` cycle
after the rise must be served, and a beat with ``RID`` 6 or 7 offered from the
first ``clk_core`` cycle must be taken and set ``READ_ERROR``. Last, a commit
is made whose frame start falls inside a core reset: the pixel domain shows
the new set at once and both domains show it from the next frame start.

2.3 reset_pix
-------------

``rst_pix_n`` is pulsed alone in mid-frame, after an odd and after an even
number of commits and ``UNDERFLOW`` clears, with an uncommitted write pending.
The pixel bus must be 0 in the reset. ``COMMIT`` must read 1 during the reset,
and a commit made then must be refused with data 1 and copy nothing. The
raster must restart at a frame start with the committed set, the second frame
after the reset must be exact, and a ring read in the first cycle after the
rise must be served.

2.4 reset_ring
--------------

``rst_ring_n`` is pulsed alone in mid-frame after an odd number of commits and
status clears since the last ring reset, with both status bits set, and later
after an even number, with both bits clear. An uncommitted write is pending
each time. Ring words in the first two cycles after the rise must be dropped
and the word in the third served. Every register must read its default, the
status bits must keep the value held by their sources, the picture must go on
undisturbed, and the next commit must be accepted and shown.

2.5 reset_min
-------------

Every reset is applied at its minimum length of specification section 2.4: all
three from time 0 with the clocks at random phases, ``rst_pix_n`` in each of 8
``clk_pix`` cycles after a frame start (frame toggle in flight), ``rst_core_n``
in each of 12 ``clk_core`` cycles after a frame start, ``rst_ring_n`` in each
of 6 ``clk_ring`` cycles after a commit that meets a frame start (commit
generation in flight), ``rst_pix_n`` in each of 6 cycles after a commit, and
all three at once and at random overlaps. After each, a frame must be shown
exactly.

The ring resets after a commit are run twice for each cycle. In the first case
the ``clk_ring`` edge that accepts the commit falls half a ``clk_pix`` cycle
inside the minimum lead of specification section 6.2, so the frame start is
the third ``clk_pix`` edge after it and must load the new set. In the second
it falls half a cycle short of that lead, so the frame start is the second
edge, the commit misses it, and the ring reset must cancel it. That frame and
the next must show the expected set exactly. A design that needs a longer lead
fails the first case, and one that needs a shorter lead fails the second. Both
failures were seen with the bench's lead set to two and to four edges.

2.5.1 Commit lead and ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier form of this run placed the commit a fixed 8 ns ahead of the frame
start. It failed at ``+period_ns`` 0.5 and 0.6 for seeds 1 to 6 and passed from
0.7 to 1.0. The failure was traced at 0.5 ns with seed 1, with the times in the
table below.

=================================================================  =========
Event                                                              Time (ns)
=================================================================  =========
Data word of the commit sampled                                    8798.48
Commit accepted, commit generation changes                         8801.42
Commit generation seen in ``clk_pix``                              8802.53
``rst_ring_n`` falls, 1.5 ``clk_ring`` cycles after the data word  8802.89
Ring internal reset asserts                                        8807.30
``clk_pix`` sees the ring in reset                                 8808.46
Frame start, no load                                               8813.41
=================================================================  =========

The pixel domain saw the ring in reset before the frame start, so the design
cancelled the commit and kept the old set, which is the outcome that
specification section 6.2 requires. The bench was at fault in two places. It
took the frame start inside the design to be seven ``clk_pix`` cycles earlier
than it is, so the commit lay 8 ns plus seven ``clk_pix`` cycles ahead of the
frame start and most ring resets fell before it. And the monitor expected
every commit older than 25 ns at a frame start to show, even where a ring
reset had reached ``clk_pix`` before that frame start. Both were corrected and
the lead is now counted in ``clk_pix`` edges. The run passes at ``+period_ns``
0.5, 0.6, 0.7, 0.851 and 1.0 for seeds 1 to 6.

The same correction moved the other resets of this run that are placed after
a frame start. Before it, the core resets fell 2.6 to 13.6 ``clk_core`` cycles
ahead of the frame start and the pixel resets 6.7 ``clk_pix`` cycles ahead to
0.3 after, so the core resets never met a frame toggle in flight and the pixel
resets met one only in their last cycle. They now follow the frame start.

2.6 commit_sweep
----------------

201 commits are placed so that the ``clk_ring`` edge that accepts each one
falls from 10 ns before to 10 ns after a frame start, in 0.1 ns steps. They alternate between two border-colour sets that differ in
sync polarity, so the pixel domain's choice shows on the raster, and in
border colour, so the core's choice shows in the picture. The registers of
the next set are written after each commit and before its frame start. Each
commit must show completely in the frame it met or in the next one, and the
outcome must change only once along the sweep. It must also follow the
minimum lead of specification section 6.2: a commit accepted before the
second ``clk_pix`` edge ahead of the frame start shows in that frame, and one
accepted after it in the next, while a commit within 1 ps of that edge may do
either. The change falls 3.3 ns before the frame start at every period and
seed tried, as the lead gives for a ``clk_pix`` period of 1.6835 ns. A lead of
two or four edges in the bench fails the run. Before the sweep a second
commit while the first is pending must be refused with data 1 and copy
nothing, and ``PENDING`` and ``COMMIT_REFUSED`` are read back.

2.7 underflow
-------------

``RVALID`` is withheld for 500 ``clk_core`` cycles from the first active cycle
of a line of 960 pixels, longer than a burst buffer holds. The line must break
part way and stay border colour to its end, and the next line and the next
frame must be exact. Then ``ARREADY`` is held low from each frame start for a
searched number of cycles, so that the first line is 1 to 3 ``clk_pix`` cycles
late, 200 times at random ring phases. ``UNDERFLOW`` must read 1 exactly when a
line broke, and a write of 1 must clear it.

2.8 axi_interleave
------------------

All six ports run with a full-screen overlay while the fabric interleaves beats
at random and then rotates them, with latency spread, ``RVALID`` gaps and
``ARREADY`` low in 30% of cycles, and then returns unbroken bursts. No
underflow is allowed, every ordered pair of IDs must have been interleaved, and
the ``RREADY``-low cycles are reported. A burst with SLVERR must be used as
returned and set ``READ_ERROR``, and beats with ``RID`` 6 and 7 must be dropped
and set it. Then only one port is given credit (a ``QOS_RATE`` of 0xFF, the
others 0): port 4 with ``QOS_URGENT`` at 0, so that no port is urgent, and then
port 1 with ``QOS_URGENT`` at 127, so that every port is. That port must win
every grant it asks for, so its bursts of the frame, up to four, must be the
first requests of every frame.

Last, the ``credit_order`` set makes credit disagree with both the refill rate
and round robin. Overlay 1 refills at 0xFF and overlay 0 at 0x01 per cycle,
the other ports at 0, with ``QOS_CAP`` at 16 beats and no port urgent. The
traffic frame lasts about 712 ``clk_core`` cycles, so at each frame start
overlay 1 holds the cap of 4,096 and overlay 0 about 700, each counted from
its last grant in the frame before. Overlay 1 must win the first grant, which
takes its credit to 0, and overlay 0 the second, since overlay 1 regains only
255 a cycle and the other ports hold 0. The first two requests of every frame
from the second on must therefore carry ``ARID`` 5 and then 4. Ranking by rate
would grant port 5 twice, and round robin after port 5 would grant port 0.

2.9 murphi
----------

The counterexamples of the read path models (specification section 12.4) are
replayed on the design:

* a pixel reset while port 0 has a burst partly returned and another queued,
  with ``RVALID`` held past the new frame start and the new frame reading
  other addresses (12.4.3 and 12.4.4),
* frame starts with bursts in flight and beats arriving around them (12.4.3,
  12.4.5),
* unbroken bursts at full rate against buffer reads (12.4.1, 12.4.2),
* source lines below the picture left in the buffers at every frame start
  (12.4.6).

No beat of an abandoned frame may be shown, and the frames after each case
must be exact. The run then switches planes off and on again between frames
(main video off, all on, overlays off, main video alone, all on), with every
frame exact. Last, main video is switched off at a frame start while ports 0
and 1 still have bursts in flight (a fabric latency of one frame less 60
cycles), so that the two ports flush while inactive, and it is switched on
again at the next commit. The two frames after that must be exact.

2.10 windows and scaling
------------------------

Each case is written over the ring, committed, and compared for the number of
frames in its ``case.txt``, with no underflow. ``windows`` runs ``windows``
(overlays written at x = 100 and x = 101, odd window lines), ``alpha_low``,
``alpha_high``, ``border`` and ``width_clamp``. The last has source widths
written above the line buffers (0xFFF and 0x7FF) and a back porch of 200
groups, so that each of its lines lasts 480 ``clk_pix`` cycles (about 950
``clk_core`` cycles), well over the 640 cycles in which the unpacker moves a
3,840-pixel main source line. ``scaling`` runs the six ``zoom_edges`` and
three ``pip_steps`` cases and the bench's own ``clamp`` set, whose source
widths are written above the line buffers (0xFFE and 0x7FE) and must fetch 10
and 4 bursts a line.

2.11 registers
--------------

The run reads the default of all 256 addresses, writes FFFF, 0 and the
default to every address and reads each back for width and read-only bits,
and checks that bit 0 of the window column, window width and source width
registers is 0 and that window lines (``OV1_WIN_Y`` and ``PIP_WIN_H`` written
with 101) keep it. It sends packets for other nodes with ``HOPS`` from 1 to
63, packets with ``RESPONSE`` set, lone headers and back-to-back packets, and
reads the counters low then high.

2.12 Run lengths
----------------

The lengths below were measured on the RTL at three lanes with the simulator
that the sign-off command uses, built once in about 20 s. All twelve runs
together take about 6 s.

===========================  =================  ==================  =========
Run                          Simulated time     clk_core cycles     Wall time
===========================  =================  ==================  =========
workload                     182.8 us           214,759             2.7 s
reset_core                   10.8 us            12,736              0.2 s
reset_pix                    7.2 us             8,513               0.1 s
reset_ring                   15.7 us            18,433              0.2 s
reset_min                    28.9 us            33,948              0.1 s
commit_sweep                 22.3 us            26,228              0.2 s
underflow                    112.6 us           132,259             0.5 s
axi_interleave               15.7 us            18,435              0.1 s
murphi                       24.3 us            28,502              0.5 s
windows                      35.6 us            41,845              0.5 s
scaling                      53.0 us            62,291              0.5 s
registers                    11.8 us            13,807              0.1 s
===========================  =================  ==================  =========

3. Built-in Setups
==================

The runs that do not use a case use the setups below. Their frames are
computed by the bench.

===================  ===========================  ================================================
Setup                Raster (groups, lines)       Planes
===================  ===========================  ================================================
``traffic``          12 + 8, 4 + 14               Main 24 x 3 zoomed 2x, PIP 12 x 3 in a 12 x 2
                                                  window, overlay 0 full screen at alpha 0xC0,
                                                  overlay 1 16 x 2 at 0x7F
``traffic_moved``    as ``traffic``               Every base 0x100 units higher
``traffic_tall``     as ``traffic``               Main source of 8 lines, 3 of them used
``short_raster``     4 + 8, 2 + 6                 Overlay 0 full screen at 0xFF, overlay 1 8 x 1
                                                  at 0x40
``credit_port4``,    as ``traffic``               Credit rate 0xFF for port 4 or 1, 0 for the
``credit_port1``                                  others, ``QOS_URGENT`` 0 or 127
``credit_order``     as ``traffic``               Credit rate 0x01 for port 4, 0xFF for port 5,
                                                  0 for the others, ``QOS_CAP`` 16,
                                                  ``QOS_URGENT`` 0
``main_off`` and     as ``traffic``               Planes switched off and on between frames
four more
``sweep_a``,         2 + 8, 1 + 2                 Border colour only, sync active high or low
``sweep_b``
``sweep_long``       2 + 8, 24 + 2                Border colour only, for the refused commit
``wide``             240 + 208, 2 + 2             Overlay 0 of 960 x 2 (80 beats a line)
``clamp``            256 + 40, 2 + 6              Main 0xFFE wide 1:1, PIP 0x7FE wide at 3/2 in
                                                  a 1024 x 2 window
===================  ===========================  ================================================

4. Coverage Bins
================

Each run counts the situations below and prints every bin at its end. A run
fails if a bin it is responsible for stays at 0. Sections are those of the
specification.

==============================================  ==================  ===========================
Bin                                             Run                 Serves
==============================================  ==================  ===========================
``finding1_pixels_per_cycle_read``              workload            finding 1
``finding9_workload_planes_within_r_port``      workload            finding 9
``plane_main_video``, ``plane_pip``,            workload            section 5
``plane_overlay0``, ``plane_overlay1``
``req_reset_core_alone``                        reset_core          reset requirement
``req_access_after_core_reset``                 reset_core          reset requirement
``finding4_core_reset_after_odd``, ``_even``    reset_core          finding 4, 16
``finding15_commit_during_core_reset``          reset_core          finding 15
``req_reset_pix_alone``                         reset_pix           reset requirement
``req_access_after_pix_reset``                  reset_pix           reset requirement
``finding4_pix_reset_after_odd``, ``_even``     reset_pix           finding 4, 16
``spec_commit_refused``                         reset_pix,          section 6.2
                                                commit_sweep
``req_reset_ring_alone``                        reset_ring          reset requirement
``req_access_after_ring_reset``                 reset_ring          reset requirement
``finding4_ring_reset_after_odd``, ``_even``    reset_ring          finding 4, 16
``req_reset_random_start``                      reset_min           reset requirement
``req_reset_pix_min_frame_toggle``              reset_min           reset requirement
``req_reset_core_min_frame_toggle``             reset_min           reset requirement
``req_reset_ring_min_commit_transfer``          reset_min           reset requirement
``req_reset_pix_min_commit_transfer``           reset_min           reset requirement
``req_reset_together_min``                      reset_min           reset requirement
``finding3_commit_at_frame``                    commit_sweep        finding 3
``finding3_commit_next_frame``                  commit_sweep        finding 3
``spec_commit_pending``                         commit_sweep        finding 14
``finding5_underflow_mid_line``                 underflow           finding 5, 17
``finding5_underflow_line_start``               underflow           finding 5
``finding5_next_line_recovered``                underflow           finding 5, 17
``finding6_underflow_1_cycle``, ``_2_cycles``,  underflow           finding 6
``_3_cycles``
``spec_underflow_cleared``                      underflow           section 6.3
``finding2_every_id_pair_interleaved``          axi_interleave      finding 2
``finding2_bursts_unbroken``                    axi_interleave      finding 2
``spec_read_error_rresp``, ``_rid``             axi_interleave      section 3.5
``model_pixel_reset_with_beats_outstanding``    murphi              finding 12, section 12.4.3
``model_frame_start_with_bursts_outstanding``   murphi              section 12.4.3, 12.4.5
``model_skid_full``                             murphi              section 12.4.1, 12.4.2
``model_flush_with_beats_stored``               murphi              section 12.4.6
``spec_planes_switched``                        murphi              section 3.6
``spec_plane_off_in_flight``                    murphi              section 3.6
``spec_credit_ranking``                         axi_interleave      section 3.4
``spec_credit_order``                           axi_interleave      section 3.4
``spec_width_clamp``                            scaling             section 5.8
``finding11_window_x_101_acts_as_100``          windows             finding 11
``alpha_corner_00``, ``_7f``, ``_80``, ``_ff``  windows             section 5.7
``spec_every_register_read``                    registers           section 8.2
``spec_ring_hops_forwarded``                    registers           section 8.1
``spec_ring_response_forwarded``                registers           section 8.1
``spec_ring_lone_header``                       registers           section 8.1
``spec_counter_low_then_high``                  registers           section 8.2
==============================================  ==================  ===========================

5. Running
==========

The sign-off command builds the bench with the design's files, the macro
models and the files of section 1.1, top ``orizaba_vmf_tb``, time scale
1ns/1ps, and runs each entry of the table in section 2 with ``+period_ns``
added. ``tb/bench.f`` lists every file, the platform's sequential cell models
for the clock gate included, for a run by hand in either simulator. Other
plusargs are ``+seed=N``, ``+cases=A,B`` for the two case runs, ``+trace_axi``,
``+sweep_steps=N``, ``+phases=N``, ``+offsets=N``, ``+watchdog_ns=T`` and
``+failure_limit=N``.

6. Not Checked
==============

The following is not checked by the bench.

* ``LANES`` other than the design's default. The bench has no way to set it
  without overriding a parameter of ``dut``. Release 1.5 runs one test at
  two lanes from a copy of the top (section 11.1).
* Scan. ``scan_en`` is held at 0 and ``scan_out`` is not read. The chains
  are shifted through the final netlist by the scan shift simulation of the
  own checks (``make scan-shift-final``), and capture in scan mode is not
  simulated at all.
* The upper halves of ``PIX_COUNT`` and ``CYCLE_COUNT`` at a value other than
  0 and 1. A low then high read pair is checked only for consistency with the
  frame size.
* The arbiter's order among equal ports other than in the first round after a
  core reset, and ``ARQOS`` of requests other than those above, which depends
  on buffer levels that the pins do not show. Urgent requests are counted and
  reported.
* The rates that the core shadow holds between a core reset and the next
  frame start, which the specification does not give. The first-round check
  of section 1.3 assumes that they are equal for every port.
* The bound of eight ``clk_ring`` cycles on the clear of a status bit
  (specification section 6.3). The bench reads the bit back 10 ``clk_ring``
  cycles after the response to the write, so a clear that took a few cycles
  longer would still pass.
* Windows that leave the active area, whose pixels specification section 5.8
  leaves unspecified.
* A commit made right after a ring reset at the minimum lead of
  specification section 6.2. ``reset_ring`` only checks that the next commit
  is accepted and shown.
* The clock-gating rule of specification section 11.6, which shows at no pin.
  The bench does not reach inside the design. The second bench of section 6.2
  checks the rule, but it does not count at a release.
* The number of bursts of each frame. Each address is checked for its place in
  the frame, but a frame cut short by a frame start is not told apart from a
  complete one.
* Changes that show at no pin. The survivors of the mutant check are listed
  in section 6.1.
* A random start state of the RTL. With every register and memory filled at
  random before reset (``+verilator+rand+reset+1``), the unpacker's assertion
  at ``rtl/unpacker.sv`` line 229 fires at 1 ns, before reset has acted, in
  both benches. The sign-off gate-level runs start from random states on the
  netlists, which carry no assertions, and pass. The RTL runs start from
  zeros.

6.1 Mutant Survivors
--------------------

The sign-off mutant check (default draw) was run with both benches as
``signoff run signoff/orizaba_vmf.toml --only design,bench,coverage,mutants``,
with its output in ``build/gates/function``. The same run also reports the
figure of the main bench alone, which is the one that binds at a release. The
table below gives both.

==============================  ================  ================  ==========
Benches                         All modules       Control logic     Bars
==============================  ================  ================  ==========
Main bench alone (release)      27 of 30 (90%)    19 of 20 (95%)    85%, 70%
Main and clock-gate benches     29 of 30 (96.7%)  20 of 20 (100%)   85%, 70%
==============================  ================  ================  ==========

The exact raster start of section 1.5 catches the mutant that starts the
raster two cycles early after a pixel reset (number 9), and the first-round
order of section 1.3 catches the one that changes how the arbiter's credits
are cleared by a core reset (number 13). The same four mutants survive the
main bench before and after the changes of section 2.5.1.

The four mutants below change nothing at the ports, so the main bench never
sees them. Numbers 18, 20 and 107 open a clock gate in cycles where the rule
of specification section 11.6 closes it, which costs power and nothing else.
The clock-gate bench of section 6.2 catches all three. Number 16 is
equivalent to the design in function and in power and survives both benches.

========  ==========================================  ===========================================
Mutant    Change                                      Why no test at the ports sees it
========  ==========================================  ===========================================
16        First stage of the synchronizer that        The second stage takes the first stage
          brings the ``READ_ERROR`` clear toggle      inverted, so from the second ``clk_core``
          into ``clk_core`` inverted                  edge on it holds the complement of the
                                                      design's value. The register that holds
                                                      the last value seen copies it in every
                                                      cycle, in reset too, so it is inverted as
                                                      well. A clear is the two differing, which
                                                      happens in the same cycles as in the
                                                      design, and both flops toggle as often.
                                                      The two differ only in the first two
                                                      cycles after power-up, before any reset.
18        Clock-gate enable of read port 5 stuck      The gate of port 5 also opens while
          at 1                                        overlay 1 is off and the port idle. With
                                                      no request, no burst outstanding, no beat
                                                      stored and no flush, every register of
                                                      the port and its unpacker then reloads
                                                      its own value, so only power changes. The
                                                      ``workload`` run keeps overlay 1 on, so
                                                      its power does not change.
20        Term "active in the previous cycle" of      While main video is off the inverted term
          the clock-gate enable of read port 1        holds the gate of port 1 open, as for
          inverted                                    number 18. Where it is 0 for an inactive
                                                      port, either the design's term is 0 as
                                                      well, or it is the ``frame_start`` cycle
                                                      in which the plane goes off (the core
                                                      shadow changes then), whose own term
                                                      opens the gate. The mutant only adds
                                                      edges.
107       Frame-start term of the clock-gate enable   The gate of overlay 1 stays open while the
          of overlay 1 stuck at 1                     overlay is off. Its window registers then
                                                      reload the core shadow, which changes only
                                                      at a frame start, and its pipeline holds
                                                      no group, so only power changes.
========  ==========================================  ===========================================

6.2 Clock-Gate Bench
--------------------

The bench ``clock_gate_tb`` (``tests/clock_gate_tb.sv``) checks the gated
clocks of specification section 11.6. It reuses the clocks, fabric model,
ring master, pixel monitor, scoreboard and test sequences of ``tb/``, and
instantiates the block once as ``dut`` with ``scan_en`` held at 0. It is
listed as an ``[[extra_bench]]`` in ``signoff/orizaba_vmf.toml``.

The bench reaches inside the design. A probe module is bound to every
instance of the kit's clock gate cell and counts the rising edges of its
gated clock. Each probe finds its unit (read port 0 to 5, main zoom, PIP
scaler, overlay 0 or 1) in its own instance path. Hierarchical names of the
gated clock nets are not used, because the mutant check simulates a flattened
netlist in which those nets are renamed, while the cell instances keep their
names. No other signal inside the design is read.

The run brings up the ``traffic`` setup of section 3 with all planes on and
then shows, for at least two frames each, main video off, overlay 1 off, PIP
and overlay 0 off, every plane off and all planes on again. Every frame is
compared with the expected picture. Last, with PIP and overlay 0 off, a core
reset 10 ``clk_core`` cycles longer than its minimum is applied. The run lasts
11.6 us of simulated time (13,623 ``clk_core`` cycles), 0.1 s of wall time,
and its watchdog ends it after 60 us.

Each ``clk_core`` cycle is judged 16 cycles after it ends, when the bench
knows the frame start that the pixel bus shows two ``clk_pix`` edges late. A
gate is open in a cycle when its gated clock rises at the end of that cycle.
The frame start window is the span from one ``clk_core`` period before the
pixel domain's frame start edge to 24 ``clk_core`` periods after it, which
holds the core's ``frame_start`` cycle, the flush of an idle port and the
drain of a plane pipeline. The enables are those of the set that the frame
shows, since both domains load it at the same frame start. The table below
gives the rule applied to each cycle.

=============================================  ============================================
Cycle                                          Expected gated clock
=============================================  ============================================
``rst_core_n`` low at four edges in a row      rises, every unit
Frame start window                             rises at least once in the window, every
                                               unit
Plane enabled                                  rises
Plane off, main zoom, PIP scaler or overlay    does not rise
Plane off, read port idle at the pins          does not rise
=============================================  ============================================

A cycle is taken to be in a core reset when ``rst_core_n`` was low at the
``clk_core`` edge that starts it and at the three edges before, because the
internal reset asserts two or three cycles after the pin falls. A read port
is idle at the pins in a cycle when it has no AR or R transfer
and no burst outstanding at the fabric model from 12 cycles before that
cycle to 4 cycles after it. The 12 cycles cover the R input register, the
skid, the write stage and the flush, and the 4 cycles the path from a grant
to the AR pins. Cycles of a port that is not idle, cycles of a core reset
outside the rule above, and every cycle after a core reset are not judged.
A plane that is not enabled is always ready and is issued no group
(specification section 11.3), so the bench reads "a group in its pipeline"
as a group of an enabled plane, and expects a disabled plane's gate to be
closed after the frame start window.

The run prints one ``GATE`` line per unit. It fails on every wrong cycle, and
also when a unit has no gate cell, fewer than 200 cycles judged open or
closed, or fewer than four frame start windows. Without a mutant every unit
had 7,576 or 7,577 cycles judged open, 4,203 or 4,204 judged closed and 17
frame start windows, with no wrong cycle, on the RTL and on the netlist of
the mutant check alike.

The bench was seen to fail on mutant 18 with the mutant check's own command
(``mutants/runs/18.log.cmd`` of ``build/gates/function``), which ended with
exit code 1 and these lines:

.. code-block:: text

   BENCH FAIL at 4199.284 ns: read port 5: gated clock toggled in the cycle from 4184.392 ns (plane off, port idle), section 11.6 has the gate closed
   GATE read port 5  gates 1  open   5660  closed      0  frame starts  13  wrong 3436

Mutants 20 and 107 failed in the same way on read port 1 and overlay 1, and
in each case every other unit stayed correct.

The sign-off command runs this bench in the coverage and mutant checks only.
Its bench check runs the twelve runs of section 2, and the design check's
bench items (runs, parameters, places inside the design, DPI, file writes)
read only the files of the main bench, so no item covers this bench. The
gate-level check (``--only gatesim``, output in ``build/gates/gatesim``,
684 s) ran the twelve runs of section 2 on the synthesized and the final
netlist and passed all 24 items, but did not run this bench. Its probes have
therefore not been seen on a synthesized netlist. At a release an extra
bench does not count, and the mutant figure of a release run is that of the
main bench alone (section 6.1).

The bench does not check the following.

* The exact ``frame_start`` cycle, and the cycles of the frame start window
  other than by their count of edges. The pins do not show the cycle in
  which the core takes a frame start. In the design an idle, inactive port
  also flushes for one cycle after every frame start, which falls inside
  the window and is not judged. Specification section 3.6 names only active
  or busy ports as flushing.
* The terms "flushing", "a burst outstanding" and "a beat stored" one by one.
  They are inferred from the AR and R transfers at the pins, and a port with
  traffic is not judged.
* Scan mode, in which every gate passes the clock. ``scan_en`` is held at 0.
* Clock gate cells whose instance path names no unit, such as copies made
  by the clock tree in a final netlist. They are listed by the run and not
  judged.

7. Engineering Change Order 1, Display Mute
===========================================

Release 1.1 adds ``CTRL.MUTE`` (specification section 7.4) as a functional
ECO on the layout of release 1.0. The RTL, the testbench and the reference
model of release 1.0 stay as they are, and the change is a patch
(``eco/mute.patch``) that make applies to a copy of them in ``build/eco/src``.
The ECO's sign-off configuration runs the patched bench on the patched RTL and
on the ECO's netlists.

7.1 Bench Changes
-----------------

The sign-off command allows twelve runs, and the bench of release 1.0 already
has twelve. ``+test=`` therefore takes a list of tests, run in order in one
simulation, and the entry ``+test=reset_ring`` becomes
``+test=reset_ring,mute``. Before each test after the first, the fabric and
scoreboard settings return to their start values, so every test of release
1.0 runs unchanged. The register table gives ``CTRL`` the mask 0x7F, which the
``registers`` run checks. A set with ``MUTE`` at 1 expects its border group
for every group of a frame, so the monitor and scoreboard judge every active
cycle of a muted frame against it, while the raster and ``pix_de`` are judged
against the set's timing as before and blanking data must be 0.

7.2 mute
--------

The test uses the ``traffic`` raster with every plane enabled. Each case below
is checked frame by frame, with every group compared.

==========================================  ====================================================
Case                                        Checked
==========================================  ====================================================
Read-back                                   ``CTRL`` written 0x0040 reads 0x0040, 0xFFFF reads
                                            0x007F, 0x003F clears bit 6, 0x0030 after a ring reset
Mute set and cleared in traffic             the commit lands at a random point of active lines
                                            0 to 2 and loads at the next frame start; muted frames
                                            are border colour throughout, the first frame after
                                            the unmute is the exact picture, ``UNDERFLOW`` stays 0,
                                            ``PIX_COUNT`` is the full frame and ``FRAME_COUNT``
                                            steps by one
Mute with other ``CTRL`` changes            plane enables, sync polarity and border colours change
                                            in the same commit, in both directions, and while
                                            muted; all take effect at the same frame start
Refused commit                              a commit of ``MUTE`` while one is pending is refused,
                                            copies nothing and sets ``COMMIT_REFUSED``
Underflow while muted                       a late frame (``ARREADY`` held for 600 core cycles)
                                            first breaks lines unmuted, then, muted, sets
                                            ``UNDERFLOW`` and still shows border; the unmute is
                                            committed during the late frame and the next frame
                                            is exact
Core and pixel resets while muted           a core reset keeps the mute; after a pixel reset the
                                            raster restarts muted from the committed set
Ring reset with a mute pending              ``MUTE`` = 1 committed, then a ring reset: ``PENDING``
                                            falls and the mute never shows
Ring reset at the commit lead               commits half a ``clk_pix`` cycle inside and half a
                                            cycle short of the three-edge lead, with a ring reset
                                            0 or 1 ``clk_ring`` cycles later: inside the lead
                                            mutes, short of it does not
Ring reset while muted                      the mute stays until a commit of ``MUTE`` = 0 loads
==========================================  ====================================================

7.3 Release 1.0 against the Mute Test
-------------------------------------

``make eco-mute-on-release`` runs the entry ``+test=reset_ring,mute`` of the
patched bench on the RTL of release 1.0 and on the patched RTL. It passes when
release 1.0 fails and the patched RTL passes. Release 1.0 fails with

.. code-block:: text

   BENCH FAIL at 16884.240 ns: CTRL written 0040: register 01 reads 0000, expected 0040

and the patched RTL passes the same entry. With the read-back check past
(``+test=mute +failure_limit=100000``, run by hand), release 1.0 gives 1,328
failures: every muted frame shows the picture, and so do the frames of the
lead and ring-reset cases. The ``registers`` run of the patched bench also
fails on release 1.0, on the new mask. The target was seen to fail when given
the patched RTL in place of release 1.0's (``make eco-mute-on-release
RTL_FILES=...``): "no test failure on release 1.0".

Nine hand-made mutants of the mute logic, each in a copy of the patched RTL,
were each caught by the mute test: the mute applied at once or a frame late,
reloaded at every frame start, the FIFO not read while muted, no
``UNDERFLOW`` while muted, border in blanking, ``CTRL.MUTE`` kept through a ring
reset or stuck, and a refused commit that copies ``MUTE``. These were run by
hand and are not part of make.

7.4 Runs of the ECO Configuration
---------------------------------

The function checks of the ECO's configuration
(``make eco-function``) pass: the twelve runs of the patched bench, line and
branch coverage of 100% and 100%, and the mutant check with the same draw as
release 1.0. No mutant of the draw lies in the lines of the patch. The
figures are those of release 1.0: 27 of 30 and 19 of 20 by the main bench
alone, and 29 of 30 and 20 of 20 with the clock-gate bench, whose files are
the patched bench's. The reference model's tests of the patched copy pass
(``make eco-model-test``, 35 tests, ten of them for the mute). In the ECO's
whole sign-off (run ``signoff_clean_clone_1.1``) the twelve runs also passed on
the patched synthesis and on the ECO's routed netlist (``gatesim``, 24 of 24),
and the workload run measured 3.00 pixels per core cycle, as for release 1.0.

7.5 Not Checked
---------------

The following is not checked by the mute test.

* A committed ``MUTE`` that survives a ring reset in the ring node's committed
  copy. It would show only at a pixel reset after the ring reset, which loads
  the default 8K raster, too long to simulate.
* The clear of the loaded ``MUTE`` by a pixel reset on its own. The first frame
  start after the reset reloads the committed set, so the test only checks
  that ``MUTE`` comes back from the committed set.
* Broken lines inside a muted frame. The picture is border colour either way,
  so an underflow while muted is checked only through ``STATUS.UNDERFLOW``.
* That bursts are outstanding at the moment of a commit. The commits are
  placed in active lines of a busy frame, which is taken as mid-traffic.
* Other rasters than ``traffic``, other ``LANES`` and case pictures under mute.
  The lead trials use ring offsets of 0 and 1 cycle only.

8. Speed Grade 1.3 GHz
======================

Release 1.2 is release 1.1's RTL implemented again at clk_core 769 ps
(specification section 13). Its testbench is release 1.1's patched bench,
and its sign-off configuration runs the same twelve tests on the grade's
netlists, at the grade's own clocks.

8.1 Clocks of the Runs
----------------------

The sign-off command appends ``+period_ns=0.769``, the clk_core period, to
every run, and every run of ``grade1300/design.json`` names
``+pix_period_ns=1.6835 +ring_period_ns=5.0`` (section 1.2). All twelve runs,
the workload among them, therefore apply the grade's clocks and its clock
ratio of 2.189 pixel periods per core period, against the release's 1.978,
and the grade's minimum reset lengths.

=====================  ============  ============  ============  ======================
Runs                   clk_core      clk_pix       clk_ring      Reset minima
                                                                 (core / pix / ring)
=====================  ============  ============  ============  ======================
All twelve runs        0.769 ns      1.6835 ns     5.0 ns        20.8 / 20.2 / 20.0 ns
=====================  ============  ============  ============  ======================

No run of the grade's configuration keeps the release's ratio. The release's
clocks are run on the same RTL by release 1.1's configuration.

The power check takes its activity from the workload run at these clocks
(``power.workload`` in ``signoff/orizaba_vmf_1300.toml``). The workload run
measures 3.00 pixels per core cycle, against the goal of 2.85, and the
twelve runs together simulate for 5.6 s (run ``grade_signoff_own_clocks``),
against the bench's 40 s.

8.2 Runs of the Grade's Configuration
-------------------------------------

The grade's function checks pass in its whole sign-off at these clocks (run
``grade_signoff_own_clocks``): the twelve runs, including ``reset_min`` at
the grade's minima, ``commit_sweep``, ``underflow`` and the frame and commit
crossings at the grade's ratio; line and branch coverage of 100% and 100%
(1,475 lines, 628 branches); and the mutant check with the same draw as
release 1.1, 27 of 30 and 19 of 20 by the main bench alone, with the
survivors of section 6.1. The twelve runs also pass on the grade's
synthesized and routed netlists (``gatesim``, 24 of 24).

8.3 Not Checked
---------------

* The release's clock ratio is not run in the grade's configuration, only in
  release 1.1's on the same RTL, whose netlists are not the grade's.
* The clock ratio is fixed within a run, so the FIFO's fill is seen only at
  the two ratios that the configurations run, the release's and the
  grade's.

9. Tape-out Base of the 1.3 GHz Grade
=====================================

Release 1.3 is release 1.2 built again with spare-cell islands and a leakage
recovery stage (specification section 14). Its RTL, testbench and design
description are release 1.2's, so its sign-off configuration
(``signoff/orizaba_vmf_1300_base.toml``) runs the twelve tests of section 8
at the grade's clocks on the base's synthesized and routed netlists. What
the base adds is checked by the runs below.

9.1 Checks of the Base
----------------------

Each check below runs in ``make base-signoff``, and each own check but the
equivalence is seen to fail on a bad input in the same run.

=========================  ================================================  ==============================================
Check                      Passes when                                       Bad input that must fail it
=========================  ================================================  ==============================================
``base-spare-report``      every island holds its cells, every spare input   the layout with island 001 removed
                           is tied in its island with at most 8 loads a      (``base-spare-report-bad``): reach 37.1 um and
                           tie, every output is open, every type is within   the island missing from the plan
                           30 um of every cell, and the spares are 1% to
                           3% of the cell area
``base-scan-shift``        16 chains trace and shift, and spares are off     a spare clocked and fed from logic, and chain 5
                           the chains only while every input is tied         cut at a spare tie
                                                                             (``base-scan-shift-selftest``)
``base-leakage``           standard-cell leakage at TT is at most 60 uW      release 1.2's layout (95.2 uW)
``base-equiv``             the routed netlist equals release 1.1's RTL       none in the base's run; the same check fails
                           through the grade's synthesis                     on its bad input in ``make ci``
Sign-off ``goals``         setup at SS at least +10 ps, hold at FF at        none of its own
                           least +5 ps, throughput at least 2.85
=========================  ================================================  ==============================================

``make base-unit-slack`` and ``make base-slvt-slack`` report the slack at
the registers of the four units that take register changes and through every
SLVT cell, and the recovery writes every SLVT cell left with the slack that
its swap would leave. These are reports with no limit of their own.

9.2 Not Checked
---------------

* No metal-only change has been made on the base. The use of a spare, the
  ``[frozen]`` comparison with ``base_layers`` and the scan chain update of
  specification section 14.4 are planned but not run.
* The spare cells are not simulated. Their outputs are open, so no test
  observes them, and gate-level simulation starts their flops from a random
  state that nothing reads.
* The recovery judges setup in the flow's extraction with a 20 ps reserve,
  which covers the 6.2 ps by which sign-off read the burst-buffer write
  paths lower. The difference was measured on those paths of one layout
  only.
* The unit reserve of 45 ps holds only in the LVT to RVT pass. Paths of the
  four units that had less slack before recovery, or whose SLVT cells went to
  LVT, keep less.
* The weaknesses of section 8.3 stand.

10. Metal-only Change of the Tape-out Base
==========================================

Release 1.4 changes release 1.3 in its metal and via layers (specification
section 15). Its RTL, testbench and reference model are release 1.1's with
the display mute patch and ``metal1300/arqos.patch``, and its sign-off
configuration (``signoff/orizaba_vmf_1300_metal.toml``) runs the patched
testbench at the grade's clocks on the patched RTL and on the change's
synthesized and routed netlists.

10.1 Tests of the Change
------------------------

The testbench's AXI memory model checks ``ARQOS`` at every AR handshake of
every test: it must be 0000, 1000 or 1100, bit 2 must be set exactly when
bit 3 is set and ``ARID`` is 0 or 1, an urgent first burst of a frame must
carry 1100 for ``ARID`` 0 and 1 and 1000 for the others, and ``ARQOS`` must be
0 in a core reset and change only with a new request. The register table of
the bench and of the reference model holds 0x0F as read-only 1.

The test ``qos_plane`` runs with no port urgent, reads ``REVISION`` (1),
writes FFFF and then 0 to it and reads it back unchanged each time, and
checks that ``BORDER_CR`` and ``MAIN_LUMA_LO`` keep their values. It then
runs with every port urgent, resets the core while ``ARQOS`` holds an urgent
code, and returns to no port urgent. At its end it fails unless every ``ARID``
has shown its urgent code (1100 for 0 and 1, 1000 for 2 to 5) and 0000 has
been seen. The design description allows twelve runs, so the test shares the
run ``+test=registers,qos_plane`` with the register test.

=================================  ==========================================  ===============================
Target                             Runs                                        Result
=================================  ==========================================  ===============================
``metal-test-on-release``          the run on release 1.3's RTL, then on the   release 1.3 fails on REVISION
                                   patched RTL                                 (reads 0000) and on ARQOS 1000
                                                                               with ARID 0; 1.4 passes
``metal-test-gates-release``       ``qos_plane`` on release 1.3's routed       fails on the same two checks
                                   netlist, from X
``metal-test-gates``               ``qos_plane`` on the change's routed        passes
                                   netlist, from X
Sign-off ``bench``, ``gatesim``    all twelve runs on the patched RTL and on   pass
                                   the synthesized and routed netlists
Sign-off ``mutants``               mutants of the patched RTL                  29 of 30 and 20 of 20 caught
Sign-off ``coverage``              lines and branches of the patched RTL       100% and 100%
=================================  ==========================================  ===============================

No mutant that sign-off drew fell on the changed lines, so eighteen mutants
of the change are kept as patches in ``metal1300/mutants/``: bit 2 without
the ``ARID`` term or without the urgency, ``ARID`` below 3, 0 or 1 alone,
bit 3 stuck at 0, the urgency inverted, bit 0 set, the release 1.3 rule, the
tail entry instead of the head, no reset, a load on every cycle, and six
faults of ``REVISION``'s read and write. ``make metal-hand-mutants`` applies
each to a copy of the patched RTL and requires the ``qos_plane`` run to end in
a BENCH FAIL. All 18 are caught in 13 s (run ``metal_hand_mutants``), and a
patch that changes only a comment is reported as missed. CI runs the target.
Three of the mutants (no reset, a load on every cycle, the tail entry) are
first caught on an X of ``ARQOS``, which a two-state simulation would not
show, and the later checks of the same run are what catch them there.

10.2 Checks of the Layout
-------------------------

Each check below runs in ``make metal-signoff``, and the two reports are seen
to fail on a bad input in the same run.

=========================  ================================================  ==============================================
Check                      Passes when                                       Bad input that must fail it
=========================  ================================================  ==============================================
``metal-route-report``     no net outside the change's list has a wire       the list with its first net left off
                           other than release 1.3's, and at most 100 nets    (``metal-route-report-bad``)
                           are rerouted; it lists the metal and via layers
                           that the rerouted nets use before and after
``metal-spare-report``     every spare outside the change's list is tied     the list without ``spare_052_buf0``
                           in its island with its output open, each type     (``metal-spare-report-bad``)
                           is within 30 um of every cell among the free
                           spares, and the islands are release 1.3's
``metal-scan-shift``       16 chains trace and shift through the routed      the base's bad cases (``base-scan-shift-selftest``)
                           netlist
``metal-equiv``            the routed netlist equals the patched RTL         none in this run; the same check fails on its
                           through its synthesis                             bad input in ``make ci``
Sign-off ``frozen``        ports, pins, pin order, outline, base layers      none of its own
                           and clock tree are release 1.3's
Sign-off ``goals``         no cell added, removed, moved or resized, at      none of its own
                           most 100 nets rerouted, setup at SS at least 0,
                           hold at FF at least +5 ps
=========================  ================================================  ==============================================

``make metal-spare-paths`` reports the worst setup at SS and hold at FF
through each spare in use, in both modes, in sign-off's extraction within
``make metal-signoff``. ``make metal-group-slack`` reports the worst slack of
each path group of release 1.3 and release 1.4, each in its own sign-off's
extraction. Both are reports with no limit of their own.

``make metal-base-check`` compares release 1.3's final DEF and netlist, which
the change starts from and its ``frozen`` comparison reads, with the
checksums committed in ``metal1300/release_1.3.sha256`` when release 1.3 was
signed off. The metal stage runs it first, so a base that no longer rebuilds
bit-identical stops the change. A copy of the DEF with one cell moved by a
site fails it (``make metal-base-check-bad``).

10.3 Not Checked
----------------

* No spare flop or spare clock gate was needed, so their clock and chain
  hookup of specification section 14.4 is still untried, as is hold on a new
  shift path.
* The AR registers behind the hold term lost 5.8 to 8.6 ps of setup to the
  change's two new loads and the reroute of that net. Only sign-off's
  ``slack`` floor judges those paths. The spare-path and group-slack reports
  see neither paths that pass no spare nor a loss that leaves a group's worst
  path in place.
* The own timing session in mode scan leaves the flops behind the twelve
  clock gates untimed, because a gate whose SE is held at 1 passes no clock
  edge there, so 12,071 of the 19,700 scan inputs get no hold figure from
  ``make metal-spare-paths`` or ``make metal-group-slack`` in that mode, in
  release 1.3 and 1.4 alike. Mode func times every scan input, and the one
  shift path that the change altered (``ARQOS[2]``'s QN to the next chain
  flop) holds by +54.0 ps there.
* The change's own paths were judged in sign-off's extraction on one layout.
* The AND2 that held ``ARQOS[2]`` at 0 is left in place with its output open.
* The weaknesses of sections 8.3 and 9.2 stand, but for the first item of
  9.2, which this change answers in part.

11. Reset and Two-Lane Fixes
============================

Release 1.5 is release 1.4's RTL with ``fix1300/mends.patch``, laid out
again through release 1.3's flow (specification sections 2.3, 11.3 and
11.5). Its sign-off configuration (``signoff/orizaba_vmf_1300_fix.toml``)
runs the patched testbench at the grade's clocks. The patch adds the two
tests below and lets a test lengthen one low phase of clk_core, as it could
already do for clk_ring. The design description allows twelve runs, so
``core_reset_counters`` shares the run ``+test=reset_core,core_reset_counters``.

11.1 Tests of the Fixes
-----------------------

``core_reset_counters`` displays a raster of 37 groups by 7 lines (1,036
pixels a frame) with main video, and for each offset k from 0 to 20
clk_core cycles drops ``rst_core_n`` k cycles after the clk_pix edge that
begins a frame, for the minimum core reset. Before each reset it places the
clk_core and clk_ring rising edges half a cycle after the frame start, so
every offset meets the same phases. After the reset, and before the next
frame start, it reads ``FRAME_COUNT``, ``PIX_COUNT_LO`` and ``PIX_COUNT_HI``.
``PIX_COUNT`` must be 1,036, and ``FRAME_COUNT`` the count before the frame
start or one more, switching once and never back as k grows. After the next
frame start ``FRAME_COUNT`` must read 1, and every frame must be the expected
picture.

``lanes2_line`` runs the 8K60 line timing (1,920 groups, porches 88, 44 and
198) on four active lines at the release clocks, with main video zoomed 2x
from a 3,840-pixel source, and then with every plane on the screen. The
memory model holds ``ARREADY`` high, returns the first beat of a burst 20 to
80 clk_core cycles after its AR handshake and sends the beats of a burst
without gaps, in the order their first beats fall due. After each frame the
test reads and clears ``STATUS.UNDERFLOW``, and it fails a frame with the bit
set or with a broken line. The sign-off command elaborates the design's
default of three lanes only, and the bench may not override the design's
parameters, so ``make fix-lanes2`` runs the test on a copy of the top whose
``LANES`` default is 2, with the bench's own ``LANES`` set to 2.

The table below gives the runs of the tests against release 1.4 and 1.5
(runs ``fix_tests_on_release``, ``fix_function`` and
``signoff_clean_clone_1.5``).

=============================  =====================================  ==========================================
Target                         Runs                                   Result
=============================  =====================================  ==========================================
``fix-tests-on-release``       ``core_reset_counters`` and            release 1.4 reads ``FRAME_COUNT`` 0 and
                               ``lanes2_line`` on release 1.4's RTL,  ``PIX_COUNT`` 0 at offsets 8 to 18, and at
                               then ``core_reset_counters`` on the    two lanes breaks every line of every frame
                               fixed RTL                              between groups 1,154 and 1,198; release
                                                                      1.5 passes, switching at offset 8
``fix-lanes2``                 ``lanes2_line`` at two lanes on the    passes, no underflow in 7 frames
                               fixed RTL
Sign-off ``bench``             all twelve runs on the fixed RTL       pass
Sign-off ``mutants``           mutants of the fixed RTL               26 of 30 and 19 of 20 by the main bench,
                                                                      28 of 30 and 20 of 20 with the clock-gate
                                                                      bench, 1 proved equivalent
Sign-off ``coverage``          lines and branches of the fixed RTL    100% and 100% (1,493 lines, 636
                                                                      branches)
=============================  =====================================  ==========================================

The sign-off draw differs from release 1.4's because the RTL differs. Its
survivors by the main bench are number 16 of section 6.1 and number 0, which
keeps the frame toggle from its pixel reset. Every receiver adopts the toggle
after a pixel reset (specification section 2.3) and the parity is compared
only with itself, so no port sees the mutant in a two-state simulation,
which the mutant check runs. In four states the toggle stays unknown from
power-up, and ``reset_pix`` fails at 3.5 us on an underflow (run
``fix_mutant_frame_toggle``).

``make fix-latency`` measures the read latency that the fixed RTL carries
at 8K60 (specification section 3.3) at two, three and four lanes, at the
release clocks. It applies ``fix1300/latency/bench.patch`` to a copy of the
bench. The patch's test ``latency_8k`` runs three frames of the worst
setting of that section. With ``+deadline=L`` the memory model returns whole
bursts in request order, each at the latest cycle that keeps it and every
later burst within L cycles of its AR handshake, planning 22 cycles a burst
so that the cycles with ``RREADY`` low do not make a later burst late. The
bursts of a frame start, and those queued behind them, come without delay
and are counted apart. ``fix1300/latency/sweep.py`` bisects the longest L
with every frame whole, and the longest compositor stall, forced on overlay
1's ``ready``, that a two-lane line absorbs at groups 200, 1,000, 1,900 and
1,919. It reads the two-lane budget terms and the cycles lost in each line
from probes of the group issues, the overlay port's buffer and the pixel
bus. It fails when a run ends without its summary line or a probe gives no
sample; a bench reduced to one file was seen to fail so. The figures are in
``build/f1300/latency/summary.txt`` (run ``latency_lanes``).

11.2 Checks of the Layout
-------------------------

``make fix-signoff`` runs the checks of release 1.3 (section 9.1) on this
release's layout: the spare report and its bad layout, the scan shift and
its bad netlists, the equivalence of the routed netlist with the fixed RTL,
the routed gate and the leakage limit. It also runs ``fix-tests-on-release``
and ``fix-lanes2``. The own four-state reset check (``make xcheck-rtl`` and
``xcheck-netlist``) passes on the fixed RTL and its synthesized netlist with
0 outputs unknown.

11.3 Not Checked
----------------

* The pixel shadow, frame toggle, committed set and clear toggles change on
  their sender's reset only after the receiver sees that reset. In a
  zero-delay simulation a receiver never samples a word while it changes,
  so no test shows the mixed words that the delay prevents. Their margins
  rest on the cycle counts of specification section 11.5.
* ``core_reset_counters`` runs at one clock phase. Other phases move the
  offset at which the copies carry the new frame.
* ``PIX_COUNT`` of the first frame start after a core reset is printed but
  not checked.
* ``lanes2_line`` runs four active lines of the 8K60 timing, not a whole
  frame, and only at the release clocks. With every burst sent whole behind
  the ones before it, 277 of 748 bursts begin more than 80 cycles after
  their AR handshake, up to 461.
* The two-lane build is simulated from RTL only. It is neither laid out nor
  run as a netlist.
* The read latencies of specification section 3.3 come from ``make
  fix-latency`` on one setting, the worst of that section, with a memory
  model that plans 22 cycles a burst. They are measured, not checked: no run
  of CI or sign-off fails if they change. The four-lane figure is not
  derived.
* The weaknesses of sections 8.3, 9.2 and 10.3 stand, but for those of the
  metal-only change's layout, which this release replaces.
