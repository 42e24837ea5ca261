# Orizaba-VMF

Orizaba-VMF is the six-port video memory front end and bilinear compositor of
an 8K television SoC, in ASAP7 at 1.175 GHz. It fetches main video, a
picture-in-picture plane and two overlays over one AXI4 read manager port,
zooms, scales and alpha-blends them four pixels per core cycle, and hands the
result to the display engine through an asynchronous FIFO on a 594 MHz pixel
clock. Configuration arrives over a 16-bit register ring at 200 MHz. The
block is one flat level, `orizaba_vmf`, with 18 SRAM macros and sixteen scan
chains.

![Routed layout](runs/routed.png)

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that made it; run records are in `runs/`.
The layout figures come from the layout of commit 49eb0a6 and the whole
sign-off run on it (`runs/signoff.csv`, `runs/runs.csv` row
`signoff_grid_lanes3`), the own checks from `make own-checks` on the same
layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells, `LANES` chosen by count | nearest 85,000 within 2 to 4 lanes | 85,334 at `LANES` = 3 | `runs/synth_lanes.rst`, sign-off |
| Throughput, pixels per core cycle | 0.95 x `LANES` = 2.85 (locked limit 3.8, pending) | 3.00 | sign-off bench, `+test=workload` |
| Placed clk_core WNS at SS | no worse than -43 ps | -1.6 ps | `runs/place_timing.rst` section 3 |
| Outline aspect | at most 1.25 | 1.245 (die 283.986 x 228.15 um) | own check `outline` |
| Utilization at the trial netlist | 62% | 61.8% | `runs/place_floorplan.rst` |
| Routed setup slack, both modes, SS | at least 0 | +14.6 ps | sign-off `slack` |
| Routed hold slack, both modes, FF | at least 0 | +2.7 ps | sign-off `slack` |
| clk_core insertion delay, SS / FF | at most 380 ps | 346.9 / 212.3 ps | own check `clock_tree` |
| Skew outside the schedule, SS / FF | at most 60 ps | 20.5 / 21.5 ps | own check `clock_tree` |
| Line-buffer offset, SS / FF | -60 / -36 ps within 15 ps | -55.0 / -32.8 ps | own check `clock_tree` |
| Burst-buffer offset, SS / FF | -60 / -47 ps within 15 ps | -58.2 / -45.7 ps | own check `clock_tree` |
| Hold buffers | under 7% of cell area | 2.02% | own check `hold_buffer_area` |
| SLVT cells | at most 35% | 0% | own check `slvt_share` |
| Router violations | 0 | 0 in the router's report and in sign-off's check | `runs/supply_grid.rst` |
| Static IR drop | at most 2.5% per rail | 1.38% VDD, 1.24% VSS | `runs/supply_grid.rst` |
| Power, workload at 1.175 GHz | none | 166.4 mW | sign-off `power` |
| Line and branch coverage | at least 90% | 100% / 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants` |
| Scan shift, final netlist | every chain | 16 of 16 chains, 19,697 flops | `make scan-shift-final` |
| Equivalence, routed netlist to RTL | proved | equivalent, 45 s | `make equiv-final` |
| Whole sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, throughput goal open | `runs/signoff_final.rst` |

The run that recorded these figures still listed the static drop and the
record as pending, and failed only because those rows no longer matched a
failure. Both rows were removed, and the next whole run on the same layout
(commit a361b58) ended SIGNOFF OPEN with every figure within the record.

## Status

RTL freeze is declared at commit 881de6c, the last commit to change `rtl/`.
The frozen outline is a die of 0 0 283.986 228.15 um and a core of 2.16 2.16
281.826 225.99 um, held in `flow/checks/outline.frozen` and checked by the
own check `outline`. A later RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification, the read path models, the reference model, the
RTL of every unit, the self-checking testbench, the constraints for both
modes, synthesis, the floorplan, scan insertion, placement, the clock trees
with the skew schedule, routing and the GDS. Sign-off passes in both modes at
both corners for setup, hold, clocks, crossings, gate-level simulation,
equivalence, static drop, DRC and LVS.

Open, listed in `signoff/pending`: the locked throughput limit of 3.8, which
assumes four lanes while the sizing rule chose three. The block is therefore
not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the SRAM models |
| `model/` | Python reference model, case generator, Murphi models of the read path |
| `tests/cases/` | generated test cases and bad inputs for the project's own checks |
| `constraints/` | SDC for modes `func` and `scan` |
| `flow/` | floorplan, pin order, power grid, scan, placement and check scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific make includes, synthesis script and versions |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off command's function checks
(lock, design, bench, mutants and coverage), synthesis, the layout flow
through placement with early sign-off and the floorplan check, then the flow
through detailed routing, the routed-layout gate (legal macros, connected
supplies, no unrouted net, no router violation, no negative slack that
`signoff/pending` does not list), early sign-off of the routed netlist
(unconstrained endpoints and constraints that match nothing), the scan shift
through every chain of the final netlist, and the proof that the routed
netlist equals the RTL. Each own check, and the equivalence proof, is also
seen to fail on a bad input. `make model` runs the Murphi models of the read path
(it needs the Debian package `rumur`). `make signoff` rebuilds the layout
from a clean checkout to the GDS, runs the whole sign-off, and then the
routed-layout gate, the own checks, the scan shift and the equivalence of the
routed netlist. It runs outside CI.

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator
(which the sign-off command uses for the testbench), OpenROAD-flow-scripts
with the ASAP7 platform, Python 3 with pytest and NumPy, and GNU make.
`build/` holds every generated file and is never committed.
