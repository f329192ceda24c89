route-2: first global route of the revised floorplan (stopped)
==============================================================

The revised floorplan of the closure work (commits 21f5369 to 6d55ebf: t0 banks in R180 and MY, 52.66 um channels, the ECO room, routability-driven global placement, clock gates beside their registers, SRAM clock pins in the tree) was built in a clean checkout by ``make signoff NUM_CORES=8``, with the global-route reserves restored to 0.45 on met1 and 0.35 on met2. The first attempt stopped in detailed placement on the ECO room's blockages (runs/place-6.rst). The second reached global routing and was stopped there, because its overflow grew::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    congestion-20.rpt: 4,500 gcells over capacity, 8,599 tracks of overflow
    congestion-40.rpt: 8,086 gcells over capacity, 13,192 tracks of overflow

===========================  ==========  ==========
Region                       iter. 20    iter. 40
===========================  ==========  ==========
south strip, horizontal      3,168       3,125
south strip, vertical        876         1,293
center column, horizontal    1,502       2,057
center column, vertical      2,009       3,016
beside the stacks            1,044       3,701
===========================  ==========  ==========

Cause. Half of the overflow at iteration 20 lay in the south strip, which the wider channels had cut from 104.68 um to 90.88 um, and which carries the candidate and link buses, the port flops, the formatter and the record FIFO. The channel width had been set from the channel's own tracks, counted net of the rails, but every channel row also carries a power via stack at each met4 strap, whose met3 pads block about a third of the channel's met3 tracks. Rows there hold only tie cells and repair buffers.

Fix. The channels go back to 45.76 um with no rows in them (commit 7085a7f, flow/tapcell.tcl). Without rails and via stacks a 45.76 um channel offers about 134 tracks at the reserves for its 122 routes, and the south strip gets its 13.8 um back. The overflow in the center column is the column's own, and the next run shows how much of it remains with the reserves restored.

=================================  ===========  =======================
Figure                             signoff-1    route-2
=================================  ===========  =======================
cell area after synthesis (um2)    616,526      616,541
cell area after scan (um2)         670,093      670,108
after global placement (um2)       748,256      751,936
after placement repair (um2)       760,818      771,716
after the tree and hold (um2)      823,542      832,610
WNS at ss after placement (ns)     -0.18        -0.221
WNS at ss after the tree (ns)      -0.57        -0.586
reserves met1 / met2               0.35 / 0.30  0.45 / 0.35
global route                       converged    stopped at iteration 43
=================================  ===========  =======================

The figures for signoff-1 after placement and the tree come from place-5 B and cts-1. The tree was built with the SRAM clock pins as sinks and two buffers beside the hit banks' clk0 pins, and with the placement estimate its register arrivals at ss spread from 3.65 to 4.90 ns (1.25 ns), against 3.50 to 5.73 ns in signoff-1's final database. The gated branches of the configuration registers are the latest (4.78 to 4.90 ns) and the ungated register tree alone spreads by 0.65 ns.
