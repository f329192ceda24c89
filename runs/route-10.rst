route-10: split tie cells and the router's timing options, from placement
=========================================================================

Ten tie nets of the tree database had more than one load, although the floorplan's tie repair gives every load a tie cell. The buffer removal at the start of global placement had joined them again. Five of them tied a din0 bit of both hit banks to one cell at the east edge, and each ran across the die (about 1,990 um span, 3,600 to 4,400 um routed in route-9). flow/tie_split.tcl now runs after global placement and gives every further load a tie cell at the load:

    [INFO FLW-0967] 10 shared tie nets, 41 loads given a tie cell of their own

The same run renamed the nets that flow/clock_balance.tcl inserts, which had shared their buffers' names (clock_delay39951 was both), so that Icarus reads a netlist written after the tree. The run went from global placement to a global route with the router's timing options of route-9, at 8 threads.

========================================  ==================  ===================
Figure at ss                              route-9 (run B)     route-10
========================================  ==================  ===================
setup after the tree (placement est.)     -0.492, TNS -26.8   -0.400, TNS -26.9
hold after the tree                       +0.123              +0.125
global route overflow                     0                   0
setup at global route                     -2.177              -2.186
setup TNS at global route                 -380.75             -581.05
failing endpoints at global route         441                 1,288
hold at global route                      -0.176              -0.204
nets over 200 um beyond shortest tree     174                 171
========================================  ==================  ===================

The engine's stages miss by the same amounts as in route-9 (e3_c00_pred -2.186, e3_var_pred -2.166, e4_radius -1.783, writeback_chi2 -1.742). The extra endpoints are the reset pins of the configuration registers (571 endpoints at up to -0.462 ns) and the link port's data registers (69 at up to -0.329 ns), behind reset and scan-enable nets that this global route took on long paths, as wirecap-1 saw once before. No tie net is among the 171 nets over 200 um.

make stage-area on this build gives each stage's standard-cell area (um2). signoff-1 had 760,818 um2 after placement and about 865,000 um2 in its final layout with diodes.

============  =======  =======  ======  ==========  ======  ======
Stage         Cells    Area     Added   Clock tree  Hold    Repair
============  =======  =======  ======  ==========  ======  ======
1_synth       97,191   616,541  -       0           0       0
2_floorplan   97,181   670,108  53,566  0           0       0
3_3_place_gp  106,545  745,095  74,987  0           0       20,948
3_5_place_dp  107,575  755,865  10,770  0           0       24,863
3_place       107,777  765,015  9,150   0           0       25,482
4_cts         112,233  831,670  66,655  38,407      23,177  26,288
============  =======  =======  ======  ==========  ======  ======

The floorplan's growth is the scan flops swapped in, and global placement's is its kept timing-driven repair (place-6). The tree adds 38,407 um2 of clock cells, delay cells included, and 23,177 um2 of hold buffers. The stage area was read before any global-route repair, because that stage stopped (below).

The global-route stage with its repair (flow/post_route.tcl) first stopped after the repair in detailed placement, on two buffers that the slew repair had put on routes past the macros:

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  hit_store/wire42803
    [INFO DPL-0035]  hit_store/wire42853
    [ERROR DPL-0036] Detailed placement failed.

The hook now lets that legalization move a cell up to 1,600 um along the rows and 200 um across them, and the stage was run again at 6 threads. The repair found 900 slew, 183 capacitance and 1,172 hold misses, put in 832 buffers on 550 nets and 314 hold buffers and resized 787 cells. Legalization then passed, and the reroute ended with overflow on every layer, as in route-6 and route-7:

    met1            297734        171730           57.68%             2 /  0 / 44
    met2            297720        165566           55.61%             0 /  3 / 48
    met3            288417        121554           42.15%             2 /  1 / 35
    met4            191269         64690           33.82%             0 /  2 / 29
    Total          1075140        523540           48.70%             4 /  6 / 156
    [ERROR GRT-0116] Global routing finished with congestion.

A trial of the same stage with the slew and capacitance margins of the repair at zero (SLEW_MARGIN and CAP_MARGIN 0 on the command line, 6 threads) checked whether the 20% margins, on top of the global-route estimate's own excess, cause the overflow. The repair then found 271 slew and 182 capacitance misses, put in 565 buffers on 451 nets and 318 hold buffers and resized 234 cells, and the reroute still ended with 122 tracks of overflow (GRT-0116). The margins stay at 20%, since dropping them does not converge the reroute either.

The split ties and the names are kept. They do not move the engine's miss, so the bar for detailed routing is still not met, and detailed routing was not run.
