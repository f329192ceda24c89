release-1.0: the release runs of commit 431dc63
================================================

Release 1.0 is commit 431dc63. Its layouts are those of the clean-checkout run clean-2 (runs/clean-2.rst): ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clone of the repository under the cache folder, which built the base from synthesis and both later revisions from the base's final database. The clone began at 8527af2 and was moved forward while the run went on (runs/clean-2.rst lists each move); the commits between 8527af2 and 431dc63 change no base stage's inputs, and each ECO session ran with the scripts that 431dc63 holds. Once each configuration's recorded sign-off had written its figures to runs/signoff.csv, the same clone ran ``signoff run <configuration> --release`` on it, at nice 10, each into a folder of its own (build/signoff/release-<variant>). The release bars let nothing stay open, so every row of signoff/pending fails them. The clone has no lock folder beside it, so the lock check was not applicable there; ``signoff lock`` in the project's checkout at 431dc63's lock files passes (0 of 1 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Command
     - Verdict
     - Failed
   * - trf
     - ``signoff run signoff/trf.toml -j 6 --release``
     - SIGNOFF FAIL, 25 passed
     - antenna, slack, clocks, electrical: the misses of the recorded run, which there are open (SIGNOFF OPEN, 24 passed; the record check, not applicable in a recording run, passes here)
   * - trf_eco1
     - ``signoff run signoff/trf_eco1.toml -j 5 --release``
     - SIGNOFF FAIL, 24 passed
     - routing and drc (the one met2 spacing marker), antenna, slack, clocks, electrical: the recorded run's misses (it was SIGNOFF FAIL, 23 passed; the record check passes here)
   * - trf_eco2
     - ``signoff run signoff/trf_eco2.toml -j 8 --release``
     - SIGNOFF FAIL, 24 passed
     - routing and drc (ECO 1's marker), antenna, slack (setup at ss, hold in the shift mode), clocks, electrical: the recorded run's misses (it was SIGNOFF FAIL, 23 passed; the record check passes here)

The release goes out with these misses listed. Each stands in signoff/pending with its figure from clean-2 and its cause, renewed in the commit that adds this record. At 431dc63 the rows still carried the figures of eco-2, eco1-3 and eco2-1, and ECO 1's marker and ECO 2's hold in the shift mode had no row, so the recorded ECO runs failed on them (runs/clean-2.rst gives the figures of each recorded run).

The tool's last lines:

::

   SIGNOFF FAIL trf (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL trf_eco1 (not signed off): 24 passed; failed: routing, antenna, drc, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL trf_eco2 (not signed off): 24 passed; failed: routing, antenna, drc, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults

Logs: build/signoff/release-base, release-eco1 and release-eco2 in the clone's build folder, and ../release_<variant>.log beside the clone (not in the repository).
