route-7: global route without the setup repair, overflowed by the slew and capacitance repair
=============================================================================================

The tree of cts-4 (link_clk buffers, commit 8e2242b) went through global routing with the hook of d36bfad, which repairs slew, capacitance and hold with global-route parasitics but not setup, at 8 threads. The first global route converged with no overflow in 335 s after 583 s of pin access (met1 57.47%, met2 54.05%, met3 39.38%, met4 31.20%, 5,065,152 um)::

    [INFO FLW-0941] global route: setup WNS -2.238 ns, TNS -393.72 ns, hold WNS -0.287 ns

The slew and capacitance repair found 910 slew and 184 capacitance misses, put in 801 buffers and resized 796 cells (366 s). The hold repair worked on 2,271 endpoints and ended 0.174 ns short of its 0.15 ns margin (RSZ-0064, 195 s). The whole-design global route after the repair again ended with overflow, mostly on met3::

    met1            297822        171431           57.56%             1 /  0 / 19
    met2            297720        165954           55.74%             1 /  3 / 32
    met3            288417        122622           42.52%             3 /  1 / 136
    met4            191269         63930           33.42%             0 /  2 / 34
    Total          1075228        523937           48.73%             5 /  6 / 221
    [ERROR GRT-0116] Global routing finished with congestion.

==================================  ==============  ===============
Figure                              route-6         route-7
==================================  ==============  ===============
repair at global route              slew, cap,      slew, cap,
                                    setup, hold     hold
cells sized up or added             3,277           1,598
wirelength after the repair (um)    5,226,598       5,226,135
overflow after the repair           289             221
==================================  ==============  ===============

Without the setup repair the reroute still overflowed. The first global route needs 47 extra iterations to converge and the center column holds 59.1% after placement repair (limit 50%), so about 800 buffers put in there by the slew and capacitance repair already take more tracks than the column has left. The congestion report of each run lists the gcells. Not all of those misses come from the global-route estimate: with placement estimates the tree database already has 320 slew and 194 capacitance misses without margin, because the tree stage repairs setup and hold but not slew and capacitance. The stage took 45 min and saved no database. This run misses the bar for detailed routing and did not go on.
