Design review
=============

The plan was reviewed against the requirements before design work. Each finding below gives the failing case, its severity, the fix taken and the test or run that covers it. Bench runs are named by the plusarg that selects them (``test=NAME``), with the case and the function of ``tests/gen_cases.py`` that builds it. Model checks are named as in ``model/check_model.py``, and flow runs by their record in ``runs/``. A later review of the plan added R16 to R21. R22 to R35 review the floorplan revision for closure, and the last six of them come from a review of the revised floorplan section of the specification. The run signoff-2 that some rows name is the next full run, which has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One track alone issues in consecutive cycles, so updates 2 to 8 read the seed state because update 1 is written back late.
     - serious
     - A fixed wheel of ten issue slots. A track issues exactly every 10 cycles and an empty slot issues a bubble.
     - bench ``test=tracks``, groups of 1, 2, 3 and 9 tracks at each pass count (``tracks`` in ``gen_cases.py``), against the model
   * - R2
     - A candidate whose last hit lacks cand_last swallows the next packet, because event and hit words look alike.
     - serious
     - Hit words carry hit code 0x8. A packet start where a hit is expected closes the candidate with the missing_last error.
     - bench ``test=errors`` (missing cand_last before a candidate and before a configuration packet)
   * - R3
     - rst_n alone after beat 1 of a record with link_ready low truncates the record or sends garbage.
     - serious
     - The link port holds the whole record and finishes it. The FIFO read pointer clears only at a record boundary, behind the flush handshake.
     - bench ``test=resets_core``, rst_n alone while link_ready low holds beat 2 after beat 1 was taken, or holds beat 1, and at delays in steps below a clk cycle across the record's crossing to the link (the beat triggers and delay sweep of ``reset_sweep`` in ``gen_cases.py``)
   * - R4
     - The first near-wire rule compared the radius at the start of the time bin, so a hit at 170 um took the near-wire path for a 150 um limit.
     - serious
     - The rule compares the time-interpolated radius of the nearer angle bin in E2.
     - bench ``test=near_wire`` of the first revision's patched copy (eco/eco1.patch, ``make eco1-bench``), with hits just below, at and above near_radius at several angles and times
   * - R5
     - Later-revision registers without reset read all ones after power-up, so every hit takes the near-wire path.
     - serious
     - Each later revision adds one resettable enable flag set by its register write.
     - bench ``test=near_wire`` from all-ones and random starts and ``test=chi2_flag`` from a random start, each with a core reset after its register was written (eco/eco1.patch and eco/eco2.patch, ``make eco1-bench`` and ``make eco2-bench``)
   * - R6
     - With a 25 mm2 seed, V = (0.15 mm)2 and a coarse reciprocal, C00 and C11 go negative.
     - serious
     - Reciprocal table plus one Newton-Raphson step, C00 and C01 updated as V' K0 and V' K1, a floor with an error bit on C11, stated formats and seed ranges.
     - model check ``covariance`` over the seed ranges, bench ``test=fits``, meas_var, seed_c00 and seed_c11 at both ends of their ranges at one and four passes, and candidates found to hit the C11 floor (``fits`` in ``gen_cases.py``)
   * - R7
     - m = w +/- r with H = [1, 0] biases every hit by 0.236 mm at slope 0.5 and r = 2 mm.
     - serious
     - The measurement is the radius times sqrt(1 + slope^2), and V is scaled by 1 + slope^2.
     - model check ``bias`` (fails with the secant removed), bench ``test=fits``, slopes of 0.9 to 3.5 in magnitude (``fits`` in ``gen_cases.py``), and every run's tracks at random slopes within +/-0.8 (``Run.track``)
   * - R8
     - Stacks with 60 um channels are 1,369.6 um tall and do not fit the 44% outline at the low end of the cell estimate.
     - serious
     - Channels of about 45 um and the outline derived from the measured cell area.
     - floorplan derivation in the specification, floorplan check in CI
   * - R9
     - With 100 um strips the center column starts at 54 to 59% utilization.
     - serious
     - 20 um strips, a center column of about 650 um, at most 50% at the start. At the measured cell area the column is 795 um wide and still starts above 50%, which stays open.
     - center-column utilization from the floorplan check, run place-3 (57.0%), listed in signoff/pending with route-4's 59.1%
   * - R10
     - A 24 by 16 multiply-add needs 9.3 to 11.4 ns at ss, and three misses break the recursion.
     - serious
     - One multiply-add a stage, wider products split across stages, stage slack reported at placement.
     - placed slack at ss per stage, run place-3 (scripts/stage_slack.tcl)
   * - R11
     - The chi-square flag used a limit written after its track retired but before its record entered the FIFO.
     - minor
     - The barrier waits until every earlier record is in the FIFO, and the flag is computed at the hand-off to the formatter.
     - bench ``test=chi2_flag`` of the second revision's patched copy (eco/eco2.patch, ``make eco2-bench``), with the limit written while records wait behind a full record FIFO
   * - R12
     - The throughput figure divided by records instead of intervals.
     - minor
     - Divide by intervals over at least 100 records.
     - bench ``test=workload`` (FIGURE cycles_per_track)
   * - R13
     - With alternating pass directions the record position differs by 23 mm between two and three passes.
     - minor
     - The record holds the state extrapolated to the reference plane.
     - model check ``passes``, bench ``test=tracks``, the same candidate at two and three passes (``tracks`` in ``gen_cases.py``)
   * - R14
     - Port-1 pins are not only on the top and right edges, and hit_bank1 in R0 faces away from the engine.
     - minor
     - Pin description corrected, hit_bank1 placed in MY.
     - floorplan check in CI (macro orientation)
   * - R15
     - Sign-off adds each SRAM's 6 mW on top of its Liberty clock-pin power.
     - minor
     - None. The reading is conservative.
     - ir check of the full sign-off run (not run yet)
   * - R16
     - Pass 1 had no starting position or slope, so a model copying one choice could hide a poor fit.
     - serious
     - x0 is the first kept wire and slope0 the slope through the first and last kept wires, by a serial divider in ingest. The side rule takes the positive side on a tie.
     - model check ``bias``, bench ``test=tracks``, candidates of 1 hit among the groups and equal lengths (``tracks`` in ``gen_cases.py``). No bench run makes a candidate whose kept hits lie in one layer.
   * - R17
     - rst_n alone clears the write pointer asynchronously while the read side still compares, so the link sends an old record again.
     - serious
     - Neither pointer is on the asynchronous reset. The write pointer is cleared only after the read side has acknowledged the flush, and the read side resumes only when the synchronized write pointer reads 0.
     - bench ``test=resets_core`` (no stale or duplicate record), rst_n alone across the record's crossing to the link, at each beat and in full traffic (``reset_sweep`` in ``gen_cases.py``)
   * - R18
     - Asynchronous reset assertion changes SRAM addresses and selects inside the macro's setup window and can corrupt the tables.
     - serious
     - Both resets are synchronized for assertion too, and the synchronizer's first stage deselects every SRAM one cycle before the flops behind them clear.
     - bench ``test=resets_core`` (tables intact after reset), rst_n alone in full traffic, with no table written again after power-up (``reset_sweep`` in ``gen_cases.py``), static timing of the reset synchronizer paths
   * - R19
     - Record order was undefined and no field identified the candidate.
     - serious
     - Records leave in completion order and carry a 12-bit sequence number, unique among the 64 or fewer candidates in the block.
     - bench ``test=tracks``, short candidates overtaking long ones among mixed lengths (``tracks`` in ``gen_cases.py``), every run matches by sequence number
   * - R20
     - The near-wire rule compared an offset along x with a configured radius, so at slope 0.75 a 0.45 mm hit missed a 0.50 mm limit.
     - serious
     - The r(t) table holds the true radius. E4 multiplies it by sqrt(1 + slope^2) and E5 chooses the side, so the later revision compares true radii.
     - model check ``bias``, bench ``test=near_wire`` (slope 0.75, true radius 0.45 mm against a 0.50 mm limit, ``make eco1-bench``)
   * - R21
     - The throughput window of 100 records could start at a group of ten and report 1.166 tracks per us for an engine that loses a wheel turn per handover.
     - serious
     - The window is 1,001 records after warm-up, 1,000 intervals, a multiple of the wheel.
     - bench ``test=workload``
   * - R22
     - The first floorplan placed the west stack in R0 and MX, which faced the t0 banks' port-0 side group (addr0[8:2], csb0, web0, clk0) to the west strip. Their address, select and clock nets ran around the macros, their clock pins ended 435 to 816 um from a tree leaf, and most antenna repairs on SRAM inputs sat on these nets.
     - serious
     - The t0 banks are mirrored about the vertical axis (R180 and MY) and face port 0 to the column. The r(t) banks keep MX and R0, and each hit bank faces its read port to the column.
     - floorplan check in CI (orientation of each bank), clock report (distance of each SRAM clock pin to its driver), antenna count of signoff-2
   * - R23
     - With the stacks flush against the core edges, the port-1 side pins on every macro's outer edge and the top-edge pins of the top macros would lie on the core boundary, reachable only through the 10 um die margin, with no room for a tie cell. Keeping the strips leaves about 1.32 mm2 for logic, 51% full at synthesis and 58% after placement repair.
     - serious
     - The strips stay about 20 um wide as routing space, with tapped rows for the tie cells and the hit banks' clk0 buffers. The column's area must come from less growth after synthesis, not from flush stacks.
     - floorplan check in CI (strip widths), no open on any SRAM pin in signoff-2
   * - R24
     - clk1 lies at x 654 um on the top edge of every macro, so after the re-facing the clk1 pins of the four table banks would lie 654 um or more from the column and miss the 100 um driver distance.
     - serious
     - trf_sram ties clk1 low on the t0 and r(t) banks, whose port 1 is unused. The hit banks' clk1 pins lie 29 um from the column. A hit bank's clk0, which faces the outer strip, gets a buffer beside the pin that the tree balances as a sink.
     - clock report (distance and arrival of each SRAM clock pin) of signoff-2, where the two r(t) clk0 pins that route-2's tree left beyond 100 um are checked again (R33)
   * - R25
     - In signoff-1 the register arrivals at ss spread from 3.50 to 5.73 ns with the SRAM pins inside that range, so the skew with the SRAMs was also 2.23 ns, and the revision left the register tree as it was.
     - serious
     - The clock report gives the insertion spread by clock gate, and each clock gate moves to the middle of its registers before the tree is built. The target stays 0.5 ns at ss on clk and fails ``make signoff`` above it. The spread was in the clock gates' CLK pins, which the tree builder's delay buffers left 2.1 ns apart. flow/clock_balance.tcl replaces those buffers with delay cells on early branches (R33).
     - runs route-2 and cts-2 (1.25 ns over the registers), cts-3 (0.369 ns with placement estimates), clock report of signoff-2
   * - R26
     - The channel budget counted met2, which runs vertically. On met3 and met1 a lower channel carries 122 routes, and route-1 overflowed on met3 at these edges at 45.76 um until the met1 reserve was cut.
     - serious
     - Channels are budgeted on met3 and met1 at the restored reserves. They were first widened to 52.66 um, whose rows and power via stacks left 108 tracks (R30). They are now 45.76 um without rows, with 134 tracks for 122 and 102 routes.
     - runs route-2 and route-3, overflow per channel in signoff-2
   * - R27
     - A 15% growth rule from synthesis to routing already fails at placement (+13.5%, +14.7% with diodes), and signoff-1 ended at +29%. The ECO room had to come out of the same area.
     - serious
     - ``make stage-area`` reports each stage's growth against signoff-1. Global placement's kept repair, the largest single growth, was tried as virtual repair and dropped. The ECO room is taken out (R32).
     - runs route-2 and place-6, stage areas of signoff-2, and the revisions' stages (at most 150 added and 300 moved cells)
   * - R28
     - A strip beside a hit bank needs about 19 um with the 5 um halo to hold tapped rows, so a narrower strip with cells gains the column nothing.
     - minor
     - The strips keep 19.78 and 20.24 um, with tapped rows of 14.72 and 15.18 um, because they hold tie cells and the hit banks' clk0 buffers.
     - floorplan check in CI (strip widths)
   * - R29
     - A hit bank's port-1 side group cannot be served from one strip or channel, because csb1 (y 396 um) and addr1[2] (y 97 um) lie 299 um apart.
     - minor
     - The read port faces the column. The write port's side group faces the strip 40 to 185 um above the lower channel, which carries the rest of that port.
     - floorplan check in CI (orientation), no open on any SRAM pin in signoff-2
   * - R30
     - Rows in the 52.66 um channels brought rails and 200 power via stacks per channel, which left 108 tracks at the reserves for the lower channels' 122 routes and only 5.9% spare for the upper channels' 102. The budget left the via stacks out and relied on met1 tracks from the reserve, and route-2's tree overflowed at the column end of the lower west channel (met1 163 of 162, met3 83 of 81).
     - serious
     - No rows in the channels, so no rails or via stacks lie there. The channels are back at 45.76 um with 134 tracks. Tie cells and repair buffers of channel nets stand in the rows at the channel mouths. The lower channels keep 9.8%, 0.2 of a track short of the 10% rule, which is left to global routing.
     - runs route-2 and route-3, overflow per channel in signoff-2
   * - R31
     - The south strip and the foot of the column had no route budget, and global routing failed there. A global route of route-2's tree ended with 11,808 overflow, 2,528 of it in the south strip under the column and 4,276 in the column's lowest 200 um, where the rows were 78 to 86% full.
     - serious
     - The south strip has its 104.68 um back, and placement runs without the routability mode and the ECO rooms, which had pulled cells to the bottom of the column. No budget or density cap for the south strip and the column's foot has been set, so the finding stays open.
     - runs route-2 and route-3 (overflow grew at both reserve settings), global route of signoff-2
   * - R32
     - The ECO rooms, placed at the centroids of whole unit groups, lay 570 to 920 um from the registers that the near-wire revision changes, and the engine room held 26 of the 1,077 registers of E2 to E5. The rooms were also released after global placement, while the specification said they stayed in the base database.
     - serious
     - The rooms are taken out, and no room is reserved in this build. A room at the changed registers, sized from its cells, stays open.
     - run route-3, the revisions' stages after signoff-2 (at most 150 added and 300 moved cells)
   * - R33
     - The tree missed its 0.5 ns target by 0.69 ns, with 1.194 ns over registers and SRAM clock pins at ss in route-2's tree. The tree builder's macro tree joined the SRAM clock pins and the 140 clock gates up to four at a time across 1,366 um behind delay buffers (1.13 ns ahead of hit_bank0 clk1), and left the clk0 pins of rt_bank0 and rt_bank1 102 and 108 um from their drivers.
     - serious
     - Making each clock gate and SRAM clock pin a sink of its own in the macro tree (-macro_clustering_size 1) crashed the tree builder (route-4), so the default clustering stays. After the tree, flow/clock_balance.tcl removes its delay buffers, buffers every SRAM clock pin more than 90 um from its driver, and pads early branches with delay cells until every sink is within 0.35 ns of the latest at ss. A target derived from the recursion's budget is not done.
     - run cts-3 (0.369 ns and 49 um with placement estimates), clock report of signoff-2
   * - R34
     - The skew target leaves out on-chip variation between launch and capture. With the constraints' derates and the common-path credit, the extreme sinks of route-2's tree are 1.454 ns apart against 1.194 ns nominal, and the measured set leaves out the clock gates' CLK pins, whose enable paths are timed.
     - minor
     - The specification states that the report measures late derated arrivals, 5% above the nominal spread, and how far that lies from the launch-to-capture skew. The measurement is unchanged, and the finding stays open with R33.
     - clock report and setup and hold at ss in signoff-2
   * - R35
     - The met5 straps over the SRAMs sit at the assumed phase of the chip's met5 grid (VPWR at y = 45 + 180k um, VGND at y = 135 + 180k um). A chip grid offset by 90 um would land its VGND on the block's VPWR met5 straps.
     - minor
     - The integration notes state the rule for the block's y origin modulo 180 um, and the straps are met5 supply pins of the abstract. The chip's grid can only be checked at the chip, so the finding stays open for the block.
     - abstract from ``make handoff``, the chip's own power grid check (not run in this repository)
