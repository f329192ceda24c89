eco2g, eco2h, eco2i, eco2j: the chi-square stage with its routes held, on eco1-3's layout
=========================================================================================

Four trials of ECO 2's stage (flow/eco2.tcl) on ECO 1's layout of run eco1-3, as flow variants that are not make targets (scripts in the cache folder, the same arguments as the make rule; logs in the cache folder, not in the repository). Each added the same 113 cells: 69 of the revision's edit (19 flops), 28 branch buffers (commit edeaea8), 16 delay cells on scan inputs; 3 new cells were resized, none moved, and 193 nets were routed again. The chains end at 1,425 to 1,453 flops.

Trial eco2f, with the FIXED clock wires of commit 2509c1c and no branch buffers, had been stopped by the previous session's end in its detailed route and was not run again; eco2g took its place with the branch buffers too.

eco2g: clock wires FIXED (scripts of edeaea8, 6 threads)
---------------------------------------------------------

- The stage held 1,212 clock wires FIXED; 70 crossed a new cell and 245 had a patch rectangle that the copy does not write.
- Its detailed route started from the whole design: 7,826 markers in the first pass, 0 after 17 passes.
- The antenna round then stopped the stage with a segmentation fault in dbWireDecoder::begin, inside eco_release_crossing: a held net had no wire left to read. The trial ended there (stage log ``rc=2`` at 00:04).
- The FIXED hold is gone from the scripts since commit 740019f.

eco2h: every unchanged net held as a special net (commit 740019f, 4 threads)
----------------------------------------------------------------------------

::

    [INFO FLW-0995] held wires: 111273 nets held as special for the route (1493003 shapes), 385 left to the router because they come near one of 113 new or resized cells on li1 or met1, 0 with opcodes that the reader does not place or a rectangle with odd sides
    [INFO FLW-1003] pin access cleared: 328 access patterns of 176 masters
    pin access: 12 min 48 s; detailed route: 6532, 3910, 3421, 1402, 727, 497, 370, 288, 234, 209, 137, 102, 65, 55, 54, 54 markers

- Each pass took about 2 minutes, against about 6 in the routes that start from the whole design.
- The markers stayed at 54 in iterations 14 and 15 (numbered from 0, as the router does), and the trial was stopped by hand in iteration 16. The router writes its marker report only at the end, so their kind is not known.
- Cause assumed: a new cell whose pins the held nets close in. Commit 6978560 therefore hands a signal net to the router also when its met2 shapes come within 1.5 um of a new cell. Clock nets keep the narrower rule (li1 or met1 within 0.5 um), since the hold exists for them.

eco2i: the wider release for signal nets (commit 6978560, 6 threads)
--------------------------------------------------------------------

::

    [INFO FLW-0995] held wires: 110562 nets held as special for the route (1465789 shapes), 1096 left to the router because they come near one of 113 new or resized cells (clock nets on li1 or met1 within 0.5 um, others also on met2 within 1.5 um), ...
    detailed route: 6579, 3917, 3401, 1530, 886, 527, 431, 331, 280, 239, 119, 87, 62, 61, 61, 61, 22, 25, 15, 12, 12, 7 (iterations 21 to 26), 5, 5, 4, 4, 3, 3, 3, 3, 2, 2, 2, 2, 1, 1, 1, 1 (iterations 39 to 42, numbered from 0 as the router does)

- The release of signal nets near new cells took the markers from 54 to a few, but the last one stayed from iteration 39 on. The late passes took from 33 s to 5 min 20 s, and iteration 43 had run 10 min 42 s and reached 90% when the trial was stopped by hand (the cap was 64). No routed database and no marker report came out of it.
- Commit 5c29912 made both routes write their marker reports every 8 passes. Commit fb0b1c9 caps the held route at 24 passes (ECO_ROUTE_ITERATIONS) and lets the antenna session leave to the router every net that a marker of the first route names, and every net with a shape within 5 um of such a marker.

eco2j: the capped held route and the freed nets at its markers (commits fb0b1c9 to 5e3aaef, 6 threads)
------------------------------------------------------------------------------------------------------

The route session ran with the scripts of fb0b1c9; the antenna session with those of 860ac23 (the same logic, with the session's opening moved into flow/eco_open.tcl)::

    route session:
    [INFO FLW-0995] held wires (all): 110562 nets held as special for the route (1465789 shapes), 0 left to the router at earlier markers, 1096 more left to the router because they come near one of 113 new or resized cells ...
    pin access: 11 min 59 s; detailed route, 24 passes: 6579, 3917, 3401, 1530, 886, 527, 431, 331, 280, 239, 119, 87, 62, 61, 61, 61, 22, 25, 15, 12, 12, 7, 7, 7 ...
    markers left: 6 Short, 1 Metal Spacing, on 12 nets (the scheduler's region, where the flag's comparator and branch buffers stand)
    antenna session:
    [INFO FLW-1006] the first route left 7 markers on 12 nets
    [INFO FLW-0947] antenna diodes: 251 pins in 241 nets violate; 25 diodes on 25 pins of 20 nets; 0 pins need more than 8; 0 pins short of room; 226 pins on nets outside TRF_ANTENNA_NETS left as they are
    [INFO FLW-0995] held wires (all): 111532 nets held as special for the route (1512198 shapes), 247 left to the router at earlier markers, 237 more left to the router because they come near one of 25 new or resized cells ...
    detailed route: 225, 57, 41, 29, 23, 23, 9, 6, 6, 0
    [INFO ANT-0002] Found 222 net violations.

- The freed nets at the first route's markers let the second route end at no markers, in 10 passes.
- 222 nets break the antenna rule after the round. ECO 1's layout of eco1-3, the start, had 212 at sign-off. The lists were not compared net by net.
- The session then stopped at its placement check (DPL-0033). The padding check failed on five tie cells beside the base's diodes, because the flow's global-route hook sets that padding and nothing in the new session cleared it. The same check had stopped an earlier try of the session with no antenna round on a copy of eco1-3's layout; that commit's message blamed the copy's fillers, which was wrong. Commit 5e3aaef clears the padding before the check, as eco_legalize does, and makes the route session's database a make target of its own.
- The antenna session was started again on the same routed database at 03:42 with the scripts of 5e3aaef. It repeated the route exactly (225, 57, 41, 29, 23, 23, 9, 6, 6, 0), passed its placement check and wrote 5_route.odb. The flow's finish and GDS ended at 04:17.

eco2j's sign-off
----------------

.. image:: eco2j_layout.png

The layout picture is eco2j's final layout (``make pictures CHECK_VARIANT=eco2j``); ``make clock-report CHECK_VARIANT=eco2j`` gives the clock figures in the table below.

``signoff run signoff/trial_eco2j.toml -j 6 --out build/signoff/eco2j``. The configuration is a copy of signoff/trf_eco2.toml with the layout's paths changed to eco2j's, so this is not trf_eco2's recorded verdict. Against eco2-1 (make eco2 with the scripts of fd52cf1, on the same start)::

    FAIL  slack        45 of 48 items passed
            fail setup/func/ss_100C_1v60: -11.428 ns (at least 0), rt_table/rt_entry_even[20]$_DFF_P_/Q to engine/e3_near_wire$_DFF_P_/D; 364 of 17606 endpoints miss, by 377.4 ns in all
            fail hold/func/tt_025C_1v80: -0.003454 ns (at least 0), engine/writeback_chi2[14]$_SDFF_PP1_/Q to scheduler/track[5].chi2[14]$_DFF_P_/D; 1 of 17592 endpoints miss, by 0.003454 ns in all
            fail hold/shift/tt_025C_1v80: -0.003454 ns (at least 0), the same path
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 200.97 ps (at most 150), config_registers/cfg_near_var[15]$_DFFE_PP_/CLK; 69 of 8599 pins over
    FAIL  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 1595 pins over; worst config_registers/cfg_chi2_limit[6]$_DFFE_PP_/DE 8.937 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 323 pins over; worst rt_bank0/macro/dout0[11] 600.9 fF (at most 27.56)
    FAIL  antenna      0 of 1 items passed: 222 nets break an antenna rule
    PASS  drc, frozen, routing, lvs, ir, grid, power, equiv, rtl, bench, gatesim, mutants, coverage, crossings, structure, placement, macros, parasitics, corners, exceptions, constrained, sdc, size, design, lock

.. list-table::
   :header-rows: 1

   * - Item
     - eco2-1 (recorded)
     - eco2j (trial)
   * - hold at ss / tt / ff
     - -1.076 / -0.715 / -0.450 ns
     - pass / -0.003 ns (1 endpoint) / pass
   * - setup at tt
     - -5.723 ns on the new flag
     - pass
   * - setup at ss
     - -21.471 ns on the new flag
     - -11.428 ns on ECO 1's near-wire comparison (eco1-3: -11.437 ns)
   * - frozen
     - fail (a frozen.except pattern, since fixed)
     - pass
   * - clock pin slew at tt
     - 201.14 ps, 73 pins
     - 200.97 ps, 69 pins (ECO 1's leaf, eco1-3: 201 ps)
   * - slew pins over at ss
     - 1,657 (worst 14.35 ns, the flag's base driver)
     - 1,595 (worst 8.937 ns, the enable of cfg_chi2_limit)
   * - antenna nets
     - 215
     - 222
   * - clk skew at ss, make clock-report
     - 1.761 ns
     - 0.813 ns with SRAM pins, 0.758 ns registers alone (eco1-3: 0.762 ns)

- The held route kept the frozen tree: clkbuf_2_2_0_clk, which eco2-1's route had grown to 809.9 fF at ss, reads 348.9 fF at tt here, and the skew is back at ECO 1's figure.
- Setup at tt passes. The branch buffer beside scheduler/_12271_ took the flag's far loads, and the worst setup at ss is again ECO 1's known miss.
- Hold misses by 3.5 ps at tt on one base path: engine/writeback_chi2[14] to scheduler/track[5].chi2[14]. The capture clock passes clkbuf_2_2_0_clk and the gated track branch, as in eco2-1's miss. The launch's Q net carries 12 loads at 42.1 fF. Which change of the revision took the 3.5 ps was not traced. Suspects: a branch buffer that took loads off a base driver and so made it faster, or a small change on the held tree's neighbours that were left to the router.
- The worst slew is the enable of the 12 new cfg_chi2_limit flops (8.937 ns at ss), the same kind of net as ECO 1's near_var enable. Its driver, the new cell eco_cell_eco2_186 (nor3b_1), was not resized; the stage resized 3 cells, and its placement estimate did not put this net over 0.60 ns. That estimate had read 0.000 ns at most far loads in the branch-buffer trial too, which is still not explained.
- DRC passes (3 of 3 items, 2,253 s; density not checked by the deck).
- Verdict line: ``SIGNOFF FAIL trial_eco2j (not signed off): 26 passed; failed: antenna, slack, clocks, electrical, record``. The record item fails because runs/signoff.csv has no row for the trial's copy of the configuration, which is not recorded.
