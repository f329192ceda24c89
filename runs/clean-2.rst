clean-2: the closing run's second attempt, resumed
==================================================

clean-2 is the clean-checkout ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of the closure issue, in its own clone under the cache folder, at nice 10. Its first attempt, clean-1, stopped in the route hook; the hook was fixed in commit 8527af2 and the run was started again from global routing. The session ended it in detailed routing. In this session the same clone, with its build folder, was started again with the same command. Make began again at the route stage, so global routing ran once more (476 s for the main pass).

- Detailed routing matched route-14 and clean-1: 65,089 markers after the first iteration and 0 after the 17th, in 7,000 s.
- While the base built, the clone was moved forward to e07efc3, 2509c1c and edeaea8. Those commits change only the ECO stages' scripts, signoff/trf_eco2.toml and records. None of them is a prerequisite of a base stage, so the base is still the build of 8527af2. The ECO stages, when make reaches them, use the scripts of edeaea8.
- At landing the run had finished the route hook's diodes and reroute and was in the route stage's timing ECO. The base's final steps, both ECO stages (about 2 h 15 min to 2 h 30 min each) and the three sign-off runs are still to come, so the run cannot end in this session. If the cache folder comes back, make resumes from the last finished stage. A stage that is stopped part way through starts again.

Log: /var/cache/morava-trf/clean/make_signoff.log (not in the repository); the run's steps are in ../run.log beside the clone.
