.. ============================================================================
.. signoff_final.rst
.. Whole sign-off and release run from a clean checkout
.. ============================================================================

======================================
Sign-off and Release from a Clean Checkout
======================================

1. Runs
=======

``make signoff`` was run in a fresh clone of commit f7044d5 with an empty
build folder and an empty HOME. It synthesized the RTL, ran the layout flow
at eight threads through the ECO stage to the GDS, built the hand-off views,
and ran the whole sign-off in both modes at both corners, followed by the
routed-layout gate (0 failing), the own checks (7 pass, the 4 clock-slew
checks not applicable), the scan shift of the final netlist (16 of 16
chains, 19,697 flops) and the equivalence of the routed netlist with the
RTL (equivalent). It took 37 minutes. The clone has no copy of the locked
limits beside it, so ``lock`` was not applicable there. Every figure equals
the run recorded in ``runs/signoff.csv``, and ``record`` passed on all 17.
The clone followed the README as a new user would. The one step found
missing was in CI's first fresh clone (commit f7eb796), where ``make views``
ran before the GDS step had written the technology file that the GDS merge
reads. The views now build the layout first, and the next fresh clone passed
CI in 17 minutes (run ``ci_clean_clone_eco``). The verdict line of
``make signoff`` was the one below.

::

    SIGNOFF PASS orizaba_vmf: 30 passed; not applicable: lock, frozen,
    antenna, levels

The release run followed in the working tree at commit f426f5a (which adds only
run records to f7044d5), on the layout and views that the clean checkout had
built, with the locked copies compared:
``signoff run signoff/orizaba_vmf.toml --release`` (``make release``). At a
release the second testbench does not count, so the mutant check judged the
main bench alone (27 of 30, 19 of 20 in control, against 26 and 14). It took
23 minutes, and its verdict line was the one below.

::

    SIGNOFF PASS orizaba_vmf: 31 passed; not applicable: frozen, antenna,
    levels

``signoff/pending`` is empty, so nothing was open.

2. Excerpts
===========

The worst slack of each kind is given below, as the report of the clean
checkout states it. Mode ``scan`` has the same hold paths and over 7 ns of
setup slack at the 10 ns scan clocks.

===================  ========  ==================================================================
Item                 Slack     Path
===================  ========  ==================================================================
setup, func, SS      +14.6 ps  ``u_blender.g_lane[2].pip_stage1[1]`` to ``base_stage2[9]``
setup, func, FF      +222 ps   ``m_axi_arready`` to the ``m_axi_araddr[27]`` register
hold, func, SS       +30.1 ps  ``u_blender.g_lane[0].base_stage3[15]`` to
                               ``g_lane[1].base_stage3[15]``/SI
hold, func, FF       +9.5 ps   ``u_main_zoom.s2_chroma_weight[2][4]`` to ``s2_chroma_weight[2][3]``/SI
output hold, FF      +55.0 ps  ``m_axi_araddr[6]`` register to its port
setup, scan, SS      +7.08 ns  ``ring_in_valid`` to ``u_ring_node.ring_out_data[6]``
===================  ========  ==================================================================

The remaining figures of the run are listed in the table below.

==================================  ===========================================
Check                               Report
==================================  ===========================================
ir, drop/VDD                        1.3756% (at most 2.5), 9.63 mV at (68.4, 41.9)
ir, drop/VSS                        1.2369% (at most 2.5), 8.66 mV at (68.5, 41.6)
power, total                        166.4 mW on test=workload, mode func, TT
goals                               3.00 pixels per core cycle (at least 2.85),
                                    die 64,791 um2 (at most 64,792)
routing, drc                        0 router violations, 258 rules run, no marker
lvs, gatesim, equiv, crossings      7, 24, 6 and 13 items passed
coverage                            100% of lines and branches
mutants                             29 of 30 and 20 of 20 with the clock-gate
                                    bench, 27 of 30 and 19 of 20 by the main
                                    bench alone
rebuilt                             abstract and both timing models equal
==================================  ===========================================

3. Not Covered
==============

The SRAM views are typical only, so every path through a macro is an
estimate, and the macro power is the specification's figure rather than a
characterized one. The scan inputs' hold rests on the constraint's input
budget and not on a measured tester arrival. The DRC deck ran on 134 of the
die's 667 windows, and ASAP7 has no device-level LVS deck, as the sign-off
notes state.
