Mutants
=======

``signoff run signoff/trf.toml --only mutants`` on commit 0863b9b caught 26 of 30 mutants over all modules and 17 of 20 in control logic, above the bars of 26 and 14. The first run, on commit f816ec6, also let through a mutant that held link_last high after a record's second beat. The interface then stated that link_last is low whenever link_valid is low, the testbench checks it, and the planted mutant fails the backpressure run.

Seven mutants survived that run. Three of them now fail a run, three change nothing at the ports and one changes nothing at the specified clocks. The draw is the same in both runs below, because the tests changed and the RTL did not.

======  ==================================================  ===================  ==============================
Id      Mutant                                              Before               After
======  ==================================================  ===================  ==============================
3       t0 bank 0 selected for every ingest read            survived             survived, equivalent
5       hit store's last bank held at 1                     survived             survived, equivalent
10      clock gates' test enable without scan_mode          survived             caught by resets_both
25      scheduler's loaded-above flag held low              survived             survived, equivalent
91      FIFO read-side settle counter bit inverted          survived             caught by resets_link
105     FIFO write-side settle counter bit held at 1        survived             survived, no effect at 62.5 MHz
108     input queue free only when the command is taken     survived             caught by tracks
======  ==================================================  ===================  ==============================

==========================  ====================  ====================
Check                       Before                After
==========================  ====================  ====================
mutants, all modules        26 of 30 (86.7%)      27 of 30 (90%)
mutants, control logic      17 of 20 (85%)        19 of 20 (95%)
mutants run time            216 s                 216 s
bench, nine runs            5.4 s simulation      6.8 s simulation
==========================  ====================  ====================

New tests
---------

Id 10. The resets_both run ends in scan mode. Both resets are asserted, scan_mode rises while they are low, and the pins are released with scan_en at 0. The testbench follows the pins instead of its synchronizer copies while scan_mode is high. It checks that cand_ready rises at the first clk edge after rst_n, because the synchronizers are bypassed. Three one-word packets (an unknown type and two empty candidates) then go in 200 cycles apart with link_ready low. With the clock gates transparent, every record FIFO entry loads the formatter's record at each clk edge, so the first record waits whole in the link port and the other two read back as the newest. The testbench expects sequence numbers 0, 2 and 2 with the model's fields. The mutant keeps the gates closed and sends 0, 1 and 2::

    BENCH FAIL at 261571.100 ns: scan mode record 1, model/dut: sequence 2/1 event_time e4aa/ab91

Id 91. After its reset the read side of the record FIFO waits seven link cycles before it acknowledges the flush. The handshake and the write pointer then cross twice more, so no record can be presented sooner than 17 link cycles after a link reset ends. The testbench now checks this bound for the first record after every link reset. A sweep of 667 reset phases on the unchanged RTL, with a record held behind the flush, gave 17 or 18 cycles. The mutant waits three cycles instead of seven and gave 15 or 16::

    BENCH FAIL at 67123.100 ns: record presented 16.0 link cycles after a link reset ended, sooner than the flush allows

Id 108. A stimulus word can now be marked prompt, and the testbench fails when cand_ready is low in the cycle such a word is first offered. The tracks run ends with 24 trials on a drained block at one pass. A candidate of 1 or 6 hits is followed after a gap of 1 to 12 idle cycles by a candidate of 20 hits. Every word is marked prompt except the last word of the second candidate, which may wait until ingest has the first candidate's starting state. Because the command register loads whenever it is empty, the second candidate streams in at one word per cycle during that division. The mutant keeps the command register empty until ingest would have taken the previous command, so the event word waits and the queue fills::

    BENCH FAIL at 580362.500 ns: cand_ready low in the cycle word 80cc31b0 was offered, which the block must take at once

Each new check was also seen to fail on a hand-edited copy of the RTL in the build folder. With the scan-mode bypass removed from the reset synchronizer, the cand_ready check fails. With the core reset held off in scan mode, the existing check reports cand_ready high while the core is in reset.

Equivalent mutants
------------------

Id 3 enables t0 bank 0 for every hit's t0 read, so bank 0 also reads for straws 1024 to 2047. The read changes only the macro's port-0 output, never its contents, because the write enable comes from table writes alone and a table write takes the other branch of the same multiplexer. Ingest takes the t0 word as ``b_straw[10] ? t0_rdata1 : t0_rdata0`` one cycle after the read, and the word reaches a stored hit only for a kept hit. That hit's straw is the one that launched the read, so the bank it selects was enabled by the design and by the mutant alike. Nothing else reads t0_rdata0. In scan mode every chip select is off. No port can differ.

Id 5 holds the hit store's last bank at 1, so a slot is taken from bank 0 first unless the same cycle allocates. Only the slot numbers change. alloc_valid and store_idle depend only on how many slots are free, and that count moves identically because allocations and releases happen in the same cycles. A slot number is used only as a tag: as the bank and address of the candidate's own hit words, in the header and context that carry it, and in its release. A slot is written only while its candidate holds it and read only after it is visible, and reads and writes on other addresses of a bank do not interact. Every hit read therefore returns the same word in both designs, and nothing compares slot numbers. No port can differ.

Id 25 holds loaded_above low, so the scheduler always picks the lowest loaded context. The top instantiates trf_scheduler with N_CONTEXTS = 11 and a wheel of ten slots. loaded_above only chooses between next_loaded_above and lowest_loaded, which are the same context whenever at most one context is loaded, and chosen_context is used only in a cycle that allocates. At most one context is ever loaded. A context becomes loaded only from free, by at most one header load per cycle, and it leaves that state in the first cycle with an idle slot. A second loaded context would need a load in a cycle with one loaded context and no idle slot. The ten slots are then owned by ten distinct active contexts and the eleventh is loaded, so no context is free and no header can load. After reset every context is free. A copy of the scheduler instrumented with this invariant passed all nine runs. The rotation becomes live with twelve or more contexts, and that change needs a test that bounds a record's latency in a full wheel.

Not reached at the specified clocks
-----------------------------------

Id 105 lets the write side of the record FIFO settle in three clk cycles instead of seven. The settle is the last condition of the write side's flush only after a core reset alone. After a link reset the read side acknowledges eight link cycles (128 ns) after its reset ends, and the acknowledgement reaches the write side's handshake about 150 ns after that end. The write side's own wait of seven clk cycles behind the synchronized link reset has ended by then, at about 125 ns. After a core reset alone the mutant completes the flush four clk cycles sooner. The first record of the new epoch reaches the FIFO no sooner than about 23 clk cycles after the reset ends, when the flush has finished in either design. A probe that sent an empty candidate at the first cycle after a core reset, over 667 reset phases, measured the same first-record times (332.85 to 347.35 ns after the reset ended) with and without the mutant. The stale acknowledgement that the settle guards against is gone within five clk cycles of the request's withdrawal, before even the mutant's settle can end after a 4-cycle reset. The mutant shows only when link_clk is faster than clk, where held records resume four clk cycles sooner after a link reset. It stays a survivor, because no test within the specified clocks reaches it.

Not checked
-----------

The scan-mode part of resets_both has run on RTL only, not yet on the synthesized or final netlist. The probe sweeps over link periods of 5, 9, 24, 40 and 80 ns are outside the specification. At 5 ns and 40 ns the resets_link run also fails on the unchanged RTL with a record that never arrives, and that has not been diagnosed.
