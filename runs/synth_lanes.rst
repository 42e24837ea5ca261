=====================================
Synthesis Cell Counts by Pixel Lanes
=====================================

1. Run
======

The RTL of commit a1afb22 was synthesized at ``LANES`` = 4, 3 and 2 with the
functional constraints, the slow-corner (SS, 0.63 V, 100 C) LVT and RVT
libraries and the typical views of the two SRAM macros. Registers keep their
RTL names and polarity, and constant or equal registers stay, which costs
about 5% of cells. The library's flops have an inverted output only, which
accounts for most of the 20,548 single-width inverters in the count.

Slack below is timed with ideal clocks, wires by fan-out and no repair, which
is pessimistic for high-fanout nets. Synthesis also gives an estimate of the
layout (wires, clock tree, port buffers), which is listed beside it.

2. Results
==========

The counts and slack of the three runs are given below. Areas are Liberty
areas, and the 18 macros take 25,615.8 um2 of the total.

=========  ======  =========  =============  ============  =========  ========  =========  ===========  ==========
LANES      Cells   Registers  Std cells um2  Total um2     clk_core   clk_pix   clk_ring   TNS (ps)     Estimate
=========  ======  =========  =============  ============  =========  ========  =========  ===========  ==========
4          92,530  20,927     13,661.7       39,277.5      -310.2     26.9      509.3      -94,799      -92 ps
3          85,988  19,726     12,552.8       38,168.6      -290.8     9.9       575.4      -29,476      -71 ps
2          74,650  17,802     10,980.8       36,596.6      -104.2     28.8      574.3      -5,220       -104 ps
=========  ======  =========  =============  ============  =========  ========  =========  ===========  ==========

The clock columns give the worst setup slack in ps of the paths that each clock
captures. The crossing bounds are counted under the capturing clock.

3. Lane Count
=============

``LANES`` = 3 gives the count nearest the planned 85,000 cells (988 over, against
7,530 over at four lanes), so the sizing rule chooses three lanes.

The sign-off limits of the specification hold the throughput goal
``bench_pixels_per_cycle`` at 3.8 or more, which three lanes cannot reach
(at most 3 pixels per core cycle, 2.85 by the rule of 0.95 x ``LANES``). The
choice by count and the locked goal disagree. The count rule was followed:
the RTL, the bench and the flow default to three lanes, the goal of the
specification (0.95 x ``LANES`` = 2.85) is met at 3.00, and the locked figure
stands as a pending item with its reason.

4. Failing Paths
================

The 2,573 failing endpoints at four lanes fall into the groups below, from the
worst. Each group names the unit where the path starts and where it ends.

==============================  =========  ========  ==================================================
Path                            Endpoints  Worst ps  Logic
==============================  =========  ========  ==================================================
frame_control to overlays       47         -310      ``group_next`` into each overlay's ``group_ready``
                                                     and ``queue_count``, through the issue decision
frame_control to itself         58         -275      ``credits`` of the output queue after the issue
reset_sync to frame_control     166        -255      ``u_core_reset.stage2`` fans out to 134 and then 75
                                                     loads, merged with the next-state logic
frame_control to scalers        146        -234      ``group_next`` into ``pip_scaler`` prediction and
                                                     ``main_zoom``
blender                         223        -187      alpha products and sums, ``base_stage3`` to
                                                     ``base_stage4``, weights fanned out to 35 loads
main_zoom                       108        -184      ``s4`` weight times sample into ``s5`` product
frame_control to read ports     143        -148      ``group_next`` into the ports' line sequencing
m_axi_arready to AR registers   35         -110      400 ps input budget, then the AR queue advance
                                                     over 41 and 31 loads into ``m_axi_araddr``
pip_scaler                      92         -108      ``s6`` weight times sample into ``s7`` product
axi_read_manager to read ports  1,334      -82       ``skid_head`` drives 266 loads of the beat steering
qos_arbiter                     138        -52       grant and credit update in one cycle
==============================  =========  ========  ==================================================

The worst path, as the timing report gives it (ps):

::

   86.9   u_frame_control.group_next[26]$_DFFE_PP_/CLK -> QN   DFFHQNx1_ASAP7_75t_R
  206.6   INVx1_ASAP7_75t_L     fanout 18, slew 222
  319.1   BUFx3_ASAP7_75t_R     fanout 18
  715.2   INVx1_ASAP7_75t_R     fanout 20, slew 262
 1105.9   arrival at u_overlay0.group_ready$_DFF_P_/D
  795.6   required
 -310.2   slack (violated)

At two lanes only the blender (-104 ps), frame control (-63 ps) and the two
scalers (-61 ps) still fail. The issue loop and the reset fan-out shrink with
the lane count, and the multiplier stages do not.

5. Threshold Voltages
=====================

Synthesis is offered LVT and RVT only. A run at four lanes that also offered
SLVT is compared below.

============  ======  =====  =========  ===========  ===========
Offered       Cells   SLVT   clk_core   TNS (ps)     Estimate
============  ======  =====  =========  ===========  ===========
LVT RVT       92,530  0%     -310.2     -94,799      -92 ps
LVT RVT SLVT  90,837  8.7%   -151.3     -36,707      -72 ps
============  ======  =====  =========  ===========  ===========

SLVT halves the ideal-clock miss of the issue loop but leaves the multiplier
stages about 150 ps short, and gains only 20 ps in the estimate. The misses are
in the RTL's structure, so SLVT is kept for repair after placement, where its
share (limit 35% of cells) is counted per swap. The layout flow loads LVT and
RVT only.

6. Release 1.5
==============

Release 1.5's RTL (release 1.4's with ``fix1300/mends.patch``) holds 32
entries in the output queue at two lanes, where release 1.0 held 8, and its
reset fixes at every lane count. It was synthesized again with the settings
of section 1 at 8 threads (run ``lanes_count_1.5``).

=========  ======  =========  =============  ============
LANES      Cells   Registers  Total um2      clk_core
=========  ======  =========  =============  ============
4          93,590  20,920     39,388.5       -147.6
3          85,733  19,719     38,167.5       -252.4
2          82,403  19,755     37,695.5       -184.0
=========  ======  =========  =============  ============

Three lanes stay the nearest to 85,000 (733 over, against 2,597 under at two
lanes), so the choice of section 3 stands. The two-lane build now holds more
registers than the three-lane one, because of its larger queue.

7. Not Checked
==============

The four-lane netlist was proved equal to the RTL with ``scan_en`` held at 0
(exit 0, 26 s, 18 macros compared at their pins). Glitches and crossings were
not checked by that proof, and the three- and two-lane netlists were not
proved. No layout was run on these netlists, synthesis does not time hold, and
the slack is that of ideal clocks.
