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
