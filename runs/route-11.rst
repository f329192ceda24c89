route-11: the tree of route-10 taken towards detailed routing, stopped in the antenna repair
============================================================================================

The bar for detailed routing (setup at ss with global-route parasitics within about 0.1 ns of zero) has been missed by every attempt since the floorplan revision, each from a different side: placement and tree repair against a wire figure fitted to the global-route estimate (wirecap-1), setup repair at global route (route-5, route-6), synthesis settings for the engine (syn-1), and the router's timing options with split tie cells on a new placement (route-9, route-10). The best figure is -2.177 ns (route-9), and the cause is the depth of the engine's multiply-add stages against the period with the estimator's pin wires (wirecap-1, route-9). The requirements let a target that three well-founded attempts have missed stand listed with its best figure and cause, after which the ECOs, the hand-off and the release go on from the best routed database. route-11 therefore took route-10's tree database (commit 00b4ecd up to the tree, this commit's route hook) towards detailed routing, in two runs side by side.

Run A kept the repair at global route and let the reroute after it end with overflow (global_route -allow_congestion), at 8 threads. Run B left out the repair (TRF_ROUTE_REPAIR 0), at 6 threads in a work folder of its own. Both global routes before the repair matched route-10 exactly::

    [INFO FLW-0941] global route: setup WNS -2.186 ns, TNS -581.05 ns, hold WNS -0.204 ns

Run A's repair and reroute::

    [INFO RSZ-0038] Inserted 832 buffers in 550 nets.
    [INFO RSZ-0032] Inserted 314 hold buffers.
    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
    Total          1075140        523540           48.70%             4 /  6 / 156
    [INFO FLW-0941] routed again: setup WNS -4.929 ns, TNS -466.34 ns, hold WNS 0.031 ns
    [INFO FLW-0941] routed again, placement estimate: setup WNS -1.351 ns, TNS -78.49 ns, hold WNS 0.083 ns

Setup with placement estimates fell from -0.400 to -1.351 ns over the repair and reroute. The run wrote no database, so the paths behind the loss were not traced. Both runs then stopped in the antenna repair at global route, whose 30% margin found 1,156 nets in each (route-1 found 507 on its tree)::

    [INFO GRT-0012] Found 1156 antenna violations.
    [INFO GRT-0015] Inserted 3694 diodes.
    [INFO GRT-0009] rerouting 8994 nets.

Run A's incremental reroute of 8,994 nets had not ended after 2 h 20 min, and run B's, after 4,223 diodes, had not ended after 2 h 40 min, so both were stopped.

=======================================  =================  =================
Figure at ss                             A (repair)         B (no repair)
=======================================  =================  =================
setup at global route                    -2.186             -2.186
setup after the reroute (GR estimate)    -4.929             not rerouted
setup after the reroute (placement)      -1.351             -0.400 (tree)
hold after the reroute (GR estimate)     +0.031             -0.204
overflow                                 0, then 156        0
antenna nets at 30% margin               1,156              1,156
diodes of the first round                3,694              4,223
reroute after the diodes                 stopped at 2 h 20  stopped at 2 h 40
=======================================  =================  =================

The flow now leaves the repair at global route out (TRF_ROUTE_REPAIR 0), so slew, capacitance, hold and setup go to the timing ECO on the extracted database, and leaves every antenna to the repair after detailed routing (TRF_ROUTE_ANTENNA_ROUNDS 0), whose reroute is a detailed one. route-12 runs this from the same tree database. Why this tree has twice route-1's antenna nets was not traced.
