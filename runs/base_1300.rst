.. ============================================================================
.. base_1300.rst
.. Tape-out base of the 1.3 GHz grade, runs that decided it
.. ============================================================================

=================================================
Tape-out Base of the 1.3 GHz Grade (Release 1.3)
=================================================

1. Method
=========

The base is the 1.3 GHz grade (release 1.2) placed, clocked and routed again
with spare-cell islands, followed by a leakage recovery stage on the routed
database (Orizaba-VMF Block Specification, section 14). ``make base-eco``
runs the grade's flow in ``build/b1300`` with ``base1300/config.mk``, whose
pre-tree hook places the islands, and ``make base-final`` adds the recovery
and the final report. Every stage runs at 8 threads. The figures below come
from the working tree at commit 47397af (run ``base_flow``), whose layout a
fresh clone rebuilt bit-identical (section 8).

2. Islands (run base_flow)
==========================

Floorplan and placement are the grade's, and the placed design is release
1.2's. The pre-tree hook planned the islands in under a second and placed
3,570 cells in 2 s.

.. code-block:: text

   spare_insert: u_ring_node           1606 cells in 52.4 116.1 112.6 147.7 um, 2 islands added
   spare_insert: u_frame_control       2433 cells in 73.7 116.9 274.2 146.6 um, 7 islands added
   spare_insert: u_qos_arbiter          101 cells in 66.6 150.1 86.3 162.8 um, 1 islands added
   spare_insert: u_timing_generator     886 cells in 54.1 116.6 239.1 159.3 um, 0 islands added
   spare_insert: 102 islands from the grid and units, 0 for coverage; every row point within 23.3 um
   spare_insert: 102 islands, 3570 cells of which 816 ties, 389.6 um2

The spare report on the final DEF (``make base-spare-report``) gives the
reach of each type from every standard cell.

.. code-block:: text

   type  spares  worst  cell               at
   flop  204     25.51  _151568_           (93.47, 88.69)
   nand  408     24.81  rebuffer1769       (46.41, 88.69)
   xor   204     26.49  _151567_           (93.80, 88.69)
   icg   102     25.97  _151567_           (93.80, 88.69)
   PASS contents: 102 islands, 3570 spare cells
   PASS distance: worst xor at 26.49 um, limit 30.0 um
   PASS area: 2.512 % (389.64 um2 of 15507.96 um2)
   PASS ties: 6426 spare inputs, 816 ties, at most 8 loads each
   PASS plan: 102 planned, 102 in the layout
   spare_report: PASS

With island 001, on the south edge, taken out of a copy of the DEF, the same
report fails (``make base-spare-report-bad``).

.. code-block:: text

   FAIL distance: worst icg at 37.12 um, limit 30.0 um
   FAIL plan: 102 planned, 101 in the layout
          island 001 is planned but not in the layout
   spare_report: FAIL (distance, plan)

The first layout tied only the spares' data inputs, because the clock pins of
the flops and the clock gate are of the clock type, which the first script
skipped. The report failed it with 306 open clock pins, and the script now
ties every input. The scan trace failed the first layout too, with 204 scan
flops on no chain, until it learnt the idle spare (design review, finding
26).

3. Tree, Routing and ECO (run base_flow)
========================================

The tree builder met the schedule at the first try. The islands take free
sites, so the repair after the tree found a worse start than release 1.2's
and swapped more cells, which the recovery returns.

=====================================  ==============  ==============
After the clock tree                   Release 1.2     Release 1.3
=====================================  ==============  ==============
Setup before repair, SS                -296.0 ps       -298.1 ps
Cells resized (of them Vt swaps)       13,427 (9,741)  21,294 (16,429)
Hold buffers, func                     2,361           2,223
=====================================  ==============  ==============

Global routing left one gcell edge over the adjusted capacity and detailed
routing ended with 0 violations. The ECO stage repairs setup to the
recovery's reserve.

.. code-block:: text

   Before the ECO (setup margin 20 ps, hold margin 10 ps)
   func_slow        16.4        2       18.1        0  u_blender.g_lane[0].overlay1_stage3[9]$_DFF_P_/SI
   func_fast       172.5        0        6.0       39  u_frame_control.core_shadow[353]$_SDFFE_PP0P_/SI
   After the ECO
   func_slow        21.0        0       26.1        0  u_main_zoom.s3_chroma_first[0][2]$_DFF_P_/SI
   func_fast       172.5        0       10.2        0  u_pip_scaler.s3_chroma_first[2][0]$_DFF_P_/SI

4. Leakage Recovery (runs base_recover_10 and base_recover)
===========================================================

The first recovery kept a 10 ps reserve in the flow's extraction (run
``base_recover_10``, commit faa5c33). It took the SLVT cells from 7,969 to
493 and the leakage at TT to 32.4 uW, and ended at +10.0 ps of setup in the
flow. Sign-off then read +4.4 ps and failed its goal of +10 ps, on the
burst-buffer write paths.

.. code-block:: text

   g_port[0].u_burst_buffer.u_sram.u_macro/wd_in[165]
                                  flow      sign-off
   launch clock at the flop       344.0     347.7 ps
   last wire into the macro        51.6      56.2 ps
   data arrival                   928.4     933.6 ps
   slack                          +10.6      +4.4 ps

The path ends at a macro pin behind two drivers of 35 and 49 fF with 170 to
190 ps of slew, which the recovery had taken to RVT. Sign-off's extraction
reads such wires slower than the flow's, by 6.2 ps on this path. The reserve
in the flow became 20 ps, the ECO stage repairs to the same figure, and the
cells on the paths of the four units' registers keep a 45 ps reserve in the
LVT to RVT pass (design review, finding 25). The second recovery (run
``base_recover``) gave the figures below.

.. code-block:: text

   Cells per threshold
   threshold   before    after
   SLVT         7970      702
   LVT         14248    13717
   RVT         77897    85696
   Paths of the unit registers: 26825 cells, LVT to RVT with a 45 ps reserve
   pass            tried accepted   undone    below  no_size  seconds
   SLVT to LVT      7969     7262      707        0        0    103.9
   LVT to RVT      15914     7799     8115     1891        0    207.2
   SLVT check       1408        6     1402        0        0     29.8
   scene        setup_in      swaps  setup_out      hold_in      swaps   hold_out
   func_slow       20.95      20.01      20.01        26.06      27.08      27.08
   func_fast      172.54     166.71     166.71        10.22      10.45      10.45

The two attempts are compared below. Sign-off figures are those of the
sign-off's timing checks on each layout.

==================================  ==================  ==================
Recovery                            Reserve 10 ps       Reserve 20 ps,
                                                        units 45 ps
==================================  ==================  ==================
SLVT cells left                     493                 702
LVT to RVT swaps                    9,490               7,799
Setup at SS, flow / sign-off        +10.0 / +4.4 ps     +20.0 / +15.5 ps
Hold at FF, flow / sign-off         +10.45 / +9.3 ps    +10.45 / +9.3 ps
Standard-cell leakage at TT         32.4 uW             36.5 uW
==================================  ==================  ==================

5. SLVT Cells Left
==================

The worst setup slack through each SLVT cell at SS (``make
base-slvt-slack``) is given below before and after the recovery, on the
flow's extraction.

=========================  ==============  ==============
Worst slack (ps)           Before          After
=========================  ==============  ==============
10 to 25                   0               560
25 to 50                   285             136
50 to 100                  4,146           4
100 to 200                 3,074           5600
200 or more, or untimed    465             0
Total                      7,970           702
=========================  ==============  ==============

The recovery's last pass tried every SLVT cell left and wrote the slack that
its swap to LVT would leave (``5_5_recover_slvt.txt``). Of the 701 cells
tried, none keeps the 20 ps reserve with the swap. The largest slack before a
trial was 41.9 ps (``u_qos_arbiter.credit[35]``, 16.8 ps with LVT), and one
port buffer (``input368``) is kept for the port budget. The table above reads
each cell at its outputs only, while the recovery reads every pin, so the six
cells of 50 ps or more in it are cells whose worst path enters at an input,
such as a flop's D.

6. Slack Where Register Changes Land
====================================

The setup slack at SS at the registers of the four units that take register
changes (``make base-unit-slack``) is given below for the D inputs, before
and after the recovery.

====================  ======================  ======================
Unit (D pins)         Before: 10-25 / 25-45   After: 10-25 / 25-45
                      / 45 ps or more         / 45 ps or more
====================  ======================  ======================
Ring node             0 / 0 / 1,606           0 / 0 / 1,606
Frame control         0 / 0 / 2,433           2 / 68 / 2,363
QoS arbiter           0 / 0 / 101             4 / 64 / 33
Timing generator      0 / 0 / 886             0 / 1 / 885
====================  ======================  ======================

Every register of the four units had 45 ps or more before the recovery.
After it, 70 frame-control and 68 QoS arbiter registers keep less, because
the SLVT to LVT pass works to the 20 ps reserve everywhere, as the
specification's leakage target asks. A change on those registers may find
no room for a spare gate.

7. Leakage at Three Corners
===========================

The standard-cell leakage of release 1.2 and of the base (``make
base-leakage``, default activity) is given below. The macros' 2,320.2 uW at
every corner comes from their typical view and is an estimate.

=========  ==============  ==============  ======
Corner     Release 1.2     Release 1.3     Ratio
=========  ==============  ==============  ======
TT         95.2 uW         36.5 uW         0.38
SS         700.8 uW        358.0 uW        0.51
FF         60.4 uW         22.6 uW         0.37
=========  ==============  ==============  ======

The check fails release 1.2's 95.2 uW against the 60 uW limit, as it should.

8. Sign-off
===========

``make signoff BASE_SIGNOFF_FLAGS=--record`` in a fresh clone of commit
47397af with an empty HOME (run ``signoff_clean_clone_1.3``) rebuilt the four
layouts and gave the four verdicts below. The layouts, netlists and views of
releases 1.0, 1.1 and 1.2 are bit-identical to those of the working tree, so
they are unchanged, and so are the base's final DEF, netlist, spare plan and
views. The base's 15 figures were written to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS orizaba_vmf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS orizaba_vmf_eco: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS orizaba_vmf_1300: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS orizaba_vmf_1300_base: 30 passed; not applicable: lock, antenna, levels, record

The base's report gives these lines among its checks.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 323 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  equiv        6 of 6 items passed, 984 s
   PASS  drc          3 of 3 items passed, 986 s
   PASS  lvs          7 of 7 items passed, 463 s
   PASS  power        5 of 5 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1174 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M9; VSS over its 26 pin shapes on M9
   PASS  rtl          7 of 7 items passed, 1359 s
           note: not a full proof: 640 of 63038 compare points rest on 20000 random cycles
   PASS  goals        6 of 6 items passed, 0 s
   figures: power_mw=184.11 setup_slack_ns=0.015468 hold_slack_ns=0.009253 cell_area_um2=15507.9

``equiv`` and ``rtl`` took the netlist with its 3,570 spare cells, the 204
spare flops among them, with no setting: a spare flop with a tied clock feeds
nothing that is compared. ``frozen`` held ports, pins, pin order and outline
against release 1.2's final layout, and counted 3,970 cells added, 680
removed, 15,413 resized and 8,605 moved, which the base's keeps allow. Power
is 184.1 mW against release 1.2's 184.3 mW, and the static drop 1.59% (VDD)
and 1.57% (VSS) against 1.43% and 1.40% (integration notes, section 14.4).

The base's routed-layout gate, own checks, scan shift with its bad case,
routed equivalence, spare report with its bad case and leakage limit passed
in the same run, which ended with exit 0 after 3 h 13 min. CI from a fresh
clone of commit c59135b with an empty HOME passed in 24 min 35 s, with the
base's branch done after 16 min (run ``ci_clean_clone_1.3b``).

.. code-block:: text

   route_gate: 0 failing
   PASS hold_buffer_area: 3426 hold buffers, 285.0 of 15507.9 um2 cell area, 1.84% (limit under 7%) PASS
   PASS slvt_share: 702 of 100115 cells SLVT, 0.70% (limit 35%) PASS
   PASS clock_tree_slow: insertion 354.9 ps (clk_core, limit 380), skew 18.5 ps (clk_core, limit 60), worst offset miss 5.7 ps over 2 groups (tolerance 15), extracted parasitics PASS
   scan_chains: 16 of 16 chains clean, 913 to 1608 flops, 19700 scan flops, 0 faults PASS
   scan_shift: 19700 flops, 3344 cycles at 100 MHz, 0 of 16 chains failed PASS
   use_spare: fails as expected (exit 2, 7 lines found)
   equiv-final: PASS
   spare_report: PASS
   spare_report_bad: fails as expected (exit 1, 4 lines found)
   base-leakage: PASS, release_1.3_TT.txt 36.5 uW within 60 uW
   base-leakage: the limit fails release 1.2's figure as expected

The release run of the base's configuration (``make base-release``, run
``release_1.3``) in the working tree at commit 5d1e049, on the same layout,
compared the locked files and the record, with nothing pending, and passed
in 24 minutes.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 310 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS orizaba_vmf_1300_base: 32 passed; not applicable: antenna, levels

9. Not Checked
==============

* No metal-only change was made on the base, so the use of a spare and the
  ``[frozen]`` comparison with ``base_layers`` are untried.
* The spares are not simulated, since nothing observes their open outputs.
* The 20 ps reserve in the flow rests on the difference from sign-off
  measured on the burst-buffer write paths of one layout.
* 70 frame-control and 68 QoS arbiter registers keep less than the 45 ps
  that a spare gate at the islands' reach needs (section 6).
* The static drop rose on the same grid, and its cause was not broken down.
