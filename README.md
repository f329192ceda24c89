# morava-trf

morava-trf is the drift-time calibration refitter of the straw-tracker sector chip. It takes track candidates from the pattern finder, refits each with a two-parameter Kalman filter over up to 32 hits and four passes, using a calibrated drift radius table, and sends a 128-bit record for every candidate to the DAQ link. It is one flat block in sky130hd at 80 MHz with six 512x32 SRAM macros, written in SystemVerilog and laid out with OpenROAD-flow-scripts and the project's own Tcl hooks.

![base layout of release 1.0](runs/clean-2_layout.png)

The picture is the base revision's final layout of release 1.0 (run clean-2, not signed off): the two SRAM stacks at the sides, the logic in the center column between them and in the south strip below them.

## Status

Nothing is signed off. This README's figures come from the runs that each line names: the base's from clean-2's layout at commit 431dc63, which clean-3 built again exactly, and the later revisions' from clean-4's layouts, built by the ECO stages of commit 1412358 on that base (runs/clean-4.rst).

**Release 1.0 is commit 431dc63**, built from a clean checkout by `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` (run clean-2, runs/clean-2.rst), then checked by `signoff run <configuration> --release` for trf, trf_eco1 and trf_eco2 (runs/release-1.0.rst). It went out with its misses listed:

| Configuration | Recorded verdict (clean-2, `--record`) | Release verdict (`--release`) |
|---|---|---|
| trf (base) | SIGNOFF OPEN, 24 passed; open: antenna, slack, clocks, electrical | SIGNOFF FAIL, 25 passed; failed: antenna, slack, clocks, electrical |
| trf_eco1 (near-wire update) | SIGNOFF FAIL, 23 passed; failed: routing and drc (one met2 spacing marker); open: antenna, slack, clocks, electrical | SIGNOFF FAIL, 24 passed; failed: routing, antenna, drc, slack, clocks, electrical |
| trf_eco2 (both revisions) | SIGNOFF FAIL, 23 passed; failed: routing, drc (ECO 1's marker) and slack (setup at ss, and hold in the shift mode on four link_clk to clk crossings); open: antenna, clocks, electrical | SIGNOFF FAIL, 24 passed; failed: routing, antenna, drc, slack, clocks, electrical |

Release 1.0's ECO layouts cannot be built again: its ECO stages ordered their edits by Python's string hash seed, which changes from run to run (run clean-3). The ECO stages now run that script with a fixed seed and end with cleanup passes at the markers left, and clean-4 built both revisions with them on the base that clean-3 had built again. These are the ECO layouts that `make` builds now:

| Configuration | Recorded verdict (clean-4, `--record`, with clean-2's pending rows) | Verdict with the pending rows renewed to clean-4 |
|---|---|---|
| trf (base, clean-3) | SIGNOFF OPEN, 24 passed; open: antenna, slack, clocks, electrical | the same (the base's rows are unchanged) |
| trf_eco1 | SIGNOFF FAIL, 22 passed; failed: routing and lvs (one met1 short), drc (only clean-2's unused pending row); open: antenna, slack, clocks, electrical | SIGNOFF OPEN, 23 passed; open: routing, antenna, lvs, slack, clocks, electrical |
| trf_eco2 | SIGNOFF FAIL, 22 passed; failed: routing and lvs (ECO 1's short), drc (only the unused pending row); open: antenna, slack, clocks, electrical | SIGNOFF OPEN, 23 passed; open: routing, antenna, lvs, slack, clocks, electrical |

Every miss of the three configurations has its row in signoff/pending with its figure and cause: the base's from clean-2, the revisions' from clean-4. The release bars let nothing stay open, so every pending row fails them.

- **Base** (clean-2; clean-3 repeats it). Setup at ss misses by 2.069 ns on 316 endpoints in the engine's multiply-add stages and write-back, the scheduler's track state and the hit store's headers. Slew and capacitance limits are broken on 859 and 252 pins at ss, mostly long nets into and out of the SRAMs. Ten link_clk pins have 166.8 ps of clock slew at tt (limit 150 ps), and 215 nets break the antenna rule. Hold (+0.052 ns worst), routing, DRC, LVS, the grid and the static drop (0.274% on VGND, 0.197% on VPWR) pass. The project's own checks: the floorplan check (center column listed), scan shift, the broken-chain check, the reset run and the pictures pass; `make clock-report` fails on clk skew (0.580 ns at ss against 0.5 ns) and link_clk pin slew (0.174 ns).
- **ECO 1** (clean-4). `make eco1` added 143 cells (108 of the changed logic with 34 flops, 17 branch buffers, 18 scan hold delay cells) and moved none; the chains end within 1.97% of the shortest. The frozen check passes. Hold passes (+0.049 ns). Setup at ss is -8.934 ns at the near-wire comparison, the specification's known miss. The held route left 35 markers, the antenna session 14 and the three cleanup passes 3, 1 and 1: one met1 short between t0_rdata0[6] and net38770 in the ingest unit fails routing and LVS (listed); DRC passes. Slew, capacitance, clock pin slew (185.2 ps on the revision's leaves) and 228 antenna nets are open. The project's own checks: the floorplan check (center column 64.4%, listed), scan shift, the four-state reset run and the pictures pass; `make clock-report` fails on clk skew (0.569 ns at ss) and clock pin slew (clk 0.187 ns on 30 pins, link_clk 0.174 ns on 10).
- **ECO 2** (clean-4). `make eco2` on ECO 1's layout added 113 cells (69 of the changed logic with 19 flops, 28 branch buffers, 16 scan hold delay cells) and moved none; the chains end within 1.96% of the shortest. Its held route left 6 markers and its antenna session none, but ECO 1's short stays. The frozen check passes with its exceptions narrowed to the revision's new flops (19 clock-tree changes allowed, none of the base's link flops changed). Setup at tt passes; setup at ss is -9.658 ns on the new quality flag, whose logic starts from a base signal that arrives late in the cycle. Hold fails in the shift mode by 1.528 ns at ss on four link_clk to clk crossings into synchronizers: the stage's route left the link_clk port net to the router, which drew it close to its 597 um span where the base has a 3,630 um detour, so link_clk's tree arrives about 2.3 ns earlier, as in clean-2's ECO 2 (clean-3's kept the detour). The functional mode passes hold. Slew (worst the enable of the new chi2_limit flops, 9.41 ns), capacitance, clock pin slew and 228 antenna nets are open. The project's own checks: the floorplan check (center column 64.5%, listed), scan shift, the four-state reset run and the pictures pass; `make clock-report` fails on clk skew (0.593 ns at ss) and clock pin slew (clk 0.187 ns on 30 pins, link_clk 0.180 ns on 10), and gives link_clk's registers a mean arrival of 1.890 ns at ss against the base's 4.108 ns.
- **Earlier runs.** clean-2's ECO layouts (release 1.0) and clean-3's are recorded in runs/clean-2.rst and runs/clean-3.rst; the base of eco-2 (route-14 with the timing ECO, runs/eco-2.rst), ECO 1's eco1-3 and ECO 2's eco2-1 came before; the ECO stages' held routes were developed on trials eco2g to eco2j (runs/eco2-hold.rst) and tests/eco_wire_hold.sh (run wirehold-1). runs/README.rst lists every run.

Figures below come from clean-2's sign-off runs and own checks at commit 431dc63 for the base, and from clean-4's (ECO stages of commit 1412358) for the revisions, unless the source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | at least 1.1 tracks per us | 1.111 (72.0 cycles per track) | clean-2 base sign-off, bench `test=workload` |
| testbench, gate-level runs | every run passes | 13 of 13, gatesim 18 of 18 | clean-2 base sign-off |
| mutants | 26 of 30 and 14 of 20 | pass (27 of 30, 19 of 20) | clean-2 base sign-off |
| coverage | 90% of lines and branches | 98.7% of lines, 98.0% of branches | clean-2 base sign-off |
| equivalence, crossings, constraints, exceptions | pass | pass | clean-2 base sign-off |
| cells | 76,000 planned, at most 1.5 times | 97,191 | clean-2 base sign-off, synthesis |
| utilization at the start | 44% | 43.9% | scripts/check_floorplan.tcl |
| center column | at most 50% | 59.1% after placement repair (route-4), 64.2% of placed cells in the final layout (listed) | scripts/check_floorplan.tcl, clean-2 base |
| aspect ratio | 1.5:1 | 1.499 | scripts/check_floorplan.tcl |
| setup at ss, 1.60 V, 100 C, OCV | 0 | -2.069 ns, 316 endpoints, 186.4 ns in all (listed) | clean-2 base sign-off |
| hold, removal | 0 | +0.052 ns worst, every mode and corner | clean-2 base sign-off |
| slew and capacitance | Liberty and SDC limits | 859 and 252 pins over at ss (listed) | clean-2 base sign-off |
| clock pin slew at tt | 150 ps | 166.8 ps on 10 link_clk pins (listed) | clean-2 base sign-off |
| clock skew at ss, registers and SRAM pins | 0.5 ns | 0.580 ns on clk, 0.516 ns over registers alone (listed) | clean-2 base, `make clock-report` |
| SRAM clock pin to its driver | 100 um | every pin within it | clean-2 base, `make clock-report` |
| port skew | 0.5 ns (func) | 0.125 ns on clk, 0.059 ns on link_clk at ss | clean-2 base sign-off |
| global route overflow | 0 with reserves of 0.45 on met1 and 0.35 on met2 | 0 at 0.35 and 0.30; 324 at the plan's reserves (route-4) | route-14, route-4 |
| setup at ss with global-route parasitics, before detailed routing | within about 0.1 ns of 0 | -2.177 ns, missed by four attempts (listed) | route-9 |
| detailed routing | no markers | 0; routing check passed | clean-2 base sign-off |
| antennas | clean | 215 nets (listed) | clean-2 base sign-off |
| power grid | one piece per net | pass | clean-2 base sign-off |
| static IR drop | 3% per rail | VPWR 0.197% (3.55 mV), VGND 0.274% (4.93 mV) | clean-2 base sign-off |
| DRC | clean | clean, fill in the GDS (density not checked by the deck) | clean-2 base sign-off |
| LVS | clean | clean | clean-2 base sign-off |
| power | reported | 136.6 mW at tt | clean-2 base sign-off |
| scan shift, reset simulation | pass | pass, pass (and the broken chain fails) | clean-2 base, `make scan-shift`, `scan-shift-bad`, `reset-x` |
| ECO 1: cells added, moved; chains | 150, 300; within 2% | 143 (18 scan hold delay cells and 17 branch buffers among them; 74 antenna diodes besides, not counted), 0; 1,424 to 1,452 (1.97% of the shortest) | clean-4 ECO 1 stage log |
| ECO 1: hold; setup at ss | 0; 0 | +0.049 ns; -8.934 ns at the near-wire comparison (listed) | clean-4 ECO 1 sign-off |
| ECO 1: routing, DRC, LVS | no markers, clean | 1 met1 short (listed in routing and LVS); DRC clean | clean-4 ECO 1 sign-off |
| ECO 2: cells added, moved; chains | 150, 300; within 2% | 113 (16 scan hold delay cells and 28 branch buffers among them; 24 antenna diodes besides, not counted), 0; 1,425 to 1,453 (1.96% of the shortest) | clean-4 ECO 2 stage log |
| ECO 2: hold; setup at tt and ss | 0 | hold -1.528 ns at ss in the shift mode (listed), functional mode passes; setup passes at tt, -9.658 ns at ss on the quality flag (listed) | clean-4 ECO 2 sign-off |
| ECO 2: routing, DRC, LVS | no markers, clean | ECO 1's short (listed in routing and LVS); DRC clean | clean-4 ECO 2 sign-off |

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
- The specification, interface, integration notes and review table (doc/), with a bit-exact reference model (model/) and its numerical checks of covariance positivity, fit bias and pass agreement. The review table holds the rows of the floorplan revision for closure (R22 to R35).
- The full RTL at its full size, frozen, and a self-checking testbench of nine runs that matches every record against the model. Coverage is part of CI. Three of the seven surviving mutants are now caught, three are argued equivalent at the ports and one cannot show at the specified clocks (runs/mutants.rst).
- Constraints for the func and shift modes, the flow with the designed floorplan, scan flops swapped in and six chains stitched, and the floorplan check.
- The first full pass (signoff-1) and its project checks.
- The floorplan revision for closure as far as global routing (runs route-2, route-3 and route-4): the t0 banks re-faced so that every macro's used side pins face the column, port 1's clock tied on the banks that do not read through it, 45.76 um channels with no rows in them, SRAM clock pins as sinks of the tree with a buffer beside each outward clk0 pin, clock gates beside their registers, no probe buffers from the setup repair after placement, and the density fill written to the GDS. route-4 converged at global route at route-1's reserves.
- The clock report holds the tree to the targets of the specification (skew, clock pin slew, SRAM pin to driver) and fails `make signoff` on a miss, and `make stage-area` reports the area that each stage adds.
- The balanced clock tree (flow/clock_balance.tcl, run cts-3): the tree builder's latency buffers removed, SRAM clock pins buffered within 49 um, early branches padded with delay cells, 0.369 ns of clk skew at ss with placement estimates. Far link_clk loads get buffers of their own.
- The repair at global route runs in the hook and the design is routed again from the start, in place of the flow's incremental route that did not end (route-5). The hook repairs slew, capacitance and hold, not setup (route-6).
- `make parasitics-compare` compares placement and global-route estimates with extraction by net span.
- The global router takes the worst 10% of nets first and on layers of lower resistance (route-9), and `make route-detours` counts a net of four or more pins against the shortest tree of its pins.
- Shared tie cells that the buffer removal of global placement re-formed (ten nets, one of them running across the die to a din0 pin of each hit bank) are split after global placement, and the tree's inserted nets no longer share names with their buffers, which Icarus rejected in the scan shift and reset simulations of a netlist after the tree.
- The ECO edit stitches the new flops after legalization and keeps the chains within 2%, and traces clock roots through the balanced tree's delay cells.
- The near-wire revision's edit in 108 cells and the chi-square flag's in 69 (limit 150 each), on route-5's tree database.
- Both later revisions as patches on copies of the RTL, model and testbench (eco/), with their bench runs and mutants passing and their sign-off configurations (signoff/trf_eco1.toml, signoff/trf_eco2.toml).
- `make handoff` and the hand-off checks (first tried on signoff-1's database).
- A full-height strap of the net that the regular pitch leaves out in each outer strip (flow/pdn.tcl), which connects route-13's 359 cut-off VGND pins (route-14).
- Antenna repair with diodes in free sites after detailed routing, sized from the technology's ratio tables and moving no cell (flow/antenna_diodes.tcl): 766 to 233 nets on route-13's layout (antenna-1) and 767 to 220 on route-14, each rerouted to no markers.
- The timing ECO runs in the route stage, hold in the shift mode on its own constraints first, then the func mode, with the port budgets counted from the mean clock arrival in both (eco-1).
- The timing ECO on route-14 (eco-2): hold and removal pass in both modes at every corner, the clock leaf buffers that legalization had left 102 to 266 um from their registers stand beside them, and track 6's 864.7 ps of clock slew and the hold misses that it caused are gone.
- The grid is one piece per net and LVS is clean: the floating strap pieces over the channels are removed (flow/pdn_channels.tcl), and the feed points leave them out (scripts/feed_points.tcl). The static drop is measured: 0.20% on VPWR and 0.27% on VGND, against 3% (eco-2).
- `make signoff` builds the base and both revisions and runs the sign-off command on trf, trf_eco1 and trf_eco2, then the project's checks on each final layout (CHECK_VARIANT). It ran from a clean checkout in clean-2, which finished at commit 431dc63.
- `make handoff-base` on the base of eco-2, and then on the base of clean-2: every view written and checked, and the integration notes carry clean-2's pins, clock figures, clock-to-output delays, power and drop.
- The ECO stages' chain spread is measured against the shortest chain, and their antenna round repairs only the revision's own nets.
- The ECO stages put a delay cell in front of each stitched scan input with less than 0.25 ns of hold slack by the estimate. With it, ECO 1 passes hold in every mode and corner (eco1-3, commit fd52cf1).
- The route stage's hook runs the diode repair at the global level. The first clean-checkout make had stopped there (clean-1, commit 8527af2).
- The ECO stages size the revision's own cells to the drive their nets need and keep each clock leaf within the tree's largest sink count (commit e07efc3, trial eco1-4). They put a buffer beside each base driver whose net reaches new cells more than 100 um away (commit edeaea8), and hold every unchanged net as a special net through their detailed routes, with the antenna round in a session of its own (commits 740019f to fb0b1c9; tests/eco_wire_hold.sh passes on the flow's gcd example and fails on its control, run wirehold-1).
- ECO 2's stage ran to its final layout and was signed off (eco2-1, SIGNOFF FAIL, every miss listed), with its own checks and `make handoff-eco2`.
- The closing run, clean-2: `make signoff SIGNOFF_ARGS=--record` from a clean checkout built the base from synthesis and both revisions from it, and recorded the three verdicts in runs/signoff.csv (runs/clean-2.rst). The base is SIGNOFF OPEN with its misses listed; the run does not meet the closure goal (see Open).
- Release 1.0, commit 431dc63: the release runs of all three configurations (runs/release-1.0.rst), and `make handoff-base` and `make handoff-eco2` on clean-2's layouts, every hand-off check passing. The release goes out with its misses listed.
- The frozen checks of both revisions: each exception of trf_eco1 and trf_eco2 matches only flops that its revision adds, and trf_eco2's link port entry names the one new flop, link_port.link_data[7]$_DFFE_PP_. Their results are under Status.
- The ECO stages' edits no longer depend on the run: scripts/eco_patch.py runs with a fixed string hash seed (outer seeds 1 and 2 gave identical edits, and clean-4's stage wrote the same file). No second build of the ECO layouts has run to show that the whole stage repeats, as the base does at a fixed thread count. The stages end with up to three cleanup passes at the markers that the antenna session leaves, and run an antenna or cleanup session again where the router finds a pin without an access point (scripts/eco_session.sh). clean-4 built both revisions with them: ECO 1 ended at one marker, against clean-3's 16, and ECO 2's routes at none (runs/clean-4.rst).

Open:
- The closure goal, SIGNOFF PASS at level trf with the project's own checks passing, is not met. clean-2's base is SIGNOFF OPEN, and `make clock-report` fails. Its misses, each in signoff/pending:
  - Setup at ss: -2.069 ns on 316 endpoints in the engine's multiply-add stages and write-back, the scheduler's track state and the hit store's headers. No build met the bar for detailed routing (setup with global-route parasitics within about 0.1 ns; four attempts, best -2.177 ns in route-9), because every multiply-add stage of the engine is deeper than the period allows with routed wires (route-9, syn-1, wirecap-1).
  - Slew and capacitance: 859 and 252 pins over at ss, mostly long nets into and out of the SRAMs and across the column. The repair at global route left overflow every time (route-6, route-7, route-10, route-11), and the timing ECO's repair of slew, capacitance and setup changed 2,710 cells and did not converge in detailed routing (eco-1), so the ECO repairs hold only. Their repair belongs before detailed routing in a form that the global route can absorb.
  - Antennas: 215 nets, among them SRAM inputs on channel routes with ratios up to 40,131 (route-14), which need the wire broken by a layer change near the pin; `repair_antennas -jumper_only` inserted none (route-13). The SRAM input gate area (0.06 um2 in the flow's copy of the macro LEF, where the kit gives none) is this project's assumption and sets those ratios.
  - Clock pin slew: ten link_clk pins at up to 166.8 ps at tt (limit 150 ps). The leaf clkbuf_4_1__f_link_clk drives the record FIFO's registers and, 636 um away, the buffer that flow/clock_balance.tcl placed for the far link_clk loads; that buffer needs a branch of its own. The flow's tree scripts have not changed since this cause was found (eco-2), so this miss has not had three attempts.
  - Clock skew at ss over registers and SRAM pins: 0.580 ns against 0.5 ns (`make clock-report`; eco-2: 0.774 ns).
- The link_clk port net runs 3,630 um from its pin on the south edge to clkbuf_0_link_clk, 597 um away, in clean-2's base (690.6 fF at ss). That detour makes link_clk's insertion about 2.3 ns longer at ss than a direct route would, and ECO 2's route undid it (below). Its global route guides, kept in the database, run up met4 from the pin to y 938 um, east on met3 to the die's east edge at x 2,221 um, down met4 to y 103 um and back west to the buffer at x 1,656 um. It was found from ECO 2's hold paths in clean-2, and the base's route has not been changed.
- ECO 1 (clean-4): one met1 short between t0_rdata0[6] and net38770 in the ingest unit fails routing and LVS; the three cleanup passes did not move it in its last two. Every ECO 1 built so far (clean-2, clean-3, clean-4) left its markers in that one place, among the t0_rdata0 nets near x 714 to 745 um and y 523 to 543 um, where the base's route has none, and the cause is not found. A pass that destroys the marker nets' wires is not tried. Setup at ss is -8.934 ns at the near-wire comparison. Slew and capacitance on the revision's nets (its cells stand up to about 220 um from their registers, because no room is reserved beside them, review R32; 69 base nets that reach new cells far away have no branch buffer within the budget of 17), clock pin slew of 185.2 ps on the leaves that its flops join, and 228 antenna nets stay open.
- ECO 2 (clean-4): hold in the shift mode (-1.528 ns at ss on four link_clk to clk crossings into synchronizers), because the stage freed the link_clk port net, whose route comes within 0.5 um of a new cell on li1 or met1 (the stage's rule for clock nets), and the router drew it about 3 mm shorter. Setup at ss is -9.658 ns on the new quality flag, whose logic starts from a base signal that is ready 12.3 ns after its launch clock. The chi2_limit flops' enable has 9.41 ns of slew at ss, because the stage's placement estimate does not show it, so the sizing step leaves its driver as it is. ECO 1's short stays, and 228 nets break the antenna rule.
- The ECO stage's fixes that these runs call for and that are not written yet. `make wire-changes` showed on clean-2's layouts that nets which the stage frees can be drawn again on a new path: 631 of ECO 2's changed nets kept their pins, and four base nets lost detours of about 3 mm, link_clk among them. The fixes: keep the route of a clock net that the stage frees (or at least its global route); the antenna round on every net that the router drew again, not only the revision's; and sizing by extracted slew after the route. The step that frees the nets around the markers left and routes them again is written (the cleanup passes).
- The port paths from rst_n and scan_en, whose input delay is referenced to a tree pin, lost 0.35 to 0.55 ns with the balanced tree, and a reset net of the configuration registers took a 3,988 um global route for a 386 um span in one run (wirecap-1).
- flow/pdn_channels.tcl runs at the end of the timing ECO and belongs in the floorplan's grid step; it moves there with the next full build, which rebuilds every stage.
- Global routing with the reserves restored to 0.45 on met1 and 0.35 on met2: three placements missed it (route-2 to route-4), so the flow keeps route-1's 0.35 and 0.30.
- The ECO room: no room is reserved until it can be placed at the registers that the near-wire revision changes (review R32), and the south strip's route budget (R31).
- Every sign-off miss stands in signoff/pending with its cause, the base's with clean-2's figures and the revisions' with clean-4's.
- The views of trf_eco2 (`make handoff-eco2`, doc/integration.rst) were written from clean-2's ECO 2 layout, which no longer exists; they have not been written again from clean-4's.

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
| `make routed`, `route`, `final` | the flow through detailed routing and antenna diodes (5_3_routed.odb), then the timing ECO in the shift and func modes on the extracted database (5_route.odb), then GDS |
| `make signoff` | the flow to GDS for the base, `make eco1` and `make eco2`, `signoff run` on signoff/trf.toml, trf_eco1.toml and trf_eco2.toml (build/signoff/<variant>), and the project's own checks on each final layout (`SIGNOFF_ARGS=--record` renews runs/signoff.csv, `--release` applies the release bars) |
| `make scan-shift`, `scan-shift-bad`, `reset-x` | scan shift and four-state reset simulations of the final netlist (CHECK_VARIANT=eco1 or eco2 for a revision) |
| `make clock-report` | clock insertion and skew at each corner, SRAM clock pins included |
| `make pictures` | layout and congestion pictures of the final database |
| `make handoff` | GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supplies, SPEF per corner and the SDC of each mode, in build/handoff/base and build/handoff/eco2 (below) |
| `make stage-area` | standard-cell area after each saved stage, with diodes, tree, hold and repair cells |
| `make eco1`, `eco2` | the physical ECO stages on the base's and ECO 1's final databases, each in sessions of their own: edit, place and held route (5_5_<eco>_routed.odb), the antenna round (5_5_<eco>_antenna.odb), up to three cleanup passes at the markers left (ECO_CLEANUP_PASSES; 5_route.odb), then GDS; an antenna or cleanup session that the router stops on a pin without an access point runs again with that net's wire destroyed (scripts/eco_session.sh) |
| `tests/eco_wire_hold.sh <routed .odb> held\|control <folder>` | the ECO stages' held routes on a small routed design (the flow's gcd example), in both sessions; the control mode, without the hold, is its bad input and fails |
| `make eco1-src`, `eco2-src` | copies of the RTL, model and testbench with the revisions' patches, in build/eco |
| `make eco1-bench`, `eco2-bench`, `eco1-mutants`, `eco2-mutants` | the sign-off command's bench and mutants on those copies |
| `make wire-changes` | wire length changes between a revision's final layout and the one its ECO stage started from (CHECK_VARIANT=eco1 or eco2; a report) |
| `make route-detours` | nets whose global route runs over 200 um beyond their pins' span |
| `make parasitics-compare` | mean wire capacitance by net span with placement and global-route estimates and with extraction, on the routed database (COMPARE_STAGE) |
| `make feed-points` | regenerates signoff/trf.feeds.toml, the static-drop feed points, from the floorplan without the channel pieces that the final grid drops |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | what CI runs (.ci/run) |

build/ should be a link to a cache folder outside the checkout. Every result is rebuilt from committed files.

## Hand-off files

`make handoff` writes these for the base (build/handoff/base) and, once its final database exists, the revision with both ECOs (build/handoff/eco2). The SRAM has a typical view only, so every timing figure through it is an estimate.

| File | Content |
|---|---|
| trf.gds | the layout, with the SRAM cells and the density fill |
| trf.lef | abstract: pins on met2 and met3, supply pins on met4 and the met5 straps over the SRAMs, obstructions on met1 to met4 |
| trf_slow.lib, trf_typical.lib, trf_fast.lib | timing models at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, each written in a session that loads only its own corner |
| trf.v, trf_pwr.v | netlist without and with supply pins |
| trf_slow.spef, trf_typical.spef, trf_fast.spef | parasitics extracted with the kit's rules for each corner |
| trf_func.sdc, trf_shift.sdc | the constraints of each mode |

