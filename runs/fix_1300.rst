.. ============================================================================
.. fix_1300.rst
.. Reset and two-lane fixes, runs that decided release 1.5
.. ============================================================================

===========================================================
Reset and Two-Lane Fixes of the 1.3 GHz Grade (Release 1.5)
===========================================================

1. Faults and Fixes
===================

Two faults were seen at the pins of release 1.4's RTL. At two lanes and
1.175 GHz the compositor falls 21 entries behind the raster over an 8K60
active line, and the lead that the 8-entry output queue and the FIFO hold
at a line start is about 13 entries, so every line broke to border colour
near group 1,170 with ``STATUS.UNDERFLOW`` set. A core reset that reached
frame control in the window between its latching the counters at a frame
start and clk_ring copying them cleared the words and their toggle, and
clk_ring, which sees the core's reset state two flops later, copied the
cleared words, so ``FRAME_COUNT`` and ``PIX_COUNT`` read 0.

The second fault has a cause that is not particular to the counters: a held
word was cleared by its sender's own reset, which the receiver sees only
through a synchronizer. The other held words of specification section 11.5
were checked for it, with the result below. The margins are those of the
specification, section 11.5, at 0.851 ns.

=================================  ========  =====================================  ==============================
Held words                         Sender    Release 1.4                            Release 1.5
=================================  ========  =====================================  ==============================
counters and their toggle          core      cleared one clk_core cycle into a      kept through a core reset,
                                             core reset, up to 20 ns before         cleared while the ring is seen
                                             clk_ring sees it                       in reset
pixel shadow, frame parity         pix       cleared one clk_pix cycle (1.68 ns)    cleared three clk_pix cycles
                                             into a pixel reset, while clk_core     (5.05 ns) into it, after
                                             may take them up to 3.4 ns after       clk_core has stopped taking
                                             the toggle                             them
committed set and ``MUTE``,        ring      cleared one clk_ring cycle (5 ns)      cleared two clk_ring cycles
generation, clear toggles                    into a ring reset, while clk_pix may   (10 ns) into it
                                             still load up to 5.05 ns after it
FIFO entries                       core      never reset                            unchanged
=================================  ========  =====================================  ==============================

The running counts, and a new running frame counter, still restart at a
core reset. The output queue holds 32 entries at two lanes (specification
section 11.3). The patch is ``fix1300/mends.patch``, applied after the mute
and ARQOS patches, with the tests ``core_reset_counters`` and ``lanes2_line``
and the reference model's core reset.

2. Tests Against Release 1.4 (run fix_tests_on_release)
=======================================================

``make fix-tests-on-release`` runs both tests on release 1.4's RTL, where
they must fail with the fault's own message, and the counter test on the
fixed RTL. ``make fix-lanes2`` runs the line test on the fixed two-lane
build.

.. code-block:: text

   fix-tests-on-release: release 1.4 fails as expected:
     BENCH FAIL at 20145.318 ns: offset 8: core reset read FRAME_COUNT 0 and PIX_COUNT 0, expected 2 or 3 and 1036
   fix-tests-on-release: release 1.4 fails as expected:
     BENCH FAIL at 30719.240 ns: frame 2 (line_8k_main) at 2 lanes: STATUS.UNDERFLOW 1, 4 of 4 lines broken, 7680 of 7680 groups seen
   fix-tests-on-release: PASS, build/f1300/counters/sim.log
   fix-lanes2: PASS, build/f1300/lanes2/sim.log

The sweep of ``core_reset_counters`` at the release clocks, one line per
offset group, is given below.

======================  =========================  =========================
Offsets (clk_core)      Release 1.4                Release 1.5
======================  =========================  =========================
0 to 7                  count before, 1,036        count before, 1,036
8 to 18                 ``FRAME_COUNT`` 0, 0       new count, 1,036
19 and 20               new count, 1,036           new count, 1,036
======================  =========================  =========================

In both releases ``FRAME_COUNT`` reads 1 after the first frame start that
follows each reset.

3. Output Queue at Two Lanes (run fix_queue_trials)
===================================================

``lanes2_line`` was run at two lanes with the queue at 8 (release 1.4), 16
and 32 entries. The lead at a line start comes out at about five entries more
than the queue, which the break points give.

=======  ===========================================  ================
Entries  Lines broken                                 Lead at a line
=======  ===========================================  ================
8        every line, groups 1,154 to 1,198            about 13
16       22 of 28 lines, groups 1,890 to 1,918        about 21
32       none                                         about 37
=======  ===========================================  ================

At 24 entries the queue's pointers, which wrap at 32, read slots that are
never written, so only powers of two are allowed. The 32-entry queue adds
7,659 cells to the two-lane synthesis at 851 ps (74,744 to 82,403, run
``lanes2_synth``). Three lanes, at 85,988 cells in the lane count run, stay
the nearest to the 85,000 planned, so the three-lane build is kept with its
16-entry queue, and its netlist changes only by the reset fixes.

4. Layout
=========

``make fix-final`` runs release 1.3's flow, spare islands and leakage
recovery included, on the fixed RTL in ``build/f1300``. Synthesis at 769 ps
gives 88,764 cells and 19,719 registers, against 86,751 and 19,700 for
release 1.4's RTL with the same settings. The 19 registers are the running
frame counter and the two reset delays.

The first run (``fix_flow_first``) stopped in the recovery. The ECO had
reached the 20 ps reserve by the repair's estimate, and the 715 nets that it
routed again left two blender endpoints at 19.4 ps, which the recovery
refuses. The ECO now aims at 22 ps (``fix1300/config.mk``) and leaves
+20.9 ps with 790 nets routed again.

The first sign-off on that layout (``fix_signoff_first``) failed electrical
on one pin, which the flow's own extraction also reads over the limit.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _140687_/Y 0.3383 ns (at most 0.32)

The pin is an INVx3 that drives five burst-buffer macros, which the
recovery had swapped from LVT to RVT. The recovery held timing but not
slew, so ``RECOVER_SLEW_PS`` now undoes a swap that leaves an output slew
above it, and release 1.5 sets it to 300 ps. Release 1.3's settings leave it
unset, so its layout is unchanged.

With the bound, the recovery undid 5 swaps for slew and ended at the same
worst slack in the flow's extraction, +20.0 ps setup at SS and +10.0 ps hold
at FF, and no output pin is left above 300 ps at SS. A sign-off of slack and
electrical on that layout passed both, with +18.2 ps setup at SS and
+8.8 ps hold at FF (run ``fix_signoff_quick``).

.. code-block:: text

   Swaps undone for an output slew above 300 ps: 5
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.769 setup_slack_ns=0.018153 hold_slack_ns=0.008823

5. Own Checks (run fix_checks)
==============================

The checks of release 1.3 passed on the final layout in the working tree.

.. code-block:: text

   PASS contents: 103 islands, 3605 spare cells
   PASS distance: worst mux at 26.11 um, limit 30.0 um
   PASS area: 2.500 % (393.46 um2 of 15741.33 um2)
   scan_shift: 19719 flops, 3346 cycles at 100 MHz, 0 of 16 chains failed PASS
   use_spare_1.5: fails as expected (exit 2, 7 lines found)
   PASS hold_buffer_area: 4099 hold buffers, 338.6 of 15741.3 um2 cell area, 2.15% (limit under 7%) PASS
   PASS slvt_share: 1257 of 103180 cells SLVT, 1.22% (limit 35%) PASS
   PASS clock_tree_slow: insertion 358.1 ps (clk_core, limit 380), skew 19.2 ps (clk_core, limit 60), worst offset miss 8.5 ps over 2 groups (tolerance 15), extracted parasitics PASS
   PASS clock_tree_fast: insertion 213.9 ps (clk_core, limit 380), skew 16.4 ps (clk_core, limit 60), worst offset miss 7.8 ps over 2 groups (tolerance 15), extracted parasitics PASS
   PASS xcheck_netlist: 3522 clk_core, 1778 clk_pix and 597 clk_ring samples over 3000 ns, 0 outputs unknown PASS
   base-leakage: PASS, release_1.5_TT.txt 43.4 uW within 60 uW
   equiv-final: PASS

The scan shift's bad case now expects release 1.5's 205 idle spare flops
and 103 clock gates (``tests/cases/checks/scan/use_spare_1.5.txt``); with
release 1.3's file it reported the right failure under the wrong count.

6. Sign-off (run signoff_clean_clone_1.5)
=========================================

``make signoff FIX_SIGNOFF_FLAGS=--record`` in a fresh clone of dd350e4
with an empty HOME built release 1.0 and release 1.5 from their sources and
signed both off, with CI running beside it for its first 20 minutes.

.. code-block:: text

   SIGNOFF PASS orizaba_vmf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS orizaba_vmf_1300_fix: 29 passed; not applicable: lock, frozen, antenna, levels, record
   PASS  electrical   13 of 13 items passed
   PASS  goals        0.018153 (at least 0.01), 7.1971 (at least 0), 0.008823 (at least 0.005)

The release's figures beside release 1.4's, both from sign-off, are given
below.

=======================================  ============  ============
Figure                                   Release 1.4   Release 1.5
=======================================  ============  ============
Setup slack, func, SS                    +15.5 ps      +18.2 ps
Hold slack, FF                           +9.3 ps       +8.8 ps
Synthesized cells                        86,733        88,746
Placed cells                             100,115       103,180
Power, workload at the grade's clocks    184.11 mW     183.28 mW
Static drop, VDD / VSS                   1.59 / 1.57%  1.35 / 1.25%
=======================================  ============  ============

Release 1.5's final DEF, netlist, SPEF, synthesized netlist and views equal
the working tree's bit for bit, and its GDS differs only in its date
records. Release 1.0's layout was not built in the working tree this time,
so it was not compared.

7. Release Run (run release_1.5)
================================

``make fix-release`` in the working tree, on the layout that the clean
checkout rebuilt bit-identical, ran the release bars with the locked files
and the recorded figures compared and nothing pending.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS orizaba_vmf_1300_fix: 31 passed; not applicable: frozen, antenna, levels

8. Not Checked
==============

* The reset delays of the pixel shadow, the committed set and the clear
  toggles rest on the cycle counts of specification section 11.5. A
  zero-delay simulation never samples a word while it changes, so no test
  shows the mixed words that they prevent.
* ``core_reset_counters`` runs at one clock phase, and ``PIX_COUNT`` of the
  first frame after a core reset is printed but not checked.
* The two-lane build is run from RTL only, on four active lines at the
  release clocks. It is neither laid out nor simulated as a netlist. Its
  lead of about five entries more than the queue comes from two trial sizes.
* The read latencies of specification section 3.3, 303, 321 and 332 cycles
  at two, three and four lanes, count the wait of a burst behind others. They
  come from one setting and a memory model that plans 22 cycles a burst (run
  ``latency_lanes``). With the memory model's own latency setting and bursts
  in request order, the largest setting that displayed every plane without
  underflow at three lanes ranged from 252 to 328 cycles by setup (run
  ``latency_budget``). The terms of both derivations were measured in
  simulation, and the four-lane figure is not derived.
* Mutant 0 of the sign-off draw (the frame toggle kept through a pixel reset)
  survives the two-state mutant check. The four-state simulator catches it.
* Release 1.3's recovery has no slew bound. Its sign-off passed electrical,
  and its layout is unchanged.
* The targets of releases 1.2 and 1.3 were not run at release 1.5's commits.
