syn-1: synthesis settings against the engine's logic depth, none adopted
========================================================================

The worst paths at global route (route-9) run through 45 to 50 stages of size-1 gates in E3 and E8. The RTL is frozen, but the netlist is not, so five synthesis settings were tried at commit 5237ca9, each in a work folder of its own. Every netlist was judged the same way in OpenROAD before placement, since no placement can mend a stage count: ss library and the flow's SDC, repair_design, 4 fF of wire on every net, then repair_timing -setup (four passes), with the worst slack of a few register groups taken afterwards.

==============================================  ======  ============  =========  =============  =====================
Setting                                         Cells   Area (um2)    e4_radius  writeback_c11  Worst group
==============================================  ======  ============  =========  =============  =====================
stage settings (ABC_AREA 1, -noabc -booth)      97,197  616,541       -0.557     -0.671         e3_var_pred -0.727
ABC_CLOCK_PERIOD_IN_PS 6000 or 9000             97,197  616,541       same       same           same netlist
ABC_AREA 0 (the flow's speed script)            70,420  607,655       not taken  not taken      -9.237 (E8 to writeback)
the platform's full-adder map (ADDER_MAP_FILE)  60,691  539,301       -7.261     -6.294         scheduler -7.864
SYNTH_RETIME_MODULES trf_engine                 97,172  616,442       -0.557     -0.671         e3_var_pred -0.727
==============================================  ======  ============  =========  =============  =====================

The delay target in ABC_CLOCK_PERIOD_IN_PS reaches ABC only as the string {D} in a script, and the flow's area script, which the stage uses, has none, so the three periods gave netlists identical to the byte. The speed script took 27% fewer cells but mapped E8 into slower complex gates. The full-adder map cut the area by 12.5% and the cells by 38%, which would ease the center column, but its chains of full-adder cells are 6 to 7 ns slower at ss than the stage's netlist. ABC's retiming of the engine moved almost nothing (25 cells fewer, no change in slack), and a retimed engine would also rename the registers that both ECOs are matched to.

OpenROAD's restructure -target timing was tried on the floorplan database (slack threshold 3 ns, depth threshold 10). It picked the reset and recovery paths, which have nine stages at most, and discarded every result (RMP-0004).

No setting shortens E3 or E8, so the stage settings stay as they are. Their depth comes from the RTL, where E3, for example, computes the radius difference, its product with the angle fraction, the sum and the clamp in one stage. route-9 finds every multiply-add stage of the recursion over the period with the global-route estimate, so no single stage's RTL is the cause either.
