route-4: placement as in route-1, channels without rows, two reserves side by side
===================================================================================

Commit 7c19a0a placed without the routability mode and without ECO rooms, on the floorplan of route-3 (45.76 um channels with no rows, t0 banks re-faced, SRAM clock pins in the tree). It was built in a clean checkout by ``make cts NUM_CORES=10``. The first tree stopped the tree builder with a crash when every clock gate and SRAM clock pin was made a sink of its own in the macro tree::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 1 and with maximum cluster diameter of 100.0 um.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 2147483647.
    Signal 11 received
    cts::TritonCTS::runTritonCts()

The tree was built again with the default clustering (commit 65f9d48). Global routing then ran from the same tree database twice, at 6 threads each, with the restored reserves and with route-1's.

The placement came back to signoff-1's distribution (cell area over region: south strip west 36.9%, under the column 63.9%, east 59.0%, column bottom 61.8%, middle 62.0%, top 52.9%), and the setup repair after placement reached 0.000 ns at ss.

==================================  ===================  ===================
Figure                              reserves 0.45/0.35   reserves 0.35/0.30
==================================  ===================  ===================
overflow at iteration 20            208 in 184 gcells    43 in 40 gcells
overflow at iteration 40            257 in 253 gcells    5 in 5 gcells
end of global routing               324 after 71         0 after 48
                                    iterations
                                    (GRT-0116)
==================================  ===================  ===================

With the restored reserves the router stopped with overflow on every layer (met1 61, met2 70, met3 141, met4 52). That is the third placement in which they did not converge (route-2, route-3, route-4), so the flow keeps route-1's reserves (commit 612a6a7), and the run went on with them.

Tree. With the placement estimate the register arrivals at ss spread from 3.66 to 5.32 ns (1.655 ns), against 1.247 ns in route-2. A trial with the macro clusters held to 100 um (default size) gave 1.587 ns. The tree's skew target stays open.

The congestion picture (runs/route-4_congestion.png, made by scripts/layout_pictures.tcl from route-4's tree database with the restored reserves and global routing allowed to end congested) shows the center column at 80 to 100% of its capacity from top to bottom and the channels near their limit, with spare capacity only along the die's top and west edges and in the south strip's west end.

After the global route at route-1's reserves had converged, the repair of slew and capacitance with global-route parasitics put in 837 buffers and resized 785 cells, and the incremental global route that follows it was still running 1 h 45 min later, where signoff-1's took 43 s, so route-4 has no saved global route. The stage after its repair needs the same look as the placement had: which nets the 837 buffers split and where the incremental route spends its iterations.
