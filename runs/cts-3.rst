cts-3: the tree builder's latency buffers replaced by delay cells on early branches
===================================================================================

The tree of the base recipe on route-4's placement recipe (placement of d09859a) spread the clk arrivals at ss from 3.661 to 5.313 ns with the placement estimate. The ungated register tree spread only 0.370 ns and no clock gate's own branch more than 0.118 ns. The gates' CLK pins spread over 2.113 ns. The tree builder builds the 140 gates and the SRAM clock pins as one macro tree and evens out each gated branch against the others by the mean arrival of its registers, with chains of clkbuf_16::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1366.2 um.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 52 delay buffers

Above a gate these delay buffers add 0 to 2.34 ns, and the means meet (4.493 ns gated, 4.479 ns ungated), but the gates of the configuration registers, whose branches are all alike (0.51 to 0.66 ns), ended with their registers anywhere from 3.92 to 5.31 ns. ``-delay_buffer_derate 0`` left the 52 delay buffers in place.

flow/clock_balance.tcl, sourced at the start of flow/post_cts.tcl, now removes the tree builder's delay buffers, puts a clkbuf_4 beside each SRAM clock pin that lies more than TRF_SRAM_CLOCK_DISTANCE from its driver, and puts a delay cell in front of the highest tree pin whose whole branch is early and fits below the latest sink once delayed, until every register and SRAM clock pin is within TRF_CLOCK_WINDOW of the latest. The trees were built with the flow's own stage at 4 threads in a clone and measured by ``make clock-report`` with CLOCK_REPORT_SPEF empty on the stage's 4_cts.odb. The flow's build of the committed step (window 0.35 ns, 8 threads) gave the same tree and the same figures as the 0.35 ns column, down to the 1,713 hold buffers (stage time 625 s):

================================================  ==============  ==================  ==================
Figure                                            base tree       window 0.35 ns      window 0.25 ns
================================================  ==============  ==================  ==================
clk skew at ss, registers and SRAM clock pins     1.652 ns        0.369 ns            0.345 ns
insertion at ss, min to max                       3.661 to 5.313  4.413 to 4.782      4.521 to 4.866
worst clk pin slew at tt                          0.171 ns        0.132 ns            0.132 ns
farthest SRAM clock pin from its driver           468.4 um        48.9 um             48.9 um
delay cells and SRAM buffers added                0               96 and 5            167 and 5
WNS / TNS at ss after the stage's repair          -0.478 / -17.0  -0.492 / -26.8      -0.423 / -9.4
hold buffers (RSZ-0032)                           963             1,713               2,168
stage time                                        509 s (8 thr.)  678 s               1,090 s
================================================  ==============  ==================  ==================

Padding up to the latest sink without removing the delay buffers first (0.351 ns) lifted the mean insertion by 0.63 ns, and the flow's repair then met 715 failing reset pins behind rst_n, whose set_max_delay ignores the capture latency (TNS -243.4 ns). Removing the chains lowers the whole tree by 0.5 to 0.7 ns instead.

The repair and detailed placement after the padding widen the window again (0.249 to 0.345 ns at the 0.25 ns window, 0.348 to 0.369 ns at 0.35 ns), and the hold repair needs more buffers once the clock is balanced. link_clk still fails the slew target at tt (0.166 ns at link_reset_sync/reset_stage2, 7 pins). Its leaf net clknet_4_0__leaf_link_clk runs from a clkbuf_16 at x = 1,740 um by the FIFO's read side to the reset synchronizer at x = 1,105 um, and this step does not touch link_clk. None of these trees has been routed, so the figures with extracted parasitics are open. The global route of the balanced tree is run route-6.

The tree stage was then run again with the link_clk buffers of commit 8e2242b (route-7's tree, 8 threads, 624 s). Three clkbuf_8 took the far loads of two link_clk leaf nets, and the clk tree, its repair and its figures stayed exactly as above (setup -0.492 ns, TNS -26.8 ns, hold +0.123 ns, 1,713 hold buffers). ``make clock-report`` with placement estimates now passes at all three corners::

    slow    link_clk  estimated        149  1.665/1.723/2.127        0.462 ...  0.226
    typical link_clk  estimated        149  0.948/0.985/1.226        0.278 ...  0.146
    PASS, every clock reaches registers, every clock net has parasitics and the targets are met

