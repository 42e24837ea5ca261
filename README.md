# Orizaba-VMF

Orizaba-VMF is the six-port video memory front end and bilinear compositor of
an 8K television SoC, in ASAP7 at 1.175 GHz. It fetches main video, a
picture-in-picture plane and two overlays over one AXI4 read manager port,
zooms, scales and alpha-blends them three pixels per core cycle (`LANES` = 3),
and hands the result to the display engine through an asynchronous FIFO on a
594 MHz pixel clock. Configuration arrives over a 16-bit register ring at
200 MHz. The block is one flat level, `orizaba_vmf`, with 18 SRAM macros and
sixteen scan chains.

![Routed layout](runs/routed.png)

## Release

Release 1.0 is commit f426f5a. Its layout was rebuilt from a clean checkout
of commit f7044d5 by `make signoff` (SIGNOFF PASS, 30 checks), and the
sign-off's release run on that layout and its views, with the locked limits
compared and nothing pending, ended `SIGNOFF PASS orizaba_vmf: 31 passed`
(run `release_1.0`, `runs/signoff_final.rst`). Chip integration takes the
block from this repository with the integration notes
(`doc/integration.rst`) and the views of `make views`.

Release 1.1 adds the display mute of engineering change order 1
(`CTRL.MUTE`, specification section 7.4) as a functional ECO on release
1.0's routed layout, with no change to ports, pins or the abstract. It is
commit 8200ff3. Its layout was rebuilt from a clean checkout of commit
ff05d1d by `make signoff`, which gave SIGNOFF PASS for release 1.0 and for
the ECO's configuration (30 checks each), and the release run of the ECO's
configuration on that layout, with the locked limits and release 1.0's RTL
compared and nothing pending, ended `SIGNOFF PASS orizaba_vmf_eco: 32
passed` (run `release_1.1`, `runs/eco_mute.rst`). Its views are those of
`make eco-views` at commit abbc670, with the abstract and timing models kept
in `eco/views/` (integration notes, section 12).

Release 1.2 is the 1.3 GHz grade of release 1.1: the same RTL, synthesized,
placed, clocked and routed again with clk_core at 769 ps on the same outline,
pins and pin order, so that the chip top takes either grade into the same
slot (specification section 13, integration notes section 13). It is commit
e06270b. Its layout was rebuilt from a clean checkout of commit 1911165 by
`make signoff`, which gave SIGNOFF PASS for release 1.0 (30 checks), for the
ECO's configuration (31) and for the grade (`SIGNOFF PASS orizaba_vmf_1300:
31 passed`), each with its own checks, scan shift and routed equivalence
(run `signoff_clean_clone_1.2b`). The grade's release run on that layout,
with the locked files compared and nothing pending, ended `SIGNOFF PASS orizaba_vmf_1300: 32 passed`
(run `release_1.2`, `runs/grade_1300.rst`). Its bench runs at the grade's own
clocks (clk_core 769 ps, clk_pix 1,683.5 ps, clk_ring 5.0 ns), which the
bench top's `+pix_period_ns` and `+ring_period_ns` set (verification plan,
sections 1.2 and 8). Its views are those of `make grade-views`, with the
abstract and timing models kept in `grade1300/views/` (integration notes,
section 13).

Release 1.3 is the tape-out base of the 1.3 GHz grade: release 1.2 placed,
clocked and routed again with 102 islands of spare cells for later
metal-only changes, and with a leakage recovery stage that returns cells the
timing does not need to a higher threshold voltage (specification section
14, integration notes section 14). It keeps release 1.2's RTL, outline,
pins, pin order and abstract, and is the grade that chip integration takes.
It is commit ba819a2. Its layout was rebuilt from a clean checkout of
commit 47397af by `make signoff`, which gave SIGNOFF PASS for release 1.0
(30 checks), the ECO's configuration (31), the grade (31) and the base
(`SIGNOFF PASS orizaba_vmf_1300_base: 30 passed`), each with its own checks,
scan shift and routed equivalence, and rebuilt the layouts of releases 1.0,
1.1 and 1.2 bit-identical (run `signoff_clean_clone_1.3`). The base's release
run on that layout, with the locked files compared and nothing pending, ended
`SIGNOFF PASS orizaba_vmf_1300_base: 32 passed` (run `release_1.3`,
`runs/base_1300.rst`). Its abstract is release 1.2's
(`grade1300/views/orizaba_vmf.lef`), its timing models are kept in
`base1300/views/`, and `make base-views` builds the rest.

![Release 1.3 with its spare islands marked](runs/base_routed.png)

Release 1.4 is a metal-only change of release 1.3 by engineering change
order 2: an urgent request of main video (ports 0 and 1) carries `ARQOS`
1100, so that the fabric serves it first, and a read-only `REVISION`
register at 0x0F reads 1 (specification section 15, integration notes
section 15). Twelve spare cells of islands 052 and 041 are wired in and 35
nets rerouted on metal and via layers M1 to M5 and V1 to V4. Every cell,
fill cell and clock-tree cell, the pins and the outline are release 1.3's,
which sign-off's `frozen` check confirms with 0 changes in each class. It was
the grade that chip integration took until release 1.5. It is commit 346b0e5. Its layout
was rebuilt from a clean checkout of commit 9450ab4 by `make signoff`, which
gave SIGNOFF PASS for release 1.0 (30 checks), the ECO's configuration (31),
the grade (31), the base (31) and the change (`SIGNOFF PASS
orizaba_vmf_1300_metal: 30 passed`), each with its own checks, scan shift and
routed equivalence, and rebuilt the layouts of releases 1.0 to 1.3
bit-identical (run `signoff_clean_clone_1.4`). The change's release run on
that layout, with the locked files compared and nothing pending, ended
`SIGNOFF PASS orizaba_vmf_1300_metal: 32 passed` (run `release_1.4`,
`runs/metal_1300.rst`). Its abstract is release 1.2's, its timing models are
kept in `metal1300/views/`, and `make metal-views` at commit abbc670 builds
the rest.

![Release 1.4 with its spares in use and rerouted nets marked](runs/metal_routed.png)

Release 1.5 keeps release 1.4's function and mends two faults: the words
that one clock domain holds for another, and the toggle or level that
qualifies them, now change on their sender's own reset only after the
receiver sees that reset, so the performance counter copies keep the last
frame's counts across a core reset instead of reading 0, and the output
queue holds 32 groups at two lanes, so that a two-lane build carries an 8K60
line at 1.175 GHz (specification sections 2.3, 8.2, 11.3 and 11.5,
integration notes section 16). The three-lane build keeps its 16-entry
queue. The RTL is release 1.4's with `fix1300/mends.patch`, laid out again
through release 1.3's flow with new spare islands on release 1.2's outline,
pins, pin order and abstract. It is the grade that chip integration takes.
It is commit 7f7009d. Its layout was rebuilt from a clean checkout of commit dd350e4 by `make
signoff`, which gave SIGNOFF PASS for release 1.0 (30 checks) and for
release 1.5 (`SIGNOFF PASS orizaba_vmf_1300_fix: 29 passed`), each with its
own checks, scan shift and routed equivalence, and for release 1.5 with its
spare report, leakage limit and tests against release 1.4 (run
`signoff_clean_clone_1.5`). The release run on that layout, with the locked
files compared and nothing pending, ended `SIGNOFF PASS
orizaba_vmf_1300_fix: 31 passed` (run `release_1.5`, `runs/fix_1300.rst`).
Its abstract is release 1.2's, its timing models are kept in
`fix1300/views/`, and `make fix-views` builds the rest.

![Release 1.5 with its spare islands marked](runs/fix_routed.png)

The layouts of releases 1.1 and 1.4 are changes of earlier layouts, whose
stages (`eco/eco.mk`, `metal1300/metal.mk` and `metal1300/function.mk`) are
outside the build and CI since release 1.5. They, and `make signoff` with
all five configurations of releases 1.0 to 1.4, run at commit abbc670. The
patches of both changes stay in use, since release 1.5's source is made from
them. Release 1.0's layout is rebuilt by `make signoff`, and the targets of
releases 1.2 and 1.3 (`make grade-signoff`, `make base-signoff`) stay in the
build but were not run again at release 1.5's commits.

## Targets and results

The table compares the specification's targets with the measured figures.
Sign-off figures come from the release run `release_1.0` (commit f426f5a,
layout of the clean checkout of f7044d5), whose figures equal those recorded
in `runs/signoff.csv` (run `signoff_eco_pass`, commit 5c93959). The own
checks come from `make own-checks` on the same layout (runs `own_checks_eco`,
commit 364cfae, and `signoff_clean_clone_eco`), and the skew schedule from
`make skew-schedule-table` (commit 3e52835). Run records are in `runs/`, and
`runs/runs.csv` lists every run with its commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells, `LANES` chosen by count | nearest 85,000 within 2 to 4 lanes | 85,334 at `LANES` = 3 | `runs/synth_lanes.rst`, sign-off |
| Throughput, pixels per core cycle | at least 0.95 x `LANES` = 2.85 | 3.00 | sign-off goal, `+test=workload` |
| Die area | at most 64,792 um2 (frozen outline) | 64,791 um2, die 283.986 x 228.15 um | sign-off goal, own check `outline` |
| Setup slack, both modes, SS | at least 0 | +14.6 ps | sign-off `slack` |
| Hold slack, both modes, FF | at least 5 ps for the chip top | +9.5 ps (+2.7 ps before the ECO) | sign-off `slack`, `runs/eco.rst` |
| clk_core insertion delay, SS / FF | at most 380 ps | 346.9 / 212.3 ps | own check `clock_tree` |
| clk_pix insertion delay, SS / FF | at most 380 ps | 229.6 / 145.7 ps | own check `clock_tree` |
| clk_ring insertion delay, SS / FF | at most 380 ps | 177.1 / 108.7 ps | own check `clock_tree` |
| clk_core skew outside the schedule, SS / FF | at most 60 ps | 20.5 / 21.5 ps | own check `clock_tree` |
| clk_pix skew, SS / FF | at most 60 ps | 4.0 / 5.8 ps | own check `clock_tree` |
| clk_ring skew, SS / FF | at most 60 ps | 5.8 / 6.4 ps | own check `clock_tree` |
| Line-buffer offset, SS / FF | -60 / -36 ps within 15 ps | -55.0 / -32.8 ps | `runs/skew_schedule.rst` |
| Burst-buffer offset, SS / FF | -60 / -47 ps within 15 ps | -58.2 / -45.7 ps | `runs/skew_schedule.rst` |
| Hold buffers | under 7% of cell area | 2.02% (3,696 buffers) | own check `hold_buffer_area` |
| SLVT cells | at most 35% | 0% | own check `slvt_share` |
| Static IR drop | at most 2.5% per rail | 1.38% VDD, 1.24% VSS | sign-off `ir` |
| Router violations | 0 | 0 after the ECO, and clean in sign-off's `routing` and `drc` | `runs/eco.rst` |
| Power, workload at 1.175 GHz, TT | none | 166.4 mW | sign-off `power` |
| Line and branch coverage | at least 90% | 100% / 100% | sign-off `coverage` |
| Mutants caught, main bench (release) | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants`, release run |
| Mutants caught, with the clock-gate bench | as above | 29 of 30, 20 of 20 | sign-off `mutants`, `make signoff` |
| Gate-level simulation | every run | 24 of 24 | sign-off `gatesim` |
| Scan shift, final netlist | every chain | 16 of 16 chains, 19,697 flops | `make scan-shift-final` |
| Equivalence, routed netlist to RTL | proved | equivalent | `make equiv-final` in `make signoff` |
| Whole sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks from a clean checkout | `runs/signoff_final.rst` |
| Release run | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 31 checks | `runs/signoff_final.rst` |

### Release 1.1, display mute ECO

The ECO's own targets and the release's floors on the ECO layout are given
below. Sign-off figures come from `make signoff` in a clean checkout of
commit ff05d1d (run `signoff_clean_clone_1.1`), whose figures of the ECO's
configuration are recorded in `runs/signoff.csv`, and the own checks from
`make eco-own-checks` in the same run. Release 1.0's table above is
unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added | at most 200 (3 flops and 124 gates of the patch, about 40 repair buffers) | 165 | sign-off `frozen`, `runs/eco_mute.rst` |
| Start cells moved or removed | 0 | 0 moved, 0 removed, 0 resized | sign-off `frozen` |
| Nets rerouted | at most 400 | 333 | sign-off `frozen` |
| Ports, pins, pin order, outline, clock tree | unchanged from release 1.0 | unchanged (the three new flops as new sinks) | sign-off `frozen` |
| Setup slack, both modes, SS | at least 0 | +14.6 ps | sign-off `slack` |
| Hold slack, both modes, FF | at least 5 ps | +9.5 ps | sign-off `slack` |
| Insertion delay, SS / FF | at most 380 ps | clk_core 347.0 / 212.5 ps, clk_pix 231.5 / 147.0 ps, clk_ring 177.1 / 108.7 ps | own check `clock_tree` |
| Skew outside the schedule, SS / FF | at most 60 ps | clk_core 20.2 / 21.5 ps, clk_pix 5.8 / 6.9 ps, clk_ring 5.8 / 6.4 ps | own check `clock_tree` |
| Schedule offsets, SS / FF | within 15 ps | line buffers -55.2 / -33.0 ps, burst buffers -58.4 / -45.9 ps (targets -60 / -36 and -60 / -47) | own check `clock_tree` |
| Hold buffers | under 7% of cell area | 2.02% (3,696 buffers, none added by the ECO) | own check `hold_buffer_area` |
| Mute test, `+test=reset_ring,mute` | fails on 1.0, passes on 1.1 | fails on 1.0 at 16,884 ns, passes on 1.1 | `make eco-mute-on-release` |
| Equivalence, ECO netlist to patched RTL | proved | equivalent, register by register to the patched synthesis | `make eco-equiv` |
| Scan shift, ECO netlist | every chain | 16 of 16 chains, 19,700 flops | `make eco-scan-shift` |
| Mutants, main bench (release) | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |
| Line and branch coverage | at least 90% | 100% / 100% | sign-off `coverage` |
| Whole sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS, 30 checks from a clean checkout, with the gate, own checks, scan shift and routed equivalence | `signoff_clean_clone_1.1` |
| Release run | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 checks, lock compared | `release_1.1` |

The schedule's offsets are stated for the macros' input hold. On the routed
layout both groups pay for it, and the read paths that the first schedule
also named keep over 200 ps of setup without an offset
(`runs/timing_paths.rst`).

### 1.3 GHz grade (release 1.2)

The grade's targets on its own layout are given below. Sign-off figures come
from the release run `release_1.2` and from `make signoff` in a clean
checkout of commit 1911165 (run `signoff_clean_clone_1.2b`), which equal the
figures recorded in `runs/signoff.csv` (run `grade_signoff_own_clocks`). The
own checks come from the same `make signoff` and from run `grade_routed`,
whose layout is bit-identical (`runs/grade_1300.rst`). The tables of
releases 1.0 and 1.1 above are unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core period | 769 ps (1.3 GHz), uncertainty 23.1 ps | met | sign-off `slack` |
| Setup slack, both modes, SS | at least 0 | +24.2 ps | sign-off `slack`, goal |
| Hold slack, both modes, FF | at least 5 ps | +8.8 ps | sign-off `slack`, goal |
| Ports, pins, pin order, outline | release 1.1's | unchanged | sign-off `frozen` |
| Die area | at most 64,792 um2 | 64,791 um2 | sign-off goal, own check `outline` |
| Throughput, pixels per core cycle, at the grade's clocks | at least 2.85 | 3.00 | sign-off goal, `+test=workload` |
| Insertion delay, SS / FF | at most 380 ps | clk_core 350.5 / 214.7 ps, clk_pix 223.4 / 140.2 ps, clk_ring 171.6 / 108.9 ps | own check `clock_tree` |
| Skew outside the schedule, SS / FF | at most 60 ps | clk_core 18.6 / 17.0 ps, clk_pix 6.2 / 7.8 ps, clk_ring 4.8 / 5.1 ps | own check `clock_tree` |
| Schedule offsets, SS / FF | within 15 ps | line buffers -61.6 / -37.3 ps, burst buffers -56.1 / -45.4 ps (targets -60 / -36 and -60 / -47) | own check `clock_tree` |
| Hold buffers | under 7% of cell area | 2.04% (3,732 buffers) | own check `hold_buffer_area` |
| SLVT cells | at most 35% | 7.11% (6,883 of 96,825) | own check `slvt_share` |
| Standard-cell leakage, TT | none (release 1.1: 26.5 uW) | 95.2 uW | `make grade-leakage` at commit abbc670 |
| Power, workload at the grade's clocks, TT | none (release 1.1: 166.5 mW) | 184.3 mW: clock 13.8, sequential 28.2, combinational 3.9, macros 138.3, of it leakage 2.4 | sign-off `power` |
| Static IR drop | at most 2.5% per rail | 1.43% VDD, 1.40% VSS (estimate 1.58%, 1.42%) | sign-off `ir`; `make grade-ir-estimate` |
| Router violations | 0 | 0 | flow, sign-off `routing`, `drc` |
| Line and branch coverage | at least 90% | 100% / 100% | sign-off `coverage` |
| Mutants caught, main bench | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants` |
| Gate-level simulation | every run | 24 of 24 | sign-off `gatesim` |
| Scan shift, final netlist | every chain | 16 of 16 chains, 19,700 flops | `make grade-scan-shift` |
| Equivalence, routed netlist to release 1.1's RTL | proved | equivalent | `make grade-equiv` |
| Whole sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `signoff_clean_clone_1.2b` |
| Release run | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 checks | `release_1.2` |

### Tape-out base of the 1.3 GHz grade (release 1.3)

The base's targets on its own layout are given below. Sign-off figures come from `make signoff` in a clean
checkout of commit 47397af (run `signoff_clean_clone_1.3`), whose figures
of the base are recorded in `runs/signoff.csv`, and from the release run
`release_1.3`. The spare, recovery, leakage and own-check figures come from
runs `base_flow`, `base_recover`, `base_leakage` and `base_checks` on the
same layout, which the clean checkout rebuilt bit-identical
(`runs/base_1300.rst`).
The tables of releases 1.0, 1.1 and 1.2 above are unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Spare islands | every standard cell within 30 um of each spare type | 102 islands, worst reach 26.49 um (XOR2/XNOR2) | `make base-spare-report`, `base_flow` |
| Island contents | 2 scan flops, 4 NAND2, 4 NOR2, 4 INV, 2 AOI22, 2 OAI22, 2 XOR2/XNOR2, 2 muxes, 2 buffers for 60 um, 1 clock gate | every island, with 8 ties of 8 inputs at most | `make base-spare-report` |
| Spare area | 1% to 3% of the standard cells | 2.51% (389.6 um2, 3,570 cells) | `make base-spare-report` |
| Spare inputs and outputs | inputs tied through tie cells, outputs open | 6,426 inputs on 816 ties, every output open | `make base-spare-report` |
| Spare report on a bad layout | fails | fails with island 001 removed (reach 37.1 um) | `make base-spare-report-bad` |
| Setup slack after recovery, SS | at least +10 ps | +15.5 ps (+20.0 ps in the flow's extraction) | sign-off `slack`, goal |
| Hold slack, FF | at least 5 ps | +9.3 ps | sign-off `slack`, goal |
| Standard-cell leakage, TT | at most 60 uW (release 1.2: 95.2 uW) | 36.5 uW | `make base-leakage` |
| Standard-cell leakage, SS / FF | none (release 1.2: 700.8 / 60.4 uW) | 358.0 / 22.6 uW | `make base-leakage` |
| SLVT cells whose swap to LVT keeps the reserve | none | none of the 701 tried; 1 port buffer kept | recovery table, `make base-slvt-slack` |
| SLVT cells | at most 35% | 0.70% (702 of 100,115; 7,970 before the recovery) | own check `slvt_share` |
| Power, workload at the grade's clocks, TT | none (release 1.2: 184.3 mW) | 184.1 mW: clock 13.9, sequential 28.1, combinational 3.8, macros 138.3, of it leakage 2.36 | sign-off `power` |
| Static IR drop | at most 2.5% per rail | 1.59% VDD, 1.57% VSS | sign-off `ir` |
| Insertion delay, SS / FF | at most 380 ps | clk_core 354.9 / 216.2 ps, clk_pix 239.2 / 148.2 ps, clk_ring 177.4 / 107.1 ps | own check `clock_tree` |
| Skew outside the schedule, SS / FF | at most 60 ps | clk_core 18.5 / 20.0 ps, clk_pix 4.7 / 6.4 ps, clk_ring 3.9 / 4.1 ps | own check `clock_tree` |
| Schedule offsets, SS / FF | within 15 ps | line buffers -65.7 / -37.4 ps, burst buffers -60.0 / -46.6 ps (targets -60 / -36 and -60 / -47) | own check `clock_tree` |
| Hold buffers | under 7% of cell area | 1.84% (3,426 buffers) | own check `hold_buffer_area` |
| Outline | release 1.2's | die 283.986 x 228.150 um, utilization 67.0% | own check `outline`, sign-off `frozen` |
| Ports, pins, pin order, abstract | release 1.2's | unchanged; abstract byte-identical to release 1.2's | sign-off `frozen`, `rebuilt` |
| Throughput at the grade's clocks | at least 2.85 | 3.00 | sign-off goal, `+test=workload` |
| Scan shift, final netlist | every chain | 16 of 16 chains, 19,700 flops; 204 spare flops and 102 spare clock gates idle off the chains; the bad case fails | `make base-scan-shift`, `base-scan-shift-selftest` |
| Equivalence, routed netlist to release 1.1's RTL | proved | equivalent, register by register to the grade's synthesis | `make base-equiv`, sign-off `equiv`, `rtl` |
| Gate-level simulation, LVS, DRC | pass with the spares | gatesim 24 of 24, LVS 7 of 7, DRC clean | sign-off `gatesim`, `lvs`, `drc` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks from a clean checkout, with the gate, own checks, scan shift, equivalence and spare report | `signoff_clean_clone_1.3` |
| Release run | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 checks, lock and record compared | `release_1.3` |

### Metal-only change of the tape-out base (release 1.4)

The change's targets on its own layout are given below. Sign-off figures come
from `make signoff` in a clean checkout of commit 9450ab4 (run
`signoff_clean_clone_1.4`), whose figures of the change equal those recorded
in `runs/signoff.csv` by run `metal_signoff`, and from the release run
`release_1.4`. The other figures come from runs `metal_logic`,
`metal_route`, `metal_function`, `metal_hand_mutants` and `metal_checks` on
the same layout, which the clean checkout rebuilt bit-identical
(`runs/metal_1300.rst`). The tables of releases 1.0 to 1.3 above are
unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| ARQOS by plane | 1100 urgent ports 0-1, 1000 urgent ports 2-5, 0000 otherwise, at every AR handshake | passes on the patched RTL and on the routed netlist; fails on release 1.3's RTL and netlist | `+test=registers,qos_plane`, `make metal-test-on-release`, `metal-test-gates`, `metal-test-gates-release` |
| REVISION | 0x0F reads 1, writes ignored | passes as above; release 1.3 reads 0000 | same |
| Existing runs, mutants, coverage | pass on the patched RTL | 12 of 12 runs, mutants 29 of 30 and 20 of 20, lines and branches 100% | `metal_function`, sign-off |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | sign-off goals |
| Base layers, clock tree, pins, pin order, outline | release 1.3's | 0 changes in each | sign-off `frozen` |
| Spares | from the islands, near their logic | 12 of islands 052 and 041, within 14 um of their logic but for the buffer and OAI22 of the 70 um run to ARQOS[2] | `metal_logic` |
| Nets rerouted | at most 100 | 35; no other net's wire differs | sign-off goal, `make metal-route-report` |
| Masks changed | reported | 9: M1 to M5, V1 to V4 | `make metal-route-report` |
| Setup slack, SS, both modes | at least 0 | +15.5 ps (func), +7.2 ns (scan), as release 1.3 | sign-off `slack`, goal |
| Hold slack, FF, both modes | at least 5 ps | +9.3 ps, as release 1.3 | sign-off `slack`, goal |
| Paths through the spares, sign-off extraction | setup at SS at least 0, hold at FF at least 5 ps | +33.1 ps and +56.8 ps worst | `make metal-spare-paths` |
| ARQOS output budget | met | +79.5 ps at SS (release 1.3: +175.0 ps) | `metal_checks` |
| Equivalence, routed netlist to the patched RTL | proved | equivalent, and 19,851 registers proved by sign-off | `make metal-equiv`, sign-off `equiv`, `rtl` |
| Scan shift | every chain | 16 of 16 chains, 19,700 flops, chain table unchanged | `make metal-scan-shift` |
| Gate-level simulation, LVS, DRC | pass | gatesim 24 of 24, LVS 7 of 7, DRC clean | sign-off |
| Mutants of the change | every one caught | 18 of 18, a comment-only patch reported missed | `make metal-hand-mutants` |
| Base of the change | release 1.3 as signed off | DEF and netlist match the checksums taken at release 1.3's sign-off | `make metal-base-check` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks from a clean checkout, with the gate, own checks, scan shift, equivalence, route and spare reports, spare paths and gate-level test | `signoff_clean_clone_1.4` |
| Release run | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 32 checks, lock and record compared | `release_1.4` |

### Reset and two-lane fixes of the 1.3 GHz grade (release 1.5)

The release's targets on its own layout are given below. Sign-off figures come from `make signoff` in a clean
checkout of commit dd350e4 (run `signoff_clean_clone_1.5`), whose figures of
the release are recorded in `runs/signoff.csv`, and from the release run
`release_1.5`. The other figures come from runs `fix_tests_on_release`,
`fix_queue_trials`, `lanes_count_1.5`, `fix_function` and `fix_checks` on the
same layout, which the clean checkout rebuilt bit-identical
(`runs/fix_1300.rst`).
The tables of releases 1.0 to 1.4 above are unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Counter copies across a core reset in each clk_core cycle 0 to 20 after a frame start | the counts of a latched frame, `FRAME_COUNT` 1 after the next frame start | passes, switching to the new frame at offset 8; release 1.4 reads 0 at offsets 8 to 18 | `+test=core_reset_counters`, `make fix-tests-on-release` |
| 8K60 line at two lanes, 1.175 GHz, main video and every plane | no underflow | none in 7 frames; release 1.4 breaks every line near group 1,170 | `make fix-lanes2`, `make fix-tests-on-release` |
| Read latency at 8K60, every plane, the worst setting of specification section 3.3 | every frame whole | up to 303, 321 and 332 clk_core cycles at two, three and four lanes; the two-lane line can lose 31 cycles | `latency_lanes`, `make fix-latency` |
| Output queue | carries the lead of an 8K60 line at every `LANES` | 32 entries at two lanes (about 37 entries of lead against a deficit of 21), 16 at three and four lanes (no deficit) | specification section 11.3, `fix_queue_trials` |
| Cells, `LANES` chosen by count, release constraints | nearest 85,000 within 2 to 4 lanes | 85,733 at `LANES` = 3 (2 lanes 82,403, 4 lanes 93,590) | `lanes_count_1.5`, `runs/synth_lanes.rst` |
| Existing runs, mutants, coverage | pass on the fixed RTL | 12 of 12 runs, mutants 26 of 30 and 19 of 20 by the main bench (28 and 20 with the clock-gate bench), lines and branches 100% | `fix_function`, sign-off |
| Four-state reset check | no output unknown after reset | 0 unknown on the RTL and the synthesized netlist | `make xcheck-rtl`, `xcheck-netlist`, own checks |
| Setup slack, both modes, SS | at least +10 ps (func), 0 (scan) | +18.2 ps (func), +7.20 ns (scan) | sign-off `slack`, goal |
| Hold slack, both modes, FF | at least 5 ps | +8.8 ps | sign-off `slack`, goal |
| Output slew, SS | at most 320 ps | within the limit; recovery swaps that left more than 300 ps in the flow undone (5) | sign-off `electrical`, `runs/fix_1300.rst` |
| Spare islands | every standard cell within 30 um of each spare type, 1% to 3% of cell area | 103 islands, 3,605 cells, 2.50%, worst reach 26.11 um; 6,489 inputs on 824 ties | `make fix-spare-report` and its bad case |
| Standard-cell leakage, TT | at most 60 uW | 43.4 uW | `make fix-leakage` |
| Insertion delay, SS / FF | at most 380 ps | clk_core 358.1 / 213.9 ps | own check `clock_tree` |
| Skew outside the schedule, SS / FF | at most 60 ps | clk_core 19.2 / 16.4 ps | own check `clock_tree` |
| Schedule offsets, SS / FF | within 15 ps | line buffers -53.7 / -28.2 ps, burst buffers -51.5 / -39.3 ps (targets -60 / -36 and -60 / -47) | own check `clock_tree` |
| Hold buffers | under 7% of cell area | 2.15% (4,099 buffers) | own check `hold_buffer_area` |
| SLVT cells | at most 35% | 1.22% (1,257 of 103,180) | own check `slvt_share` |
| Outline, pins, pin order, abstract | release 1.2's | die 283.986 x 228.150 um, utilization 67.3%; abstract byte-identical to release 1.2's | own check `outline`, sign-off `rebuilt` |
| Power, workload at the grade's clocks, TT | none (release 1.4: 184.1 mW) | 183.3 mW: clock 12.9, sequential 28.3, combinational 3.8, macros 138.3, of it leakage 2.37 | sign-off `power` |
| Static IR drop | at most 2.5% per rail | 1.35% VDD, 1.25% VSS | sign-off `ir` |
| Throughput at the grade's clocks | at least 2.85 | 3.00 | sign-off goal, `+test=workload` |
| Scan shift, final netlist | every chain | 16 of 16 chains, 19,719 flops; 206 spare flops and 103 spare clock gates idle off the chains; the bad case fails | `make fix-scan-shift`, `fix-scan-shift-selftest` |
| Equivalence, routed netlist to the fixed RTL | proved | equivalent, register by register to its synthesis | `make fix-equiv`, sign-off `equiv`, `rtl` |
| Gate-level simulation, LVS, DRC | pass | gatesim 24 of 24, LVS 7 of 7, DRC clean | sign-off `gatesim`, `lvs`, `drc` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks from a clean checkout, with the gate, own checks, scan shift, equivalence, spare report, leakage and the tests against release 1.4 | `signoff_clean_clone_1.5` |
| Release run | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 31 checks, lock and record compared | `release_1.5` |

## Status

RTL freeze is declared at commit 881de6c, the last commit to change `rtl/`.
The frozen outline is a die of 0 0 283.986 228.15 um and a core of 2.16 2.16
281.826 225.99 um, held in `flow/checks/outline.frozen` and checked by the
own check `outline`. A later RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification, the reference model, the RTL, the testbench, the
constraints for both modes, synthesis, floorplan, scan, placement, the clock
trees with the skew schedule, routing, the routed timing ECO, the GDS, the
hand-off views and the whole sign-off of releases 1.0 to 1.5.

Release 1.1 leaves `rtl/`, the constraints and the flow scripts of release
1.0 as they are, so `make signoff` still rebuilds release 1.0. The ECO lives
under `eco/`: the patch of the RTL, testbench and reference model, the ECO
scripts, the make include and the committed views, with its sign-off
configuration in `signoff/orizaba_vmf_eco.toml`. The locked files now hold
release 1.0's RTL, which sign-off's `lock` check compares with `rtl/`.

The 1.3 GHz grade leaves releases 1.0 and 1.1 as they are. Its constraints
are the release's with the clk_core period line changed, made by make in
`build/g1300/constraints`, and the release's constraints give the same timing
as before (both layouts and their views rebuild bit-identical). The grade
lives under `grade1300/` with its configuration in
`signoff/orizaba_vmf_1300.toml`. The testbench, the test cases and the
mute patch are locked as well, except the bench top
(`tb/orizaba_vmf_tb.sv`), which now takes each clock's period; without the
new plusargs its runs are as before (run `bench_top_periods`).

Release 1.3 leaves releases 1.0, 1.1 and 1.2 as they are. It lives under
`base1300/` (flow settings, spare insertion, recovery, spare report, make
include, timing models) with its configuration in
`signoff/orizaba_vmf_1300_base.toml`. The whole testbench is locked again,
the bench top included. The scan trace now lets a spare flop or clock gate
stay off the chains while every input is tied in its island, which changes
nothing for the netlists without spares.

Release 1.4 leaves releases 1.0 to 1.3 as they are, and `rtl/` and the
locked files do not change. It lives under `metal1300/`: the patch of the
RTL, testbench and reference model (`arqos.patch`, applied after the mute
patch), the spare rewiring and routing scripts, the route, spare-path and
group-slack reports, the make include and the timing models, with its
configuration in `signoff/orizaba_vmf_1300_metal.toml`. The spare report
takes the spares that a change names in use.

Release 1.5 leaves `rtl/` and the locked files as they are. It lives under
`fix1300/`: the patch of the RTL, testbench and reference model
(`mends.patch`, applied after the mute and ARQOS patches), its flow settings,
its design description, the make include with its tests against release 1.4
and the two-lane run, and its timing models, with its configuration in
`signoff/orizaba_vmf_1300_fix.toml`. It runs release 1.3's flow. The
leakage recovery can now bound output slew, which release 1.5 sets and
release 1.3's settings leave off. The sources of releases 1.1 and 1.4 are
made by `eco/source.mk` and `metal1300/source.mk`.

Nothing of release 1.5 is open, and CI from a fresh clone with an empty
HOME passes in 17 min 45 s with nothing beside it (run
`ci_clean_clone_1.5b`), and in 19 min 53 s with a clean-checkout `make
signoff` beside it (run `ci_clean_clone_1.5`). Its known weaknesses are listed in the
verification plan, section 11.3, and `runs/fix_1300.rst` section 8: the reset
delays of the pixel shadow, committed set and clear toggles rest on cycle
counts that no zero-delay test can show, the counter test runs at one clock
phase, the two-lane build is simulated from RTL only on four lines, the read
latencies of 303, 321 and 332 cycles at two, three and four lanes count a
burst's wait behind others and come from one setting, the four-lane one
measured only, one mutant of the
frame toggle survives the two-state mutant check, and release 1.3's recovery
has no slew bound.

Release 1.4's weaknesses that concern its metal-only layout (verification
plan, section 10.3) no longer apply to the grade that chip integration
takes.

Releases 1.0 to 1.4 have nothing open either, and `signoff/pending` is
empty. Release 1.3's known weaknesses are listed in the verification plan,
section 9.2, and `runs/base_1300.rst`: no metal-only change has been tried on
the base, the spares are not simulated, the 20 ps reserve in the flow rests on
one measured difference from sign-off, and 138 registers of the frame control
and the QoS arbiter keep less than the 45 ps a spare gate needs. The grade's bench runs at its own clocks; what its configuration does
not run is listed in the verification plan, section 8.3. The
known weaknesses (typical-only SRAM
views, macro power from the specification, equivalence with `scan_en` held
at 0, scan-input hold against the port budget rather than a tester arrival,
one mutant survivor with a written argument, the second bench not counting at
a release) are listed in `doc/integration.rst` section 10 and the
verification plan, section 6. For release 1.1, the mute test's gaps are listed
in the verification plan, section 7.5, and the ECO's equivalence self-test,
which fails its own bar on the ECO's netlist although the check rejects the
changed netlist, in `runs/eco_mute.rst` section 7.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the SRAM models |
| `model/` | Python reference model, case generator, Murphi models of the read path |
| `tests/` | generated test cases, the clock-gate bench, bad inputs for the project's own checks |
| `constraints/` | SDC for modes `func` and `scan`, and the block boundary for the chip top |
| `flow/` | floorplan, pin order, power grid, scan, placement, ECO, views and check scripts |
| `views/` | committed abstract LEF and timing models (generated by `make views`) |
| `eco/` | display mute ECO: patch and the make include of its sources, and the ECO scripts, make include, design description and views of release 1.1's layout, which run at commit abbc670 |
| `grade1300/` | 1.3 GHz grade: flow settings, make include, design description, path-class and leakage scripts, views |
| `base1300/` | release 1.3, the grade's tape-out base: spare insertion, leakage recovery, spare report, flow settings, make include, timing models |
| `metal1300/` | release 1.4, the metal-only change on the base: the patch and the make include of its sources, and the spare rewiring, routing, reports, make includes and timing models of its layout, which run at commit abbc670 |
| `fix1300/` | release 1.5, the reset and two-lane fixes: the patch, flow settings, design description, make include, fault patch, timing models |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific make includes, synthesis script and versions |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off command's function checks
(lock, design, bench, mutants and coverage), synthesis, the layout flow
through placement with early sign-off and the floorplan check, then the flow
through detailed routing and the ECO stage, the routed-layout gate (legal
macros, connected supplies, no unrouted net, no router violation after the
ECO, no negative slack that `signoff/pending` does not list), early sign-off
of the routed netlist, the scan shift through every chain of the final
netlist, the proof that the routed netlist equals the RTL, the hand-off views
with their read-back, and the sign-off comparison of the committed views with
the ones just built. CI runs release 1.5 beside these in a second make
(`make fix-ci`): the patched model's tests, the function checks of its
configuration (lock, design, bench at the grade's clocks), its two tests on
release 1.4's RTL (must fail) and on the fixed RTL, the 8K60 line at two
lanes, release 1.3's flow with the spare islands and the leakage recovery
through the final report, the routed-layout gate, the proof that its routed
netlist equals the fixed RTL, the scan shift with its bad case, the spare
report with its bad case, and its early sign-off. Each own check, and the
equivalence proof, is also seen to fail on a bad input. `make model` runs the
Murphi models of the read path (it needs the Debian package `rumur`).

Outside CI:

| Command | Result |
|---|---|
| `make signoff` | release 1.0's layout from a clean checkout to the GDS, views, whole sign-off, then the routed-layout gate, own checks, scan shift and routed equivalence; then the same for release 1.5 (`make fix-signoff`), so that one run gives both verdicts |
| `make fix-signoff` | release 1.5's layout, views, whole sign-off, routed-layout gate, own checks, scan shift and its bad case, equivalence, spare report and its bad case, leakage limit, its tests against release 1.4 and the two-lane run (part of `make signoff`) |
| `make fix-release` | release 1.5's layout and views, then its release run |
| `make fix-synth`, `fix-eco`, `fix-recover`, `fix-final`, `fix-gds` | release 1.5's synthesis and stages in `build/f1300` (`runs/fix_1300.rst`) |
| `make fix-latency` | the read latency carried at 8K60 at two, three and four lanes, with the budget terms of specification section 3.3, in `build/f1300/latency/summary.txt` (about 80 s, 12 cores) |
| `make fix-tests-on-release`, `fix-lanes2` | the counter and two-lane tests on release 1.4's RTL (must fail) and the fixed RTL, and the 8K60 line on the fixed two-lane build |
| `make fix-spare-report`, `fix-scan-shift`, `fix-equiv`, `fix-own-checks`, `fix-leakage` | release 1.5's spare report, scan shift, equivalence, own checks and leakage limit |
| `make fix-views`, `fix-views-check`, `fix-views-update` | release 1.5's views, their read-back, and the copy of its timing models into `fix1300/views/` |
| `make base-signoff` | release 1.3's layout, views, whole sign-off, routed-layout gate, own checks, scan shift and its bad case, equivalence, spare report and its bad case, and the leakage limit |
| `make base-release` | release 1.3's layout and views, then its release run |
| `make base-eco`, `base-recover`, `base-final`, `base-gds` | release 1.3's stages in `build/b1300`: the grade's flow with the islands, then the leakage recovery and the final report (`runs/base_1300.rst`) |
| `make base-spare-report`, `base-spare-report-bad` | the islands, their contents, ties and reach, on the final layout and on a copy without island 001 |
| `make base-leakage`, `base-slvt-slack`, `base-unit-slack` | leakage at TT, SS and FF beside release 1.2's with the 60 uW limit; slack through each SLVT cell; slack at the registers of the units that take register changes |
| `make base-views`, `base-views-check`, `base-views-update` | release 1.3's views, their read-back, and the copy of its timing models into `base1300/views/` |
| `make release` | layout and views, then the sign-off's release run of release 1.0, with nothing allowed open |
| `make grade-signoff` | the 1.3 GHz grade's layout, views, whole sign-off, routed-layout gate, own checks, scan shift, equivalence and drop estimate |
| `make grade-synth`, `grade-place`, `grade-cts`, `grade-final`, `grade-gds` | the grade's synthesis and layout stages in `build/g1300` (`runs/grade_1300.rst`) |
| `make grade-path-classes`, `grade-place-classes` | worst setup path of each clk_core path class on a routed or placed layout |
| `make grade-views`, `grade-views-check`, `grade-views-update` | the grade's views, their read-back, and the copy into `grade1300/views/` |
| `make grade-release` | the grade's layout and views, then its release run |
| `make views` | hand-off views in `build/views/` (see `doc/integration.rst` section 8); `make views-update` copies the abstract and models into `views/` after a layout change |
| `make timing-paths` | worst paths by clock and mode, and the scheduled groups with and without their offsets |
| `make skew-schedule-table` | `runs/skew_schedule.rst` from the clock-tree check |

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator
(which the sign-off command uses for the testbench), OpenROAD and KLayout,
OpenROAD-flow-scripts with the ASAP7 platform, Python 3 with pytest and
NumPy, and GNU make. `build/` holds every generated file and is never
committed.
