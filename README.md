# morava-trf

morava-trf is the drift-time calibration refitter of the straw-tracker sector chip. It takes track candidates from the pattern finder, refits each with a two-parameter Kalman filter over up to 32 hits and four passes, using a calibrated drift radius table, and sends a 128-bit record for every candidate to the DAQ link. It is one flat block in sky130hd at 80 MHz with six 512x32 SRAM macros, written in SystemVerilog and laid out with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed design, units coloured](runs/placed_units.png)

The picture shows the placed design (run place-5, floorplan B of runs/README.rst): the two SRAM stacks in grey, the refit engine in red, the scheduler's contexts in orange, the configuration registers in blue, ingest in green, and the port logic, formatter and record FIFO in the south strip below the stacks.

## Status

Figures come from run signoff-1, the full sign-off run of `make signoff` in a clean checkout, whose RTL is the RTL of this commit and whose flow is that of commit 1888122 (runs/signoff-1.rst). The verdict was SIGNOFF FAIL, so nothing is signed off. Each miss stands in signoff/pending with its figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | at least 1.1 tracks per us | 1.111 (72.0 cycles per track) | signoff-1, bench `test=workload` |
| testbench, gate-level runs | every run passes | 13 of 13, gatesim 18 of 18 | signoff-1 |
| mutants | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | signoff-1 |
| coverage | 90% of lines and branches | 98.7% of lines, 97.7% of branches | signoff-1 |
| equivalence, crossings, constraints | pass | pass | signoff-1 |
| cells | about 38,000 | 97,187 (listed) | signoff-1, synthesis |
| utilization at the start | 44% | 43.9% | scripts/check_floorplan.tcl |
| center column at the start | at most 50% | 58.5% after placement repair (listed) | place-5 |
| aspect ratio | 1.5:1 | 1.499 | scripts/check_floorplan.tcl |
| setup at ss, 1.60 V, 100 C, OCV | 0 | -9.032 ns, 188 endpoints (listed) | signoff-1 |
| hold | 0 | -1.734 ns at ss, -0.651 ns at ff (listed) | signoff-1 |
| slew and capacitance | Liberty and SDC limits | 688 and 12 pins over at ss (listed) | signoff-1 |
| clock pin slew at tt | 150 ps | 275.6 ps on 41 pins (listed) | signoff-1 |
| clock skew at ss | none set | 2.23 ns on clk, 0.23 ns on link_clk | signoff-1, `make clock-report` |
| global route overflow | 0 | 0 | route-1 |
| detailed routing | no markers | 0 from the router, 1 short in sign-off (listed) | signoff-1 |
| antennas | clean | 6 nets into SRAM inputs (listed) | signoff-1 |
| power grid, static IR drop | one piece, 3% per rail | 18 supply pins cut off, drop not run (listed) | signoff-1 |
| DRC | clean | clean except the missing fill (listed) | signoff-1 |
| LVS | clean | fill missing, 4 opens and 5 shorts at probe buffers (listed) | signoff-1 |
| power | reported | 146.2 mW | signoff-1 |
| scan shift, reset simulation | pass | pass, pass (and the broken chain fails) | signoff-1 |

## RTL freeze

The RTL is frozen as of commit e983318. Since then, an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline is fixed in flow/config.mk from the measured cell area:

| Figure | Value |
|---|---|
| die | 2,221.80 x 1,490.56 um (3,311,726 um2) |
| core | 2,201.56 x 1,468.80 um (3,233,651 um2) |
| macro area | 1,707,231 um2 (six SRAMs) |
| synthesized cell area, scan flops included | 670,411 um2 |
| utilization (cell area over core less macros) | 43.9% |
| aspect ratio (core) | 1.499 |

## Closed and open

Closed:
- The specification, interface, integration notes and review table (doc/), with a bit-exact reference model (model/) and its numerical checks of covariance positivity, fit bias and pass agreement.
- The full RTL at its full size, frozen, and a self-checking testbench of nine runs that matches every record against the model. Coverage is part of CI.
- Constraints for the func and shift modes, the flow with the designed floorplan, scan flops swapped in and six chains stitched, and the floorplan check.
- The first full pass (signoff-1): the clean build of `make signoff` through detailed routing, fill, extraction and the GDS, the sign-off command's full run in both modes at every corner, and the project's own checks on the final layout (scan shift through every chain with a broken-chain run that must fail, a four-state reset simulation in Icarus, the floorplan and scan-target check, the clock skew and insertion report at each corner, and the layout and congestion pictures in runs/).

Open:
- Setup (-9.03 ns) and hold (-1.73 ns) at sign-off, with the slew and capacitance misses. Most of setup, slew and capacitance trace to global-route detours in the full center column, as the congestion picture shows (runs/signoff-1_congestion.png), and the hold misses lie on scan data inputs in the formatter.
- Nine probe buffers from the flow's setup repair after placement, which break the grid, drop, routing and LVS checks. The flow now excludes them from the next build, and the timing ECO replaces them.
- The timing ECO on the routed database (`make eco`). It is written, and on signoff-1's database its repair reached +0.002 ns of setup and +0.050 ns of hold before rerouting, but its detailed routing of 4,668 changed nets was still at 6,303 markers after nine iterations at this commit (runs/signoff-1.rst). It is not yet part of `make signoff`, and its layout has not been judged.
- The flow's metal density fill, which the GDS lacks, six antenna nets into SRAM inputs, and the clock pin slew at tt.
- The cell count far above the planned 38,000 (see below), and the center column between the SRAM stacks at 58.5% instead of at most 50%.
- Seven mutants survive the testbench (runs/mutants.rst), within the bars.
- The hand-off views of a signed-off layout, and both later revisions.
- The items in signoff/pending.

## Size

The specification (section Size) corrects the planned size from the requirements' estimate of about 38,000 cells to 76,000 cells, the figure of the sign-off limits. The estimate did not hold because of the refit engine, whose 21 multipliers and two squarers take their operand widths from the number formats of the specification. The engine alone has 65,610 cells. The synthesized netlist of signoff-1 has 97,187 cells (670,411 um2 with scan flops), 1.28 times the planned size and within sign-off's bar of 1.5 times (114,000 cells). N_CONTEXTS is 11, the smallest count that keeps the workload at 72 cycles per track, and the outline follows from the measured cell area at 44% utilization.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in $FLOW_HOME, Verilator, Icarus Verilog, Python 3 with NumPy, and the sky130A kit in $PDK_ROOT (sky130_fd_sc_hd and sky130_sram_macros).

| Command | What it does |
|---|---|
| `make check-model` | numerical checks of the reference model |
| `make cases` | regenerates tests/cases from tests/gen_cases.py |
| `make bench` | `signoff run signoff/trf.toml --only lock,design,bench` |
| `make bench-local` | the same testbench runs in Verilator without signoff |
| `make synth`, `floorplan`, `place` | the flow up to placement, in build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make route`, `final` | the flow through detailed routing and GDS |
| `make signoff` | the flow to GDS, `signoff run signoff/trf.toml` and the project's own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make scan-shift`, `scan-shift-bad`, `reset-x` | scan shift and four-state reset simulations of the final netlist |
| `make clock-report` | clock insertion and skew at each corner, SRAM clock pins included |
| `make pictures`, `handoff` | layout and congestion pictures, and the hand-off views |
| `make eco` | the timing ECO on the routed database, in build/flow/results/sky130hd/trf/eco, judged by `signoff run signoff/trf.toml -D variant=eco` |
| `make route-detours` | nets whose global route runs over 200 um beyond their pins' span |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | what CI runs (.ci/run) |

build/ should be a link to a cache folder outside the checkout. Every result is rebuilt from committed files.
