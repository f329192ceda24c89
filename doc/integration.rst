Integration notes
=================

morava-trf is delivered as one hardened block (level ``trf``) for each of the sixteen sector chips. ``make handoff`` builds the views from the final database into ``build/flow/handoff``:

==================  ==========================================================
File                Content
==================  ==========================================================
trf.gds             layout, SRAM macros merged
trf.lef             abstract, signal and supply pins on met4 and below
trf_slow.lib        timing view at ss, 1.60 V, 100 C
trf_fast.lib        timing view at ff, 1.95 V, -40 C
trf.v               final netlist, scan chains stitched
trf.spef            parasitics of the final layout
trf_func.sdc        functional-mode constraints
trf_shift.sdc       scan-shift constraints
==================  ==========================================================

Each Liberty view is written in a session that loads only its own corner, because a session with both corners loaded gives the fast view the slow clock-to-output and hides hold misses at the chip level. The SRAM macros have a typical view only, so every timing figure that involves an SRAM arc is an estimate. The mode constraints take their port budgets from the mean clock arrival at the port registers through the sign-off command's SDC helper, which the chip's own constraints must replace with the block's clock latency from the timing views.

Placement
---------

The block is a 1.5:1 rectangle whose size is given in the README. Its pins are on three edges:

=====================  ======  =====================================================
Pins                   Edge    Position
=====================  ======  =====================================================
cand_*                 west    south strip, met3, 2.72 um pitch
link_* (data path)     east    south strip, met3, 1.36 um pitch
clocks, resets, scan   south   center column, met2, 9.2 um pitch, clk in the middle
=====================  ======  =====================================================

The pattern finder should sit west of the block and the DAQ link interface east of it, because the candidate inputs keep only 4.4 ns of their cycle inside the block and the link outputs leave 6.4 ns of output delay.

Power
-----

The block's supply grid is met1 rails and met4 straps of 1.6 um at a pitch of 54.28 um for each net, with VGND halfway between VPWR straps. Short met5 straps over each SRAM join its supply ring to the met4 straps beside it. The chip's met5 grid is expected as 3.2 um straps at a pitch of 180 um, VPWR at y = 45 + 180k um and VGND at y = 135 + 180k um in block coordinates, and it must land on the block's met4 straps outside the SRAMs. The block's static IR drop is held to 3% of each rail at those via4 feed points, with each SRAM taken at 6 mW when active. The chip's grid above the block must keep its own drop within the remainder of the chip's budget, since the two drops add.

Clocks and resets
-----------------

clk (80 MHz) and link_clk (62.5 MHz) are asynchronous to each other. Both are expected from a clock tree root at the south edge of the center column. Each reset pin is asynchronous and must be held for at least 4 cycles of its own clock with that clock running, and both resets must be asserted together at power-up. The outcome of each reset is given in the interface document.

Test
----

In scan shift both clock pins must carry the 40 ns shift clock, with scan_en and scan_mode at 1. The six chains are balanced within 2%, and the link-clock flops sit at the tail of chain 5 behind a lockup latch. In functional mode scan_en and scan_mode must be tied to 0 or driven low by the chip's test controller.
