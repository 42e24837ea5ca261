.. ============================================================================
.. route_congestion.rst
.. Line-buffer channel congestion and router violations
.. ============================================================================

===================================
Congestion at the Line-Buffer Edges
===================================

1. Cause
========

Global routing after the clock tree, with the platform's capacity reserve of
0.25 on M2 to M7, left 247 gcell edges over capacity (208 after the repairs of
the routing stage), 238 of them on M6. All lie along the pin edges of line
buffers l1b0 and l1b1, the inner macros of pairs 1 and 2, in the lowest 50 um.

The router's report names rd_out nets of all nine main-zoom macros. Each
rd_out bit feeds four bank-mux gates (AO332 and AO222), and the placer puts
these gates in the channels of pairs 1 and 2, next to the rd_out pins at the
foot of the macros (0.05 to 36.6 um up the pin edge). Each gate takes one word
from each of three macros, so the data of macros 2 to 190 um away crosses the
intervening macros. Over a macro M1 to M4 are blocked, and M6 is the only
horizontal layer. The count at the edge of pair 1 is given below.

======================================  ===============================
Figure                                  Value
======================================  ===============================
rd_out wires crossing per bit           5 (l1b1, l1b2, l2b0, l2b1, l2b2)
rd_out pin pitch                        0.288 um
Demand across the edge                  17.4 wires per um
M6 tracks (0.064 um pitch), no reserve  15.6 per um
M6 tracks, platform reserve of 0.25     11.7 per um
======================================  ===============================

2. Fix
======

Over a macro no pin or cell needs room on M5 to M7, so the routing stage keeps
no reserve on M6, 0.15 on M5 and 0.10 on M7 (``flow/global_route_setup.tcl``),
and the platform's 0.25 on M2 to M4, where the cells are. A region adjustment
over the macros alone was tried first, but it did not raise their capacity.
The figures below compare the two settings on the same placed and clock-tree
database.

=============================  ===================  ===================
Global route                   Platform reserve     Reserve by layer
=============================  ===================  ===================
Edges over capacity            208                  3
Over capacity on M6            238                  0
M6 usage                       33.1%                22.4%
=============================  ===================  ===================

The three edges that stay over by one track each lie in the die's 2.16 um
margin under the pin edges of l1b0 and l1b1, where the crossing wires spill
onto M2 and M4 below the macros. Lowering the reserve on M2 and M4 to 0.20
only moved the overflow to M2, and more rounds of the global router changed
nothing. Detailed routing was started with these three edges left, and it
leaves no violation at them.

3. Router Violations
====================

The 13 violations that the detailed router leaves are all M1 to M4 spacing
between the obstructions of macros that stand back to back, which the router
cannot mend. The line-buffer pairs stand 0.020 um apart and the burst-buffer
pairs 0.014 um, where the M4 rule for wide metal asks for 0.072 um.

4. Floorplan Trials
===================

Two changes to the macro placement were tried in copies of the floorplan
script, on the same netlist, and are left to the floorplan. In the first,
back-to-back macros stand at least 0.072 um apart. In the second, the line
buffers are also flipped in y (R180 and MX, 0.024 um up so that the pins stay
on M4 tracks), which brings rd_out to the top of each macro, next to the
compositor band, and moves the bank mux north of the macros. Both ran with
the back-end scripts of the final run but without the scan hold session, and
the second estimated wires from the platform's values rather than the
extraction rules. The outcome is given below.

================================  =========  ============  ==============
Figure                            As placed  Spacing only  Spacing, flip
================================  =========  ============  ==============
Edges over capacity               3          1             1
Router violations                 13         0             0
Setup WNS at SS, flow (ps)        1.9        3.3           3.0
Hold WNS at FF, flow (ps)         4.5        7.4           6.4
Line-buffer offset at SS (ps)     -58.3      -61.3         -32.3
Burst-buffer offset at SS (ps)    -57.5      -66.4         -59.1
================================  =========  ============  ==============

The spacing alone clears the router's markers. Flipped, the line buffers'
clock pins lie 84 um further from the clk_core pin, and the branch that the
tree builder makes to them reaches the macros only 32 ps before the register
mean instead of 60, which fails the schedule. The flip therefore needs a
trunk of placed buffers for that branch, which was not built.
