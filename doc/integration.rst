Integration notes
=================

morava-trf is delivered as one hardened block (level ``trf``) for each of the sixteen sector chips. Two revisions are delivered: the base revision ``trf`` and ``trf_eco2``, which carries both later revisions. They share the outline, pins, macros, power grid and clock tree, so the chip's floorplan serves both, and only their netlists, timing views and parasitics differ. The die is 2,221.80 x 1,490.56 um, and every position in these notes is in the block's own coordinates, from the lower left corner of the die in R0. Signals route on met1 to met4 and the block's supply straps are on met4. Met5 belongs to the chip except for short supply straps over the SRAMs.

The block is not signed off. Every figure here comes from the base's final layout of release 1.0 (commit 431dc63, built from a clean checkout by ``make signoff`` in run clean-2), from the sign-off command's run on it and from the hand-off views that ``make handoff-base`` wrote from it. That layout misses setup at ss, slew and capacitance limits, clock pin slew on ten link_clk pins, clock skew and the antenna rule on 215 nets (see the run records of clean-2 and release 1.0, and signoff/pending). The figures and views will be replaced by those of a signed-off run.

Hand-off views
--------------

``make handoff`` writes the views of each revision into ``build/handoff/<variant>/``, for ``base`` and for ``eco2``. The ``eco2`` revision is left out with a message while its final database does not exist. ``make handoff-eco2`` builds that revision alone and fails without its database. ``HANDOFF_FLOW_BUILD`` names another work folder of the flow to take the databases from, and ``HANDOFF_DIR`` another destination.

====================  =================================================================================
File                  Content
====================  =================================================================================
trf.gds               layout, a copy of the flow's final GDS with the SRAM layouts merged
trf.lef               abstract with the pins and obstructions described below
trf_slow.lib          timing view at ss, 1.60 V, 100 C, with parasitics of the maximum RC rules
trf_typical.lib       timing view at tt, 1.80 V, 25 C, with parasitics of the nominal RC rules
trf_fast.lib          timing view at ff, 1.95 V, -40 C, with parasitics of the minimum RC rules
trf.v                 netlist without supply pins, taps and fill
trf_pwr.v             netlist with supply pins and every cell
trf_slow.spef         parasitics, kit's OpenRCX rules ``rules.openrcx.sky130A.max.calibre``
trf_typical.spef      parasitics, ``rules.openrcx.sky130A.nom.calibre``
trf_fast.spef         parasitics, ``rules.openrcx.sky130A.min.calibre``
trf_func.sdc          functional-mode constraints as signed off (``constraints/func.sdc``)
trf_shift.sdc         scan-shift constraints as signed off (``constraints/shift.sdc``)
====================  =================================================================================

Each timing view is written by ``write_timing_model`` in an OpenROAD session that loads only its own corner's Liberty and parasitics, because a session with several corners loaded gives the fast view the slow corner's clock-to-output and hides hold misses at the chip level. The views are written from the functional-mode constraints without their port drivers and derates. ``write_timing_model`` would count the driving cell of a clock port into every arc, and the chip applies its own on-chip-variation derates to the block. The SRAM has a typical view only, and that view serves all three corners.

A view holds the setup and hold checks of every input against its clock, the clock-to-output delay of every output as a table over the output load, and the shortest and longest clock path from each clock pin. scan_en and scan_mode carry no arcs, because the functional mode holds them at 0. VPWR and VGND appear as plain input pins without timing.

The abstract covers met1 to met4 over the whole block, so the chip routes no signal across it on those layers. On met5 it holds only the block's own shapes. The supply strap segments over the SRAMs are written as VPWR and VGND pin shapes on met5, since they lie on the chip's met5 straps (see Power), and each cell with a met5 pad is a met5 obstruction over its pins' extent. The base of clean-2 has none (0.000% of the outline is blocked on met5). The cover obstructions end at y = 1,479.92 um, the top of the block's shapes, which leaves the 10.64 um below the north edge of the outline free of shapes. The abstract carries no antenna figures, so the chip must repair antennas on the nets into the block's inputs itself.

``make handoff`` fails when any file is missing or empty, and checks what it wrote:

- the abstract reads in OpenROAD with the final database's outline and pins, signal pins on met1 to met4, supply pins on met4 and the cover on met1 to met4
- each Liberty view loads in OpenSTA with the block's ports as pins and with their directions, and every clock-to-output arc of the fast view is shorter than the slow view's
- both netlists link in OpenSTA with the database's instance and port counts, trf.v with every cell resolved
- each SPEF reads back onto the final database with no name that the database lacks, and every driver with a load is annotated

On the base's final database of clean-2 every check passed, and the views had these clock-to-output delays at the lightest load (rising output):

===============  ========  ========  ========
Output           slow      typical   fast
===============  ========  ========  ========
cand_ready       5.292 ns  2.891 ns  1.893 ns
link_valid       2.298 ns  1.277 ns  0.820 ns
link_last        2.373 ns  1.318 ns  0.847 ns
link_data[0]     2.378 ns  1.313 ns  0.839 ns
scan_out[0]      5.176 ns  2.793 ns  1.800 ns
scan_out[5]      4.063 ns  2.211 ns  1.393 ns
===============  ========  ========  ========

Pins
----

Every signal pin is a rectangle at the die edge, on met3 at the west and east edges and on met2 at the south edge. The table is generated from the base revision's final database of clean-2 by ``scripts/handoff_pins.tcl`` (``make handoff-pins``) and is replaced by a new run of it, not edited. Positions are the pins' centers in block coordinates, along the edge.

===============  =========  ======  =====  =================================  ==========  ===========
Pins             Direction  Edge    Layer  Position (um)                      Pitch (um)  Size (um)
===============  =========  ======  =====  =================================  ==========  ===========
cand_ready       output     west    met3   y 16.66                                        1.00 x 0.30
cand_valid       input      west    met3   y 19.38                                        1.00 x 0.30
cand_last        input      west    met3   y 22.10                                        1.00 x 0.30
cand_data[31:0]  input      west    met3   y 24.82 to 109.14, bit 0 first     2.72        1.00 x 0.30
scan_in[5:0]     input      south   met2   x 1027.87 to 1073.87, bit 0 first  9.20        0.28 x 1.00
scan_en          input      south   met2   x 1083.07                                      0.28 x 1.00
scan_mode        input      south   met2   x 1092.27                                      0.28 x 1.00
rst_n            input      south   met2   x 1101.47                                      0.28 x 1.00
clk              input      south   met2   x 1110.67                                      0.28 x 1.00
link_clk         input      south   met2   x 1119.87                                      0.28 x 1.00
link_rst_n       input      south   met2   x 1129.07                                      0.28 x 1.00
scan_out[5:0]    output     south   met2   x 1138.27 to 1184.27, bit 0 first  9.20        0.28 x 1.00
link_ready       input      east    met3   y 18.02                                        1.00 x 0.30
link_valid       output     east    met3   y 19.38                                        1.00 x 0.30
link_last        output     east    met3   y 20.74                                        1.00 x 0.30
link_data[63:0]  output     east    met3   y 22.10 to 107.78, bit 0 first     1.36        1.00 x 0.30
VPWR             supply     straps  met4   x 23.69 to 2203.86, 42 straps      54.28       1.60 wide
VGND             supply     straps  met4   x 17.29 to 2201.29, 42 straps      54.28       1.60 wide
===============  =========  ======  =====  =================================  ==========  ===========

The pattern finder should sit west of the block and the DAQ link interface east of it. The candidate inputs keep only 4.4 ns of their cycle inside the block, and the link outputs leave with 6.4 ns of output delay, so both buses enter and leave at the height of the south strip, where their port flops stand beside the pins.

Clocks
------

============  ========  =========================  =====================================
Clock         Pin       Period                     Relation
============  ========  =========================  =====================================
clk           clk       12.5 ns (80 MHz)           core clock, twice the bunch clock
link_clk      link_clk  16.0 ns (62.5 MHz)         asynchronous to clk
shift         both      40 ns (25 MHz)             one tester waveform on both pins in scan shift
============  ========  =========================  =====================================

Both clocks should come from roots at the south edge of the center column, where their pins are. The only crossings inside the block are the record FIFO and the reset synchronizers, so the chip needs no relation between the two clocks.

The clock report of the base of clean-2 (``make clock-report``, extracted parasitics) gives the late arrival of the rising edge at each clock pin inside the block, with the derates of the constraints and their driving cell (sky130_fd_sc_hd__buf_4) at the clock pin. Skew is the largest arrival less the smallest:

========  ========  ==================  =====  =====  =====  =====
Corner    Clock     Pins                Min    Mean   Max    Skew
========  ========  ==================  =====  =====  =====  =====
ss        clk       8,397 registers     4.235  4.546  4.751  0.516
ss        clk       8 SRAM clock pins   4.171  4.446  4.664  0.493
ss        link_clk  149 registers       4.049  4.108  4.555  0.506
ff        clk       8,397 registers     1.638  1.755  1.850  0.212
ff        clk       8 SRAM clock pins   1.603  1.718  1.822  0.219
ff        link_clk  149 registers       1.549  1.577  1.768  0.218
========  ========  ==================  =====  =====  =====  =====

All figures are in ns. Over registers and SRAM clock pins together, clk spreads 0.580 ns at ss, above the specification's 0.5 ns, and the worst clock pin slew at tt is 0.134 ns on clk and 0.174 ns on link_clk (limit 0.150 ns, ten link_clk pins over). The timing views give the clock paths without the driving cell and without derates, which is what the chip's tree must balance against (shortest and longest path of the rising edge, in ns, from the views of clean-2's base):

========  ===============  ===============
Corner    clk              link_clk
========  ===============  ===============
slow      3.037 to 3.577   1.374 to 1.865
typical   1.717 to 2.019   0.808 to 1.094
fast      1.132 to 1.335   0.523 to 0.707
========  ===============  ===============

The clock pins load the chip's clock tree with 0.23 pF (clk) and 0.69 pF (link_clk) at the slow corner. With the driving cell and derates of the constraints, link_clk arrives about 2.5 ns later at ss than the views give, so a driver weaker than sky130_fd_sc_hd__buf_4 lengthens the block's insertion delay beyond the clock report's figures.

Port budgets
------------

The block was timed with these budgets. Each input and output delay counts from the mean arrival of its clock at the block's registers, not from the clock pin. The constraints take that reference from the sign-off command's SDC helper (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which the copies source from the sign-off installation. A chip team that reads the constraints without that helper replaces the reference by the insertion delay of the timing views.

Functional mode (trf_func.sdc):

=====================================  =========  ================  ================
Ports                                  Clock      Input delay (ns)  Output delay (ns)
=====================================  =========  ================  ================
cand_valid, cand_data, cand_last       clk        0.0 to 8.1
cand_ready                             clk                          0.0 to 8.1
link_ready                             link_clk   0.0 to 6.4
link_valid, link_data, link_last       link_clk                     0.0 to 6.4
scan_en, scan_mode, scan_in            clk        0.0 to 5.0
scan_out[4:0]                          clk                          0.0 to 5.0
scan_out[5]                            link_clk                     0.0 to 6.4
rst_n                                  clk        0.0 to 5.0
link_rst_n                             link_clk   0.0 to 6.4
=====================================  =========  ================  ================

Scan shift (trf_shift.sdc) gives every input and output 0.0 to 16.0 ns against the 40 ns shift clock, with the link port's pins, link_rst_n and scan_out[5] on link_clk and every other port on clk.

Both modes drive every input from sky130_fd_sc_hd__buf_4, load every output with 20 fF and limit transitions to 0.75 ns. Setup uncertainty is 3% of the period (0.375 ns on clk, 0.48 ns on link_clk, 1.2 ns in shift) and hold uncertainty 0.05 ns. Cells and nets take 5% of on-chip variation, early and late, and the SRAMs 10%. In the functional mode each reset pin is bounded by a maximum delay of one period of its clock (12.5 ns and 16.0 ns) into its synchronizer, and the paths between the two clocks by 12.5 ns, all without a hold check.

Resets
------

rst_n and link_rst_n are asynchronous and active low. Each is synchronized by three flops of its own clock, so it takes effect at the third rising edge of that clock after the pin falls and ends at the third rising edge after the pin rises. The clock must run while the reset is asserted. Both resets must be asserted together at power-up. In scan mode the synchronizers are bypassed and the resets follow their pins.

==========  ========  =================  =====================================================================================
Reset       Clock     Minimum assertion  Clears
==========  ========  =================  =====================================================================================
rst_n       clk       4 cycles (50 ns)   every packet, hit slot, track context and formatter record of the core domain, the
                                         configuration registers and the sequence number, but not the t0 and r(t) tables
link_rst_n  link_clk  4 cycles (64 ns)   the record in the link port and every record in the record FIFO
==========  ========  =================  =====================================================================================

The outcome of each reset, and the flush of the record FIFO that follows either one, are specified in the interface document (Interface of morava-trf, section Resets).

Power
-----

The block has one supply pair, VPWR and VGND, at 1.80 V nominal. Its grid is met1 rails under the cell rows and met4 straps of 1.6 um at a pitch of 54.28 um for each net, with VGND halfway between VPWR straps. The SRAMs' supply rings (vccd1, vssd1) are reached only from met5, so 14 short met5 straps of each net over the SRAMs join each ring to the met4 straps beside the macro. They lie on the chip's met5 straps and are pins of the abstract.

The chip's met5 grid must be 3.2 um straps at a pitch of 180 um, VPWR centered at y = 45 + 180k um and VGND at y = 135 + 180k um in block coordinates, so that its straps land on the block's met4 straps and coincide with its met5 segments over the SRAMs. A chip grid at another pitch or offset would cross those segments with the other net. The block must therefore be placed, in R0 or MY, with its y origin in chip coordinates equal to the center of a chip VPWR met5 strap less 45 um, modulo 180 um. With the chip's VPWR straps centered at y = 45 + 180n um, for example, the block's origin lies on a multiple of 180 um. The static drop is taken with the block fed at the via4 crossings of the chip's straps with the block's met4 straps, 167 for VPWR and 128 for VGND (``signoff/trf.feeds.toml``, written by ``scripts/feed_points.tcl`` from the floorplan without the strap pieces that the final grid drops over the channels), with each SRAM taken at 6 mW when active. The block's share of the chip's drop budget is 3% of each rail, and the chip's grid above it must keep its own drop within the rest, because the two drops add.

The block drew 136.6 mW at tt, 1.80 V, 25 C in sign-off's power check of the base of clean-2, with the activity of the testbench's workload run in the functional mode. The sign-off command's static drop on that layout, from those feed points, was 3.55 mV (0.20%) on VPWR and 4.93 mV (0.27%) on VGND (the base's sign-off run in clean-2), so the block takes about a tenth of its 3% share of each rail and leaves the rest to the chip's grid. SRAM power is the figure stated for the sign-off run, so the drop near the macros is an estimate.

Test
----

Full scan uses six chains from scan_in[5:0] to scan_out[5:0], of 1,424 and 1,425 flops each in the base's final netlist (clean-2). The later revisions add their new flops to the chains within 2% of the shortest chain. The core flops fill chains 0 to 5, and the link-domain flops sit at the tail of chain 5 behind a lockup latch, so scan_out[5] is timed against link_clk. No chain ends on a synchronizer's first stage.

================  ========  =========  ===================================================================
Mode              scan_en   scan_mode  Clocks and behaviour
================  ========  =========  ===================================================================
functional        0         0          clk and link_clk at their own rates
scan shift        1         1          both clock pins carry the 40 ns shift clock, clock gates transparent, resets follow their pins, every SRAM deselected
================  ========  =========  ===================================================================

In functional mode scan_en and scan_mode must be tied to 0 or driven low by the chip's test controller. Only these two modes are timed. Capture (scan_mode at 1 with scan_en at 0) is not timed, so the chip's test timing must cover it. The timing views model the functional mode only, and scan shift is timed at the chip from the netlist, the parasitics and trf_shift.sdc.

Later revisions
---------------

Revision trf_eco1 adds the near-wire update and trf_eco2 adds the chi-square quality flag on top of it. The base revision already accepts writes to their registers and ignores them. Each feature stays off after every core reset until its register is written by a register-write packet, and every register write is a configuration barrier, so a new setting never reaches a track in flight.

========  =============  ======  ==========  ===================================================================
Address   Register       Width   Revision    Use
========  =============  ======  ==========  ===================================================================
0x89      near_radius    16      trf_eco1    near-wire radius, whose write turns the near-wire update on
0x8A      near_var       16      trf_eco1    near-wire variance, written with or before near_radius
0x8B      chi2_limit     12      trf_eco2    chi-square limit, whose write turns the quality flag on
========  =============  ======  ==========  ===================================================================

In trf_eco2, record bit 71 (bit 7 of the first beat) is the quality flag, set when the chi-square's integer part is above chi2_limit. It is 0 in the other revisions. Formats, ranges and the update rule are given in the interface document (section Configuration registers) and the specification (section Later revisions).

What was not checked
--------------------

- The SRAMs have a typical view only, with a 10% derate in the constraints. Every timing figure that involves an SRAM is an estimate, and the slow and fast views use that same typical SRAM view.
- The views come from the base of clean-2 (release 1.0), which is not signed off. It misses setup by 2.069 ns at ss on 316 endpoints, breaks slew limits on 859 pins and capacitance limits on 252 at ss, clock pin slew on ten link_clk pins (166.8 ps at tt), the clock skew target (0.580 ns at ss) and the antenna rule on 215 nets, among them SRAM inputs (signoff/pending). Hold, the grid, LVS, DRC, routing and the static drop pass. The figures in these notes carry those faults.
- The GDS carries the flow's metal density fill on met1 to met4 (datatype 28). The sign-off command's DRC did not check density, so the chip's density check must include the block's area.
- The timing views hold no power data, and they model the functional mode only. Capture mode is not timed.
- The views of trf_eco2 were written by ``make handoff-eco2`` from clean-2's ECO 2 layout (release 1.0), and every hand-off check passes on them. That layout fails sign-off: hold in the shift mode by 1.546 ns at ss on four link_clk to clk crossings into synchronizers, setup at ss by 9.874 ns on the quality flag, one met2 spacing marker that ECO 1 left, and the base's and ECO 1's open items (signoff/pending). Its link_clk port net is routed directly (604 um), where the base's runs 3,630 um, so its link_clk insertion is about 2.3 ns shorter at ss than the base's (its views' clock-to-output on link_valid is 1.882 ns slow and 0.665 ns fast against the base's 2.298 and 0.820 ns), and a chip that integrates both revisions cannot take one clock figure for both. That layout no longer exists, and clean-2's ECO stages cannot build it again. These views are not for integration; they are to be written again from the ECO 2 layout that the flow now builds (run clean-4), which has not been done. The frozen check, which holds the pins, clock tree and placement of an ECO 2 layout to its ECO 1's, passes with its exceptions narrowed to the revision's own new flops on clean-4's ECO 2 layout, not on the layout of these views. clean-4's ECO 2 again draws the link_clk port net short and misses hold in the shift mode by 1.528 ns at ss.
- In the base, the link_clk port net runs 3,630 um from the pin to clkbuf_0_link_clk, 597 um away, and loads the pin with about 0.69 pF at ss. That detour is in the link_clk insertion delays above. A later base build that routes the net directly shortens link_clk's insertion by about 2.3 ns at ss, and the chip's tree must then be balanced again.
