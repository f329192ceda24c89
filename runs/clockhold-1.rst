clockhold-1: the ECO stages' clock wire hold on a small routed design
=====================================================================

clockhold-1 tries the procedures of commit 2509c1c (eco_fix_clock_wires, eco_release_crossing and eco_release_wires in scripts/eco_edit.tcl) with tests/eco_clock_hold.tcl. The design is the flow's own example (gcd in $FLOW_HOME/designs/sky130hd), routed earlier by the flow's stock recipe at 4 threads for the calibration in route-6.rst; its 5_2_route.odb has 6 clock nets with wires.

The script puts 14 buffers beside clock sinks, each fed by its sink's D net, whose wire it destroys. In mode ``held`` the stage's procedures then hold the clock wires; in mode ``control`` they do not. Detailed routing runs to at most 20 iterations. A diode is then put on the last sink of the first held net, to test the release of a held wire that crosses a new cell, and every clock net's decoded geometry is compared with the start.

Results (logs in the cache folder, not in the repository)::

    held:    [INFO FLW-0995] clock wires: 5 held fixed for the route, 0 left to the router because they cross a new cell, 1 with ops that are not copied
             violations 29, 11, 13, 0
             [INFO FLW-0997] clock wires: 2 crossing new diodes left to the router, 3 held
             [INFO FLW-0996] clock wires: 3 written back as routed
             RESULT mode held: clock nets changed 0 of 6; wire types after release: {} ROUTED
    control: violations 36, 20, 20, 0
             RESULT mode control: clock nets changed 2 of 6

- The control run moves the wires of clk and clknet_0_clk, as the ECO's route did to the frozen tree in eco2-1. With the hold, no clock wire moves and the route still ends at no markers.
- An earlier form of the trial set the wire type on the net (dbNet setWireType FIXED) instead of on the wire's paths. The router moved the same two nets, so the type has to be in the wire.
- The copy checks that its geometry equals the wire's. One of the six nets has an op that the copy does not write (a patch rectangle, whose reader takes output arguments that Tcl cannot pass). It is neither held nor compared: its geometry reads as empty before and after.
- At full size, on the near-wire update's placed layout of eco1-4, the hold took 2 s and the release 1 s. 1,251 clock nets were held, 33 were left to the router because they cross a new cell, and 241 could not be copied.

The full-size trial of the chi-square stage with the hold (variant eco2f, on eco1-3's layout) was in detailed routing at landing; its stage log reported 1,224 clock wires held, 58 crossing new cells and 245 not copied.
