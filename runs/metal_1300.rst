.. ============================================================================
.. metal_1300.rst
.. Metal-only change of the tape-out base, runs that decided it
.. ============================================================================

===========================================================
Metal-only Change of the Tape-out Base (Release 1.4)
===========================================================

1. Method
=========

Release 1.4 is engineering change order 2 made on release 1.3's final routed
database in its metal and via layers alone (Orizaba-VMF Block Specification,
section 15). ``make metal-logic`` rewires spares of the islands
(``metal1300/arqos_logic.tcl``), ``make metal-route`` routes the touched nets
with every other net held as special wiring (``metal1300/metal_route.tcl``),
and ``make metal-final`` and ``make metal-gds`` run release 1.3's final report
and GDS steps in ``build/m1300``. The three layout stages take 40 s at 8
threads. The figures below come from the working tree at commit ac804c6,
whose layout is unchanged at 9450ab4.

2. Logic and Routing (runs metal_logic, metal_route)
====================================================

Synthesis had kept ``ARQOS[2]`` as a register whose D input is an AND2 of its
own value and the hold term, so the change rewires only gates: ten spares of
island 052 beside the AR queue and two of island 041 beside the ring node's
read mux.

.. code-block:: text

   metal: 12 spares from islands 052 and 041
   metal: 35 nets to route
   metal: 102647 nets held, 2025866 shapes
   metal-route: 0 router violations

The route report compares every net's wiring with release 1.3's final DEF
(``make metal-route-report``). Only the 35 listed nets differ, and with the
first of them left off the list the report fails
(``make metal-route-report-bad``).

.. code-block:: text

   route_report: 35 nets rerouted (limit 100), metal M1 M2 M3 M4 M5, cut V1 V2 V3 V4
   route_report: PASS
   route_report_bad: fails as expected (exit 1, 2 lines found)

3. Timing Attempts (run metal_attempts)
=======================================

Each structure below was judged on the path from ``m_axi_arready`` to
``ARQOS[2]``, whose register sits by its port 70 um north of the queue, at
SS in the flow's extraction. The path column comes from the own checks'
timing session and the worst slack from the flow's final report, which read
up to 3 ps apart. The hold term, "out of reset and no pop", reaches that register
at 948 ps and its required time is about 1000 ps, so whatever follows it
must be short.

====  =================================================  ===========  ===========
Try   Structure                                          Path         Worst
====  =================================================  ===========  ===========
1     AOI22 of the selects beside the queue, buffer,     -16.7 ps     -13.3 ps
      NAND2 with the old AND2 at the register
2     Pop from the AO21 ahead of the selects, AO22 with  -16.0 ps     -14.7 ps
      the old AND2 at the register
3     Pop as NAND2 of the two BUFx12f select nets,       -29.5 ps     -26.0 ps
      AOI22 and inverter at the register
4     Pop from the hold buffer's copy, OAI22 at the      +14.1 ps     +5.3 ps
      register with the hold net inverted there
5     Whole next value beside the queue with the hold    +26.6 ps     +20.0 ps
      term from its AND2x4, buffer to the D pin
====  =================================================  ===========  ===========

Tries 1 and 2 put the hold term through the old AND2 and one more gate at
the register. Try 3 rerouted the two 35-load select nets whole, and the new
route left the tap 12.9 ps down a branch. Try 4 met the path but rerouted
the 70 um hold net with a longer wire and a fifth load, which took 14 ps
from the ``ARADDR`` registers behind it (worst +5.3 ps at M5, +9.4 ps with
the touched nets allowed up to M7). Try 5 leaves that net alone: the hold
term is taken beside the queue from the AND2x4 that makes it, the next value
is made there, and a spare buffer drives it north. The worst slack is then
release 1.3's. Try 5 with the touched nets on M2 to M4 gave +14.8 ps on the
path and +7.5 ps worst, so M5 is kept. Its reset input then came from a
reset net that spans the die on M6, and was moved to that net's short
inverted copy beside the queue, so that no wire above M5 is rerouted.

4. Sign-off (run metal_signoff)
===============================

``signoff run signoff/orizaba_vmf_1300_metal.toml --record`` on the working
tree took 27 min and passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 361 s
   PASS  slack        36 of 36 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 925 s
   PASS  equiv        6 of 6 items passed, 1100 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS orizaba_vmf_1300_metal: 31 passed; not applicable: antenna, levels, record

The frozen classes and the goals read as follows.

.. code-block:: text

   frozen ports 0 changes          frozen base_layers 0 changes
   frozen pins 0 changes           frozen clock_tree 0 changes
   frozen pin_order 0 changes      frozen outline 0 changes
   goals cells_added 0 (at most 0)      goals cells_moved 0 (at most 0)
   goals cells_removed 0 (at most 0)    goals cells_resized 0 (at most 0)
   goals nets_rerouted 35 (at most 100)
   goals setup_slack_func_SS_ns 0.015465 (at least 0)
   goals hold_slack_func_FF_ns 0.0093 (at least 0.005)

The paths through the spares in sign-off's extraction, from ``make
metal-spare-paths``, func mode (scan mode gives more than 7 ns of setup and
56.3 ps of hold on the same spares):

.. code-block:: text

   spare              corner check   slack_ps  startpoint -> endpoint
   spare_052_mux0     slow   setup      411.4  queue_head/QN -> m_axi_arqos[2]/D
   spare_052_nand2    slow   setup      272.2  u_core_reset.stage2/QN -> m_axi_arqos[2]/D
   spare_052_buf0     slow   setup       33.1  m_axi_arready -> m_axi_arqos[2]/D
   spare_041_mux0     slow   setup     3839.7  serve_address[2]/QN -> ring_out_data[0]/D
   spare_052_buf0     fast   hold        56.8  m_axi_arready -> m_axi_arqos[2]/D
   spare_052_nor0     fast   hold        78.9  queue[35]/QN -> m_axi_arqos[2]/D
   spare_041_mux0     fast   hold       126.2  serve_address[0]/QN -> ring_out_data[0]/D

The change loads ``ARQOS[2]``'s QN with the 54 um wire to the OAI22. In each
release's sign-off extraction at SS:

=======================================  ============  ============
Path                                     Release 1.3   Release 1.4
=======================================  ============  ============
``ARQOS[2]`` to port ``m_axi_arqos[2]``  +175.0 ps     +79.5 ps
``ARQOS[3]`` to port ``m_axi_arqos[3]``  +153.1 ps     +152.8 ps
D of ``ARQOS[2]``                        +42.1 ps      +33.1 ps
D of ``ARQOS[3]``                        +26.9 ps      +27.1 ps
=======================================  ============  ============

The hold term's AND2x4 gained two loads and its net was routed again, which
cost the AR registers behind it 5.8 to 8.6 ps: ``m_axi_arready`` to
``ARADDR[6]`` fell from +27.7 to +20.6 ps in sign-off's extraction, still
above clk_core's worst path. The spare-path and group-slack reports do not
show such a loss, since it falls on paths that do not pass a spare and are
not the worst of their group.

The worst slack of each path group is release 1.3's in both releases' own
extraction (``make metal-group-slack``): clk_core +15.5 ps setup and
+10.0 ps hold, clk_pix +270.4 and +13.0 ps, clk_ring +1823.6 and +10.7 ps.
In scan mode the worst setup moved from +7382.7 to +7377.7 ps.

5. Own Checks (run metal_checks)
================================

The routed netlist was proved equal to the patched RTL through its
synthesis in 60 s (``make metal-equiv``), the 16 chains shifted
(``make metal-scan-shift``), and the own checks gave release 1.3's figures:
hold buffers 1.84%, SLVT 0.70%, clk_core insertion 354.9 / 216.2 ps and skew
18.5 / 20.0 ps. The spare report passes with the 12 spares named in use, and
fails with ``spare_052_buf0`` left off the list.

.. code-block:: text

   PASS ties: 6400 spare inputs, 816 ties, at most 8 loads each
   PASS distance: worst xor at 26.49 um, limit 30.0 um
   spare_report_bad: fails as expected (exit 1, 3 lines found)

The test ``qos_plane`` fails on release 1.3's routed netlist and passes on
release 1.4's, from X, in 4 s and 10 s.

.. code-block:: text

   metal-test-gates-release: release 1.3 fails as expected:
     BENCH FAIL at 1179.240 ns: REVISION: register 0f reads 0000, expected 0001
     BENCH FAIL at 2365.340 ns: ARQOS 1000 with ARID 0, bit 2 is set exactly ...
   metal-test-gates: PASS

6. Clean Checkout and Release (runs signoff_clean_clone_1.4, release_1.4)
=========================================================================

``make signoff METAL_SIGNOFF_FLAGS=--record`` in a fresh clone of 9450ab4,
with an empty HOME, ended with exit 0 after 4 h 40 min. Two CI runs and the
working tree's own checks ran beside it for its first 90 minutes.

.. code-block:: text

   SIGNOFF PASS orizaba_vmf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS orizaba_vmf_eco: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS orizaba_vmf_1300: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS orizaba_vmf_1300_base: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS orizaba_vmf_1300_metal: 30 passed; not applicable: lock, antenna, levels, record

The routed-layout gate, own checks, scan shift and routed equivalence passed
for all five, and so did the change's reports and gate-level test. The DEF,
netlist, SPEF and views of all five are bit-identical to the working tree's,
and the flow's GDS files are equal but for their date records, so releases
1.0 to 1.3 rebuilt unchanged. The change's recorded figures equal those of
run ``metal_signoff``.

``make metal-release`` on the same layout in the working tree, with the
locked files compared and nothing pending, took 31 min.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS orizaba_vmf_1300_metal: 32 passed; not applicable: antenna, levels

7. Not Checked
==============

The spare flop, clock gate and chain hookup of specification section 14.4
were not needed and stay untried. The AND2 that held ``ARQOS[2]`` at 0 is
left with its output open. The change's own paths were judged in the flow's
extraction while it was built and in sign-off's extraction once, on this
layout.
