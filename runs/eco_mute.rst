.. ============================================================================
.. eco_mute.rst
.. Display mute ECO on the release 1.0 layout
.. ============================================================================

==============================
Display Mute ECO (Release 1.1)
==============================

1. Change and Method
====================

Engineering change order 1 adds ``CTRL.MUTE`` (Orizaba-VMF Block
Specification, section 7.4) to the signed-off layout of release 1.0. The RTL,
testbench and reference model change by ``eco/mute.patch``, which make applies
to a copy in ``build/eco/src``. Synthesis of the patched copy with the
release's script (``make eco-synth``) gives the reference netlist. Its
registers are those of release 1.0 plus three, named
``u_ring_node.ctrl_mute$_DFFE_PP_``, ``u_ring_node.committed_mute$_DFFE_PP_``
and ``u_timing_generator.shadow_mute$_DFFE_PP_``. Its cell count (85,852
against 85,334) moves by more than the change, because synthesis restructures
the whole netlist, so the count of cells that the change needs comes from the
ECO itself.

The ECO runs in four stages on release 1.0's final database, each saving its
own database. ``make eco-logic`` (``eco/mute_logic.tcl``) adds the registers
under those names and the gates of the change, places them and routes the
changed nets. ``make eco-repair`` (``eco/mute_repair.tcl``) repairs slew,
capacitance, setup at SS and hold at FF in both modes with the release's
margins (0 ps and 10 ps), with every cell of release 1.0 held unchanged.
``make eco-final`` and ``make eco-gds`` run the flow's final report and GDS
merge, and ``make eco-views`` writes the views. The figures below are from the
working tree at commit ff05d1d.

The next-state logic of each new register copies the select terms of a
register of the same word whose reset value is 0: ``OV1_EN`` in the register
file (``register_file[710]``), its committed copy and its pixel shadow copy.
Each such register loads through one AO32, and the new one takes the same
select nets with its own data and hold terms. The read-back ORs
``serve_address == 0x01`` and ``CTRL.MUTE`` under the read qualifier into the
next state of ``ring_out_data[6]``. Each bit of ``pix_data`` gets an AO21 in
front of its flop, ``(!mute & old) | (mute & active & border)``, where
``active`` is the next state of ``pix_de``. The routed netlist was proved equal
to the patched synthesis, register by register (``make eco-equiv``).

2. Cells Added
==============

The cells of the logic stage are listed by group in the table below. Each new
cell sits in filler sites near the cells that it drives, and no cell of
release 1.0 moved: 149 filler and decap cells were taken out under the new
cells and 136 were put back around them.

=====================  =====  ================================  =====================
Group                  Cells  Masters                           Place (x, y in um)
=====================  =====  ================================  =====================
Registers              3      SDFHx1                            ring node 108 to 130,
                                                                133; pixel outputs
                                                                267, 204
Next state, active     9      AO32 3, INV 4, AND2, NAND2        beside the registers
CTRL read-back         5      AND4 3, INV, OR2                  141, 120
Border terms           30     NOR2                              265 to 271, 178 to 223
Pixel data             80     AO21                              264 to 274, 177 to 223
Repair buffers         38     BUFx2                             on 37 nets, along the
                                                                border and mute nets
=====================  =====  ================================  =====================

The goal of the ECO's configuration allows 200 added cells. The check counts
165 (``cells_added``), with no cell removed, resized or moved.

The pictures below were drawn by ``make eco-picture``. New gates are marked
green and the new flops yellow, the first over the whole die and the second
over the pixel output registers at the north-east corner.

.. image:: eco_routed.png

.. image:: eco_zoom.png

3. Nets and Scan
================

The logic stage routed 267 nets again and the repair 74. Against release 1.0
the frozen check counts 333 nets rerouted (goal: at most 400). The router
reported no violation after either stage.

The new flops hang on the clock leaf of the nearest flop of their domain and
enter that domain's chain ahead of the same flop, as listed below.

==================================  ===========================  ========================  ============
Flop                                Clock leaf                   Ahead of                  Chain
==================================  ===========================  ========================  ============
``u_ring_node.ctrl_mute``           ``clknet_leaf_56_clk_ring``  ``register_file[710]``    15, clk_ring
``u_ring_node.committed_mute``      ``clknet_leaf_83_clk_ring``  ``committed[222]``        15, clk_ring
``u_timing_generator.shadow_mute``  ``clknet_leaf_37_clk_pix``   ``pix_data[18]``          14, clk_pix
==================================  ===========================  ========================  ============

Chain 14 grows from 912 to 913 flops and becomes inverting, and chain 15 from
1,606 to 1,608. The scan shift of the ECO's netlist (``make eco-scan-shift``)
traced all 16 chains and shifted 19,700 flops with no bit wrong.

4. Timing before and after
==========================

The worst path of each class that the change touches is given below, with the
check's extraction (``6_final.spef``), mode func, setup at SS and hold at FF.
Times are in ps.

====================================  ==========  ========  ==========  ========
Class                                 Setup 1.0   Setup     Hold 1.0    Hold
                                                  ECO                   ECO
====================================  ==========  ========  ==========  ========
into ``pix_data``                     +202.8      +160.1    +96.2       +97.3
into ``pix_de``                       +808.9      +732.7    +109.3      +135.4
into ``ring_out_data[6]``             +1731.9     +1687.4   +90.9       +82.9
into ``ctrl_mute``                    .           +4021.6   .           +81.6
into ``committed_mute``               .           +3932.2   .           +79.7
into ``shadow_mute`` (from            .           +1233.4   .           +57.0
``committed_mute``, a crossing)
out of ``shadow_mute``                .           +1112.9   .           +57.0
scan shift out of ``ctrl_mute``       .           .         .           +27.6
====================================  ==========  ========  ==========  ========

The setup path into ``pix_data`` is the FIFO word crossing from clk_core under
its 851 ps maximum delay, which now passes one AO21 more. The block's worst
paths do not change: sign-off gives +14.6 ps of setup at SS and +9.5 ps of
hold at FF in both modes, on the same clk_core multiplier and scan shift paths
as release 1.0.

The first layout of the repair moved the buffers that repair had put beside
the border colour flops to their loads, which left the long wire behind the
buffer. The whole sign-off of that layout failed ``electrical`` alone, with
135 pins over the 0.32 ns slew limit at SS (worst 0.549 ns at
``load_slew12301/A``). The buffers now go to the filler site nearest to
repair's place, and sign-off's electrical and slack checks pass (13 of 13 and
36 of 36 items).

5. Whole Sign-off
=================

``make signoff ECO_SIGNOFF_FLAGS=--record`` in a fresh clone of commit
ff05d1d rebuilt release 1.0 and the ECO from nothing and gave both verdicts
in 81 minutes (run ``signoff_clean_clone_1.1``). Both layouts were
bit-identical to those of the working tree. The ECO's lines are below.

.. code-block:: text

   SIGNOFF PASS orizaba_vmf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS orizaba_vmf_eco: 30 passed; not applicable: lock, antenna, levels, record
   PASS  frozen       7 of 7 items passed, 382 s
   PASS  slack        36 of 36 items passed
   own-checks: 7 passed, 0 failed, 4 skipped
   scan_shift: 19700 flops, 3344 cycles at 100 MHz, 0 of 16 chains failed PASS
   equiv-final: PASS

The ECO's figures were written to ``runs/signoff.csv``: setup +14.6 ps at SS
and hold +9.5 ps at FF in both modes, as release 1.0, power 166.5 mW on the
workload (166.4 mW for release 1.0), 85,852 cells in the patched synthesis,
and 14,911.9 um2 of cell area against 14,897.2 um2. The clock trees measure
347.0 / 212.5 ps of insertion for clk_core at SS / FF, 231.5 / 147.0 ps for
clk_pix and 177.1 / 108.7 ps for clk_ring. clk_pix gains 1.9 ps of insertion
and 1.8 ps of skew (5.8 / 6.9 ps) from the new flop on its leaf. The schedule's
offsets are -55.2 / -33.0 ps for the line buffers and -58.4 / -45.9 ps for the
burst buffers. The mutant check, with the same draw as release 1.0, gives 27
of 30 and 19 of 20 by the main bench alone, and coverage is 100% of lines and
branches.

The release run of the ECO's configuration (``make eco-release``, run
``release_1.1``) ran in the working tree at commit 8200ff3 on the layout and
views of that clean checkout, with the locked limits and release 1.0's RTL
compared and nothing pending. It passed with the recorded figures
(``record`` 17 of 17) and the frozen classes held:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 361 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS orizaba_vmf_eco: 32 passed; not applicable: antenna, levels

6. Frozen Classes
=================

The ECO's configuration holds ports, pins, pin order, outline, placement and
clock tree against release 1.0's final DEF. The check passed with the figures
below. The three new flops are the only allowed change, as new sinks of the
clock tree.

==================  =======
Figure              Value
==================  =======
``cells_added``     165
``cells_removed``   0
``cells_resized``   0
``cells_moved``     0
``nets_rerouted``   333
==================  =======

7. Not Checked
==============

The patched synthesis was used as the reference and for the register names
only. The gates were written by hand from the select nets of sibling
registers, so a change in release 1.0's netlist around those registers would
stop the script, which checks the gate types it expects, rather than adapt
to it.

The routed equivalence of the ECO (``make eco-equiv``) is the release's own
check with the ECO's netlists. Its self-test passes on release 1.0's netlist,
where one changed gate before ``ring_out_data[0]`` ends the routed step with
"unmatched-registers u_ring_node.ring_out_data[0]$_SDFF_PP0_:data differs".
On the ECO's netlist (``make eco-equiv-selftest``) the same change, and
changes before ``pix_data[23]`` and ``pix_hs``, each failed the check (exit 2,
INCONCLUSIVE, registers that do not pair one to one), but the checker named
no register, so the self-test, which asks for the register behind the
changed gate, reports FAIL. The self-test is kept as it is and is not run in
CI. The cause was not found.
