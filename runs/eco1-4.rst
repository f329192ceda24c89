eco1-4: trial of the ECO stage with the revision's cells sized and the leaf choice limited
==========================================================================================

eco1-4 is a trial of the near-wire update's stage on the base of eco-2, with the scripts of commit e07efc3. It ran under a flow variant of its own (``eco1n``), because ``make eco1``'s result eco1-3 is ECO 2's start in this build folder. It was started by hand with ORFS's ``run`` target at 4 threads, with the same settings as the make rule (TRF_ECO_ROUTE_ITERATIONS 64, TRF_ECO_ANTENNA_ROUNDS 1), and then ``do-finish`` and ``do-gds``. It took 2 h 14 min for the stage (17:35 to 19:49), beside two other runs.

The changes against eco1-3 (scripts/eco_edit.tcl, flow/eco_stage.tcl):

- Sizing. After the stitch, each new cell whose output net has a pin over 0.60 ns of slew, by the placement estimate, takes the next stronger cell of its own family. There are up to four rounds. The placer then legalizes the resized cells and the scan hold cells together. No cell is added and no base cell changes.
- Leaf choice. A new flop joins the nearest clock leaf from its own root only while that leaf holds fewer sinks than the largest leaf of the same root in the frozen tree.

The tool's lines::

    [INFO FLW-0951] 108 cells added, 34 of them flops, 0 removed:
    max displacement          222.5 u
    [INFO FLW-0952] scan chains 1424 1424 1424 1424 1424 1425 before, 1424 1424 1424 1452 1429 1426 after
    [INFO FLW-0989] round 0: 73 new cells drive a pin over 0.60 ns, worst 5.206 ns at config_registers/cfg_near_var\[11\]$_DFFE_PP_/DE
    [INFO FLW-0989] round 1: 34 new cells drive a pin over 0.60 ns, worst 2.013 ns at eco_cell_eco1_453/S
    [INFO FLW-0989] round 4: 18 new cells drive a pin over 0.60 ns, worst 1.070 ns at eco_cell_eco1_453/S
    [INFO FLW-0992] 73 new cells resized: ...
    [INFO FLW-0986] 17 delay cells on scan inputs: eco1_scan_hold_0 ... eco1_scan_hold_16
    max displacement          172.9 u
    [INFO FLW-0953] 125 cells new or moved (0 moved), 269 nets to route again
    [INFO DRT-0199]   Number of violations = 4601.   ... 0 after 27 iterations
    [INFO FLW-0947] antenna diodes: 267 pins in 252 nets violate; 87 diodes on 55 pins of 42 nets; 4 pins need more than 8; 0 pins short of room; 208 pins on nets outside TRF_ANTENNA_NETS left as they are
    [INFO DRT-0199]   Number of violations = 3497.   ... 0 after 13 iterations (reroute after the diodes)
    [INFO ANT-0002] Found 218 net violations.

With the same base, edits and placement before the sizing, a probe of the placed database (not a flow stage) read the revision's output nets after the final legalization. 28 pins were over 0.75 ns, the worst 2.057 ns at cfg_near_var[8]'s enable. The legalizer had moved the larger cells by up to 172.9 um. A second sizing pass after the legalization was tried in the probe. It moved cells by up to 289.3 um and left the same 28 pins, worst 1.558 ns, so the stage keeps one pass. The 34 new flops joined eleven leaves of at most 15 sinks each. eco1-3 had put 16 of them on one leaf, which then held 30.

Sign-off, with a copy of signoff/trf_eco1.toml whose final files point at the variant (``signoff run <copy> -j 4 --out build/signoff/eco1n``, without --record): 26 passed. The copy's name has no pending rows, so every open item shows as failed, and its record item fails because runs/signoff.csv has no row for it. Against eco1-3's sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - eco1-3
     - eco1-4
   * - setup at ss
     - -11.437 ns, 358 endpoints, 322.8 ns
     - -9.607 ns, 339 endpoints, 282.0 ns
   * - hold, worst of both modes
     - +0.020 ns
     - +0.020 ns (ff), +0.028 ns (tt), +0.142 ns (ss)
   * - slew, pins over at ss / tt / ff
     - 1,452 / 691 / 429
     - 1,271 / 487 / 249
   * - capacitance, pins over at ss / tt / ff
     - 317 / 232 / 183
     - 285 / 212 / 185
   * - clock pin slew at tt
     - 201 ps, 57 pins
     - 170.8 ps, 55 pins, at cfg_near_var[8] CLK
   * - antenna nets
     - 212
     - 218
   * - cells added, moved
     - 124, 0
     - 125, 0
   * - frozen, DRC, LVS, grid, IR, routing, bench, mutants, gatesim
     - pass
     - pass

The worst slew on a revision net is now 5.597 ns at eco_cell_eco1_401/A1. That net is driven by a base cell of the engine's E3 radius, which the revision extends to its far comparator. The stage may not resize the base's cells, so sizing does not reach it. Six more antenna nets than in eco1-3 remain, and 4 pins would need more than 8 diodes.

The clone of the closing run (clean-2) was moved forward to e07efc3, and later to 2509c1c and edeaea8, before its ECO stages started. Its ECO stages therefore use eco1-4's sizing and leaf choice, with the clock wire hold of 2509c1c and the branch buffers of edeaea8, neither of which eco1-4 had.
