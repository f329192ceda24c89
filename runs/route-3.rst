route-3: channels without rows, two reserves side by side (stopped)
===================================================================

Commit 7085a7f (45.76 um channels with no rows in them, see route-2) was built in a clean checkout through the tree by ``make cts NUM_CORES=8``. Global routing then ran twice from the same tree database, at 6 threads each: with the reserves restored (met1 0.45, met2 0.35) and, in a copy of the checkout whose only change was TRF_ROUTE_RESERVE, with the reserves of route-1 (met1 0.35, met2 0.30). Both were stopped at iteration 44 and 46, because their overflow grew::

    reserves 0.45 / 0.35   congestion-20.rpt: 3,527 gcells, 4,977 overflow   congestion-40.rpt: 6,321 gcells, 7,851
    reserves 0.35 / 0.30   congestion-20.rpt: 1,527 gcells, 2,025 overflow   congestion-40.rpt: 3,386 gcells, 3,775

At iteration 20 the worst region in both was the south strip under the east stack (1,535 and 852 tracks of horizontal overflow), and by iteration 40 the overflow had moved over the east stack and its strip (2,130 and 1,339 vertical), where global routing detours around the hot spot. signoff-1's placement, with route-1's reserves, had 6 congested gcells at iteration 20 and converged after 30.

Cause. The placement had moved cells to the bottom of the column. Cell area by region after placement repair:

=================================  ==============  ==============
Region                             signoff-1       route-3
=================================  ==============  ==============
south strip, west of the column    38.2%           52.8%
south strip, under the column      63.9%           64.6%
south strip, east of the column    57.7%           59.9%
column, y 115 to 400 um            62.2%           70.1%
column, y 400 to 1,000 um          60.2%           52.5%
column, y 1,000 um to the top      53.0%           58.4%
=================================  ==============  ==============

Two changes of the revision act on placement density: routability-driven global placement, which inflates cells where its congestion estimate is high and raised the target density to 0.71, and the three ECO rooms at 45% in the middle of the column. A review of the revised floorplan also found that the rooms lie 570 to 920 um from the registers that the near-wire revision changes, because the registers of each engine stage are spread over the whole column, so the rooms did not serve their purpose either.

Fix. The next run (commit 7c19a0a) places as route-1 did, without the routability mode and without ECO rooms. It also makes every clock gate and SRAM clock pin a sink of its own in the tree builder's macro tree (review R33: the default clustering joined up to four of them across 1,366 um behind chains of delay buffers). The ECO room stays open until it can be placed at the changed registers.

=================================  ==========  ==========
Figure                             route-2     route-3
=================================  ==========  ==========
channels (um)                      52.66       45.76, no rows
south strip (um)                   90.88       104.68
WNS at ss after placement (ns)     -0.221      -0.625
WNS at ss after the tree (ns)      -0.586      -0.900
cell area after the tree (um2)     832,610     not measured
=================================  ==========  ==========
