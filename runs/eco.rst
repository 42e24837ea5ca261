.. ============================================================================
.. eco.rst
.. Timing ECO on the routed database
.. ============================================================================

==================
Routed Timing ECO
==================

1. Stage
========

The ECO stage (``make eco``, script ``flow/eco.tcl``) runs between detailed
routing and the final report. It reads the router's database, extracts the
routed wires and times four scenes in one session: modes func and scan, each
at SS and FF. Setup is repaired against a margin of 0 ps and hold against a
margin of 10 ps (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` in
``flow/backend.mk``). Logic is left as it is: no pin swaps, gate copies,
buffer removal or rebuilt cones, so every change is a new buffer or a new
size. Cells that keep their master are locked while the new ones are
legalized, the nets whose pins changed lose their wires, and incremental
global and detailed routing follow. Where every scene meets its margin, the
stage writes the database unchanged, says so in its log and counts the
router's violations again.

The hold margin is above the 5 ps that the block keeps for flat timing at the
chip top because the sign-off extraction reads the scan input paths up to
4 ps shorter at FF than the flow's (``scan_in[1]`` to
``u_main_zoom.fill_address[7]``/SI was +6.4 ps in the flow and +2.7 ps at
sign-off before the ECO).

2. Result
=========

On the layout of commit 44c971a the stage found 11 endpoints under the hold
margin, all on scan paths, and no setup miss. It inserted 6 hold buffers,
resized 5 cells and routed 22 nets again, in 26 s at eight threads. The
router reported no violation after the ECO. The stage's own report
(``5_4_eco.rpt``) follows.

::

   Before the ECO (setup margin 0 ps, hold margin 10 ps)
   scene        setup_ps    below    hold_ps    below  worst hold endpoint
   func_slow         6.2        0       26.0        0  u_pip_scaler.s6_chroma_base[1][9]$_DFF_P_/SI
   func_fast       219.5        0        6.4       11  u_main_zoom.fill_address[7]$_SDFFE_PP0P_/SI
   scan_slow      7082.8        0       26.0        0  u_pip_scaler.s6_chroma_base[1][9]$_DFF_P_/SI
   scan_fast      7401.8        0        6.4       11  u_main_zoom.fill_address[7]$_SDFFE_PP0P_/SI

   After the ECO, 22 nets routed again
   scene        setup_ps    below    hold_ps    below  worst hold endpoint
   func_slow         6.2        0       30.1        0  u_blender.g_lane[1].base_stage3[15]$_DFF_P_/SI
   func_fast       219.5        0       10.1        0  u_main_zoom.s2_chroma_weight[2][3]$_DFF_P_/SI
   scan_slow      7082.8        0       30.1        0  u_blender.g_lane[1].base_stage3[15]$_DFF_P_/SI
   scan_fast      7401.8        0       10.1        0  u_main_zoom.s2_chroma_weight[2][3]$_DFF_P_/SI

The worst path of each class at sign-off, before the ECO (whole run
signoff_open, commit a361b58) and after it (sign-off checks slack and
electrical on the layout of commit 44c971a, run signoff_eco_slack), is listed
in the following table.

===============  ===========  ====================================  ===========  ======================================
Class            Before (ps)  Worst path before                     After (ps)   Worst path after
===============  ===========  ====================================  ===========  ======================================
setup func SS    +14.6        ``u_blender.g_lane[2].pip_stage1[1]``  +14.6        unchanged
                              to ``base_stage2[9]``/D
hold func FF     +2.7         ``scan_in[1]`` to                     +9.5         ``u_main_zoom.s2_chroma_weight[2][4]``
                              ``u_main_zoom.fill_address[7]``/SI                 to ``s2_chroma_weight[2][3]``/SI
hold func TT     +11.8        as at FF                              +17.7        ``u_blender.g_lane[0].base_stage3[15]``
                                                                                 to ``g_lane[1].base_stage3[15]``/SI
setup scan SS    +7082.2      ``ring_in_valid`` to                  +7082.2      unchanged
                              ``u_ring_node.ring_out_data[6]``/D
hold scan FF     +2.7         as in func                            +9.5         as in func
output hold FF   +55.3        ``m_axi_araddr[6]``                   +55.0        ``m_axi_araddr[6]``
===============  ===========  ====================================  ===========  ======================================

In mode func the worst hold paths are the scan shift paths into SI, which the
timer checks in both modes because scan_en selects the data input through a
mux in the flop and the hold check stays on SI.

3. Not Covered
==============

The margin of 10 ps rests on the difference between the flow's extraction
and sign-off's measured on this layout. A layout whose worst hold paths lie
elsewhere may see another difference. The ECO times the SRAM macros with
their typical views, as the rest of the flow does.
