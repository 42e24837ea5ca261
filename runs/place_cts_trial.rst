.. ============================================================================
.. place_cts_trial.rst
.. Clock-tree trial on the placed trial netlist
.. ============================================================================

==============================
Clock-Tree Trial After Placing
==============================

1. Question
===========

The design review found that a line buffer about 330 um from the clock port
might not reach its -60 ps early offset once the registers sit near the
380 ps insertion limit. ``make cts_trial`` builds trees on the placed trial
netlist to measure this at SS (late, 5% derate). The 18 SRAM clock pins are
taken off the register trees, which would otherwise be balanced to them, and
get one branch of their own from a buffer at the clk_core pin. The latency at
each SRAM pin is then compared with the mean over the clk_core registers. The
trial does not build the skew schedule, and nothing of it is kept.

2. Results
==========

The first trial used the tree builder's own choice of buffers, which took
regular-Vt cells. The register tree of clk_core then reached 450 ps, over the
380 ps limit, so the trial was run again with low-Vt buffers (BUFx4f, BUFx8,
BUFx12f, and BUFx24 at the root). Both runs are compared below.

=====================================  ================  ================
Figure at SS, late (ps)                Default, RVT      LVT buffers
=====================================  ================  ================
clk_core registers, min / mean / max   431 / 437 / 450   351 / 361 / 375
clk_pix registers, max                 310               269
clk_ring registers, max                220               174
East-most line buffer, latency         269.5             250.6
East-most line buffer, offset          -167.7            -110.0
SRAM branch, all 18, latency           270 - 274         230 - 275
=====================================  ================  ================

The east-most line buffer is ``u_pip_scaler.g_line[2]``, whose clock pin lies
357 um from the clk_core pin by Manhattan distance. With low-Vt buffers the
branch reaches it at 250.6 ps, 110 ps before the register mean, so the -60 ps
offset leaves about 50 ps that the schedule must add back as delay. The
latest SRAM on the branch (main zoom line 2 bank 1, 275 ps) is still 85 ps
early. The review's concern does not arise on this floorplan, because the
branch has no registers to wait for.

3. Consequences
===============

The register trees need low-Vt buffers to stay within 380 ps at SS: the
regular-Vt tree missed by 70 ps. The clock-tree stage should therefore start
from the low-Vt list, and the SRAMs from a branch of their own, delayed to
their offsets. The trial's register tree already uses 361 of the 380 ps at
its mean, so a late group cannot be added without a smaller tree.

4. Not Checked
==============

The trial reads placement parasitics with the platform's wire values, at SS
only. The -60 ps offset at FF (about -36 ps by the plan) and the skew among
registers were not measured here. The netlist was the trial one of the
floorplan run record.

Three-Lane Netlist
==================

The trial was repeated on the three-lane netlist in the resized outline with
``make cts_trial`` (54 s on 8 threads). The clk_core register tree reached
338.4 to 356.4 ps (mean 346.5 ps, 17,179 sinks), clk_pix 246.9 ps and
clk_ring 174.7 ps, all within 380 ps. The east-most line buffer
(``u_pip_scaler.g_line[2]``, 350.8 um from the clk_core pin) arrived at
256.0 ps, 90.5 ps before the register mean, and every SRAM arrived between
77.5 and 104.5 ps early. The -60 ps offset of finding 8 is reachable with
about 30 ps to spare at SS. The fast corner was not measured in this trial.

