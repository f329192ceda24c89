clean-1: `make signoff` from a clean checkout (the closing run of the closure work), first attempt
==================================================================================================

clean-1 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, run in a fresh clone of commit 52e929f with an empty build folder, started at 11:27. Before the build reached the ECO stages, the clone was fast-forwarded to fd52cf1. That commit changes only the ECO scripts, and the ECO stages had not yet started.

Synthesis, floorplan, placement, the tree and global routing ran through make in 2 h 26 min. They gave route-14's figures:

- Placement repair resized 2,156 cells and inserted 203 buffers, as in route-10 and route-14.
- Detailed routing started from 65,089 markers and ended with none after 17 iterations, as in route-14. It took 1 h 53 min at 8 threads, where route-14 took 2 h 17 min at 10.

The route stage's hook (flow/post_detail_route.tcl) then stopped::

    [INFO ANT-0002] Found 767 net violations.
    [INFO ANT-0001] Found 912 pin violations.
    Error: detail_route.tcl, 73 can't read "block": no such variable

Cause: the flow sources the hook inside a procedure. The diode repair (flow/antenna_diodes.tcl) keeps its settings in variables that its own procedures read as globals, so inside the hook those globals were never set. route-14 had run the same hook from a resume script at the top level, so the committed route stage had never run through make in full.

Fix (commit 8527af2): the hook sources the repair with ``uplevel #0``. A test loaded this attempt's saved database (5_2_route_unrepaired.odb) and sourced the hook from inside a procedure, as the flow does, with detailed routing stubbed. It repaired the layout with route-14's figures::

    [INFO FLW-0947] antenna diodes: 912 pins in 767 nets violate; 1155 diodes on 727 pins of 582 nets; 182 pins need more than 8; 3 pins short of room; 0 pins on nets outside TRF_ANTENNA_NETS left as they are

The make stopped at that error, and its later steps could not build without the base, so the run was stopped. The clone was fast-forwarded to 8527af2, where only the route hook and the documents changed. `make signoff` was then started again at 15:05, below the other runs' priority (nice 19). Make kept synthesis, floorplan, placement and the tree, and began again at global routing. At 8 threads, the rest of the base (the route stage, extraction, the timing ECO and the final steps) and both ECO stages take about seven hours. That is longer than the session had left, so this attempt does not reach the sign-off runs in the session that started it.
