clean-3: the layouts built again from a clean checkout
======================================================

The cache folder that held clean-2's build did not come back with this machine, so the ECO 2 layout on which the trf_eco2 sign-off must run again with its narrowed frozen exception no longer exists. clean-3 builds it again: a clone of d7d4b10 under the cache folder, ``make final NUM_CORES=8`` at nice 10 from 18:11, to be followed by ``make eco1 eco2`` and ``make signoff SIGNOFF_ARGS=--record`` at the same thread count. No base stage's scripts have changed since clean-2 built its base (8527af2), and no ECO stage's since 431dc63, whose scripts built clean-2's ECO layouts. The base repeats clean-2's at 8 threads; the ECO stages do not (below).

The base repeats clean-2's exactly wherever the two can be compared:

- Detailed routing: 65,089 markers after the first iteration and 0 after the 17th, as in clean-2 (3,179 s here, about 7,000 s there on a busier machine). The route hook's diode repair and reroute then took 4,283 s.
- The timing ECO's func pass routed its 16 nets to 0 markers in 4 passes (280, 30, 24, 0). Its antenna round found 261 pins on 247 nets and put 138 diodes on 65 pins of 51 nets, and detailed routing went from 3,569 markers at the first pass, with 125 from the 12th to the 16th. These are clean-2's counts.
- ``make final`` ended at 21:39. The link_clk port net has 3,629.98 um of wire, clean-2's 3,630 um detour (scripts/wire_lengths.tcl on 6_final.odb).
- ``signoff run signoff/trf.toml -j 6`` on this base, without ``--record``, to compare: **SIGNOFF OPEN**, 25 passed; open: antenna, slack, clocks, electrical. Setup at ss -2.0692 ns, hold +0.052 ns, 215 antenna nets, 859 slew and 252 capacitance pins over at ss, 835,030 um2 of cells, 3,541,100 um of wire and 136.57 mW, the figures of clean-2's base. The one more passed item is ``record``, which a run without ``--record`` does not skip.

ECO 1's stage began at 21:41, with ECO 1's and ECO 2's synthesis and netlist steps already made (run beside ``make final`` at the same thread count), and did not repeat clean-2's:

.. list-table::
   :header-rows: 1

   * - ECO 1
     - clean-2
     - clean-3
   * - cells of the changed logic, flops
     - 108, 34
     - 108, 34
   * - chains after the stitch
     - 1,424 to 1,452
     - 1,424 to 1,452
   * - markers after the held route (24 passes)
     - 15
     - 174
   * - markers after the antenna session
     - 1
     - 16
   * - cells added (logic, branch buffers, scan hold delay cells)
     - 143 (108, 17, 18)
     - 142 (108, 17, 17)
   * - base nets left without a branch buffer
     - 69
     - 71

The cause is the edit script. ``scripts/eco_patch.py`` writes the same edits in an order that depends on Python's string hash seed, which changes from one process to the next: run twice on clean-3's base and ECO 1 netlists with PYTHONHASHSEED 1 and 2, it wrote two different edit files of 637 lines, and neither equals the stage's own. The order sets the new cells' names and the order in which they are placed and routed, so the route differs. clean-2's ECO layouts therefore cannot be built again exactly, and ``make`` does not rebuild an ECO layout exactly from the committed files. Running the script with a fixed seed, or ordering its sets, is the fix. It is not in this run, which keeps the committed flow.

``signoff run signoff/trf_eco1.toml --only frozen -v`` on clean-3's ECO 1 layout (build/signoff/eco1_frozen in the clone): frozen passed, 9 of 9 items, with 34 clock-tree changes allowed by the two exceptions (the 33 near-wire registers and e3_near_wire) and no exception without a change; 142 cells added, 0 removed, resized or moved, 805 nets rerouted.

ECO 2's stage began at 22:48 on clean-3's ECO 1: 69 cells of the changed logic with 19 flops, chains 1,425 to 1,453. Its held route ended at 8 markers after 24 passes, and its antenna session's route at 0. The final database was written at 23:21.

``signoff run signoff/trf_eco2.toml --only frozen -v`` on that layout, with the narrowed exception (build/signoff/eco2_frozen in the clone)::

    PASS  frozen       9 of 9 items passed, 117 s
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 19 changes
    figures: cells_added=113 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=730

The 19 allowed changes are the revision's 19 new flops: 13 of chi2_limit and its enable, the formatter's flag, the FIFO's four new column flops and link_port.link_data[7]$_DFFE_PP_, whose entry matched, since no entry is left without a change. None of link_data[17], [27], [37], [47] and [57] changed, so the five base flops of the link bus that the old entry hid pass the check. This layout is clean-3's ECO 2, not clean-2's, which cannot be rebuilt (above).

A first whole ``signoff run signoff/trf_eco2.toml -j 6`` on that layout, without ``--record`` (build/signoff/eco2_clean3 in the clone), had not ended when the previous stop landed, and the session that ran it ended with it.

Recorded sign-off of the ECO layouts
------------------------------------

In the next session the cache folder came back with the clone, and the recorded runs ran on clean-3's ECO layouts as they stood, one after the other so that ``--record`` never wrote runs/signoff.csv twice at once: ``signoff run signoff/trf_eco1.toml -j 8 --record`` from 00:11 (1,318 s), then ``signoff run signoff/trf_eco2.toml -j 8 --record`` (1,478 s), each followed by ``make scan-shift``, ``make reset-x`` and ``make clock-report`` with CHECK_VARIANT set (a script beside the clone, not in the repository). The base's recorded run had ended in the previous session at 23:44 with the figures of clean-2's base, so the clone's runs/signoff.csv kept its base rows.

**trf_eco1: SIGNOFF FAIL**, 22 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical.

- frozen: passed, 9 of 9 items; the two exceptions allow 34 clock-tree changes, and none is left without a change. 142 cells added, none removed, resized or moved, 805 nets rerouted.
- routing: 16 markers, 2 met1 spacing, 6 met1 shorts and 8 met2 shorts, 10 shorts in all, in the ingest unit near x 714 to 741 um, y 523 to 543 um (for example ingest/net34477 with net35903 on met1 at 716.91, 525.81 um). The pending row for clean-2's single met2 marker failed as unused.
- drc: one m1.2 spacing marker at (715.12, 532.14); the pending row for clean-2's m2.2 marker failed as unused.
- lvs: 6 shorts in the same area, for example t0_rdata0[4] with net36086 and net38792 with the tie nets net80 and net81 of t0_bank0.
- slack (open): setup at ss -8.761 ns, engine/e2_time_fraction[2] to engine/e3_near_wire, 331 of 17,556 endpoints, 238.3 ns in all; hold +0.052 ns worst.
- clocks (open): 187.85 ps at tt at config_registers/cfg_near_radius[8] CLK, 55 of 8,580 pins over 150 ps. electrical (open): 1,236 slew and 270 capacitance pins over at ss. antenna (open): 232 nets.
- Own checks: ``make scan-shift`` and ``make reset-x`` passed; ``make clock-report`` failed on clk skew (0.566 ns) and clock pin slew (clk 0.190 ns on 45 pins, link_clk 0.174 ns on 10).

**trf_eco2: SIGNOFF FAIL**, 22 passed; failed: routing, drc, lvs, slack; open: antenna, clocks, electrical.

- frozen: passed, 9 of 9 items, with the narrowed entry ``link_port.link_data[7]$_DFFE_PP_``: clock_tree and placement 0 changes, 19 clock-tree changes allowed, and no except entry without a change. 113 cells added, none removed, resized or moved, 730 nets rerouted. None of the base's link_data[17], [27], [37], [47] and [57] changed.
- routing, drc, lvs: ECO 1's 16 markers, m1.2 marker and 6 shorts, which ECO 2 carries unchanged; ECO 2's own routes ended at 0 markers.
- slack: setup at ss -10.370 ns on the quality flag, scheduler/queue_head[1] to formatter/record_quality, 345 of 17,606 endpoints, 296.1 ns in all. Hold passes in both modes (worst +0.048 ns, shift mode at ff), so the pending row for clean-2's shift-mode hold failed as unused: this ECO 2 did not shorten the link_clk port net.
- clocks (open): 187.84 ps at tt, 55 of 8,599 pins over. electrical (open): 1,363 slew pins over at ss, worst the new chi2_limit flops' enable (9.094 ns), and 277 capacitance pins. antenna (open): 240 nets, gate_test_enable among them (ratio 1,513.5).
- Own checks: ``make scan-shift`` and ``make reset-x`` passed; ``make clock-report`` failed on clk skew (0.588 ns) and clock pin slew (clk 0.190 ns on 45 pins, link_clk 0.179 ns on 10).

The recorded figures of both runs are the clone's runs/signoff.csv rows for trf_eco1 and trf_eco2 (setup -8.76126 and -10.3703 ns, hold +0.052006 and +0.047507 ns). They are not committed as the project's runs/signoff.csv, because the ECO layouts that the committed flow builds are clean-4's (runs/clean-4.rst).

Log: /var/cache/morava-trf/clean/make_final.log (not in the repository); the run's steps are in ../run.log beside the clone, and the rest in ../make_signoff.log.

The frozen exception of trf_eco2
--------------------------------

In the trf_eco2 configuration, the frozen check's exception for the link port was ``link_port/link_data*7*_DFFE_PP_``. The check takes only ``*`` as a wildcard, reads ``/`` and ``.`` between levels alike, and lets a trailing bus index match. The new entry is ``link_port.link_data[7]$_DFFE_PP_``, the one flop that the revision adds at record bit 71 (the base holds that bit in the constant flop ``link_data[7]$_SDFFE_PP0P_``).

Before the layouts exist, each exception of both revisions was matched by that rule against the instance names of the synthesized netlists of the base, ECO 1 and ECO 2 (``make synth`` and the ECO stages' synthesis in the project checkout, flattened by Yosys; a listing made for this record and not kept). A pattern is safe when every name that it matches in the revision is absent from the revision's start.

.. list-table::
   :header-rows: 1

   * - Revision
     - Exception
     - Matches in the start
     - Matches in the revision
   * - trf_eco1
     - ``config_registers/cfg_near_*``
     - 0
     - 33, all new (the near-wire registers and their enable)
   * - trf_eco1
     - ``engine/e3_near_wire*``
     - 0
     - 2, both new (the flag's flop and its keep buffer)
   * - trf_eco2
     - ``config_registers/cfg_chi2_*``
     - 0
     - 13, all new (chi2_limit and its enable)
   * - trf_eco2
     - ``formatter/record_quality*``
     - 0
     - 1, new
   * - trf_eco2
     - ``record_fifo/*entry_bits*116*``
     - 0
     - 4, new (the FIFO's new column)
   * - trf_eco2
     - ``link_port.link_data[7]$_DFFE_PP_`` (now)
     - 0
     - 1, new
   * - trf_eco2
     - ``link_port/link_data*7*_DFFE_PP_`` (before)
     - 5 (link_data[17], [27], [37], [47], [57])
     - 6, of which 1 new

A synthesized netlist is not the final layout: the flow can remove constant flops and the ECO stage adds its own cells, so this listing does not replace the check. The trf_eco2 sign-off with the new entry has not run yet, because the layouts are not built yet.
