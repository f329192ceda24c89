route-9: global route of the balanced tree with the path analysis, and the router's timing options
==================================================================================================

The tree stage was run again at commit 5237ca9 (8 threads, 641 s) and reproduced cts-4 exactly: 1,713 hold buffers, 96 delay buffers and 5 SRAM clock buffers in the clk tree, the same database as route-7's start. Three global routes were then run from it at 6 threads, each in a session of its own with the stage's reserves (met1 0.35, met2 0.30, met3 and met4 0.10) and without the repair of the route hook. After each route every failing clk endpoint's worst path was traced stage by stage, with the route length of each net taken from its guides as in make route-detours.

========================================  ==============  ====================  =================
Global route at ss                        A: stage args   B: A with critical    C: -use_cugr
                                                          nets and resistance
========================================  ==============  ====================  =================
route time (s)                            396             515                   22
overflow                                  0               0                     53,532
setup WNS (ns)                            -2.238          -2.177                -4.640
setup TNS (ns)                            -393.72         -380.75               -1,314.52
hold WNS (ns)                             -0.287          -0.176                +0.024
nets more than 200 um beyond their span   284             285                   not counted
worst 400 paths with a net over 100 um    173             156                   363
========================================  ==============  ====================  =================

B adds ``-critical_nets_percentage 10 -resistance_aware`` to the stage's arguments, so that the router routes the worst 10% of nets first and on layers of lower resistance. It gained 0.06 ns of WNS, 13 ns of TNS and 0.11 ns of hold at no cost in overflow, so flow/config.mk takes both options from this run on. C, the second global router, ended with 53,532 tracks of overflow and was dropped.

Run A matches route-7's first route to the last digit. Its worst paths end on engine/e4_radius (the radius interpolation of E3) and engine/writeback_c11 (the covariance update of E8):

    DIAG path -2.238 stages 50 wire 1318 detour 150 worst engine/_048896_ 11 end engine/e4_radius[9]$_SDFF_PP0_/D
    DIAG path -2.118 stages 47 wire 2077 detour 348 worst engine/_046117_ 75 end engine/writeback_c11[10]$_SDFF_PP0_/D
    DIAG path -2.048 stages 46 wire 2125 detour 656 worst net25497 511 end engine/e3_c00_pred[20]$_DFF_P_/D

The E3 path has 45 to 50 stages, almost all of them size-1 NAND, NOR and AOI gates, and no net on it is detoured by more than 11 um. Its cells lie in a region of 150 by 220 um, with 800 um between successive cells in all. With the placement estimate after the tree the same path arrives 0.33 ns late, and the repair after the tree stalls there. The miss is therefore the depth of E3's logic (the radius difference, the multiply by the angle fraction, the add and the clamp in one stage) against 12.5 ns at ss with OCV, and the estimator's extra load of about 0.56 fF a pin (wirecap-1) on each of those stages, not a detour. Detours sit on 156 to 173 of the 400 worst paths but not on the worst ones.

A second run of B (8 threads, same figures to the last digit) listed every failing endpoint, 441 in all. They fall in every stage of the engine, not in one:

==========================================  =========  ==============
Registers (stage whose logic ends there)    Endpoints  Worst (ns)
==========================================  =========  ==============
engine/e4_radius (E3)                       16         -2.177
engine/e3_var_pred, e3_c00_pred (E2)        39         -1.963
engine/writeback_c11, c01, slope (E8)       68         -1.858
engine/e8_gain1, e8_x, e8_c00 (E7)          61         -1.783
scheduler/issue_wire (wire position)        13         -1.689
engine/e6_* (E5)                            68         -1.417
engine/e5_seed, e5_offset (E4)              22         -0.838
engine/e7_gain0 (E6)                        16         -0.550
==========================================  =========  ==============

With the global-route estimate each multiply-add stage of the recursion is 0.5 to 2.2 ns longer than the 12.5 ns period allows, so moving work from one stage into its neighbour would not close it.

Of the 284 nets over 200 um in A, 151 have two or three pins, for which the half perimeter is the shortest route, and 133 have four or more, for which a tree can be longer than the half perimeter without a detour. The first group includes the nets from repair buffers in the column to hit_bank1's bottom-edge pins along its channel (din0 up to x 2,029 um and addr1[8:7], up to 3,367 um routed for spans of 303 to 1,056 um), and five three-pin nets that tie a din0 bit of both hit banks to one tie cell at the east edge (about 1,990 um span, 3,600 to 4,400 um routed). make route-detours counted against the half perimeter, so for the second group its figure overstated the detour. It now counts a net of four or more pins against FLUTE's shortest tree of its pins (scripts/route_detours.tcl), and on run B's database it finds 174 nets more than 200 um beyond their shortest tree, against 285 beyond the half perimeter, so 23 of the multi-pin nets remain.

Detailed routing was not run, because none of the three routes meets the bar for it.
