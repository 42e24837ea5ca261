.. ============================================================================
.. signoff_routed.rst
.. Sign-off of the first routed layout
.. ============================================================================

================================
Sign-off of the Routed Layout
================================

1. Run
======

``make gds`` took the three-lane netlist from the placed database through the
clock trees, routing, fill cells, the final report and the GDS merge in about
2.5 minutes on 8 threads, with a peak of 2.3 GB. The whole sign-off then ran
on the final DEF and GDS in 27 minutes (47 on a loaded machine), with a peak
of 12.8 GB in one process. The first run failed six checks. Two came from the
back end (slack and electrical) and are mended below. Static IR drop comes
from the power grid, and structure, crossings and record from the sign-off
configuration, of which the first two were settled before the final run.

2. First Run
============

Hold in scan shift failed on 613 endpoints at SS and 1,175 at FF, worst
-108 ps:

.. code-block:: text

   fail hold/scan/SS: -0.10786 ns (at least 0), u_ring_node.read_error_clear$_DFFE_PP_/QN
        to u_frame_control.u_read_error_clear_sync.stage1$_DFF_P_/D; 613 of 42491 endpoints miss

Every failing path ran from one scan clock to another into a D pin, such as a
synchronizer's first stage or a word held behind a toggle. In shift each flop
loads SI and each chain stays within one clock, so the scan constraints now
leave out hold between the scan clocks and keep their 10 ns setup as a bound.
That left the reset ports, which the tester drives on the scan clocks and
which carry no hold check in the functional mode that the flow repairs. The
clock-tree stage now repairs hold once more with the scan constraints alone,
which put 99 buffers on those paths.

The electrical check found 0.53 ns of slew at SS on the six top buffers of the
held scan_en tree, against a limit of 0.32 ns. They hang on the port's net
across the die, driven by the SDC's BUFx2. The port now gets a BUFx12f of its
own, held with the tree.

3. Results
==========

The figures of both runs are compared below.

==========================  =============  ==============
Figure                      First run      Final run
==========================  =============  ==============
Setup slack, func SS        +12.3 ps       +13.0 ps
Hold slack, func FF         +4.8 ps        +4.8 ps
Hold slack, scan SS         -107.9 ps      passes
Worst slew at SS            529 ps         within limits
Clock skew                  21.7 ps        21.7 ps
Router violations           0              0
DRC beyond stock markers    0              0
Static IR drop              3.54%          3.54%
Power at the workload       165.6 mW       165.6 mW
==========================  =============  ==============

The own checks on the final layout passed, with 2.13% of the cell area in
hold buffers (3,860 of them) and no SLVT cell. The schedule's offsets and the
clock figures are in the record of the clock trees and skew schedule.

4. Open Items
=============

Static IR drop stays at 3.54% on VDD and 3.44% on VSS, against 2.5%, at the
east-most picture-in-picture line buffer (272.7, 44.1 um), which the power
grid serves. The record check finds no row of this design in the sign-off
table, which a run with ``--record`` writes. The throughput goal stays open as
listed. The detailed router's own report still counts 13 spacing markers
between the obstructions of back-to-back macros, which the routing check of
sign-off does not count, and global routing leaves three gcell edges one track
over (see the record of the line-buffer congestion).
