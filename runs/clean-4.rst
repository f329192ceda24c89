clean-4: the ECO stages rebuilt with a fixed edit order and cleanup passes
==========================================================================

clean-3 showed that the ECO stages do not rebuild exactly: ``scripts/eco_patch.py`` wrote its edits in an order that followed Python's string hash seed, drawn afresh in each run, and clean-3's ECO 1 ended with 16 markers and 6 LVS shorts where clean-2's had ended with one marker. clean-4 builds both revisions again with three changes to the ECO stages:

- ``scripts/eco_patch.py`` runs itself again with PYTHONHASHSEED 0 when it is started with any other seed (commit bceb528). Run on clean-3's base and ECO 1 netlists with outer seeds 1 and 2, it wrote two identical edit files and logs; clean-4's stage wrote the same file again.
- Cleanup passes (flow/eco_cleanup.tcl, commit bceb528): while the last route's report holds markers, up to three passes, each in a session of its own, free the nets that the markers name and every net with a shape within 5, 10 or 15 um of a marker, hold the rest, and route.
- scripts/eco_session.sh (commit 1412358): where the router stops an antenna or cleanup session with DRT-1231 (a pin without an access point), the session runs again with that pin's net freed and its wire destroyed, up to three attempts.

Setup
-----

A clone of bceb528 under the cache folder (/var/cache/morava-trf/clean4/trf), with clean-3's base results, logs, reports, views and stamps copied in with their dates, and the committed files dated back so that ``make final`` had nothing to do (checked by running it: it only renewed its stamps). The base is therefore clean-3's, which repeats clean-2's (runs/clean-3.rst). Every ECO step ran at NUM_CORES=8 and nice 10, by a driver script beside the clone (not in the repository).

A trial before the build, on clean-3's ECO 1 layout (variant eco1t in the same clone): one cleanup pass at 5 um took clean-3's 16 markers to 7 in 18 iterations and stopped there.

ECO 1
-----

- Synthesis, the netlist step and the edit (00:16 to 00:19). The edit is the same as the seed trials': 108 cells of the changed logic, 34 of them flops.
- The stage's first session (00:19 to 00:55): 17 branch buffers (the budget), 77 new cells resized, 18 scan hold delay cells, 143 cells new, none moved, 287 nets to route again; chains 1,424 to 1,452 (1.97% over the shortest); 109,964 nets held, 1,530 left to the router beside the new cells. The held route went from 4,039 markers to 35 in 24 passes.
- The antenna session's first attempt stopped on DRT-1231 at the RESET_B pin of ``ingest/candidate_event_time[11]$_DFFE_PN0P_`` (net34107), an unchanged reset net. A probe session (the antenna session's script up to the route, with queries added; not kept) showed that no marker named the net and none lay near it, and that a new diode, ANTENNA_TRF_1355, stands at the flop's edge; the session frees every net within 1.5 um of a new cell. The stage stopped there (exit 2) in the first driver run, before scripts/eco_session.sh existed. The clone was then moved to 1412358, and the stage resumed from the held route's database: scripts/eco_session.sh ran the session again with net34107's wire destroyed, and the route passed pin access. 74 diodes on 49 pins of 40 nets; its route went from 620 markers to 14 in 24 passes (23 min 38 s).
- Cleanup passes: 14 markers to 3 (5 um, 151 nets freed), 3 to 1 (10 um, 226 nets), 1 to 1 (15 um, 147 nets). The driver had been stopped when pass 2 began, to judge pass 1 first; passes 2 and 3 then ran from pass 1's database and report by the recipe's own commands, which is what the recipe does after pass 1.
- The marker that stays is a met1 short between t0_rdata0[6] and net38770 at (714.08, 532.88) to (714.22, 533.02) um. It lies where every ECO 1 so far left its markers (clean-2's one met2 marker at 728.52, 535.84 um; clean-3's 16), among the t0_rdata0 nets of the ingest unit, where the base's route has none. The cause is not found. A pass that destroys the marker nets' wires, as scripts/eco_session.sh does for a refused pin, is not tried.
- ``make eco1`` ended at 02:59.

The flow's last commit, 231ca10, moves the antenna session's and the cleanup passes' marker code into one procedure (scripts/eco_reroute.tcl); the behaviour is the same, and clean-4 ran the code of 1412358.
