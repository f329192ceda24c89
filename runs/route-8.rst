route-8: slew and capacitance repair in the tree stage, and a first global route that no longer converges
=========================================================================================================

Commit 3aa934b moved the slew and capacitance repair to the tree stage, where route-7's tree database had shown 320 slew and 194 capacitance misses with placement estimates. The tree stage ran from route-5's placement at 6 threads (952 s). Its repair found 257 slew and 182 capacitance misses with the 20% margins, put in 516 buffers and resized 208 cells. After the tree, setup at ss read -0.529 ns (TNS -11.7 ns, against -0.492 and -26.8 ns in cts-4), hold +0.123 ns with 1,713 hold buffers, and ``make clock-report`` still passed at all three corners (clk 0.369 ns at ss, 0.140 ns pin slew at tt, link_clk 0.146 ns).

The first global route, after 676 s of pin access, did not converge::

    met1            297900        167730           56.30%             1 /  0 /  3
    met2            297720        162657           54.63%             0 /  1 /  2
    met3            288417        119008           41.26%             2 /  1 / 75
    met4            191269         63263           33.08%             0 /  1 / 10
    Total          1075306        512658           47.68%             3 /  3 / 90
    [INFO GRT-0018] Total wirelength: 5117626 um
    [ERROR GRT-0116] Global routing finished with congestion.

===============================  ========================  =======================
Congested gcells, first route    route-7 (no tree repair)  route-8 (tree repair)
===============================  ========================  =======================
iteration 20                     26                        70
iteration 40                     5                         13
end                              0 after 47                90 tracks after 100
===============================  ========================  =======================

About 500 more buffers in the column were enough to stop the first route from converging, as 800 buffers at global route stopped the reroute in route-7. The center column, at 59.1% after placement repair against the plan's 50%, has no room for repair cells at either stage, so the change was reverted (commit 73eeab8). The run saved no global-route database.
