place-5: strips kept free of logic, ports in the south strip
=============================================================

RTL as of 7161380, 8 threads (7 for variant B), placement with the flow's setup repair.

Run cts-1 failed global routing with 10,932 overflowing gcells, 91% of them over the SRAM stacks. The placer had spread the port logic and parts of the engine along the strips around the stacks, and the nets from there to the center column had no way round the macros, which block met1 to met4. The link bus also shared the lower east channel with two macro buses, about 165 nets for about 134 tracks.

The floorplan was changed in three ways:

- The stacks stand about 20 um below the core's top edge, so the 127 um left over forms a south strip of 104.68 um below them.
- The candidate and link pins moved from the lower channel mouths to the south strip (link pins at 1.36 um pitch), so the channels carry only macro buses.
- Soft placement blockages cover the west, east and top strips.

Two variants were placed, one with the south strip below the stacks also blocked except a 60 um window beside each pin row (A), one with it open (B). The placer reported the blocked area of A and raised its target density::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.6500.

A trial global route of each placed database (6 threads, 30 congestion iterations, congestion allowed) came close to converging, against 10,932 gcells before::

    A   met1 62.71% / 100   met2 55.57% / 12   met3 46.46% / 7   met4 32.98% / 1   total 120
    B   met1 58.25% / 0     met2 53.29% / 3    met3 40.85% / 0   met4 30.69% / 1   total 4

Variant A was taken through the clock tree (cts-2) and the flow's global route, which stopped after 30 iterations with 229 overflows::

    met3            287813        150386           52.25%             3 /  1 / 139
    met4            190470         79899           41.95%             1 /  2 / 67
    Total           991670        540366           54.49%             5 /  4 / 229
    [ERROR GRT-0116] Global routing finished with congestion.

74 of its 77 overflowing gcells lie in one patch at the bottom of the center column (x 945 to 1,190 um, y 0 to 230 um), where the record registers of the eleven track contexts, their gated clock roots, the record FIFO entries and the input port's queue meet. With every cell confined to the center column, that patch had no room to spread. Variant B gives it the south strip next to it, and is the floorplan kept.

=================================  ============  ============  ============
Figure                             place-3       place-5 A     place-5 B
=================================  ============  ============  ============
repair's last WNS at ss (ns)       -0.05         -0.10         -0.18
WNS at ss, saved database (ns)     -0.21         -0.18         not measured
TNS at ss, saved database (ns)     -5.25         -1.01         not measured
placed cell area, taps aside       not measured  760,583 um2   760,818 um2
center column utilization          57.0%         63.7%         58.5%
trial global route overflow        not run       120           4
=================================  ============  ============  ============

Variant A's floorplan check passed every item but the center column, and the early sign-off run on its database passed lock, placement, exceptions, constrained and sdc. Variant B's figures come from the clean build of make signoff.
