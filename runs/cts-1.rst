cts-1: first clock tree and global route, stopped
=================================================

Database of place-3 (commit 7161380), the flow's clock tree step with our post-tree hook (SDC read again, setup and hold repair), then global route, 8 threads. This run is informative only: the clock tree and routing stages are not yet part of the committed flow targets that CI runs.

After the tree, the worst setup paths end at the enables of the configuration registers' clock gates. A gate is clocked near the root while the write logic that drives its enable is clocked at the leaves, so the gating check loses the leaves' insertion delay::

       0* |  ... |  -2.209 |  -36.0 |  -1904.5 |  2139 | config_registers/layers[22].first_gate/gate_cell/GATE
    final |  ... |  -0.565 |  -32.1 |   -356.6 |  1393 | config_registers/layers[19].pitch_gate/gate_cell/GATE

Hold repair then met its margin (worst hold slack +0.150 ns at the flow's corners) for 0.8% more area.

Global routing did not converge. After three rounds of congestion iterations the overflow remained, and the run was stopped. The congestion report of iteration 15 lists 10,932 overflowing gcells, 91% of them over the SRAM stacks with a capacity of 0, where the macros block met1 to met4:

===================  ==========
Region               Overflows
===================  ==========
over the east stack  5,158
over the west stack  4,752
elsewhere            1,022
===================  ==========

The nets named most often belong to ingest, the link port, the input port and the hit store. The placer spreads the port-side logic along the 20 um strips outside the stacks, so their nets to the center column cross the macros instead of passing through the channel mouths. The fixes for the next run are to keep port-side logic in the strips next to its pins and the channel mouths (placement blockages on the rest of the strips), and to move the clock gates of the configuration registers' enables out of the gating check's way (clock the write logic from the gate's own branch, or give the gates a useful-skew offset). Routing, DRC and hold at the fast corner after routing were not reached.
