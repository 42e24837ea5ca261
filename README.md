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
The figures come from commit 115e863 and the commits before it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells, `LANES` chosen by count | nearest 85,000 within 2 to 4 lanes | 85,352 at `LANES` = 3 | `runs/synth_lanes.rst` |
| Throughput, pixels per core cycle | 0.95 x `LANES` = 2.85 (locked limit 3.8, pending) | 3.00 | bench `+test=workload` |
| Placed clk_core WNS at SS | no worse than -43 ps | -1.6 ps | `runs/place_timing.rst` section 3 |
| Outline aspect | at most 1.25 | 1.249 (core 279.666 x 223.83 um) | `runs/place_floorplan.rst` |
| Utilization at the trial netlist | 62% | 61.8% | `runs/place_floorplan.rst` |
| Routed setup slack, func SS | at least 0 | +13.0 ps | `runs/signoff_routed.rst` |
| Routed hold slack, func FF | at least 0 | +4.8 ps | `runs/signoff_routed.rst` |
| clk_core insertion delay, SS / FF | at most 380 ps | 346.8 / 210.4 ps | `runs/cts_schedule.rst` |
| Skew outside the schedule, SS | at most 60 ps | 22.7 ps | `runs/cts_schedule.rst` |
| Line-buffer offset, SS / FF | -60 / -36 ps within 15 ps | -58.4 / -33.7 ps | `runs/cts_schedule.rst` |
| Burst-buffer offset, SS / FF | -60 / -47 ps within 15 ps | -58.0 / -46.0 ps | `runs/cts_schedule.rst` |
| Hold buffers | under 7% of cell area | 2.13% | `runs/signoff_routed.rst` |
| SLVT cells | at most 35% | 0% | `runs/signoff_routed.rst` |
| Router violations | 0 | 0 in sign-off's check | `runs/signoff_routed.rst` |
| Static IR drop | at most 2.5% per rail | 3.54% VDD, 3.44% VSS (open) | `runs/signoff_routed.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `make signoff-function` |
| Whole sign-off, both modes, both corners | SIGNOFF PASS | 27 checks pass; IR drop and record fail, throughput goal open | `runs/signoff_routed.rst` |

The block is not signed off. What is closed and what is open is listed
below.

## Status

Closed: the specification, the read path models, the reference model, the
RTL of every unit, the self-checking testbench (twelve runs, all passing, with
the function checks of the sign-off command), the constraints for both modes,
synthesis, the floorplan, scan insertion, placement, the clock trees with the
skew schedule, routing and the GDS. Sign-off passes in both modes at both
corners for setup, hold, clocks, crossings, gate-level simulation,
equivalence, DRC and LVS.

Open, each listed in `signoff/pending`: static IR drop at the south-east
line buffers, the sign-off record, and the locked throughput limit of 3.8,
which assumes four lanes while the sizing rule chose three. Not yet done:
the scan shift simulation of the final netlist, equivalence of the routed
netlist in CI (its first run was undecided), the flow through detailed
routing in CI, and RTL freeze.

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
(lock, design, bench and mutants), synthesis, the layout flow through
placement, early sign-off of the placed design and the floorplan check, which
is also seen to fail on a bad input. `make model` runs the Murphi models of
the read path (it needs the Debian package `rumur`), and `make signoff`
rebuilds the layout and runs the whole sign-off.

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD-flow-scripts with the ASAP7 platform, Python 3 with pytest and
NumPy, and GNU make. `build/` holds every generated file and is never
committed.
