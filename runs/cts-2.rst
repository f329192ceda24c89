cts-2: tree options against the skew of the gated branches (no gain)
====================================================================

route-2's tree, with the SRAM clock pins as sinks, the clock gates moved to the middle of their registers and the tree builder's latency balancing (``Balancing latency for clock clk``, 46 delay buffers), left the register arrivals at ss spread over 1.25 ns with the placement estimate. Two trials rebuilt the tree from route-2's placed database with other options of the tree builder, at 2 threads each, and the clock report measured them the same way (``make clock-report-slow`` with CLOCK_REPORT_SPEF empty).

=================================================  =========  ==========  ===============  ===========
Tree                                               registers  with SRAMs  pins over 150    WNS at ss
                                                   skew (ns)  skew (ns)   ps (ss)          after repair
=================================================  =========  ==========  ===============  ===========
route-2 (sink clustering, repair of clock nets)    1.247      not read    656              -0.557
trial b: also -balance_levels, clusters of 10      1.291      1.297       756              -0.480
within 40 um
=================================================  =========  ==========  ===============  ===========

The latest branches did not move (the configuration registers' gates at 4.90 ns in both), and the ungated register tree kept its own spread. Trial a (-balance_levels alone) was stopped in its repair, once trial b had shown that level balancing leaves the gated branches where they were. The skew lies in the sub-trees of the 140 clock gates, each built on its own, and in the ungated tree, and the tree builder's options do not reach it. The tree stays as built, and the clock report's skew and slew targets stand in signoff/pending until the tree is rebuilt by branch.

The report on route-2's tree counted the four tied clk1 pins with an arrival of -inf, so its figure with the SRAM pins was not read. The report now leaves tied pins out (commit 886e9b7).
