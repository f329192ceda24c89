eco-2: the route stage's timing ECO on route-14, with the clock leaf move, as the base's final layout
=====================================================================================================

eco-2 ran the timing ECO of the route stage (flow/eco_timing.tcl) on route-14's routed database: the shift-mode hold pass (5_4_shift.odb, from the previous session), then the func pass with the clock leaf move of commit 958e465 and the filler fix of c800cdc, at 8 threads, in a trial folder (variant leaf), followed by the flow's final steps. Its results were then copied into the base folder as the route and final stages, since the committed scripts and settings make the same database there. The base's own func pass without the leaf move (commit f0e95e8's script) had stopped after its detailed routing with a Tcl error that a rerun of the same steps did not show (``Error: eco_timing.tcl, 216 extra characters after close-quote``, at the source line of flow/antenna_diodes.tcl); the repair's source line now prints its Tcl trace on a failure.

The tool's lines::

    [INFO FLW-0936] 13 cells from the shift-mode hold pass
    [INFO FLW-0980] clock leaf buffer clkbuf_4_9__f_scheduler\/track\[6\].state_clock moved from 266.1 um off the centroid of its 5 loads
    ... (8 leaf buffers, 102.3 to 266.1 um)
    [INFO FLW-0981] 8 clock leaf buffers moved toward their loads (reach 100 um)
    max displacement           51.3 u
    [INFO FLW-0930] 21 cells new, resized or moved, 16 nets to route again
    [INFO DRT-0199]   Number of violations = 611.   ... 0 after 10 iterations
    [INFO FLW-0947] antenna diodes: 225 pins in 222 nets violate; 71 diodes on 29 pins of 26 nets; 193 pins need more than 8; 3 pins short of room
    [INFO DRT-0199]   Number of violations = 2067.  ... 0 after 8 iterations
    [INFO FLW-0939] 26 floating supply pieces removed from the channels

The first try of the func pass put the 71 diodes in after its legalization, and filler_placement, which used the placer's grid from before them, put fillers over every diode (DPL-0033 at the placement check). The placer now reads the diodes in again with every other cell locked before the fillers go in.

Sign-off of the base (``signoff run signoff/trf.toml -j 6 --record``, build/signoff/base), against route-14 before the ECO (variant r14):

=========================================  =====================================  ==============================================
Check                                      route-14 before the ECO                eco-2
=========================================  =====================================  ==============================================
setup at ss, func                          -2.002 ns, 313 endpoints, -187 ns      -2.096 ns, 311 endpoints, -186.9 ns
hold, func (ss / tt / ff)                  -0.243 / -0.248 / -0.163 ns            pass in every mode and corner (+0.020 ns worst)
hold and removal, shift mode at ss         -0.365 and -0.695 ns                   pass
clock pin slew at tt                       864.7 ps, 15 pins (track 6)            170.7 ps, 10 pins (link_clk, record_fifo)
slew / capacitance pins over at ss         864 / 251                              878 / 252
antenna nets                               220                                    199
grid                                       VGND in 27 pieces                      one piece per net
LVS                                        VGND in 27 pieces                      pass
static drop                                VGND not measured                      VPWR 0.20%, VGND 0.27%
DRC, routing                               pass                                   pass
power at tt                                136.5 mW                               136.5 mW
=========================================  =====================================  ==============================================

The hold misses into track 6 came from the capture clock's leaf net (349 fF, 1.24 ns of slew at ss), and they are gone with the leaf buffer beside its registers. The worst clock pin slew is now on the link_clk leaf clkbuf_4_1__f_link_clk, whose net carries the record FIFO's registers and, 636 um away, the buffer that flow/clock_balance.tcl placed for the far link_clk loads; this is not repaired. Setup is 0.094 ns worse at the worst endpoint (now engine/e8_chi2_shift[0] to writeback_chi2[19]) with two endpoints fewer missing; which change moved it (the leaf moves, the diodes or the reroute) was not traced.

The first sign-off run read a feed point of VGND on a strap piece over a channel that the ECO removes (``power.sources: ['met4', 50.83, 1035.0] lies on no wire of VGND``). scripts/feed_points.tcl now leaves those pieces out (26 VGND points fewer, 128 left), and ``signoff run signoff/trf.toml --only grid,ir`` measured 3.54 mV (0.20%) on VPWR and 4.93 mV (0.27%) on VGND. That run also found the pending rows of grid, IR, hold, removal and LVS with nothing under them, and they were removed; the full sign-off run was then made again with the renewed rows (see runs/README.rst).

The project's checks on the final layout: check-floorplan-final passed but for the listed center column (64.2% of placed cells), scan-shift and scan-shift-bad passed, reset-x passed, the pictures were written (eco-2_layout.png, eco-2_congestion.png), ``make handoff-base`` wrote and checked every view, and ``make clock-report`` failed on clk skew (0.774 ns at ss over registers and SRAM clock pins, 0.705 ns over registers alone, limit 0.5 ns) and link_clk pin slew (0.181 ns at tt, 10 pins); every SRAM clock pin is within 100 um of its driver.
