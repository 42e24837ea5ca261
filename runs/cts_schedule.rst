.. ============================================================================
.. cts_schedule.rst
.. Clock trees and the realized skew schedule
.. ============================================================================

==============================
Clock Trees and Skew Schedule
==============================

1. Run
======

``make cts`` builds the trees on the three-lane netlist placed in the resized
outline. The 18 SRAM clock pins leave their nets before the tree builder runs,
and the register trees of all three clocks are built with low-Vt buffers
(BUFx24 root, BUFx4f, BUFx8 and BUFx12f) under a skew limit of 40 ps. Each
schedule group then gets one branch per net that its pins left. A branch starts
at a small buffer beside the clock's port, and the tree builder builds it on its
own net. Delay cells go in at the top of each branch, one at a time, and each is
the cell that brings the group nearest its offsets at SS (counted in full) and
FF (counted at half). The branch is then held, the constraints are read again
on the built tree, and setup and hold are repaired on both corners. Hold in
scan shift is repaired last, in a session that reads the scan constraints.

2. Decisions
============

The first branches left the main zoom's nine and the picture-in-picture
scaler's three line buffers on ungated clock nets, because those SRAMs sit
behind their planes' clock gates and the branches started at the port. That
changed the function, since the macros would be clocked with the plane off.
Hung on the gates' outputs instead, the line buffers came out 0 to 28 ps late
of the register mean, because the tree builder puts a gate late in the tree
and only balances what lies below it. Each gated branch now gets a copy of its
clock gate beside the port, with the same enable and test enable. The gate-level
simulation and the equivalence check of sign-off both pass with the copies.

Estimates first used the platform's clock wire value or M5's, and the
realized offsets then moved by up to 10 ps once extracted. With the
extraction rules read for the estimates, the same layout agreed within 2.6 ps,
as the table below shows (trial netlist, ps at SS).

============================  ================  ============  =============
Estimate                      Unscheduled mean  Line buffers  Burst buffers
============================  ================  ============  =============
M5 wire values                346.7             -62.4         -54.4
Extraction rules              328.7             -71.1         -53.0
Extracted after routing       327.0             -68.5         -51.2
============================  ================  ============  =============

The clock ports are timed with the SDC's BUFx2 driving cell, so every cell on a
port's net moves all its clock's sinks. A BUFx12f root put the register mean
13 ps later than a BUFx4f. The roots are therefore small and placed once, and
all delay goes in behind them.

The FF offsets were first stated as 0.6 times the SS ones. The burst buffers
lie near the clk_core pin, so their branch is mostly small regular-Vt cells,
which speed up more from SS to FF than the register tree's wires and large
buffers. Their FF offset was therefore revised to -47 ps, which only widens
the macros' input hold margin at FF.

3. Results
==========

The offsets below were measured by the own clock-tree checks on the routed
layout with extracted parasitics, in ps.

=============  =====  =========  =====  =========  =====  ==========
Group          Sinks  SS target  SS     FF target  FF     Worst miss
=============  =====  =========  =====  =========  =====  ==========
line_buffers   12     -60.0      -58.3  -36.0      -33.7  2.3
burst_buffers  6      -60.0      -57.5  -47.0      -45.7  2.5
=============  =====  =========  =====  =========  =====  ==========

Insertion delay and skew among the unscheduled sinks are given below, in ps.

=========  ======  ============  =======  ============  =======
Clock      Sinks   SS insertion  SS skew  FF insertion  FF skew
=========  ======  ============  =======  ============  =======
clk_core   17,197  346.8         22.7     210.4         20.1
clk_pix    912     232.6         4.0      143.4         4.5
clk_ring   1,606   169.1         3.2      105.5         4.0
=========  ======  ============  =======  ============  =======

The clock-tree stage took 80 s on 8 threads with a peak of 1.9 GB, and the
scan hold session 30 s more.

4. Not Checked
==============

The delay cells are chosen on placement estimates, and no trim follows on
the routed layout, so a change of routing can move an offset by a few ps
unseen until the checks run. Members of one group are balanced only by the
branch tree (up to 6 ps apart at SS).
