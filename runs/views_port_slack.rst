.. ============================================================================
.. views_port_slack.rst
.. Hand-off views and the timing model's port slack
.. ============================================================================

=================================
Hand-off Views and Port Slack
=================================

1. Run
======

The views were built by ``make views`` from the final routed database of the
working tree at commit 50aae1d (``6_final.odb``, SHA-256 d9f6f84ffdf3...,
after the ECO stage). The build copies the database first and runs every
session from the copy. It took 49 to 56 s at four threads. ``make views-check``
took 13 s and ``make views-repeat`` built everything a second time and found
all eleven files equal.

Each timing model was written in a session with one corner loaded, from
``constraints/func.sdc`` without its ``set_driving_cell`` line. The
extraction in the same session uses the platform's only rule set, so the SS
and FF SPEF files hold the same parasitics. They equal the flow's
``6_final.spef`` except for 335 coupling capacitances between the nets
``_007354_``, ``_011197_`` and ``scan_en_l06344``. That difference was not
traced.

2. Chip Top Constraints
=======================

The block counts its port budgets from a reference register near the mean
clock arrival. A chip top sees only the block's clock port, so the built SDC
of each mode starts with the arrival at that register, early and late, at SS
and FF, with the block's own port driver on the clock. The values of this run
are listed in the table below.

==========  ===========  ==========  ===========  ==========
Clock       SS early     SS late     FF early     FF late
==========  ===========  ==========  ===========  ==========
clk_core    281.6 ps     332.6 ps    171.2 ps     201.6 ps
clk_pix     195.9 ps     227.9 ps    124.0 ps     142.7 ps
clk_ring    147.3 ps     174.2 ps     90.8 ps     105.5 ps
==========  ===========  ==========  ===========  ==========

A first version took the mean arrival over all registers without the driver
(273.3 ps for clk_core at SS). The block launches its AXI input budgets from
the late arrival at the reference register (337.3 ps in its report of
``m_axi_rid[1]``), so that version gave the model 64 ps more setup slack
there than the block. With the early and late arrivals above, every group
except the resets lies within 10 ps.

3. Port Slack
=============

The table compares the worst port slack of each group in the block's own
timing (routed database, flow SPEF, ``constraints/func.sdc``, one corner
loaded) with that of the model in a wrapper under ``orizaba_vmf_func.sdc``
and the block's port driver and load. Setup is at SS and hold at FF. A
positive difference means that the model is optimistic.

==============  =====  ==========  ==========  ==========  ==================
Group           Check  Block       Model       Difference  Worst port
==============  =====  ==========  ==========  ==========  ==================
AXI inputs      setup    26.0 ps     31.5 ps     +5.5 ps   m_axi_rid[1]
AXI outputs     setup   164.5 ps    172.3 ps     +7.8 ps   m_axi_araddr[9]
Pixel outputs   setup   473.0 ps    481.6 ps     +8.6 ps   pix_de
Ring inputs     setup  1731.6 ps   1732.2 ps     +0.6 ps   ring_in_valid
Ring outputs    setup  2075.2 ps   2081.2 ps     +6.0 ps   ring_out_data[15]
Scan inputs     setup   109.5 ps    115.3 ps     +5.8 ps   scan_in[13]
Scan outputs    setup    73.3 ps     82.7 ps     +9.4 ps   scan_out[11]
Resets          setup   693.6 ps    675.2 ps    -18.4 ps   rst_core_n
AXI inputs      hold     24.0 ps     21.3 ps     -2.7 ps   m_axi_rdata[251]
AXI outputs     hold     33.9 ps     38.6 ps     +4.7 ps   m_axi_araddr[4]
Pixel outputs   hold     48.1 ps     50.4 ps     +2.3 ps   pix_data[28]
Ring inputs     hold     13.3 ps     12.4 ps     -0.9 ps   ring_in_data[4]
Ring outputs    hold     76.0 ps     79.7 ps     +3.7 ps   ring_out_data[6]
Scan inputs     hold     14.7 ps     14.3 ps     -0.4 ps   scan_in[0]
Scan outputs    hold     44.6 ps     49.9 ps     +5.3 ps   scan_out[9]
==============  =====  ==========  ==========  ==========  ==================

The model is up to 9.4 ps optimistic on paths that the block launches. The
block's clock port driver feeds a routed clock net (23.6 ps late at SS),
while in the wrapper it feeds one model pin (18.2 ps). The output setup paths
also lose the block's clock reconvergence credit and gain the clock derates,
which together leave the rest. The check fails above 15 ps of optimism or
30 ps of pessimism.

The resets are bounded by a maximum delay without clock latency, which a
model cannot hold, because it folds the synchronizer's clock arrival into its
setup arc. The chip top's bound is therefore cut by the early arrival at the
reference register, and the model reads 18.4 ps pessimistic there.

The last whole sign-off (``build/signoff_full``) ran on the layout before the
ECO stage (DEF c9410db0) and cannot be compared directly. Its worst port
slacks were 32.0 ps (AXI inputs), 201.6 ps (AXI outputs), 109.7 ps (scan
outputs) and 695.7 ps (resets) in setup at SS, and 21.3 ps (AXI inputs),
8.5 ps (ring inputs) and 2.7 ps (scan inputs) in hold at FF.

4. Read-back
============

The abstract was read with the technology LEF into a 323.986 x 268.15 um top
with the block placed as a macro 20 um from each edge. Its size equals the
die, its 489 signal pins equal the netlist's ports and the model's pins,
VDD and VSS lie on M9 alone, and M1 to M7 are obstructed. Every net from the
top's pins to the block was routed globally. KLayout read the GDS with one
top cell, ``orizaba_vmf``, of 283.986 x 228.15 um on 41 layers.

``make views-check-selftest`` made three bad inputs, and each failed as
listed below.

=====================================  ========================================
Bad input                              Failure
=====================================  ========================================
LEF cut after 400 lines                LEFPARS-1, the file ends too early
Model without pin m_axi_rvalid         488 model pins for 489 ports
Slack table without the ring inputs    compare_slack: FAIL
=====================================  ========================================

5. Not Run
==========

The following were not run or are not covered:

- Sign-off's rebuilt check. The two new ``[[rebuilt]]`` rows passed
  ``signoff validate`` only, and views/ holds the views of this run.
- Detailed routing or DRC of the small top. Only global routing reached the
  block's pins.
- The scan mode SDC was read in the wrapper with the SS model and left only
  the 20 constant AR outputs unconstrained. It was not compared with the
  block's scan timing, and no model of mode scan is written.
- Path exceptions with ``-through`` or ``-to`` are left out of the model. In
  the functional constraints they all name internal clocks or cells, which
  the port slack above does not contradict.
- The SRAM macros have typical views only and no GDS, so the macros are
  empty cells in the GDS, as in the flow's, and any figure that rests on
  their timing is an estimate.
