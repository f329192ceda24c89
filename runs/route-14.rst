route-14: the strip straps, a full build, and the antenna diodes on the route
==============================================================================

route-14 built the floorplan again with a full-height VGND strap in each outer strip (commit 1b35eef, flow/pdn.tcl) and took it through placement, the tree, global routing and detailed routing at 12 threads (detailed routing at 10), with the route stage's antenna diodes (flow/antenna_diodes.tcl). Placement repair gave route-10's counts exactly (2,156 resized, 203 buffers, WNS -0.015 ns), and global routing ended with no overflow::

    Total          1075003        506103           47.08%             0 /  0 /  0
    [INFO FLW-0941] global route: setup WNS -2.262 ns, TNS -705.24 ns, hold WNS -0.300 ns

Detailed routing started from 65,089 markers and ended with none after 17 iterations, in 2 h 17 min at 10 threads. The hook after it then stopped at its first line, because the flow erases PRE_GLOBAL_ROUTE_TCL in the route stage; the routed database had been saved first (5_2_route_unrepaired.odb). The hook now sources flow/pre_route.tcl by name, and the run went on from the saved database with the rest of the hook and of the flow's detail_route.tcl (a resume script, not committed, at 12 threads)::

    [INFO ANT-0002] Found 767 net violations.
    [INFO FLW-0947] antenna diodes: 912 pins in 767 nets violate; 1155 diodes on 727 pins of 582 nets; 182 pins need more than 8; 3 pins short of room
    [INFO DRT-0199]   Number of violations = 7033.
    ...
    [INFO DRT-0199]   Number of violations = 0.     (20 iterations)
    [INFO ANT-0002] Found 220 net violations.

That database, before the timing ECO, went through fill cells, density fill, the final report and the GDS in a folder of its own (variant r14), and ``signoff run signoff/trf.toml -D variant=r14 -j 5`` judged it::

    SIGNOFF FAIL trf (not signed off): 22 passed; failed: record; open: grid, antenna, ir, lvs, slack, clocks, electrical

Routing and DRC passed. The 359 VGND pins of route-13 are connected now; the grid check found 26 VGND shapes cut off instead, the core strap pieces that pdngen leaves over the upper channels between two macros, which touch no rail and no via, and LVS counted them as 26 extra VGND pieces::

    fail connected/VGND: 26 pins and shapes are cut off: met4 (50.030um, 996.080um) - (51.630um, 1038.480um), ...
    fail opens: 1 opens: VGND is in 27 pieces, the smallest with the port VGND (2167.75, 1017.28)

flow/pdn_channels.tcl removes those pieces and their pin shapes (check_power_grid on the floorplan database: 26 unconnected shapes before, none after). It runs at the end of the timing ECO, so that this layout needs no new build, and belongs in the floorplan with the next one. VGND's static drop was not measured while the grid was in pieces; VPWR passed.

Timing and electrical checks, before the timing ECO::

    fail setup/func/ss_100C_1v60: -2.0016 ns (at least 0), engine/e8_chi2_shift[0]$_DFF_P_/Q to engine/writeback_chi2[19]$_SDFF_PP1_/D; 313 of 17456 endpoints miss, by 187 ns in all
    fail hold/func/ss_100C_1v60: -0.24279 ns, scheduler/track[7].slope[13]$_DFF_P_/Q to scheduler/track[6].slope[13]$_DFF_P_/SCD; 4 of 17442 endpoints miss
    fail hold/shift/ss_100C_1v60: -0.36508 ns, link_rst_n to link_reset_sync/reset_stage1$_DFF_P_/D; 6 of 17446 endpoints miss
    fail removal/shift/ss_100C_1v60: -0.6948 ns, link_rst_n to record_fifo/read_settle[0]$_DFFE_PN0N_/RESET_B; 9 of 1974 endpoints miss
    fail slew/func/ss_100C_1v60: 864 pins over; worst rt_bank0/macro/addr0[1] 7.416 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 251 pins over; worst rt_bank0/macro/dout0[11] 603 fF (at most 27.56)
    fail slew/func/tt_025C_1v80: 864.66 ps (at most 150), scheduler/track[6].slope[13]$_DFF_P_/CLK; 15 of 8546 pins over

Setup is 0.57 ns worse than route-13's on a different path (the engine's chi-square write-back); the 1,155 diodes add load to 582 nets, and whether they explain it was not traced. Track 6's gated clock branch carries the clock pins over 150 ps again. In route-13's database its leaf buffer (clkbuf_4_9__f of track 6's state clock) stands at x 1,674 um while its five sinks lie at x 1,422 to 1,503 um, and the legalization after the tree moved a cell by up to 342.1 um (4_1_cts.log); the tree's buffers in the full column are the cause to take up.

The timing ECO then ran on this layout in the base folder: its shift pass found 36 endpoints (worst -0.732 ns) and put in 9 hold buffers (+0.080 ns after, new nets unextracted), and its func pass found no hold miss. The func pass's first try stopped at its placement check on five tie cells with a diode beside them, and its second at its first antenna diode, whose name the route stage's round had taken; both are fixed (commits 0bc79ac and f422403). Its third try, and the sign-off run of the base after it, had not ended at this record.

==========================================  ===============  ===============
Figure                                      route-13         route-14 (r14)
==========================================  ===============  ===============
setup WNS at ss (ns), sign-off              -1.431           -2.002
setup endpoints missing                     290              313
hold WNS (ns), func at ss / shift at ss     -0.202 / -1.739  -0.243 / -0.365
removal WNS (ns), shift at ss               -0.464           -0.695
slew / capacitance pins over at ss          845 / 271        864 / 251
clock pins over 150 ps at tt                12 (629.4 ps)    15 (864.7 ps)
antenna nets                                766              220
VGND pins and shapes cut off                359              26
LVS                                         VGND 27 pieces   VGND 27 pieces
DRC                                         clean            clean
cell area, sign-off (um2)                   831,670          834,560
power (mW)                                  136.7            136.5
==========================================  ===============  ===============
