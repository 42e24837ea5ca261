.. ============================================================================
.. place_floorplan.rst
.. Outline, macro rows and pins at the trial netlist
.. ============================================================================

=================================
Floorplan at the Trial Netlist
=================================

1. Outline
==========

The outline was sized on the first synthesis of the complete RTL at four pixel
lanes, whose standard cells take 13,722 um2 by their LEF sizes (93,239 cells,
20,927 of them flops). Synthesis reports the area by Liberty, where the SRAMs
are smaller, so its figure is not used here. The 18 macros take 26,190.4 um2.
At 62% utilization the core must hold (13,722.0 + 26,190.4) / 0.62 =
64,374.8 um2.

The core height is a whole number of 0.27 um rows and the width a whole number
of 0.432 um (eight sites, nine M5 tracks). Of the sizes within 0.05 points of
62%, the widest with an aspect of 1.25 or less was taken, since the width sets
the channels between the macros. A 2.16 um margin on every side keeps the
macro grid and the M4 tracks in step with the die origin.

The outline that the flow settings now hold is given below.

=====================  ===================  ===================
Figure                 Core                 Die
=====================  ===================  ===================
Width x height (um)    283.392 x 227.070    287.712 x 231.390
Area (um2)             64,349.8             66,573.7
Aspect                 1.248                1.243
Utilization, trial     62.02%               -
Utilization, placed    65.68%               -
=====================  ===================  ===================

The placed figure counts the scan flops, taps, repair buffers and the scan_en
tree.

The floorplan check allows 62 +- 1 points at the trial netlist, so the cell
area may move by about 640 um2 (4.7%) before the outline has to be revisited.
Scan adds 0.073 um2 to each of the 20,927 flops (1,526 um2), which the placed
figure already contains.

2. Macro Rows
=============

Every fakeram pin lies on the master's west edge on M4, so each pair stands as
MY then R0 with both pin edges facing a shared channel, and neighbouring pairs
stand back to back. Macros are found by master and sorted by instance name.
Origins lie on the site grid in x and on a multiple of 2.16 um in y, which
puts the macro pins on M4 tracks. Each macro keeps a 2.16 um halo to which the
rows are cut, and is fixed before placement.

The twelve line buffers stand along the south edge from the west core edge to
the east one, as listed below. Nine is odd, so the ninth main-zoom macro pairs
with the first picture-in-picture macro. A lone macro would have needed a
seventh channel, and the south row has no width to spare for it.

====  ===========================================  ===========  ============
Pair  West macro (MY), east macro (R0)              x (um)       Channel (um)
====  ===========================================  ===========  ============
0     main_zoom line 0 bank 0, line 0 bank 1        2.160        13.68
1     main_zoom line 0 bank 2, line 1 bank 0        49.302       13.68
2     main_zoom line 1 bank 1, line 1 bank 2        96.444       13.68
3     main_zoom line 2 bank 0, line 2 bank 1        143.586      13.68
4     main_zoom line 2 bank 2, pip_scaler line 0    190.728      13.68
5     pip_scaler line 1, pip_scaler line 2          237.870      13.68
====  ===========================================  ===========  ============

The six burst buffers stand in one row at y = 170.64 um, under the R pins. An
11.8 um band of rows above them holds the AR and R registers, and the 21.1 um
gap at the east end is left for the pixel FIFO and timing generator. Ports 0
and 1 (main video), 2 and 3 (picture in picture) and 4 and 5 (overlays) share
a channel of 20.91 um each.

Rows between the halos of a line-buffer channel are 9.34 um long, under the
14 um below which rows beside a macro were seen to get no tap. The tap cell
also serves as the end cap, so every such row holds a tap at each end, and the
tap rule of the early sign-off passed on every placed cell. No short row is
left at the core edges: both macro rows start at the west edge, the line
buffers end 0.56 um from the east edge (inside the halo), and the burst-buffer
row leaves 21.1 um there.

Each macro input is given room for five hold buffers (BUFx2, 0.073 um2). In a
line-buffer channel that is 2 x 139 x 5 x 0.073 = 101 um2 of the 786 um2 of
rows between the halos (13%). In a burst-buffer channel it is
2 x 265 x 5 x 0.073 = 193 um2 of 777 um2 (25%).

3. Pins
=======

``flow/pin_order.tcl`` writes the pin order from the port list of the top
module, and the floorplan places every pin from it on tracks (M5 on the north
and south edges, M4 on the west and east). The pin counts per edge are listed
below.

=====  ====  =====================================================  ==============
Edge   Pins  Groups in order                                        Closest pitch
=====  ====  =====================================================  ==============
North  420   AR (69), clk_core and rst_core_n, R control (8),       0.24 um
             RDATA by byte lane (256), clk_pix and rst_pix_n,
             DE, HS, VS and pixel data (83)
West   19    ring inputs, clk_ring, rst_ring_n                      4.18 um
East   17    ring outputs                                           4.70 um
South  33    scan_in and scan_out by chain, scan_en in the middle   8.54 um
=====  ====  =====================================================  ==============

The north edge is 287.7 um long, which is 5,994 M5 tracks. Its 420 pins need
840 tracks at the placer's least spacing of two, so they fit seven times over.
The AR group spans 2.6 to 55.8 um and the R group 58.1 to 264.0 um, both at
0.77 um (16 tracks), so that the R registers sit over the burst-buffer row.
The pixel bus takes the 20.9 um over the east gap at 0.24 um (5 tracks).

4. Check
========

``make check_floorplan`` on the placed DEF reported the lines below.

.. code-block:: text

   ok   utilization  core 283.392 x 227.070 um, die 287.712 x 231.390 um; trial netlist
                     93239 cells, 13722 um2, macros 26190 um2: 62.02 % (target 62.0 +- 1.0)
   ok   aspect       core 1.248:1, die 1.243:1
   ok   halos        18 macros, halo 2.16 x 2.16 um
   ok   orientation  fakeram_256x128: 6 pairs, channels 13.68 to 13.68 um;
                     fakeram7_64x256: 3 pairs, channels 20.91 to 20.91 um
   ok   pins         north 420, west 19, east 17, south 33
   ok   scan         16 chains, 912 to 1606 flops, 20927 scan flops
   ok   layers       signals M2 to M7, clocks from M4

5. Open Points
==============

The trial netlist came from the synthesis script run on the RTL as it stood
in the working tree, before the read-path units were committed. The outline
must be checked again on the first committed netlist. The routing of the
channels is judged only by a trial global route (see the placement run
record), and the power grid only by its connectivity, not by IR drop.

Outline at three lanes
======================

The sizing rule then set ``LANES`` to 3 (85,988 cells, see the record of the
first synthesis), which lowers the cell area to about 12,608 um2 by LEF sizes
(12,552.8 um2 by Liberty, scaled by the 1.0044 ratio seen at four lanes). With
the 26,190.4 um2 of macros, 62% needs 62,578 um2 of core. The widest core
within 1.25:1 is 5,179 sites by 829 rows, 279.666 x 223.83 um (aspect 1.249,
62,597 um2, 61.98%). The die keeps its 2.16 um margin, 283.986 x 228.15 um.
The line-buffer row keeps its order and loses about 0.6 um from each channel.

