route-12: detailed routing of route-10's tree, and the diodes that broke it
===========================================================================

route-12 took the tree database of route-10 through the route stage of commit c6f56c1, with no repair and no antenna round at global route (TRF_ROUTE_REPAIR 0, TRF_ROUTE_ANTENNA_ROUNDS 0), at 12 threads. Global routing matched route-10 and route-11 exactly, with no overflow::

    [INFO FLW-0941] global route: setup WNS -2.186 ns, TNS -581.05 ns, hold WNS -0.204 ns

The first attempt at detailed routing was stopped at the landing of the previous session after three passes. Detailed routing ran again from the saved global route at the same thread count and gave the same counts, then converged after the initial pass and 16 optimization iterations, in 1 h 26 min::

    [INFO DRT-0199]   Number of violations = 63808.
    Short                0     36  35952     49   3703   1907    267
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Took 5662 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

==========  ===========  ==========
Iteration   route-12     route-1
==========  ===========  ==========
initial     63,808       65,104
3           9,174        10,667
5           639          1,136
10          150          247
16          0
29                       0
==========  ===========  ==========

The flow's antenna repair after detailed routing (MAX_REPAIR_ANTENNAS_ITER_DRT 3) then found 766 nets, four times signoff-1's 131, and put in 2,594 diodes. Their legalization moved 1,308 cells in the column::

    [INFO GRT-0012] Found 766 antenna violations.
    Total cells:                    1308
    [INFO GRT-0015] Inserted 2594 diodes.
    [INFO DRT-0199]   Number of violations = 35186.

The detailed reroute after the diodes started from 35,186 markers (13,853 met1 and 7,966 met2 shorts), and after seven iterations and 1 h 25 min it still had 2,721, falling by about 15% an iteration. Two more antenna rounds would have followed, so the run was stopped, and its routed database before the diodes was never written, since the flow writes only after the repair.

==============================  ==============
Reroute after the diodes        Markers
==============================  ==============
initial                         35,186
1                               14,627
3                               5,083
5                               3,158
6                               2,721 (stopped)
==============================  ==============

The route stage now writes the routed database before any antenna repair (5_2_route_unrepaired.odb) and repairs antennas in a hook of its own with jumpers only, which change the wires of the nets that break the rule and move no cell (flow/post_detail_route.tcl, TRF_DRT_ANTENNA_ROUNDS 3). route-13 runs it. Why this tree has four times signoff-1's antenna nets was not traced.
