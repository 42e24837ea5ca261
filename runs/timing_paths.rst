.. ============================================================================
.. timing_paths.rst
.. Worst paths after the ECO and the skew schedule's paths
.. ============================================================================

=====================================
Worst Paths after the ECO
=====================================

1. Run
======

The paths were listed by ``make timing-paths`` (script
``flow/checks/timing_paths.tcl``) on the routed layout after the ECO stage,
at commit 364cfae, with the flow's extracted parasitics and one corner loaded
a session. The sign-off figures of the same layout are +14.6 ps of setup at
SS and +9.5 ps of hold at FF in both modes (``runs/eco.rst``). Times are in
ps. Launch and capture are the clock network delays of the report, late at
the launch and early at the capture for setup, so their difference holds the
derates that the common path later gives back.

2. Setup at SS, Mode func
=========================

The five worst setup paths captured by each functional clock are listed
below, each with its cause.

=======  ========  ========  ==========================================================  ==========================================
Slack    Launch    Capture   Path                                                        Cause
=======  ========  ========  ==========================================================  ==========================================
+7.5     335.5     278.8     ``u_pip_scaler.s4_chroma_weight[0][3]`` to                  PIP chroma weight times sample, one
                             ``s5_chroma_product[1][0][14]``                             multiplier in a cycle
+7.6     331.9     280.0     ``u_blender.g_lane[2].pip_stage1[1]`` to                    alpha blend of the PIP over the base,
                             ``base_stage2[9]``                                          multiply and add in a cycle
+7.7     332.2     280.8     ``u_blender.g_lane[0].pip_stage1[0]`` to                    as above, lane 0
                             ``base_stage2[4]``
+8.0     334.1     280.1     ``u_blender.g_lane[0].base_stage3[10]`` to                  overlay blend stage, multiply and add
                             ``base_stage4[18]``
+9.1     331.9     281.5     ``u_blender.g_lane[2].pip_stage1[1]`` to                    as the second row, another bit
                             ``base_stage2[4]``
+354.5   226.9     196.9     ``u_timing_generator.v_count[1]`` to                        read accept from the counters, pointer
                             ``u_pixel_fifo.read_pointer_empty``                         increment and Gray compare
+366.7   227.6     228.0     ``u_timing_generator.limits[26]`` to ``scan_out[14]``       last flop of chain 14, port budget of
                                                                                         half a clk_pix period
+378.4   226.9     197.1     ``u_timing_generator.v_count[1]`` to ``pix_data[52]``       window compare selecting FIFO data,
                                                                                         border or zero
+386.2   228.6     197.1     ``u_timing_generator.h_count[1]`` to ``pix_data[15]``       as above, from the line counter
+388.8   226.9     196.2     ``u_timing_generator.v_count[1]`` to ``pix_data[70]``       as above
+1731.9  173.8     148.0     ``ring_in_valid`` to ``u_ring_node.ring_out_data[6]``       ring input budget of half a clk_ring
                                                                                         period, then the forward mux
+1741.8  173.8     147.5     ``ring_in_valid`` to ``ring_out_data[7]``                   as above
+1748.9  173.8     146.8     ``ring_in_valid`` to ``ring_out_data[3]``                   as above
+1791.3  173.8     146.5     ``ring_in_valid`` to ``ring_out_data[14]``                  as above
+1799.5  173.8     147.3     ``ring_in_valid`` to ``ring_out_data[13]``                  as above
=======  ========  ========  ==========================================================  ==========================================

The first five rows belong to clk_core, the next five to clk_pix and the last
five to clk_ring. Only clk_core is near its period. Its worst paths are the
multipliers of the PIP scaler and the blender, and none of them touches a
scheduled macro.

3. Hold at FF
=============

The five worst hold paths of each mode are listed below. Both modes give the
same scan shift paths, since the hold check on a scan flop's SI pin stands in
mode func too.

=====  =====  ========  ========  =======================================================  =========================================
Mode   Slack  Launch    Capture   Path                                                     Cause
=====  =====  ========  ========  =======================================================  =========================================
func   +10.1  173.3     202.3     ``u_blender.g_lane[1].overlay1_stage3[10]`` to           scan shift between neighbours, padded to
                                  ``g_lane[0].overlay1_stage1[19]``/SI                     the ECO's 10 ps
func   +10.1  169.1     201.9     ``u_main_zoom.s2_chroma_weight[2][4]`` to                as above, across a short wire
                                  ``s2_chroma_weight[2][3]``/SI
func   +10.3  173.2     203.4     ``u_blender.g_lane[2].base_stage2[14]`` to               as above
                                  ``base_stage2[19]``/SI
func   +10.3  174.2     203.2     ``u_blender.g_lane[1].base_stage3[14]`` to               as above
                                  ``base_stage3[17]``/SI
func   +10.3  173.2     203.3     ``u_blender.g_lane[0].base_stage3[15]`` to               as above
                                  ``g_lane[1].base_stage3[15]``/SI
scan   +10.1  173.3     202.3     ``u_blender.g_lane[1].overlay1_stage3[10]`` to           as in mode func
                                  ``g_lane[0].overlay1_stage1[19]``/SI
scan   +10.3  173.2     203.4     ``u_blender.g_lane[2].base_stage2[14]`` to               as in mode func
                                  ``base_stage2[19]``/SI
scan   +10.3  174.2     203.2     ``u_blender.g_lane[1].base_stage3[14]`` to               as in mode func
                                  ``base_stage3[17]``/SI
scan   +10.3  173.2     203.3     ``u_blender.g_lane[0].base_stage3[15]`` to               as in mode func
                                  ``g_lane[1].base_stage3[15]``/SI
scan   +10.9  174.0     202.9     ``u_blender.g_lane[0].overlay1_stage3[11]`` to           as in mode func
                                  ``g_lane[1].base_stage4[12]``/SI
=====  =====  ========  ========  =======================================================  =========================================

4. Skew Schedule
================

Each group's macros are clocked earlier than the mean of the unscheduled
sinks (334.4 ps at SS, 201.2 ps at FF). Without the offset they would be
clocked at that mean, so the slack without the offset is the slack moved by
the gap between the mean and the macro's own arrival. A later capture costs
hold into the macro and gives setup into it, and a later launch does the
opposite on the paths out of it. The worst path of each kind is listed below.

=============  =================================================  ======  =====  =======  =======
Group          Paths                                              Check   Gap    With     Without
=============  =================================================  ======  =====  =======  =======
line_buffers   write word and address into the macro              hold    34.5   +19.9    -14.6
line_buffers   read through the bank mux into ``s3_window``       setup   54.5   +272.0   +217.5
line_buffers   write word into the macro                          setup   54.5   +335.2   +389.7
line_buffers   read data out of the macro                         hold    30.4   +151.0   +181.4
burst_buffers  read pointer into the macro                        hold    45.7   +29.7    -16.0
burst_buffers  R fan-out (``skid_data``) into the write data      hold    45.8   +44.0    -1.8
burst_buffers  read into the unpackers (``slot_samples``)         setup   57.6   +506.4   +448.8
burst_buffers  write path into the macro                          setup   58.3   +103.5   +161.7
=============  =================================================  ======  =====  =======  =======

Both groups pay for the macros' 50 ps input hold: without the offsets the
write word into the line buffers misses hold by 14.6 ps at FF, the read
pointer into the burst buffers by 16.0 ps, and the R fan-out comes to
-1.8 ps. Neither group is needed for the read path that the original reasons
also named. The line-buffer read through the bank mux keeps 217.5 ps of setup
at SS without its offset, and the burst-buffer read into the unpackers
448.8 ps. The schedule's reasons were therefore changed to the input hold
alone, with the offsets unchanged (commit 3e52835, ``runs/skew_schedule.rst``).
The cost of the offsets, setup into the macros at SS and hold out of them at
FF, leaves at least 103.5 ps.

5. Not Covered
==============

The gap is taken from the late arrival at each corner, as the clock-tree
check measures it, and moves the slack by that amount alone. It leaves out
the change in common-path credit that a different tree would bring. The
macro views are typical only and derated, so every path that touches a macro
is an estimate.
