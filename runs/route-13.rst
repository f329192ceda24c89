route-13: the first routed and signed-off layout of the revised floorplan
=========================================================================

route-13 ran detailed routing again from route-12's saved global route (route-10's tree, no repair at global route), at 12 threads, with a hook after detailed routing (flow/post_detail_route.tcl) that writes the routed database before any antenna repair and then repairs antennas with jumpers only. Detailed routing gave route-12's counts and ended with no markers after 16 iterations, in 1 h 29 min. The first jumper round changed nothing::

    Took 5339 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    [INFO ANT-0002] Found 766 net violations.
    [INFO GRT-0012] Found 766 antenna violations.
    ...
    [INFO ANT-0002] Found 766 net violations.

The run was stopped in the second round, and the hook now runs no round (TRF_DRT_ANTENNA_ROUNDS 0). The saved database went through fill cells, density fill, the final report and the GDS in a folder of its own (variant unrep, the flow's own steps at 2 threads, 5 minutes), and ``signoff run signoff/trf.toml -D variant=unrep`` judged it. This is the route stage of this commit, except that the stopped run left no 5_route.odb in the base folder. The timing ECO (``make eco``) has not run on it.

Timing
------

Extracted with the kit's max and min rules in sessions of their own and timed on the flow's SDC (post-route script, not committed), setup at ss sits between the placement estimate and the global-route estimate, as wirecap-1 expected::

    placement estimate:  setup WNS -0.400 TNS -26.87  hold WNS 0.125
    extracted:           setup WNS -1.428 TNS -547.69 hold WNS -0.202
    failing endpoints 1471

The sign-off command, on the project's own constraints::

    fail setup/func/ss_100C_1v60: -1.4307 ns (at least 0), hit_store/header_read[0]$_DFFE_PN0P_/Q to scheduler/track[6].state_gate/gate_cell/GATE; 290 of 17456 endpoints miss, by 154.7 ns in all
    fail hold/func/ss_100C_1v60: -0.20219 ns (at least 0), engine/writeback_slope[15]$_DFF_P_/Q to scheduler/track[6].slope[15]$_DFF_P_/D; 7 of 17442 endpoints miss
    fail hold/shift/ss_100C_1v60: -1.7385 ns (at least 0), record_fifo/read_gray[2]$_SDFFE_PP0P_/Q to record_fifo/read_pointer_sync/sync_stage1[2]$_DFF_P_/D; 14 of 17446 endpoints miss
    fail removal/shift/ss_100C_1v60: -0.46366 ns (at least 0), link_rst_n to record_fifo/read_settle[0]$_DFFE_PN0N_/RESET_B; 2 of 1974 endpoints miss
    fail slew/func/ss_100C_1v60: 845 pins over; worst record_fifo/entries[1].entry_bits[105]$_DFF_P_/D 5.053 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 271 pins over; worst wire39127/X 590.2 fF (at most 198.7)
    fail slew/func/tt_025C_1v80: 629.4 ps (at most 150), scheduler/track[6].slope[13]$_DFF_P_/CLK; 12 of 8546 pins over

The worst setup endpoints lie in the scheduler's track state and in the engine's write-back and E3 registers, 0.5 to 1.4 ns short, and 838 of the 1,471 failing endpoints of the flow's SDC are configuration register resets from rst_n (worst -0.809 ns). The slew and capacitance misses were expected, since the repair at global route is off and its work is left to the timing ECO. Track 6's gated clock branch carries both the worst setup endpoint and the clock pins over 150 ps, so its gate's net is the first thing to read in the next run. The shift mode's hold miss on the read pointer's synchronizer and the removal miss of link_rst_n are new against signoff-1 and not yet traced.

Grid and antennas
-----------------

The grid check found 359 VGND pins cut off, with none on VPWR, all in short rows of the east strip (x 2,150 to 2,211 um) beside the two channel mouths (y 533 to 577 and 995 to 1,039 um). Those rows hold fill, tie and wire buffer cells. The met4 VGND strap nearest to them lies over the east stack, where the macros cut it, and the VPWR strap at x 2,195 um reaches them, so these row pieces have a VPWR strap and no VGND strap. The fix is in the floorplan (a VGND strap in each strip, or no rows there) and needs a new build.

LVS found VGND in 27 pieces, the same row pieces, and nothing else: the fill is now in the GDS as the database holds it, and the probe buffers, their opens and shorts, and the met4 short of signoff-1 are gone, so the routing check and LVS ask for those pending rows to be removed. The feed points in the sign-off configuration were still those of the first floorplan, so the static drop of VPWR could not start (a point at y 1,485 um lay on no wire). Generated again from the revised floorplan (scripts/feed_points.tcl), they let a run of the drop check alone measure VPWR at 0.193% (3.48 mV, at rt_bank0) against 3%. VGND is not measured while its grid is in pieces.

The antenna check found the same 766 nets as the router, worst on clk at clkbuf_0_clk/A (ratio 673 against 400) and on met3 into the scheduler and hit store. With the diodes moving cells in a column at 59% and no jumper inserted, the repair belongs where the long wires start, in placement and layer assignment, and was not done here.

Figures
-------

====================================  ===============  ===============
Figure                                signoff-1        route-13
====================================  ===============  ===============
detailed routing iterations           29 (90 min)      16 (89 min)
setup WNS at ss (ns), sign-off        -9.032           -1.431
setup endpoints missing, sign-off     188              290
hold WNS (ns), func, ss / ff          -1.734 / -0.651  -0.202 / -0.156
hold WNS (ns), shift, ss              -1.734           -1.739
slew pins over at ss                  688              845
capacitance pins over at ss           12               271
clock pins over 150 ps at tt          41               12
antenna nets                          6                766
supply pins cut off                   18               359 (VGND)
cell area, sign-off (um2)             865,454          831,670
power (mW)                            146.2            136.7
DRC                                   fill missing     clean
====================================  ===============  ===============

Verdict
-------

::

    SIGNOFF FAIL trf (not signed off): 20 passed; failed: routing, drc, lvs, slack, record; open: grid, antenna, ir, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Routing, DRC and LVS failed only on pending rows whose misses are gone (the fill missing from the GDS, the probe buffers' shorts and the met4 short), and those rows are removed. Slack failed on the shift mode's removal miss, now listed. The record check failed because cell area, power and setup moved beyond their tolerances from signoff-1's recorded figures, and runs/signoff.csv was not renewed, since this was not a clean-checkout run. The clock report, scan shift, reset simulation and floorplan checks of ``make signoff`` were not run on this layout.
