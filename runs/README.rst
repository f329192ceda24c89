Runs
====

One row for each flow run that decided something. Timing is the flow's own report at the slow corner (ss, 1.60 V, 100 C, 5% OCV, 3% setup uncertainty) unless the row says sign-off. Figures that involve an SRAM timing arc rest on the macro's typical view with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 3e5f4d7
     - placement, no setup repair
     - -2.58
     - -1462.7
     - not run
     - not run
     - not run
     - 696,358
     - place-1.rst
   * - place-2
     - 008e846
     - placement with setup repair
     - -0.96
     - -4.2
     - not run
     - not run
     - not run
     - 690,697
     - place-2.rst
   * - place-3
     - 7161380
     - placement with setup repair
     - -0.21
     - -5.25
     - not run
     - not run
     - not run
     - 670,411
     - place-3.rst
   * - place-4
     - 180a38a with an engine change, dropped
     - placement with setup repair
     - -1.00
     - -6.42
     - not run
     - not run
     - not run
     - 683,964
     - place-4.rst
   * - cts-1
     - 7161380
     - clock tree, global route stopped with overflow
     - -0.57
     - -356.6
     - +0.150
     - 10,932 gcells
     - not run
     - 670,411
     - cts-1.rst
   * - place-5
     - 7161380 RTL, variant A
     - placement with setup repair, trial global route
     - -0.18
     - -1.01
     - not run
     - 120 (before the tree)
     - not run
     - 760,583 placed
     - place-5.rst
   * - route-1
     - c7c2ef8 to 341e76f, place-5 variant B
     - detailed route and antenna repair, continued in signoff-1
     - -1.19 (global route)
     - -192.6
     - +0.016
     - 0
     - 0 in the router
     - 760,818 placed
     - route-1.rst
   * - signoff-1
     - 7161380 RTL, flow to 1888122, place-5 B
     - GDS and the full sign-off run (SIGNOFF FAIL)
     - -9.03 (sign-off)
     - -90.3
     - -1.734 (ss), -0.651 (ff)
     - 0
     - 0 router markers, 0 from the DRC deck besides the missing fill
     - 865,454 with diodes
     - signoff-1.rst
   * - place-6
     - 21f5369, virtual repair in global placement
     - placement, stopped in detailed placement (DPL-0033)
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - 764,054 after the repair at 3_4
     - place-6.rst
   * - route-2
     - 21f5369 to 6d55ebf, revised floorplan, 52.66 um channels
     - global route stopped at iteration 43
     - -0.586 (tree)
     - -23.8 (tree)
     - +0.140 (tree)
     - 13,192 at iteration 40
     - not run
     - 832,610 after the tree
     - route-2.rst
   * - cts-2
     - route-2's placement, tree options
     - clock tree
     - -0.680
     - -33.8
     - not measured
     - not run
     - not run
     - not measured
     - cts-2.rst
   * - route-3
     - 7085a7f, 45.76 um channels without rows
     - global route stopped at iterations 44 and 46
     - -0.900 (tree)
     - -318.1 (tree)
     - +0.130 (tree)
     - 7,851 and 3,775 at iteration 40
     - not run
     - not measured
     - route-3.rst
   * - route-4
     - 7c19a0a to 612a6a7, placement as route-1
     - global route: 324 overflow at 0.45/0.35, converged at 0.35/0.30
     - -0.478 (tree)
     - -17.0 (tree)
     - +0.146 (tree)
     - 324 and 0
     - not run
     - 763,007 placed
     - route-4.rst
   * - route-5
     - d09859a with the hook of e22be07 before its iteration bound
     - global route converged, repair at global route stalled and stopped
     - -2.240 (global route)
     - -672.4 (global route)
     - -0.147 (global route)
     - 0
     - not run
     - not measured
     - route-5.rst
   * - cts-3
     - tree step flow/clock_balance.tcl, placement as route-5
     - tree with timing repair
     - -0.492 (tree)
     - -26.8 (tree)
     - +0.123 (tree)
     - not run
     - not run
     - not measured
     - cts-3.rst
   * - route-6
     - 626885c, tree of cts-3
     - global route converged; after the repair at global route, 289 overflow
     - -2.240 (global route), -1.707 after repair
     - -391.3 (global route)
     - -0.324 (global route), -0.226 after repair
     - 0, then 289
     - not run
     - not measured
     - route-6.rst
   * - cts-4
     - 8e2242b, link_clk buffers, placement as route-5
     - tree with timing repair; clock report passes with placement estimates
     - -0.492 (tree)
     - -26.8 (tree)
     - +0.123 (tree)
     - not run
     - not run
     - not measured
     - cts-3.rst
   * - wirecap-1
     - 626885c with a fitted placement wire figure, rejected
     - global route from route-5's legalized placement
     - -2.243 (clk group, global route)
     - -364.1 (clk group, global route)
     - -0.249 (global route)
     - 0
     - not run
     - 827,526 after the tree
     - wirecap-1.rst
   * - route-7
     - d36bfad, tree of cts-4
     - global route converged; after the slew, capacitance and hold repair, 221 overflow
     - -2.238 (global route)
     - -393.7 (global route)
     - -0.287 (global route)
     - 0, then 221
     - not run
     - not measured
     - route-7.rst
   * - route-8
     - 3aa934b (reverted), slew and capacitance repair in the tree stage
     - first global route did not converge
     - -0.529 (tree)
     - -11.7 (tree)
     - +0.123 (tree)
     - 90 after 100 iterations
     - not run
     - not measured
     - route-8.rst
   * - route-9
     - 5237ca9, tree as cts-4, three global routes without the hook's repair
     - global route; path analysis of every failing endpoint
     - -2.177 (global route, timing options), -2.238 without
     - -380.8 (global route)
     - -0.176 (global route)
     - 0
     - not run
     - not measured
     - route-9.rst
   * - syn-1
     - 5237ca9, five synthesis settings
     - synthesis, judged before placement
     - -0.557 at e4_radius (stage settings, 4 fF a net)
     - not measured
     - not run
     - not run
     - not run
     - 616,541 (stage settings)
     - syn-1.rst
   * - route-10
     - 00b4ecd, from placement; legalization reach of the next commit
     - global route converged; after the repair at global route, 156 overflow
     - -2.186 (global route)
     - -581.1 (global route)
     - -0.204 (global route)
     - 0, then 156
     - not run
     - not measured
     - route-10.rst
   * - route-11
     - route-10's tree; route hook of the next commit, run A with the repair at global route, run B without
     - global route; both stopped in the antenna repair's reroute after 2 h 20 min and 2 h 40 min
     - -2.186 (global route); A -4.929 after the reroute, -1.351 with placement estimates
     - -581.1 (global route); A -466.3 after the reroute
     - -0.204 (global route); A +0.031 after the reroute
     - 0; A 156 after the reroute
     - not run
     - not measured
     - route-11.rst
   * - route-12
     - c6f56c1
     - detailed routing, converged after 16 iterations; the flow's antenna repair (2,594 diodes on 766 nets, 1,308 cells moved) left a reroute at 2,721 markers after seven iterations, stopped
     - -2.186 (global route)
     - -581.1 (global route)
     - -0.204 (global route)
     - 0
     - 0 before the diodes
     - not measured
     - route-12.rst
   * - route-13
     - 15a43ea
     - detailed routing and the flow's final steps, no antenna repair (one jumper round changed no net); signed off as variant unrep, SIGNOFF FAIL
     - -1.431 (sign-off, extracted)
     - -154.7 (sign-off)
     - -0.202 at ss, -1.739 in shift mode
     - 0
     - 0 from the router
     - 831,670 (sign-off)
     - route-13.rst
   * - antenna-1
     - 44e168d
     - route-13's routed database: diodes in free sites and the reroute of their nets (trial harness); antenna nets 766 to 233
     - not run
     - not run
     - not run
     - not run
     - 0 from the router after 15 iterations
     - not run
     - antenna-1.rst
   * - eco-1
     - a65ce86
     - route-13's layout: the timing ECO's shift pass (90 hold buffers) and func pass with slew, capacitance and setup repair, stopped after the first routing pass at 68,520 markers
     - -0.361 (repaired, new nets unextracted)
     - -26.7
     - +0.052 in shift mode
     - not run
     - 68,520 after the first pass (stopped)
     - not run
     - eco-1.rst
   * - eco1-1
     - a65ce86
     - route-13's final layout: the near-wire update's edit (108 cells added, none moved, 244 nets) and its routing, stopped in the antenna round
     - -0.400 (placement estimate, before the edit)
     - not run
     - not run
     - not run
     - 0 from the router after 8 iterations
     - not run
     - eco1-1.rst
   * - route-14
     - 1b35eef (floorplan to detailed routing), a65ce86 (antenna diodes)
     - full build with the strip straps, detailed routing and antenna diodes (route stage resumed from its saved database); variant r14 signed off before the timing ECO, SIGNOFF FAIL
     - -2.002 (sign-off, extracted)
     - -187 (sign-off)
     - -0.243 at ss, -0.365 in shift mode
     - 0
     - clean (sign-off)
     - 834,560 (sign-off)
     - route-14.rst
   * - eco-2
     - c800cdc (timing ECO with the clock leaf move of 958e465); feed points and pending rows renewed after it
     - the route stage's timing ECO on route-14 (shift-mode hold, then func hold with 8 clock leaf buffers moved, 71 diodes, channel pieces removed) and the final steps, adopted as the base's final layout; sign-off SIGNOFF OPEN, 25 passed
     - -2.096 (sign-off, extracted)
     - -186.9 (sign-off)
     - +0.020 (sign-off, every mode and corner)
     - 0
     - clean (sign-off)
     - 834,868 (sign-off)
     - eco-2.rst
   * - eco1-2
     - ce07ea9
     - make eco1 on the base of eco-2 to its final layout: 108 cells, 0 moved, chains within 1.97%, 247 nets routed to 0 markers; 110 antenna diodes besides (not counted by sign-off); sign-off of trf_eco1 SIGNOFF FAIL, 25 passed (hold had no row; a stale cells-added row)
     - -11.191 (sign-off, extracted)
     - -321.5 (sign-off)
     - -0.044 at ss, -0.089 at ff (sign-off)
     - not run
     - 0 (router)
     - 836,964 (sign-off)
     - eco1-2.rst
   * - eco1-3
     - fd52cf1
     - make eco1 on the base of eco-2 with delay cells on the stitched scan inputs: 124 cells (16 of them delay cells), 0 moved, chains within 1.97%, 263 nets routed to 0 markers, 110 antenna diodes besides; sign-off of trf_eco1 SIGNOFF OPEN, 26 passed (hold passes; setup, slew, capacitance, clock slew and antennas listed)
     - -11.437 (sign-off, extracted)
     - -322.8 (sign-off)
     - +0.020 (sign-off, every mode and corner)
     - not run
     - clean (sign-off)
     - 837,124 (sign-off)
     - eco1-3.rst
   * - clean-1
     - 52e929f (clean clone), fast-forwarded to fd52cf1 and 8527af2
     - make signoff from a clean checkout at 8 threads: synthesis to detailed routing as in route-14 (65,089 markers to 0 in 17 iterations), then stopped in the route hook (can't read "block"); fixed in 8527af2 and started again from global routing
     - not reached
     - not reached
     - not reached
     - 0 (as route-14)
     - 0 markers (router)
     - not reached
     - clean-1.rst
   * - eco1-4
     - e07efc3 (trial, flow variant eco1n)
     - the near-wire update's stage on the base of eco-2 with the revision's cells sized (73 resized) and new flops kept to leaves of at most the tree's largest sink count: 125 cells (17 delay cells), 0 moved, chains within 1.97%, 269 nets routed to 0 markers, 87 antenna diodes besides; sign-off of a copy of trf_eco1 (no pending rows under its name, not recorded): 26 passed
     - -9.607 (sign-off, extracted)
     - -282.0 (sign-off)
     - +0.020 (sign-off, every mode and corner)
     - not run
     - clean (sign-off)
     - 837,438 (sign-off)
     - eco1-4.rst
   * - eco2-1
     - ed370d2 (stage scripts of fd52cf1 and 8527af2)
     - make eco2 on eco1-3's layout: 85 cells (16 delay cells), 0 moved, chains within 1.96%, 165 nets routed to 0 markers, 29 antenna diodes besides; the detailed route rerouted 49 clock nets of the frozen tree; sign-off of trf_eco2 SIGNOFF FAIL, 25 passed (hold, setup at tt and frozen failed)
     - -21.471 (sign-off, extracted)
     - -405.4 (sign-off)
     - -1.076 at ss, -0.450 at ff (sign-off)
     - not run
     - clean (sign-off)
     - 838,308 (sign-off)
     - eco2-1.rst
   * - clean-2
     - 8527af2 (clean clone), fast-forwarded to e07efc3, 2509c1c and edeaea8 while the base built, to 6978560, 5c29912, fb0b1c9 and 5e3aaef before and in the ECO stages, and to 431dc63 (records only) before its last part; release 1.0
     - make signoff from a clean checkout at 8 threads, resumed from global routing: detailed routing as in route-14 (65,089 markers to 0 in 17 iterations, 7,000 s), the route hook's diodes and reroute, the timing ECO (138 diodes, 0 markers after 33 passes) and the final stage; base sign-off SIGNOFF OPEN, 24 passed (antenna, slack, clocks, electrical open); make clock-report fails (clk skew 0.580 ns, link_clk pin slew 0.174 ns)
     - -2.069 (sign-off, extracted)
     - -186.4 (sign-off)
     - +0.052 (sign-off)
     - 0 (as route-14)
     - clean (sign-off)
     - 835,026 (sign-off)
     - clean-2.rst
   * - clean-2 ECO 1
     - 5e3aaef and 431dc63 (clean clone)
     - make eco1 on clean-2's base: 143 cells, 287 nets; held route 15 markers after 24 passes, antenna session (205 nets freed at them, 74 diodes) 1 marker left from its 10th iteration to its 24th; sign-off SIGNOFF FAIL, 23 passed (routing and DRC fail on that marker; antenna, slack, clocks, electrical open); make clock-report fails (clk skew 0.557 ns, pin slew 0.186 ns)
     - -8.954 (sign-off, extracted; the near-wire comparison)
     - -237.8 (sign-off)
     - +0.049 (sign-off)
     - not run
     - 1 marker, met2 spacing to VPWR (sign-off)
     - 837,676 (sign-off)
     - clean-2.rst
   * - clean-2 ECO 2
     - 431dc63 (clean clone)
     - make eco2 on clean-2's ECO 1: 113 cells, 193 nets; held route 6,551 to 28 markers in 25 iterations, antenna session (597 nets freed at them, 26 diodes) to 0 markers in 8 iterations; sign-off SIGNOFF FAIL, 23 passed (routing and DRC fail on ECO 1's marker, slack fails on hold in the shift mode and setup at ss; antenna, clocks, electrical open); the freed link_clk port net was drawn 3 mm shorter, which moves link_clk 2.3 ns earlier
     - -9.874 (sign-off, extracted; the quality flag)
     - -292.9 (sign-off)
     - -1.546 at ss in the shift mode (sign-off)
     - not run
     - 1 marker, ECO 1's (sign-off)
     - 839,087 (sign-off)
     - clean-2.rst
   * - wire-1
     - 35b6a81 (make wire-changes) on clean-2's layouts
     - wire length of every net before and after each ECO stage: ECO 1 changed 530 base nets (405 with the same pins, 14 of those by over 50 um and 20%), ECO 2 changed 695 (631 with the same pins, 8 by over 50 um and 20%; four base detours of about 3 mm drawn short, link_clk among them)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - clean-2.rst
   * - release-1.0
     - 431dc63 (clean clone of clean-2)
     - signoff run --release on clean-2's layouts: trf SIGNOFF FAIL, 25 passed; trf_eco1 SIGNOFF FAIL, 24 passed; trf_eco2 SIGNOFF FAIL, 24 passed
     - as clean-2
     - as clean-2
     - as clean-2
     - not run
     - as clean-2
     - as clean-2
     - release-1.0.rst
   * - clean-3
     - d7d4b10 (clean clone), fast-forwarded to 1ca4fc8 (documents and signoff/trf_eco2.toml only) while the base built
     - make final from a clean checkout at 8 threads, then make signoff with --record; the base repeats clean-2's: 65,089 markers to 0 in 17 iterations (3,179 s), the timing ECO's 138 diodes and 33 passes, link_clk 3,629.98 um; base sign-off SIGNOFF OPEN, 25 passed (antenna, slack, clocks, electrical open), recorded with clean-2's figures
     - -2.069 (sign-off, extracted)
     - -186.4 (sign-off)
     - +0.052 (sign-off)
     - 0 (as route-14)
     - clean (sign-off)
     - 835,030 (sign-off)
     - clean-3.rst
   * - clean-3 ECO 1
     - 1ca4fc8 (clean clone)
     - make eco1 on clean-3's base, whose edits came out in another order than clean-2's (Python's hash seed): 142 cells; held route 174 markers after 24 passes, antenna session 16; recorded sign-off SIGNOFF FAIL, 22 passed (routing: 16 markers, 10 shorts, in the ingest unit; drc: one m1.2 marker; lvs: 6 shorts; antenna, slack, clocks, electrical open); frozen passes (34 changes allowed); make clock-report fails (clk skew 0.566 ns, pin slew 0.190 ns)
     - -8.761 (sign-off, extracted; the near-wire comparison)
     - -238.3 (sign-off)
     - +0.052 (sign-off)
     - not run
     - 16 markers, 10 shorts (sign-off)
     - 837,741 (sign-off)
     - clean-3.rst
   * - clean-3 ECO 2
     - 1ca4fc8 (clean clone)
     - make eco2 on clean-3's ECO 1: 113 cells; held route 8 markers, antenna session 0; recorded sign-off SIGNOFF FAIL, 22 passed (routing, drc and lvs on ECO 1's markers and shorts; slack: setup at ss on the quality flag; antenna, clocks, electrical open); frozen passes with the narrowed exception, 19 changes allowed, none of the five base link flops changed; shift-mode hold passes, so its pending row is unused
     - -10.370 (sign-off, extracted; the quality flag)
     - -296.1 (sign-off)
     - +0.048 (sign-off)
     - not run
     - ECO 1's 16 markers (sign-off)
     - 839,150 (sign-off)
     - clean-3.rst
   * - clean-4 ECO 1
     - bceb528 (clean clone with clean-3's base), moved to 1412358 before the antenna session
     - make eco1 with the fixed edit order: 143 cells, 287 nets; held route 35 markers after 24 passes; antenna session stopped once on DRT-1231 (an unchanged reset pin beside a new diode), then ran again with that net's wire destroyed: 74 diodes, 14 markers; cleanup passes 3, 1, 1 (one met1 short left, t0_rdata0[6] with net38770); sign-off SIGNOFF FAIL, 22 passed, with clean-2's pending rows, SIGNOFF OPEN, 23 passed, with the rows renewed; frozen passes (34 changes allowed)
     - -8.934 (sign-off, extracted; the near-wire comparison)
     - -238.4 (sign-off)
     - +0.049 (sign-off)
     - not run
     - 1 met1 short, also an LVS short (sign-off)
     - 837,676 (sign-off)
     - clean-4.rst
   * - clean-4 ECO 2
     - 1412358 (clean clone)
     - make eco2 on clean-4's ECO 1: 113 cells, 193 nets; held route 5,709 to 6 markers in 24 passes, antenna session (24 diodes) to 0 in 12 iterations; sign-off SIGNOFF FAIL, 22 passed, with clean-2's pending rows, SIGNOFF OPEN, 23 passed, with the rows renewed; frozen passes with the narrowed exception (19 changes allowed); shift-mode hold fails again (-1.528 ns at ss): the link_clk port net drawn short, as in clean-2
     - -9.658 (sign-off, extracted; the quality flag)
     - -298.3 (sign-off)
     - -1.528 at ss in the shift mode (sign-off)
     - not run
     - ECO 1's short (sign-off)
     - 839,082 (sign-off)
     - clean-4.rst
   * - clockhold-1
     - 2509c1c (tests/eco_clock_hold.tcl)
     - the ECO stages' clock wire hold on the flow's gcd example: 14 buffers beside clock sinks, detailed route to 0 markers; 0 of 6 clock nets moved with the hold, 2 without (the control)
     - not run
     - not run
     - not run
     - not run
     - 0 markers (router)
     - not run
     - clockhold-1.rst
   * - wirehold-1
     - 740019f (tests/eco_wire_hold.sh)
     - the ECO stages' held wires (unchanged nets held as special nets through the route, antenna round in a second session) on the flow's gcd example: 14 buffers beside clock sinks and a diode, two detailed routes to 0 markers; 0 held and 0 clock nets moved with the hold, 13 nets and 2 clock nets without (the control, exit status 1)
     - not run
     - not run
     - not run
     - not run
     - 0 markers (router)
     - not run
     - wirehold-1.rst
   * - eco2g
     - edeaea8 (trial, flow variant eco2g)
     - the chi-square stage on eco1-3's layout with the FIXED clock wires, sizing, leaf limit and 28 branch buffers: 113 cells, 193 nets; detailed route from the whole design, 7,826 markers to 0 in 17 passes; then a segmentation fault in the antenna round's release of the held wires
     - not reached
     - not reached
     - not reached
     - not run
     - 0 markers (router, first route)
     - not reached
     - eco2-hold.rst
   * - eco2h
     - 740019f (trial, flow variant eco2h)
     - as eco2g, with every unchanged net held as a special net (111,273 nets); passes of about 2 minutes, but 54 markers left in iterations 14 and 15; stopped by hand
     - not reached
     - not reached
     - not reached
     - not run
     - 54 markers (router, stopped)
     - not reached
     - eco2-hold.rst
   * - eco2i
     - 6978560 (trial, flow variant eco2i)
     - as eco2h, with signal nets near new cells on met2 also left to the router (1,096 nets); 1 marker left from iteration 39 on, passes grown to over 10 minutes; stopped by hand in iteration 43
     - not reached
     - not reached
     - not reached
     - not run
     - 1 marker (router, stopped)
     - not reached
     - eco2-hold.rst
   * - eco2j
     - fb0b1c9, 860ac23, 5e3aaef (trial, flow variant eco2j)
     - as eco2i, with the held route capped at 24 passes (7 markers left) and the antenna session freeing the 247 nets at those markers: 25 diodes, second route to 0 markers in 10 passes, 222 antenna nets; stopped at the placement check's tie cell padding, then the antenna session again with the padding cleared, finish and GDS; sign-off of a copy of trf_eco2 (not recorded): SIGNOFF FAIL, 26 passed (antenna, slack, clocks, electrical, and the record item of the unrecorded copy failed); setup at tt passes, frozen, routing, DRC and LVS pass, clk skew 0.813 ns (make clock-report)
     - -11.428 (sign-off, extracted; ECO 1's comparison)
     - -377.4 (sign-off)
     - -0.003 at tt, pass at ss and ff (sign-off)
     - not run
     - clean (sign-off)
     - not read
     - eco2-hold.rst
