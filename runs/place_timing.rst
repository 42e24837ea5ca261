.. ============================================================================
.. place_timing.rst
.. First timing-driven placement of the trial netlist
.. ============================================================================

==============================
Placement of the Trial Netlist
==============================

1. Run
======

The trial netlist (93,239 cells, 20,927 flops) was placed in the outline of
the floorplan run record with ``make place``: scan swap at the floorplan, a
plain global placement for the chain order, stitching, the timing-driven and
routability-driven global placement at a target density of 0.70, the scan_en
tree, repair of slew and capacitance, and detailed placement. Timing was then
read at SS (0.63 V, 100 C) with ``constraints/func.sdc``, which holds the 5%
derates, both uncertainties and the port budgets, on placement parasitics and
ideal clocks. The scan flops and the ten clock gates are in the netlist that
was timed.

The run took 11 s to the floorplan and 31 s through detailed placement on 8
threads, with a peak of 1.4 GB in the timing-driven global placement.

2. Timing at SS
===============

The slack per clock is given below. The target at this stage is within 5% of
the period, so clk_core may not be worse than -43 ps.

=========  ===========  ========  ========  ==========
Clock      Period (ps)  WNS (ps)  TNS (ps)  Failing
=========  ===========  ========  ========  ==========
clk_core   851.0        -19.0     -49.3     5
clk_pix    1683.5       353.3     0         0
clk_ring   5000.0       1699.3    0         0
=========  ===========  ========  ========  ==========

All five failing endpoints are in the main zoom's stage 3 (``s3_luma_first``
and ``s3_luma_second``), on the path from the stage-2 pixel through the tap
weighting and a full adder. The worst one ends in an INVx1 that drives 13.5 fF
of wire at a 173 ps slew:

.. code-block:: text

   Startpoint: u_main_zoom.s2_pixel[1][1]$_DFF_P_
   Endpoint: u_main_zoom.s3_luma_first[1][2]$_DFF_P_
        1    0.7   54.0   59.8  689.2 v _167138_/SN (FAx1_ASAP7_75t_L)
        1   13.5  173.1   87.0  776.2 ^ _167139_/Y (INVx1_ASAP7_75t_L)
                  178.6   17.6  793.8 ^ u_main_zoom.s3_luma_first[1][2]$_DFF_P_/D
                         -50.7  774.8   library setup time
                                -19.0   slack (VIOLATED)

Placement runs no setup repair, so a larger driver on that last net is left
to the repair after the clock tree. The inverter's 87 ps and the 51 ps setup
time that its slew causes are most of what such a driver recovers. The paths
that the floorplan shapes have room: into the burst buffers (R data from the
north band) 167 ps, out of the line buffers into the tap windows 290 ps, the
AR outputs 217 ps, and the pixel bus 492 ps.

3. Congestion
=============

A trial global route on the placed cells found 154 congested gcell edges, all
over their capacity by one or two tracks. Of them, 147 are horizontal and lie
in the bottom 40 um of the line-buffer channels of pairs 1 and 2, on the gcell
that touches a macro's pin edge, where the RDATA pins (``rd_out``) are. The
router is expected to clear an overflow of one track there, so the channels
were left as wide as the outline allows (13.68 um). If detailed routing does
not clear them, those two channels are the place to widen, at the cost of the
others.

4. Scan
=======

All 20,927 flops became scan flops. The chains follow the constraints'
allocation of 14 chains to clk_core, one to clk_pix and one to clk_ring. In
proportion to the flop counts (18,409, 912 and 1,606) that gives 14.07, 0.70
and 1.23 chains, so the proportional rounding is the same allocation. Moving
one chain from clk_core to clk_ring would shorten the longest chain from 1,606
to 1,416 flops (12% less shift time), but would change the scan constraints
as well, so it was not done. The chains per domain are listed below.

=======  ========  ======  ===========
Chains   Domain    Flops   Per chain
=======  ========  ======  ===========
0 - 13   clk_core  18,409  1,314-1,315
14       clk_pix   912     912
15       clk_ring  1,606   1,606
=======  ========  ======  ===========

The scan_en tree has 900 leaf buffers of up to 24 loads, 81 of up to 12 and 9
at the root, all BUFx4, so the port drives nine pins.

5. Not Checked
==============

Hold and the clock tree are not judged at this stage. The trial netlist was
not the committed one (see the floorplan run record). ``signoff run --early``
on the placed DEF passed lock, placement (every cell within reach of a tap),
constrained and exceptions. Its sdc check failed on the constraints, not on
the layout: the functional SDC gives the scan ports delays that no port entry
of the limits covers in that mode, and the clock and reset inputs have a
driving cell that the limits do not name.

3. Three-Lane Netlist
=====================

After ``LANES`` was set to 3 the netlist of 85,352 cells was placed in the
resized outline (279.666 x 223.83 um core) with the same scripts. The
floorplan check passed all seven items (61.79% at the trial netlist, 65.22%
as placed) and early sign-off passed lock, placement, constrained, exceptions
and sdc. Timing at SS, read as before:

=========  ===========  ========  ========  ==========
Clock      Period (ps)  WNS (ps)  TNS (ps)  Failing
=========  ===========  ========  ========  ==========
clk_core   851.0        -1.6      -2.0      2
clk_pix    1683.5       329.8     0         0
clk_ring   5000.0       1749.8    0         0
=========  ===========  ========  ========  ==========

The two failing endpoints are again in the main zoom's stage 3
(``s3_luma_second``, ``s3_chroma_first``), now 1.6 ps short, and global
routing found 177 gcell edges over capacity by one track each, all with free
tracks beside them. The floorplan, placement, early sign-off and picture took
53 s and 4 min 41 s on 8 threads.

