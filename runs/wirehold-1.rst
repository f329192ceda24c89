wirehold-1: the ECO stages' held wires on a small routed design
===============================================================

wirehold-1 tries the procedures of commit 740019f (eco_hold_wires, eco_clear_pin_access and eco_release_wires in scripts/eco_edit.tcl) with tests/eco_wire_hold.sh, which runs tests/eco_wire_hold.tcl in the two sessions of the ECO stage (flow/eco_stage.tcl, then flow/eco_antenna.tcl). The design is the flow's own example (gcd in $FLOW_HOME/designs/sky130hd), routed earlier by the flow's stock recipe at 4 threads, as in clockhold-1: 504 routed nets, 6 of them clock nets.

What it replaces and why
------------------------

- The FIXED wire paths of commit 2509c1c held the clock nets only; the ECO's detailed route still started from the whole design. eco2-1's route took 2 h 15 min for 165 changed nets, and moved 49 clock nets.
- The router reads a special net's shapes as fixed and routes only the other nets. So eco_hold_wires copies each unchanged net's wire into special boxes, detaches the wire object, keeps the net's guides aside, and marks the net special. eco_release_wires removes the boxes and attaches the same wire object again, so the held geometry is the wire that was there.
- A net whose li1 or met1 shapes come within 0.5 um of a new or resized cell is not held, because the cell's pins and obstructions lie on those layers and only the router can move the wire.

Faults met on the way, each now handled in the script
-----------------------------------------------------

- The boxes first had the shape type NONE. The router then gives each box ends extended by half its width, and two held nets read 0.085 um apart on met1, which the router could not repair (7 markers for 20 iterations). Shape type COREWIRE keeps the boxes exact.
- A held net's guides made the router stop (DRT-0218, guide not connected to design). They are kept aside while the net is held and written again on release.
- The router stopped writing back the pin access that it recomputed around the new cells (DRT-0300), and with a different set of held nets crashed in dbITerm::setAccessPoint. eco_clear_pin_access drops every stored access pattern first, and the router computes them all again.
- A net held in one detailed route and left to the router in a second route of the same session stopped the router (DRT-0218), because the router keeps its view of the design between calls. The antenna round therefore runs in a session of its own.
- The router stops on a special rectangle with odd sides in both directions (DRT-0102, read from the router's source). A net with such a rectangle is not held; none occurred here.

Results
-------

Run at 2 threads; logs in the cache folder, not in the repository::

    held, step route:    [INFO FLW-0995] held wires: 462 nets held as special for the route (5459 shapes), 30 left to the router because they come near one of 12 new or resized cells on li1 or met1, 0 with opcodes that the reader does not place or a rectangle with odd sides
                         [INFO FLW-1003] pin access cleared: 100 access patterns of 68 masters
                         RESULT step route, mode held: 24 changed nets, 462 held, markers 0
    held, step antenna:  [INFO FLW-0995] held wires: 494 nets held as special for the route (6186 shapes), 9 left to the router because they come near one of 1 new or resized cells on li1 or met1, ...
                         RESULT step antenna, mode held: 504 routed nets at the start, 24 changed, 453 held in both routes, 9 near the diode left to the router; unchanged nets moved 5 (held in both 0, clock 0); signal nets still special 0; markers 0 and 0
                         exit status 0
    control (no hold):   RESULT step antenna, mode control: ... unchanged nets moved 13 (held in both 0, clock 2); signal nets still special 0; markers 0 and 0
                         step antenna: exit status 1

- With the hold, no held net and no clock net moved, and both routes ended at no markers. The 5 nets that moved were among those left to the router beside the new cells and the diode.
- Without it (the control, the test's bad input), 13 unchanged nets moved, 2 of them clock nets, and the test fails.
- The comparison reads each net's shapes, patch rectangles included, with layer and via names, before the first session and after the second.

Not shown here: the time and the result at full size, which trials eco2h to eco2j (runs/eco2-hold.rst) measure on eco1-3's layout.
