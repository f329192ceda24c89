route-6: global route of the balanced tree, and the repair at global route that overflows it
==============================================================================================

The tree of cts-3 (commit 626885c, without the later link_clk buffers) went through global routing with the hook of e22be07 at 8 threads. The first global route converged with no overflow in 352 s after 582 s of pin access (met1 57.45%, met2 54.01%, met3 39.28%, met4 31.17%, 5,062,109 um). With global-route parasitics::

    [INFO FLW-0941] global route: setup WNS -2.240 ns, TNS -391.27 ns, hold WNS -0.324 ns

The balanced tree took the setup TNS from -672.4 to -391.3 ns against route-5, but the worst path is the same one (engine/e3_radius_a[3] to engine/e4_radius[9]) at the same -2.240 ns, and hold is worse, at -0.324 against -0.147 ns.

The repair then ran as the hook now has it. The slew and capacitance repair put in 807 buffers and resized 783 cells (897 slew and 184 capacitance misses). The setup repair worked on 398 endpoints for its 1,500 iterations, reached -1.454 ns after about 1,000 and ended at -1.707 ns (TNS -382.2 ns), with 1,343 cells sized up, 110 buffers and 6 clones. Hold repair added 228 buffers and ended at -0.226 ns. The whole-design global route after the repair did not converge::

    met1            297640        171435           57.60%             2 /  0 / 36
    met2            297720        165322           55.53%             1 /  3 / 71
    met3            288417        122300           42.40%             3 /  1 / 133
    met4            191269         64107           33.52%             1 /  2 / 49
    Total          1075046        523164           48.66%             7 /  6 / 289
    [ERROR GRT-0116] Global routing finished with congestion.

The stage took 1 h 0 min and saved no database. The figure that the hook printed between the repair and the new route (-3.985 ns) is not a timing result: the nets that the repair changed had no global route at that point, so it is left out of the table.

==========================================  ===============  =================
Figure                                      route-5          route-6
==========================================  ===============  =================
clk skew at ss, placement parasitics        1.655 ns         0.369 ns
setup WNS / TNS at global route             -2.240 / -672.4  -2.240 / -391.3
hold WNS at global route                    -0.147           -0.324
setup endpoints after slew repair           1,372            398
setup WNS after the repair                  -1.446, stopped  -1.707
overflow after the repair                   not reached      289 (GRT-0116)
==========================================  ===============  =================

Cause. The paths that the repair cannot close are 48 to 60 stages of size-1 gates in the engine, where each net is a few um long. The parasitics estimated from global routing run each net between the centers of its 6.9 um gcells and add a wire from every pin to the center of its gcell, which averages 3.45 um, or about 0.56 fF a pin (run wirecap-1). On the worst path that is the 2 to 5 fF per net that route-5 found. A net whose pins lie 2.4 um apart on either side of a gcell edge (engine/_049672_, pins at y 1,082.8 and 1,083.6 um against an edge at 1,083.3 um) also gets a full gcell hop on met2 with its vias. The setup repair answers this load by sizing up hundreds of gates and adding buffers in the center column, which had no routing room left for them. How far the estimate at global route lies from the extracted parasitics of a detailed route is not measured on this design (see the calibration below), and that figure decides whether the bar's setup figure can be read from global-route parasitics here.

Calibration. The flow's own example design on this machine (gcd in $FLOW_HOME/designs/sky130hd, 445 signal nets, routed by the flow's stock recipe at 4 threads) was compared net by net with the new scripts/parasitics_compare.tcl and scripts/parasitics_bins.py (``make parasitics-compare`` runs them on this design's routed database). Its routed database was loaded, the wire capacitance of each net read with placement estimates and with global-route estimates, and the design extracted with the kit's nominal rules::

    span (um)     nets  placement  global route  extracted  (mean wire capacitance, fF)
    0 to 5           37       0.62          1.96       0.63
    5 to 10          92       1.30          2.56       1.27
    10 to 20        150       2.55          3.80       2.59
    20 to 40        120       4.97          6.42       5.38
    40 to 80         35       8.78         10.30       9.33
    80 and more      11      26.09         30.15      26.44

On nets under 20 um the extracted capacitance equals the placement estimate, and the global-route estimate lies about 1.3 fF above both. On this design's worst path the excess was 2 to 5 fF per net. The calibration is from a small design at 40% utilization, not from this one, and this design has no detailed route yet to repeat it on.

This run misses the bar for detailed routing (no overflow, setup at global route within about 0.1 ns of zero), so it did not go on.
