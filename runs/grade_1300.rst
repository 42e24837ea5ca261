.. ============================================================================
.. grade_1300.rst
.. 1.3 GHz grade of release 1.1, runs that decided it
.. ============================================================================

=================================
1.3 GHz Grade (Release 1.2) Runs
=================================

1. Method
=========

The grade is release 1.1's RTL (release 1.0's RTL with ``eco/mute.patch``,
applied by make to ``build/eco/src``) synthesized, placed, clocked and routed
again with clk_core at 769 ps (Orizaba-VMF Block Specification, section 13).
Its constraints are the release's with the clk_core period line changed, made
by ``make grade-sdc``. The flow is the release's, with the settings of
``grade1300/config.mk``: release 1.0's floorplan, macro placement, pin order,
power grid, scan plan, clock-tree settings, skew schedule and margins, and
the SLVT libraries loaded beside RVT and LVT so that repair can swap to them.
Every stage runs at 8 threads in ``build/g1300`` and saves its database. The
figures below come from the working tree at commit bc796d4, whose layout is
the one that the grade's sign-off judged.

2. Budgets (run grade_budgets)
==============================

``make grade-path-classes`` timed release 1.1's routed layout at SS with its
extracted parasitics, once under the release's constraints and once under the
grade's. Its table of worst paths by class is the budget table of the
specification, section 13.2. Eight classes miss at 769 ps, and the worst
three are these.

.. code-block:: text

   class                       slack_ps  startpoint -> endpoint
   core_u_pip_scaler              -72.1  u_pip_scaler.s4_chroma_weight[0][3] -> s5_chroma_product[1][0][14]
   core_u_blender                 -72.0  u_blender.g_lane[2].pip_stage1[1] -> base_stage2[9]
   core_u_overlay                 -65.5  u_frame_control.group_next[20] -> u_overlay0.group_ready

3. First Placement at 769 ps (run grade_place_769)
==================================================

Synthesis of the patched RTL at 769 ps (``make grade-synth``) gave 86,372
cells in RVT and LVT, 38,325 um2, in 12 s. Floorplan and placement took 56 s.
With SLVT loaded, the placement's repair swapped 4,857 cells to SLVT (5.1%).
The placed design missed by 71.5 ps on 18 clk_core endpoints with ideal
clocks (release 1.0 at 851 ps: -20.4 ps on one). The trial global route found
194 gcell edges over the adjusted capacity, each with free tracks. The classes
on the placed database (``make grade-place-classes``) are given below for
those that missed.

=======================  ==========  ====================================================
Class                    Slack (ps)  Worst path
=======================  ==========  ====================================================
Main zoom                -71.5       ``cfg_width[2]`` to ``s3_chroma_second[1][1]``, a
                                     full adder driving 6.4 fF with 245 ps of slew
PIP scaler               -18.6       ``s2_pixel[2][1]`` to ``s3_luma_second[2][3]``
AXI read manager         -12.7       ``skid_head`` to ``m_axi_rready``
Blender                  -7.2        ``overlay1_stage3[10]`` to ``base_stage4[14]``
Overlay planes           -6.6        ``group_next[21]`` to ``u_overlay0.group_ready``
=======================  ==========  ====================================================

Every miss was a weak cell on a long wire or an unswapped gate, which the
repair after the clock tree resizes and swaps, so the run went on to the
clock tree unchanged. Release 1.0 had taken its -20.4 ps to +9.6 ps there.

4. Clock Tree, Vt Swap and Hold (run grade_cts)
===============================================

The tree builder met the schedule at the first try. Repair on the built tree
then found 85 setup misses, the worst -296.0 ps at the enable of the
line-buffer clock gate copy, and closed them in one pass of sizing and swaps.

.. code-block:: text

   cts_schedule: line_buffers     clk_core   slow   342.5  278.5  285.2  -61.7  -60.0
   cts_schedule: line_buffers     clk_core   fast   207.2  166.9  174.3  -37.8  -36.0
   cts_schedule: burst_buffers    clk_core   slow   342.5  283.4  285.0  -58.4  -60.0
   cts_schedule: burst_buffers    clk_core   fast   207.2  159.5  160.7  -47.1  -47.0
   [INFO RSZ-0051] Resized 13427 instances: 2240 up, 0 up match, 1446 down, 9741 VT
   [INFO RSZ-0032] Inserted 2361 hold buffers.

The repair's figures beside release 1.0's are given below.

=====================================  ==============  ==============
After the clock tree                   Release 1.0     Grade
=====================================  ==============  ==============
Setup before repair, SS                -235.7 ps       -296.0 ps
Setup misses                           15              85
Cells resized (of them Vt swaps)       10,907 (6,973)  13,427 (9,741)
Setup after repair, SS (estimate)      +9.6 ps         +8.3 ps
Hold misses at FF, func                679             871
Hold buffers, func                     2,245           2,361
Hold buffers, scan shift session       70              70
=====================================  ==============  ==============

The release's Vt swaps went from RVT to LVT. The grade's also reach SLVT.

5. Routing and ECO Stage (run grade_routed)
===========================================

Global routing left 2 gcell edges over the adjusted capacity, each with free
tracks, and detailed routing ended with 0 violations. The routed ECO stage
(``flow/eco.tcl``, 10 ps hold margin at FF) found no setup miss and 43 hold
endpoints under its margin, all scan inputs of neighbouring flops, and
mended them with 40 hold buffers on 94 rerouted nets.

.. code-block:: text

   Before the ECO (setup margin 0 ps, hold margin 10 ps)
   scene        setup_ps    below    hold_ps    below  worst hold endpoint
   func_slow        16.5        0       19.9        0  u_pip_scaler.s5_chroma_product[0][1][8]$_DFF_P_/SI
   func_fast       172.6        0        7.5       43  u_blender.g_lane[2].base_stage2[4]$_DFF_P_/SI
   After the ECO, 94 nets routed again
   func_slow        16.5        0       25.6        0  u_axi_read_manager.m_axi_araddr[35]$_SDFFE_PP0P_/SI
   func_fast       172.6        0       10.0        0  u_blender.g_lane[1].overlay1_stage2[3]$_DFF_P_/SI

The whole flow from the netlist to the final report took about three
minutes. The routed layout's classes (``make grade-path-classes``) all pass,
the tightest being the blender (+17.4 ps), the main zoom (+18.9 ps), the PIP
scaler (+21.1 ps), the overlay planes (+21.9 ps) and the AXI R decode
(+30.9 ps), so no class needed a second attempt.

6. Checks on the Routed Grade
=============================

The own checks (``make grade-own-checks``) pass, with the clock slew checks
not applicable because the constraints set no clock-path transition limit.

=================  ============================================================
Check              Result
=================  ============================================================
hold_buffer_area   3,732 hold buffers, 309.0 of 15,123.2 um2, 2.04% (under 7%)
slvt_share         6,883 of 96,825 cells, 7.11% (at most 35%)
outline            die 283.986 x 228.150 um, aspect 1.245, utilization 66.4%
clock_tree_slow    clk_core insertion 350.5 ps, skew 18.6 ps, worst offset miss
                   3.9 ps
clock_tree_fast    clk_core insertion 214.7 ps, skew 17.0 ps, worst offset miss
                   1.6 ps
xcheck_rtl         0 outputs unknown after reset
xcheck_netlist     0 outputs unknown after reset
=================  ============================================================

The schedule's offsets measured by the clock-tree check on the routed
layout, against the mean arrival of clk_core's 17,179 unscheduled sinks
(340.8 ps at SS, 205.2 ps at FF), are given below in ps.

=============  ================  ================  ============
Group          Target SS / FF    Measured SS / FF  Difference
=============  ================  ================  ============
line_buffers   -60.0 / -36.0     -61.6 / -37.3     -1.6 / -1.3
burst_buffers  -60.0 / -47.0     -56.1 / -45.4     +3.9 / +1.6
=============  ================  ================  ============

clk_pix has 223.4 ps of insertion at SS and 6.2 ps of skew, and clk_ring
171.6 ps and 4.8 ps.

The SLVT cells are mostly inverters (1,942), scan flops (656), OR, AND and AO
gates and full adders on the arithmetic of the lanes. Of the 465 port buffers
that placement first inserted in SLVT, 2 remain in SLVT. The repair swapped each
cell when its path missed, and later repair and routing left most of them
with slack to spare. The worst setup slack through each SLVT cell at SS on
the routed layout (``make grade-slvt-slack``) is given below.

=========================  ======
Worst slack (ps)           Cells
=========================  ======
10 to 25                   145
25 to 50                   1,596
50 to 100                  3,284
100 to 200                 1,569
200 or more, or untimed    289
=========================  ======

No step returns such cells to LVT, so the share and the leakage below are
higher than the paths need. The leakage at TT
(``make grade-leakage``, default activity) is given below beside release
1.1's.

==================  =============  =============
Leakage at TT       Release 1.1    Grade
==================  =============  =============
Standard cells      26.5 uW        95.2 uW
SRAM macros         2,320.2 uW     2,320.2 uW
Total               2,346.3 uW     2,415.0 uW
==================  =============  =============

The macros' leakage comes from their typical view and is an estimate. The
scan shift (``make grade-scan-shift``) passes all 16 chains, 19,700 flops in
3,344 cycles. The routed netlist is equivalent to release 1.1's RTL through
the grade's synthesis (``make grade-equiv``: RTL step 60 s, routed step 4 s,
register by register). The views' read-back (``make grade-views-check``)
passes, with every model slack from 30 ps below to 15 ps above the block's.

7. Sign-off (runs grade_signoff_timing and grade_signoff)
=========================================================

Sign-off's timing checks on this layout
(``signoff run signoff/orizaba_vmf_1300.toml --only slack,electrical,clocks``)
passed first: slack 36 of 36, electrical 13 of 13, clocks 22 of 22, with
setup +24.2 ps at SS and hold +8.8 ps at FF. The whole sign-off
(``make grade-signoff``, 24 minutes) then passed 29 checks and failed three.

.. code-block:: text

   FAIL  power        3 of 5 items passed, 950 s
           fail period/clk_pix: the workload test=workload runs clk_pix at 1.5213 ns, and the mode func signs it off at 1.6835 ns; pass the bench that period in power.workload
           fail period/clk_ring: the workload test=workload runs clk_ring at 4.5182 ns, and the mode func signs it off at 5 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 950 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL orizaba_vmf_1300 (not signed off): 29 passed; failed: power, ir, record; not applicable: antenna, levels

``record`` fails because the grade's figures are not yet in
``runs/signoff.csv``, which a whole run with ``--record`` writes. ``power``
needs a workload that runs clk_core at its period and no clock faster than
its own. The locked testbench takes one figure, ``+period_ns``, and derives
clk_pix and clk_ring from it in the release's ratio (1.978 and 5.875 core
periods), so every way to run it fails the rule:

==============================  ============  ============  ============  ==============
Workload                        clk_core      clk_pix       clk_ring      Rule
==============================  ============  ============  ============  ==============
At the grade (as run)           0.769 ns      1.5213 ns     4.5182 ns     pixel and ring
                                                                          clocks too fast
At the release's clocks         0.851 ns      1.6835 ns     5.0 ns        clk_core 10.7%
                                                                          slow
==============================  ============  ============  ============  ==============

Any other ``+period_ns`` gives one of these two faults, since the ratio is
fixed.

The bench has no other clock setting, and it is locked, so ``power`` and
``ir``, which needs the workload's power, stay in ``signoff/pending``. The
layout plays no part in this. The power that sign-off computed from the
workload as run is 185.0 mW with the macros' stated power, an estimate with
the pixel and ring domains 10.7% fast, against release 1.1's 166.5 mW.
``make grade-ir-estimate`` stands in for the drop with that power: VDD
1.58% and VSS 1.42% against 2.5%. It read 13% above the sign-off's drop on
release 1.0 (``runs/supply_grid.rst``). Given a limit of 1.5%, the same
target fails on VDD, as it should.

``make signoff GRADE_SIGNOFF_FLAGS=--record`` in a fresh clone of commit
038e679 (run ``signoff_clean_clone_1.2``, 117 minutes) then rebuilt the three
layouts, each bit-identical to the working tree's, and ended as follows. The
grade's 14 figures were written to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS orizaba_vmf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS orizaba_vmf_eco: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF OPEN orizaba_vmf_1300 (not signed off): 28 passed; open: power, ir; not applicable: lock, antenna, levels, record
   grade-ir-estimate: PASS, both rails within 2.5%

The grade's routed gate, own checks, scan shift and routed equivalence
passed in the same run, as did release 1.0's and the ECO's.

The release run of the grade's configuration (``make grade-release``, run
``release_run_1.2``) on the same layout, with the locked files compared,
passed 30 checks, ``record`` (16 of 16) and ``lock`` among them, and failed
``power`` and ``ir`` alone, so release 1.2 is not made.

.. code-block:: text

   SIGNOFF FAIL orizaba_vmf_1300 (not signed off): 30 passed; failed: power, ir; not applicable: antenna, levels

The bench top was then opened to a clock period of each clock's own, which
closes ``power`` and ``ir`` (sections 8 to 10).

8. The Bench at the Grade's Own Clocks (run bench_top_periods)
==============================================================

The bench top (``tb/orizaba_vmf_tb.sv``) takes two new plusargs,
``+pix_period_ns`` and ``+ring_period_ns`` (verification plan, section 1.2).
Each overrides the period that ``+period_ns`` would scale for its clock.
Once either is given, the start phases, the commit pending window and the
minimum reset lengths follow the clocks as run; the minima then come from the
rule of specification section 2.4 (four cycles of the slowest clock, counted
up to whole cycles of the reset's own clock, stated to 0.1 ns), which gives
20.8, 20.2 and 20.0 ns at the grade's clocks, the table of section 13.1. No
other file of the bench changes, and no check, watchdog, expected value,
coverage bin or failure limit is touched. The whole change (commit 9647f58)
is quoted below.

.. code-block:: diff

   diff --git a/tb/orizaba_vmf_tb.sv b/tb/orizaba_vmf_tb.sv
   index 6de840d..127b971 100644
   --- a/tb/orizaba_vmf_tb.sv
   +++ b/tb/orizaba_vmf_tb.sv
   @@ -212,8 +212,29 @@ module orizaba_vmf_tb;
      // Main
      // --------------------------------------------------------------------------
    
   +  // Release 1.0's reset minima (section 2.4) scale with +period_ns. Once a
   +  // clock is given its own period, the rule of section 2.4 is applied to the
   +  // clocks as run: four cycles of the slowest clock (clk_ring), counted up to
   +  // whole cycles of the reset's own clock and stated to 0.1 ns, never below
   +  // the four cycles. At the grade's clocks this gives section 13.1's table.
   +  function automatic realtime reset_minimum(realtime own_period);
   +    realtime slowest;
   +    int      cycles;
   +    realtime length;
   +    slowest = ring_period;
   +    if (pix_period > slowest) slowest = pix_period;
   +    if (core_period > slowest) slowest = core_period;
   +    cycles = int'($ceil(4.0 * slowest / own_period - 1.0e-9));
   +    length = $floor(10.0 * cycles * own_period + 0.5) / 10.0;
   +    if (length < 4.0 * slowest) length = 4.0 * slowest;
   +    return length;
   +  endfunction
   +
      initial begin : main
        realtime period_ns;
   +    realtime pix_period_ns;
   +    realtime ring_period_ns;
   +    bit      own_periods;
        realtime scale;
        realtime watchdog_ns;
        string   test_name;
   @@ -233,6 +254,26 @@ module orizaba_vmf_tb;
        core_reset_min = 20.4 * scale;
        pix_reset_min  = 20.2 * scale;
        ring_reset_min = 20.0 * scale;
   +
   +    // +pix_period_ns and +ring_period_ns give clk_pix and clk_ring their own
   +    // periods in place of those that +period_ns scales. The reset minima, the
   +    // phase draws and the commit pending window then follow the clocks as run.
   +    own_periods = 0;
   +    if ($value$plusargs("pix_period_ns=%f", pix_period_ns)) begin
   +      if (pix_period_ns > 0) pix_period = pix_period_ns;
   +      else fail($sformatf("+pix_period_ns=%0f is not a period", pix_period_ns));
   +      own_periods = 1;
   +    end
   +    if ($value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
   +      if (ring_period_ns > 0) ring_period = ring_period_ns;
   +      else fail($sformatf("+ring_period_ns=%0f is not a period", ring_period_ns));
   +      own_periods = 1;
   +    end
   +    if (own_periods) begin
   +      core_reset_min = reset_minimum(core_period);
   +      pix_reset_min  = reset_minimum(pix_period);
   +      ring_reset_min = reset_minimum(ring_period);
   +    end
        pending_window = 3 * ring_period + 6 * pix_period;
        core_phase     = $urandom_range(999) * core_period / 1000.0;
        pix_phase      = $urandom_range(999) * pix_period / 1000.0;
   @@ -243,6 +284,10 @@ module orizaba_vmf_tb;
        bench_tests::lanes     = LANES;
        $display("RUN test=%s seed=%0d clocks %0.4f / %0.4f / %0.4f ns", test_name, seed, core_period, pix_period,
                 ring_period);
   +    if (own_periods) begin
   +      $display("RUN own clock periods: reset minima %0.1f / %0.1f / %0.1f ns, commit pending window %0.4f ns",
   +               core_reset_min, pix_reset_min, ring_reset_min, pending_window);
   +    end
        clocks_on = 1;
    
        watchdog_ns = 400000;

Release 1.0's and release 1.1's bench checks were run before and after the
change (``signoff run signoff/orizaba_vmf.toml --only bench`` and the same
for ``signoff/orizaba_vmf_eco.toml``, each with its own output folder). The
twelve logs of each are the same line for line, 363 lines for release 1.0
and 380 for release 1.1, apart from the simulator's two wall-time lines at
the end of each log, and so are the figures.

==========================  ============  ============  ============  ============
Figure                      1.0 before    1.0 after     1.1 before    1.1 after
==========================  ============  ============  ============  ============
bench_pixels_per_cycle      3.00          3.00          3.00          3.00
bench_cycles                214,759       214,759       214,759       214,759
bench_min_cycles            8,513         8,513         8,513         8,513
Runs passed                 12 of 12      12 of 12      12 of 12      12 of 12
==========================  ============  ============  ============  ============

Both releases' whole sign-offs, with their records compared, follow in
section 10. The bench top was seen to fail a run given ``+pix_period_ns=0``
or ``+ring_period_ns=-5`` (``BENCH FAIL ... is not a period``, then
``BENCH FAIL: 1 failures``).

9. Sign-off at the Grade's Own Clocks (run grade_signoff_own_clocks)
====================================================================

Every run of ``grade1300/design.json`` now names ``+pix_period_ns=1.6835
+ring_period_ns=5.0``, and the sign-off command appends
``+period_ns=0.769``, so the twelve runs take clk_core 0.769 ns, clk_pix
1.6835 ns and clk_ring 5.0 ns. The ``registers`` run no longer names
``+period_ns=0.851``; no run keeps the release's ratio, which release 1.1's
configuration runs on the same RTL. ``power.workload`` names the workload
at these clocks, and ``signoff/pending`` is empty. ``make grade-signoff
GRADE_SIGNOFF_FLAGS=--record`` (commit 1911165's content, 36 minutes) on the
layout of section 5 ended as follows.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 288 s
   PASS  coverage     3 of 3 items passed, 335 s
   PASS  slack        36 of 36 items passed, 356 s
   PASS  gatesim      24 of 24 items passed, 860 s
   PASS  power        5 of 5 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orizaba_vmf_1300: 31 passed; not applicable: antenna, levels, record

The bench's clock items read ``the runs applied 0.769 ns``, ``1.683 ns``
and ``5.0, 5.001 ns`` (the ring's phase step of section 1.2 of the
verification plan). Every run prints the grade's reset minima, 20.8 / 20.2 /
20.0 ns, and the pending window of 25.101 ns. The workload measures 3.00
pixels per core cycle against the goal of 2.85 (PIX_COUNT 122,880 over
CYCLE_COUNT 40,960), in 237,659 clk_core cycles. The twelve runs together
simulate for 5.6 s, against the bench's 40 s. Mutants are 27 of 30 and 19 of
20 by the main bench alone, coverage 100% of 1,475 lines and 628 branches,
and the runs pass on both netlists (``gatesim``, 24 of 24). The routed gate,
own checks, scan shift (16 chains, 19,700 flops) and routed equivalence of
the same make passed as in section 6.

The power check's items:

.. code-block:: text

   annotated        100 % (at least 95), of 420348 pins
   total            184.3 mW on the run test=workload,pix_period_ns=1.6835,ring_period_ns=5.0, mode func, corner TT
   period/clk_core  the workload ... runs clk_core at 0.769 ns, and the mode func signs it off at 0.769 ns
   period/clk_pix   the workload ... runs clk_pix at 1.6835 ns, and the mode func signs it off at 1.6835 ns
   period/clk_ring  the workload ... runs clk_ring at 5 ns, and the mode func signs it off at 5 ns

The power at 1.3 GHz beside release 1.1's (its recorded sign-off, 166.5 mW)
is split below as the command splits it. The four groups add up to the total,
and leakage is the part of them that does not switch.

=====================  ============  ============  ======
Power at TT            Release 1.1   Grade         Ratio
=====================  ============  ============  ======
Clock network          12.18 mW      13.84 mW      1.137
Sequential             25.61 mW      28.23 mW      1.102
Combinational          3.47 mW       3.92 mW       1.127
SRAM macros            125.20 mW     138.34 mW     1.105
Total                  166.46 mW     184.32 mW     1.107
Of it leakage          2.35 mW       2.43 mW       1.034
=====================  ============  ============  ======

The total follows the clk_core frequency (1.106). Specification section 13.5
planned 184.2 mW as an upper bound plus about 0.1 mW of SLVT leakage. The
estimate of section 7, with the pixel and ring domains 10.7% fast, read
185.0 mW, 0.4% high.

The command's static drop and the project's estimate (``make
grade-ir-estimate``, from the same run's instance power, 184.3 mW) are
given below.

=====  =================  =================  ==========
Rail   Sign-off ``ir``    Estimate           Error
=====  =================  =================  ==========
VDD    1.432% (10.0 mV)   1.58% (11.1 mV)    +10.3%
VSS    1.402% (9.8 mV)    1.42% (10.0 mV)    +1.3%
=====  =================  =================  ==========

The estimate reads high on both rails, as on release 1.0's grid (13% on
VDD and 19% on VSS, ``runs/supply_grid.rst``), so it remains a ranking. Its
worst points lie within 4 um of the command's, among the main zoom's window
registers near (68.5, 40) um.

10. Release 1.2 (runs signoff_clean_clone_1.2b and release_1.2)
================================================================

``make signoff`` in a fresh clone of commit 1911165, with an empty HOME
(run ``signoff_clean_clone_1.2b``, 2 h 3 min, 16.1 GB at most), rebuilt the
three layouts from the committed files and ended as follows, with every
recorded figure compared (``record`` passed for each).

.. code-block:: text

   SIGNOFF PASS orizaba_vmf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS orizaba_vmf_eco: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS orizaba_vmf_1300: 31 passed; not applicable: lock, antenna, levels
   grade-ir-estimate: PASS, both rails within 2.5%

For each of the three, the routed-layout gate (0 failing), the own checks,
the scan shift (16 of 16 chains) and the routed equivalence passed in the
same run. The synthesized netlists, the final DEFs and the views of the
three are bit-identical to the working tree's, and so are the GDS files
apart from their date records. Releases 1.0 and 1.1 measured the same
figures as recorded: 166.45 and 166.46 mW, setup +14.6 ps, hold +9.5 ps,
3.00 pixels per core cycle in 214,759 cycles. The grade measured 184.32 mW,
setup +24.2 ps, hold +8.8 ps and drop 1.432%, as recorded in section 9.

The grade's release run (``make grade-release``, run ``release_1.2``, 26
minutes) on the working tree at commit d96474e, whose layout, netlists and
views are those of the clean clone, compared the locked files and the
recorded figures (``record`` 17 of 17), with ``signoff/pending`` empty.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        17 of 17 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 334 s
   PASS  power        5 of 5 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1266 s
   PASS  faults       1 of 1 items passed, 88 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS orizaba_vmf_1300: 32 passed; not applicable: antenna, levels

CI (``.ci/run``) in a fresh clone of commit e6d8e02 with an empty HOME
(run ``ci_clean_clone_1.2b``) passed in 26 minutes 15 seconds, with the
grade's bench at its own clocks in ``make grade-ci``. The grade's final DEF
there is bit-identical to the working tree's.

11. Not Checked
===============

* The grade's configuration runs no test at the release's clock ratio;
  release 1.1's configuration runs them on the same RTL (verification plan,
  section 8.3).
* The SRAM views are typical only, so every path that touches a macro, the
  macro leakage and the macros' share of power (75% of it) are estimates.
  Glitch power is left out.
* A recovery step that returns SLVT cells with slack to spare to LVT was not
  tried. About 1,858 SLVT cells keep over 100 ps of setup slack.
* No second attempt at any path class was needed, so the fallbacks of the
  plan (a cone script for SLVT, a register ahead of the AXI R decode) were
  not tried.
