.. ============================================================================
.. signoff_final.rst
.. Whole sign-off of the routed layout from a clean checkout
.. ============================================================================

=================================
Sign-off from a Clean Checkout
=================================

1. Run
======

``make signoff`` was run in a fresh clone of commit 21e9484 with an empty
build folder. It synthesized the RTL, ran the layout flow to the GDS at eight
threads and then the whole sign-off in both modes at both corners, followed
by the routed-layout gate (0 failing), the own checks (7 pass, the 4
clock-slew checks not applicable) and the scan shift of the final netlist
(16 of 16 chains). Its last step, the equivalence of the routed netlist, still
had the single-job proof of that commit, which had ended undecided before, and
it was stopped. The two-step proof of commit 98bc10a then passed on the same
final netlist in 47 s, and its self-test found the planted gate change in
56 s. The layout is the same as that of commit 49eb0a6: the flow's timing
report and every sign-off figure equal those of the run recorded in
``runs/signoff.csv``, and the ``record`` check passed on all 17 figures. The
clone has no copy of the locked limits beside it, so ``lock`` was not
applicable there. The run in the working tree, with the locked copies
compared, passed ``lock``.

The verdict line was the one below.

::

    SIGNOFF OPEN orizaba_vmf (not signed off): 28 passed; open: goals;
    not applicable: lock, frozen, antenna, rebuilt, levels

A whole run in the working tree at commit a361b58, on the same layout and
with the locked copies compared, ended as below in 24 minutes.

::

    SIGNOFF OPEN orizaba_vmf (not signed off): 29 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels

The one open item is the throughput goal, whose locked minimum of 3.8 pixels
per core cycle assumes four lanes (``signoff/pending``). The sign-off took
30 minutes of the run.

2. Excerpts
===========

The worst slack of each kind in mode ``func`` is given below, as the report
states it. Mode ``scan`` has the same hold paths and tens of nanoseconds of
setup slack at the 10 ns scan clock.

===================  ========  ============================================================
Item                 Slack     Path
===================  ========  ============================================================
setup, SS            +14.6 ps  ``u_blender.g_lane[2].pip_stage1[1]`` to ``base_stage2[9]``
setup, FF            +222 ps   ``m_axi_arready`` to ``m_axi_araddr[27]`` register
hold, SS             +23.6 ps  ``scan_in[1]`` to ``u_main_zoom.fill_address[7]``/SI
hold, FF             +2.7 ps   ``scan_in[1]`` to ``u_main_zoom.fill_address[7]``/SI
output hold, FF      +55.3 ps  ``m_axi_araddr[6]`` register to its port
min period, all      +694 ps   burst-buffer macro clock pin
===================  ========  ============================================================

The remaining figures of the run are listed in the table below.

==================================  ===========================================
Check                               Report
==================================  ===========================================
ir, drop/VDD                        1.3756% (at most 2.5), 9.63 mV at (68.4, 41.9)
ir, drop/VSS                        1.2369% (at most 2.5), 8.66 mV at (68.5, 41.6)
power, total                        166.4 mW on test=workload, mode func, TT
power, annotated                    100% of 418,222 pins
routing                             0 opens of 101,252 nets, 0 shorts, 0 violations
drc                                 258 rules run, no marker
lvs, gatesim, equiv, crossings      7, 24, 6 and 13 items passed
coverage                            100% of lines and branches
==================================  ===========================================

3. Not Covered
==============

The SRAM views are typical only, so every path through a macro is an
estimate, and the macro power is the specification's figure rather than a
characterized one. The tightest hold path enters from ``scan_in[1]``, whose
input delay is the constraint's budget and not a measured tester arrival.
