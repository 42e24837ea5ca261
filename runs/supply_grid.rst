.. ============================================================================
.. supply_grid.rst
.. Static drop and the supply grid pitches
.. ============================================================================

========================
Static Drop and the Grid
========================

1. Cause
========

The first whole sign-off (commit 115e863) read a static drop of 3.54% on VDD
and 3.44% on VSS against the limit of 2.5%, worst at the east-most
picture-in-picture line buffer (272.7, 44.1 um). The total power was
165.6 mW, of which the 18 SRAM macros drew 125.2 mW with the specification's
macro power added. Across the core the drop lay between 10 and 21 mV, so the
whole grid was short and not only the south-east corner.

Each line buffer is 16.7 um wide and takes its supply through V4 vias from
the M5 straps that cross its M4 rails. At a 10.8 um pitch only one or two
straps of each net cross a macro, and in the standard-cell rows the followpin
rails ran 10.8 um between M5 straps. Above M6, the M7 straps stood 21.6 um
apart, so each M6 run carried the current of a 21.6 um square to M7.

2. Estimate
===========

Grid variants were judged with ``flow/ir_estimate.tcl`` (``make
ir_estimate``), which builds a grid script again on the routed database and
solves each supply with the cell power of the sign-off run, the
specification's macro power and the sign-off's per-square and per-cut
resistances, fed over the M9 block pins. A solve takes about five seconds.
On the old grid it read 4.77%, against the sign-off's 3.54%, so it is
pessimistic by about a third. It served to rank the variants, which are
listed in the table below.

====================================================  ========  ========
Grid (pitch per net)                                  VDD       VSS
====================================================  ========  ========
M5 10.8, M6 10.8, M7 to M9 21.6 um (old grid)         4.77%     4.63%
M8 and M9 at 10.8 um                                  4.16%     4.14%
M7 to M9 at 10.8 um                                   2.32%     2.59%
M7 to M9 at 10.8 um, M6 at 5.4 um                     1.98%     2.26%
M7 to M9 at 10.8 um, M5 0.216 um wide                 2.05%     2.20%
M7 to M9 at 10.8 um, M5 0.312 um wide                 1.74%     2.09%
M7 to M9 at 10.8 um, M5 at 5.4 um (chosen)            1.70%     1.64%
====================================================  ========  ========

A variant with extra M5 straps at 2.7 um over the macros alone was also
tried. Its M4 to M5 vias were not inserted at many macro rails, and VSS
read 9.76%, so it was dropped.

3. Fix
======

The grid now has M5 straps every 5.4 um and M7 to M9 straps every 10.8 um
(commit deadfc0). M6 is kept at 10.8 um because it is the only horizontal
layer over the macros and carries the line buffers' read data. The denser
straps took 4.5% of the M5 and 6.7% of the M7 routing resources, where global
routing uses about 10 and 12%. The figures below compare the routed layouts.

=====================================  ==============  ==============
Figure                                 Old grid        New grid
=====================================  ==============  ==============
Sign-off drop, VDD / VSS               3.54 / 3.44%    1.38 / 1.24%
Estimate, VDD / VSS                    4.77 / 4.63%    1.56 / 1.48%
Gcell edges over capacity              3               6
Router violations (own report)         13              0
clk_core setup, SS (flow report)       +1.9 ps         +6.2 ps
clk_core hold, FF (flow report)        +4.5 ps         +6.4 ps
=====================================  ==============  ==============

The new-grid column is the layout of commit 49eb0a6, which also keeps
back-to-back macros 0.072 um apart (``runs/route_congestion.rst``, section
4). The sign-off figures come from the whole run of that commit
(``runs/signoff.csv``). With the new grid alone, before the macro gap, the
flow read +10.7 ps of setup at SS. The estimate read 13% above the sign-off
on the new grid, and 35% above it on the old one, so it is only a ranking.
