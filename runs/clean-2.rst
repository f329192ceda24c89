clean-2: the closing run's second attempt, resumed
==================================================

clean-2 is the clean-checkout ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` that closes the closure work, in its own clone under the cache folder, at nice 10. Its first attempt, clean-1, stopped in the route hook; the hook was fixed in commit 8527af2 and the run was started again from global routing. The session ended it in detailed routing. In this session the same clone, with its build folder, was started again with the same command. Make began again at the route stage, so global routing ran once more (476 s for the main pass).

- Detailed routing matched route-14 and clean-1: 65,089 markers after the first iteration and 0 after the 17th, in 7,000 s.
- While the base built, the clone was moved forward to e07efc3, 2509c1c and edeaea8. Those commits change only the ECO stages' scripts, signoff/trf_eco2.toml and records. None of them is a prerequisite of a base stage, so the base is still the build of 8527af2. The ECO stages, when make reaches them, use the scripts of edeaea8.
- At landing the run had finished the route hook's diodes and reroute and was in the route stage's timing ECO. The base's final steps, both ECO stages (about 2 h 15 min to 2 h 30 min each) and the three sign-off runs are still to come, so the run cannot end in this session. If the cache folder comes back, make resumes from the last finished stage. A stage that is stopped part way through starts again.

Log: /var/cache/morava-trf/clean/make_signoff.log (not in the repository); the run's steps are in ../run.log beside the clone.

Resumed again (the next session)
--------------------------------

The session's end had stopped the run in the route stage's timing ECO. The same clone and build folder were started again with the same command at 22:49; make began again at the timing ECO's func pass (5_route.odb), since the shift-mode pass had finished.

- The func pass moved 8 clock leaf buffers toward their loads (FLW-0981) and routed 16 nets to 0 markers in 4 passes (280, 30, 24, 0).
- Its antenna round found 261 pins on 247 nets over the ratio and put 138 diodes on 65 pins of 51 nets; 190 pins need more than 8. Detailed routing then took 33 passes to 0 markers (3,569 at the first, 125 from the 12th to the 16th).
- This base is not the layout of eco-2: eco-2's antenna round had 225 pins, 71 diodes and 8 passes. The route hook's diode repair at the global level (commit 8527af2) came after eco-2, so the two builds differ from the route hook on. Their sign-off figures are not the same run's and are not compared here.
- The base's final stage ended at 00:31 (6_final.odb, .gds, .spef).
- eco1's stage began at 00:37 with the scripts of edeaea8, which the clone had at that moment. Trial eco2g had just shown that those scripts crash in the antenna round's release of the held clock wires (runs/eco2-hold.rst), so that stage was ended by hand. The clone was moved forward to 6978560 and 5c29912, and then, after trial eco2i, to fb0b1c9. make signoff was stopped and started again at 02:01 on fb0b1c9. It went straight to eco1's route step, since eco1's and eco2's synthesis had finished.
- ECO 1's held route (scripts of fb0b1c9) ended at 15 markers after 24 passes. Its antenna session freed the nets at them (205 nets) and was at 3 markers in pass 9 when make was stopped by hand at 03:45, because its script would have stopped at the placement check's tie cell padding, as trial eco2j's did. The clone was moved forward to 5e3aaef and make signoff started again. Since that move changed the route session's scripts (860ac23 moved the session's opening into flow/eco_open.tcl), make redid ECO 1's route session; it ended at the same 15 markers, and the run was in ECO 1's antenna session at landing (612, 148, 91, 45, 45 markers in its first passes).

Resumed a third time: the base's and ECO 1's sign-off, ECO 2, and the release runs
----------------------------------------------------------------------------------

The session's end had stopped the run in ECO 1's antenna session (its fifth pass, 45 markers). The clone was moved forward to 431dc63, whose changes since 5e3aaef are records and documents only, so no stage's inputs changed. So that the sign-off runs overlap the ECO stages, ``make signoff`` ran in three parts from 05:45, each the same target with ``SIGNOFF_VARIANTS`` narrowed: ``base`` (its flow was up to date, so only the sign-off command and the own checks ran, ``SIGNOFF_JOBS="-j 6"``); ``eco1`` (``NUM_CORES=8``, ``-j 6``); and ``eco2``, started once ECO 1's stage was done and its sign-off had begun. All three pass ``SIGNOFF_ARGS=--record``. The release runs (``signoff run ... --release``) followed each variant's recorded sign-off, at nice 10. The script that started the parts wrote a wrong exit status into ../run.log: its ``$(date)`` ran before ``$?`` was read, so each part reads ``rc=0``. The parts' own logs end with make's error where a step failed, and the figures below come from those logs.

Base
~~~~

``signoff run signoff/trf.toml -j 6 --record``: **SIGNOFF OPEN**, 24 passed; open: antenna, slack, clocks, electrical (lock, frozen, rebuilt, levels, faults and record not applicable; the clone has no lock to compare).

- setup at ss -2.069 ns, 316 of 17,456 endpoints, 186.4 ns in all, worst engine/e8_chi2_shift[0] to engine/writeback_chi2[19]; tt +0.886 ns, ff +1.527 ns
- hold +0.052 ns worst (shift mode, ff); func ss +0.356, tt +0.160, ff +0.080 ns
- slew 859 pins over at ss, 273 at tt, 134 at ff, worst rt_bank0/macro/addr0[1] 7.502 ns at ss; capacitance 252, 191 and 179, worst rt_bank0/macro/dout0[11] 624.2 fF
- clock pin slew 166.84 ps at tt on record_fifo/flush_ack CLK, 10 of 8,546 pins over 150 ps
- antenna: 215 nets
- routing, DRC (236 rules, 0 markers), LVS, grid: pass; static drop 0.274% on VGND (4.93 mV) and 0.197% on VPWR (3.55 mV)
- power 136.6 mW at tt on the workload run; 97,191 cells synthesized, 113,538 placed, 835,026 um2 of cells, 3,541,068 um of wire

The project's own checks: the floorplan check (center column 64.2%, listed), scan shift, the broken-chain check and the four-state reset run pass; the pictures were written. ``make clock-report`` fails: clk skew over registers and SRAM pins 0.580 ns at ss (registers alone 0.516 ns; eco-2: 0.774 and 0.705), and link_clk pin slew 0.174 ns at tt on 10 pins.

ECO 1
~~~~~

The antenna session freed the 205 nets at or within 5 um of the route session's 15 markers (all in the ingest unit, near x 713 to 737 um, y 521 to 544 um) and 408 more near its 74 diodes; 111,292 nets were held. Its route's iterations 0 to 9 left 612, 148, 91, 45, 45, 20, 20, 3, 3 and 3 markers, and iterations 10 to 24, the last, left 1: a met2 spacing of 0.08 um between ingest/_00763_, one of the freed nets, and the met2 of a VPWR via stack under the met4 strap at x 728.53 um (the marker at 728.48 to 728.56, 535.66 to 536.03 um). The router drew the freed net's met2 on the track beside the via stack and did not move it in those 15 iterations. Why it could not was not traced.

- The stage: 108 cells of the changed logic (34 flops), 17 branch buffers (its budget), 18 delay cells on scan inputs: 143 new cells, none moved, 287 nets routed again; chains 1,424 to 1,452 (1.97% of the shortest); the antenna round put 74 diodes on 44 pins of 36 nets.
- ``signoff run signoff/trf_eco1.toml -j 6 --record``: **SIGNOFF FAIL**, 23 passed; failed: routing and drc, both on that one marker (``rules/Metal_Spacing/met2``, VPWR and ingest/_00763_ at 728.520 535.840 um; ``rule/m2.2``, at 728.52 535.84); open: antenna, slack, clocks, electrical.
- setup at ss -8.954 ns (eco1-3: -11.437 ns), worst engine/e2_time_fraction[2] to engine/e3_near_wire, 332 of 17,556 endpoints, 237.8 ns in all
- hold +0.049 ns worst, every mode and corner
- slew 1,196 pins over at ss (eco1-3: 1,452), worst the base's rt_bank0/macro/addr0[1], then eco_cell_eco1_420/A1 at 5.005 ns; capacitance 273 at ss (eco1-3: 317)
- clock pin slew 184.68 ps at tt on config_registers/cfg_near_var[13] CLK, 40 of 8,580 pins over (eco1-3: 201 ps, 57 pins)
- antenna: 221 nets
- frozen, LVS, grid, static drop, goals: pass

Own checks on ECO 1's layout: the floorplan check (center column 64.4%, listed), scan shift (chains 1,424 to 1,452), the broken-chain check and the four-state reset run pass, and the pictures were written. ``make clock-report`` fails: clk skew 0.557 ns at ss over registers and SRAM pins, clk pin slew 0.186 ns at tt on config_registers/cfg_near_var[12] CLK (45 pins over) and link_clk pin slew 0.174 ns (10 pins).

ECO 2
~~~~~

``make eco2`` began at 06:49 on ECO 1's final database above.

- The stage: 69 cells of the changed logic (19 flops), 28 branch buffers (budget 56), 16 delay cells on scan inputs: 113 new cells, none moved, 193 nets routed again; chains 1,425 to 1,453 (1.96% of the shortest).
- The held route (110,551 nets held; 1,140 left to the router near the 113 new cells) went from 6,551 markers to 28 in its 25 iterations (0 to 24) and ended at 08:03.
- The antenna session freed the 597 nets at or near those 28 markers (all in the south strip, x 1,228 to 1,658 um, y 55 to 191 um, and one at 1,482, 545 um) and 236 near its 26 diodes (on 25 pins of 17 nets). Its route went 268, 84, 86, 64, 64, 5, 5, 0 markers; the 5th iteration, with the stubborn tiles, took 36 minutes. The final GDS was written at 08:55.
- ECO 1's marker stays: its net, ingest/_00763_, keeps ECO 1's route, and neither of ECO 2's route reports lists the marker.

``signoff run signoff/trf_eco2.toml -j 6 --record``: **SIGNOFF FAIL**, 23 passed; failed: routing, drc (ECO 1's marker, ``rule/m2.2`` at 728.52 535.84) and slack; open: antenna, clocks, electrical.

- setup at ss -9.874 ns on the new quality flag, scheduler/queue_head[1] to formatter/record_quality, 345 of 17,606 endpoints, 292.9 ns in all (eco2-1: -21.471 ns). The flag's logic starts from the base's scheduler/_23878_, which reaches its value 12.3 ns after the launch clock reaches the flop, and adds eight new cells (eco_cell_eco2_213, a nor4b_1, takes 1.87 ns; eco_cell_eco2_264, an o311a_1, 1.84 ns into 129 fF). Setup at tt passes, so the pending row for it, written for eco2-1, fails as stale ("nothing fails under the pending row ... remove the row").
- hold fails in the shift mode: -1.546 ns at ss, -0.903 ns at tt, -0.648 ns at ff, on 4 endpoints: record_fifo/flush_ack and record_fifo/read_gray[2:0] into the first stages of their clk synchronizers. The launch clock, link_clk, reaches record_fifo/flush_ack at 1.75 ns at ss, and clk reaches the synchronizer at 4.70 ns. The link_clk port net, from the pin at x 1,119.7 um on the south edge to clkbuf_0_link_clk at (1,656.5, 59.8) um, has 3,630 um of wire in the base and in ECO 1 (a detour: the two are 597 um apart) and 604 um in ECO 2 (at ss with its load, 152.6 fF in ECO 2 against 692.5 fF in ECO 1 and 690.6 fF in the base; the port's delay to its buffer falls from 2.12 to 0.46 ns). ECO 2's held route left it to the router, because it comes within 0.5 um of a new cell on li1 or met1 (the stage's rule for clock nets), and the router drew it short: the route session's database (5_5_eco2_routed.odb) already has the 604 um route. ECO 1's final database keeps the net's global route guides (25 boxes): up met4 from the pin to y 938 um, east on met3 to the die's east edge at x 2,221 um, down met4 to y 103 um and west to the buffer. Why the router took a new, shorter path for it in ECO 2 was not traced. The tree of link_clk then arrives about 2.3 ns earlier, and the shift mode, which drives both clock pins from one waveform, times these link_clk to clk crossings. The functional mode passes hold, and the frozen check passes.
- slew 1,321 pins over at ss (eco2-1: 1,657), worst config_registers/cfg_chi2_limit[0] DE at 9.059 ns: the enable net of the 12 new flops, as in trial eco2j; capacitance 277 at ss
- clock pin slew 184.7 ps at tt on ECO 1's leaves, 40 of 8,599 pins over
- antenna: 225 nets; among them the base's gate_test_enable (ratio 1,187 on met3 at formatter/position_gate's SCE, against 400), which is not in the base's or ECO 1's list, so ECO 2's routes drew it again; the antenna round repairs only the nets that the revision changed
- routing: ECO 1's one marker (VPWR and ingest/_00763_ at 728.520 535.840 um)
- frozen, grid, LVS: pass

Own checks on ECO 2's layout: the floorplan check (center column 64.5%, listed), scan shift, the broken-chain check and the four-state reset run pass, and the pictures were written. ``make clock-report`` fails: clk skew 0.579 ns at ss, clk pin slew 0.186 ns at tt (45 pins) and link_clk pin slew 0.180 ns (10 pins). It gives link_clk's registers a mean arrival of 1.906 ns at ss (1.846 to 2.362 ns), against 4.108 ns in the base and 4.113 ns in ECO 1: the shorter port net of the hold finding above.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-base handoff-pins`` (08:52) and ``make handoff-eco2`` (09:46) ran in the clone after the recorded sign-offs of those variants. Every hand-off check passed on both. The pins table is the same as the one in the integration notes. The base's views give link_valid a clock-to-output of 2.298 ns slow and 0.820 ns fast, and ECO 2's 1.882 and 0.665 ns, again through the shorter link_clk port net.

Wire changes of the ECO stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make wire-changes CHECK_VARIANT=eco1`` and ``CHECK_VARIANT=eco2`` (new with this record: scripts/wire_lengths.tcl and scripts/wire_changes.py, a report that judges nothing), with ``FLOW_BUILD`` set to the clone's build folder, compare each revision's final layout with the one that its stage started from. A net's length is the sum of the long sides of its wire's rectangles, vias left out.

- ECO 1 against the base: 530 of the base's nets changed length (185 shorter, 345 longer), 405 of them with the same pin count; 87 changed by more than 50 um and 20%. Most of the 87 gained pins: the clock leaves that the new flops joined (clknet_leaf_9_clk_regs from 75.6 to 727.7 um) and the engine nets that now reach new cells (engine/_000018_ from 36.2 to 410.3 um). 14 kept their pin count, the largest net35870 (988.9 to 1,357.1 um) and t0_bank1/net36085 (1,063.1 to 834.7 um).
- ECO 2 against ECO 1: 695 nets changed length (238 shorter, 457 longer), 631 of them with the same pin count; 20 changed by more than 50 um and 20%. Eight of the 20 kept their pin count, and four of those were drawn far shorter: config_registers/net32944 (3,554.8 to 502.1 um), link_clk (3,630.0 to 604.1 um), config_registers/net32941 (3,478.8 to 487.1 um) and net36080 (2,901.3 to 780.1 um). The base's global route had sent each round a detour of about 3 mm. Clock leaves that the new flops joined grew: clknet_leaf_229_clk_regs from 125.8 to 525.8 um, and the record FIFO's entry clocks by 100 to 265 um.

So the held route keeps most of the base's nets, but a net that the stage frees can be drawn again on a new path. That shortened four of the base's detours, and it moves clock arrivals where the net is a clock. The reports are build/wire_changes/clean2_eco1/base_eco1.txt and clean2_eco2/eco1_eco2.txt in this checkout's build folder.
