eco1-3: the near-wire update's physical stage with scan hold cells, on the base of eco-2
========================================================================================

eco1-3 is ``make eco1`` on the base's final layout of run eco-2, at 3 threads, with the scan hold step of commit fd52cf1. eco1-2's sign-off had missed hold by 0.089 ns at ff on the new flop cfg_near_radius[3]'s scan input. The stitch had put that flop behind config_registers/layers[20].z_value[12], a flop on a gated branch whose clock arrives 0.31 ns before the new flop's leaf. The ECO stage repaired no hold.

The change (scripts/eco_edit.tcl, flow/eco_stage.tcl):

- After the stitch, the stage times every scan input that the stitch connected: each new flop's own, and the input that now follows it. It holds the scan enable and the test mode high, as the shift mode does, and times both corners with placement parasitics. Each input with less than 0.25 ns of hold slack gets a sky130_fd_sc_hd__dlygate4sd3_1 in front of it, in rounds, and the placer legalizes the new cells again.
- The 0.25 ns is the route stage's hold margin of 0.05 ns and 0.20 ns for the estimate. On eco1-2's placed database the estimate gave cfg_near_radius[3]'s scan input +0.140 ns at ss and -0.069 ns at ff, where sign-off found -0.044 ns and -0.089 ns. The estimate's launch clock through the gated branch arrives 0.18 ns later at ss than the extracted one.
- The stitch counts a scan flop on another clock leaf 100 um farther. That changed no choice here: the chains end as in eco1-2.

The tool's lines::

    [INFO FLW-0951] 108 cells added, 34 of them flops, 0 removed:
    max displacement          222.5 u
    [INFO FLW-0952] scan chains 1424 1424 1424 1424 1424 1425 before, 1424 1424 1424 1452 1429 1426 after
    [INFO FLW-0984] round 0: scan input config_registers/cfg_near_radius\[3\]$_DFFE_PP_/SCD hold slack -0.069 ns
    [INFO FLW-0986] 16 delay cells on scan inputs: eco1_scan_hold_0 ... eco1_scan_hold_15
    max displacement           10.0 u
    [INFO FLW-0953] 124 cells new or moved (0 moved), 263 nets to route again
    [INFO DRT-0199]   Number of violations = 3941.   ... 0 after 22 iterations
    [INFO FLW-0947] antenna diodes: 277 pins in 261 nets violate; 110 diodes on 72 pins of 56 nets; 0 pins need more than 8; 0 pins short of room; 205 pins on nets outside TRF_ANTENNA_NETS left as they are
    [INFO DRT-0199]   Number of violations = 3263.   ... 0 after 13 iterations (reroute after the diodes)
    [INFO ANT-0002] Found 212 net violations.

In round 0, 16 of the 56 scan inputs were under the margin, the worst at -0.069 ns. After one cell each, the lowest was 0.260 ns. The stage took 3 h (11:33 to 14:32) at 3 threads. Most of that was the two detailed routes, beside two other runs.

Sign-off (``signoff run signoff/trf_eco1.toml -j 4 --record``, build/signoff/eco1): **SIGNOFF OPEN**, 26 passed; open: antenna, slack, clocks, electrical.

- Passed:
  - hold in both modes at every corner (worst +0.020 ns, the base's)
  - frozen (9 of 9; 34 clock-tree changes, the new flops, allowed)
  - goals: cells_added 124 of 150, cells_moved 0 of 300, die area and track rate
  - DRC, LVS, grid, IR, routing, placement, bench (15 of 15), mutants (16 of 16), coverage, equivalence, crossings, gatesim (22 of 22), power and the constraints' checks
- Setup at ss: -11.437 ns on 358 endpoints (eco1-2: -11.191 ns on 357). The worst path is the near-wire comparison rt_table/rt_entry_even[20] to engine/e3_near_wire, as the specification's section on later revisions gives it.
- Slew: 1,452 pins over at ss, 691 at tt and 429 at ff. The base has 878, 295 and 141.
  - The rest lie on the revision's own nets. The worst is the enable of the 16 near_var flops, which the new cell eco_cell_eco1_393 drives with 6.372 ns of slew. The near_radius, E3 radius and command nets follow.
  - Capacitance is over on 317, 232 and 183 pins, against the base's 252, 192 and 180.
  - The cause is where the new cells stand. With no room reserved beside the changed registers (review R32), the legalizer put them up to 222.5 um away. The stage also sizes and buffers none of the revision's nets.
- Clock pin slew: 201 ps at tt on cfg_near_var[15] CLK, with 57 pins over 150 ps. The revision's 34 flops join the nearest existing leaf and load it beyond its slew.
- Antennas: 212 nets. These are the base's 199 and 13 of the revision's that its one antenna round left.

The record of eco1-2 said that electrical and clocks carry the base's misses. That reading was wrong. The same revision nets were over there, and it was not checked against the base's pin lists. The pending rows of trf_eco1 now give each figure against the base's, with its cause.

What this leaves for the next build: room beside the near-wire registers (R32), slew and capacitance repair of the revision's own nets inside the ECO stage, and a leaf choice that keeps each leaf within its slew.

A probe on this run's placed database (5_5_eco1_placed.odb, not a flow stage) ran the resizer's repair_design with every net not driven by a new cell held by set_dont_touch. It used placement parasitics in the func mode at both corners. On the revision's 124 nets it found 64 slew and 10 capacitance violations, with a worst slew of 5.206 ns. It resized 32 new cells and inserted 111 buffers in 64 nets, after which no pin of those nets was over 0.75 ns (worst 0.708 ns). No base cell changed. The 111 buffers would bring the revision to 235 cells against its limit of 150, so a repair of the revision's nets alone cannot fit the budget while its cells stand this far from their registers. The room beside them (review R32) comes first.

The project's own checks on this final layout (``make <check> CHECK_VARIANT=eco1``, run in this checkout with make told not to rebuild the final databases):

- Floorplan and scan: passes; the center column (64.4%) is listed. The chains hold 1,424 to 1,452 flops, all 8,579 scan flops.
- Scan shift through every chain: passes.
- Broken-chain check (scan-shift-bad): the broken chain fails, as it must.
- Four-state reset run: passes.
- Clock report: **fails**.
  - clk skew at ss is 0.762 ns over registers and SRAM clock pins; the base had 0.774 ns.
  - clk pin slew at tt is 0.203 ns at cfg_near_var[15] CLK, with 47 pins over 0.150 ns. These are the revision's leaf, which the base did not have.
  - link_clk pin slew is 0.181 ns on 10 pins, as on the base.
- Pictures: written; the layout picture is eco1-3_layout.png.
