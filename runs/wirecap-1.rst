wirecap-1: a placement wire figure fitted to the global-route estimate, rejected
================================================================================

The global-route estimate of route-5's tree database was compared with the placement estimate net by net, for all 109,601 signal nets at ss. A least-squares fit of each net's global-route wire capacitance gives 0.553 fF per pin plus 0.170 fF per um of route, and the engine's nets give 0.558 and 0.167. The per-um term is the layer mix of the routes (met1 45%, met2 37% in the engine), and the routes are only 3% longer than the placement estimate. The per-pin term is the estimator's wire from each pin to the center of its 6.9 um gcell, 3.45 um on average, which a detailed route does not have. On nets under 5 um the global-route figure is 3.5 times the placement estimate (1.82 against 0.52 fF), and on the worst path the median excess is 2.1 fF a stage.

A single wire figure for placement and the tree was fitted to the failing paths at global route, each stage weighted by its driver's inverse size: 0.285 fF/um against met1's 0.172. It was set as the platform's layer parasitics file and run from route-5's legalized placement through the placement repair, the balanced tree (commit 626885c) and a global route at 6 threads:

======================================  ===================  ====================
Setup at ss                             met1 figure (0.172)  fitted figure (0.285)
======================================  ===================  ====================
after placement repair                  -0.176               -1.880 (RSZ-0062)
after the tree, stage's own estimate    -0.492               -2.365
clk group at global route               -2.240 (route-6)     -2.243
======================================  ===================  ====================

The fitted figure predicts the clk group's global-route WNS to 0.12 ns, but the repair at placement and after the tree stalls at about -2 ns against it, as the repair at global route did, so it does not close the bar. It also copies the estimator's pin wires, which extraction does not have (gcd calibration in route-6.rst), so it was not adopted. A tree run with footprint matching off stalled at the same -2.222 ns, so footprint matching is not what stops the repair.

Two findings of the run stand apart from the wire figure. The port paths from rst_n and scan_en, whose input delay is referenced to a tree pin, lost 0.35 to 0.55 ns because the balanced tree delays that pin. In the first global route a reset net of the configuration registers (net34203, 9 pins) took 3,988 um for a 386 um span and 642.6 fF, which put rst_n at -3.330 ns, and in a second global route of a near-identical tree the same net had 83.7 fF. Hold at global route read -0.249 ns at ss and -0.397 ns at ff.

Detailed routing and extraction of this design were not run, so the estimate's excess over extraction is measured only on the flow's example design.
