route-5: the repair at global route in the hook, and the gap between placement and global-route parasitics
==========================================================================================================

Commit d09859a was built again from synthesis on a new machine (``make cts NUM_CORES=8``), and gave route-4's placement and tree exactly: 963 hold buffers, setup -0.478 ns (TNS -17.0 ns) and hold +0.146 ns after the tree, and clk arrivals at ss from 3.660 to 5.315 ns. Global routing then ran with the hook of this session (flow/post_route.tcl, SKIP_INCREMENTAL_REPAIR = 1), which repairs with global-route parasitics and routes the whole design again, in place of the flow's incremental route that had not ended in route-4.

Global routing converged at route-1's reserves (0.35 on met1, 0.30 on met2), in 523 s after 539 s of pin access::

    met1            298005        170416           57.19%             0 /  0 /  0
    met2            297720        160326           53.85%             0 /  0 /  0
    met3            288417        114134           39.57%             0 /  0 /  0
    met4            191269         60998           31.89%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5062350 um

With global-route parasitics setup read far worse than after the tree::

    [INFO FLW-0940] global route: setup WNS -2.240 ns, TNS -672.42 ns, hold WNS -0.147 ns

The hook reports under FLW 941 now, since route_detours.tcl uses 940. The slew and capacitance repair put in 837 buffers and resized 785 cells (893 slew and 183 capacitance misses, 360 s). The setup repair then worked on 1,372 endpoints and reached -1.446 ns after about 470 iterations, where it stayed for the next 2,500 (TNS from -672 to -434 ns in 18 minutes), so the run was stopped. The hook now bounds that repair to 1,500 iterations.

A global route of the same tree database, saved for diagnosis, shows where the 1.8 ns come from. The worst path, engine/e3_radius_a[3] to engine/e4_radius[9], has 48 stages, most of them nand2_1, nor2_1 and inv_1:

==============================  =====================  ========================
Same path, ss                   placement parasitics   global-route parasitics
==============================  =====================  ========================
slack                           -0.203 ns              -2.240 ns
cell delays                     11.703 ns              13.750 ns
wire delays                     0.008 ns               0.015 ns
typical net load on the path    3 to 8 fF              5 to 12 fF
==============================  =====================  ========================

Almost every net of the path carries 2 to 5 fF more at global route, which costs size-1 gates 40 to 120 ps a stage. It is not detours: in the center column the global routes of 2-pin nets are 1.04 times their pins' half perimeter (39,037 nets) and those of multi-pin nets 1.13 times (47,339 nets). ``make route-detours`` on this route finds 291 nets more than 200 um beyond their span (254 in signoff-1); the longest are the die-wide nets net51 to net55 and the clock-gate enables of the configuration registers.

This run misses the bar for detailed routing (setup at ss with global-route parasitics within about 0.1 ns of zero, no detour over 200 um), so it did not go on. The estimate that placement and the tree's repair use (set_wire_rc on met1, 0.172 fF/um) is the next thing to measure against global routing.
