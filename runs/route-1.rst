route-1: first clock tree and routing on the place-5 B floorplan
=================================================================

The clean checkout of ``make signoff`` (RTL as of 7161380): synthesis, placement and the tree at c7c2ef8 with 7 threads, global routing at 4dc38dc and again at 341e76f with 8 threads. A second build of the same floorplan at 8 threads gave the same figures up to the tree.

Clock tree
----------

The SRAM clock pins were taken off the clock net before the tree, so the tree builder's macro tree holds only the 140 clock gates, and each SRAM clock pin was then joined to the nearest leaf of the register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 140 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3543 sinks.
    [INFO FLW-0913] t0_bank1/macro/clk0 on clknet_leaf_22_clk_regs, 816 um away
    [INFO FLW-0913] rt_bank1/macro/clk1 on clknet_leaf_85_clk_regs, 838 um away

The port-0 clock pins of the west stack face the west strip, so their nearest leaves are 435 to 816 um away, around the macros. After the SDC was read again with the tree built, setup and hold repair ended at a WNS of -0.081 ns and a hold slack of +0.150 ns. The hook's own report on the saved database reads -0.203 ns (TNS -4.09 ns) and +0.147 ns for hold. The tree and its repair took 6 minutes, against 46 minutes in cts-1, where the tree builder had balanced the SRAMs and the clock gates with chains of delay buffers at the root.

Global routing
--------------

The flow's global route first stopped at 30 iterations with 181 overflows, 106 of them horizontal on met3, in a patch at the bottom right of the center column (formatter products, record data, the track state clocks' roots) and on the top edges of t0_bank0 and rt_bank0. With met1 and met2 adjusted to 0.35 and 0.30 instead of 0.45 and 0.35, and up to 100 iterations, it converged::

    met1            290410        168313           57.96%             0 /  0 /  0
    met2            296201        154995           52.33%             0 /  0 /  0
    met3            287789        108467           37.69%             0 /  0 /  0
    met4            190414         56231           29.53%             0 /  0 /  0
    Total          1064814        488006           45.83%             0 /  0 /  0

A second trial with the old adjustments and up to 100 iterations still ended with 177 overflows (96 on met3), so the adjustment change, not the longer iteration limit, made the route converge. Global routing took 2.5 minutes after 4 minutes of pin access. Setup read worse with global-route parasitics, and the repair that follows took 17 minutes::

       0* |  ... |   -1.952 |     -461.8 |     -354.7 |    541 | engine/e4_radius[13]
    final |  ... |   -1.188 |     -192.6 |     -184.0 |    476 | engine/writeback_c01[22]

Hold repair ended at +0.016 ns against its 0.15 ns margin, with two hold buffers. The flow's antenna repair then inserted about 2,440 diodes and left 3 nets, and the hook's repair with a 30% margin found 507 nets and inserted 2,623 diodes over three rounds. The reroute of the third round ran for over 25 minutes in maze routing without ending, and the run was stopped. The hook now stops after two rounds, and the repair after detailed routing takes the rest. With two rounds it inserted 2,360 diodes and left 14 nets over the margin, and the global-route stage took 40 minutes in all::

    [INFO ANT-0002] Found 14 net violations.
    [INFO ANT-0001] Found 20 pin violations.
    5_1_grt                         2414           2948 f5c46743d2615ff53a49

Detailed routing
----------------

Detailed routing started from the converged global route and ended with no violations after the initial pass and 29 optimization iterations, in 90 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 65104.
    Viol/Layer         li1   mcon   met1    via   met2   met3   via3   met4
    Short                0     20  36065     48   3801   2486      4    237
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Took 5381 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

==========  ===========
Iteration   Violations
==========  ===========
initial     65,104
3           10,667
5           1,136
10          247
20          66
29          0
==========  ===========

Most of the early violations were met1 shorts and spacing in the center column, where met1 carries 1.23 mm of the 3.57 mm of signal wire. The flow's antenna check on the routed wires then found 131 nets, and its repair after detailed routing (at most three rounds) was running when this record was written. Fill, extraction, the GDS, sign-off timing with extracted parasitics, DRC, LVS and static IR drop were not reached in this record.
