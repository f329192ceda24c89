place-6: global placement without kept repair (rejected)
========================================================

The stage-area report of signoff-1 (``make stage-area``) put the largest single growth in global placement: 78,164 um2 between floorplan and global placement, most of it from the timing-driven repair that global placement runs at an overflow of 0.64 and keeps::

    [INFO GPL-0101]    Iter: 312, overflow: 0.635, keep resizer changes at: 1, HPWL: 2125576993
    [INFO RSZ-0034] Found 2183 slew violations.
    [INFO RSZ-0038] Inserted 5388 buffers in 2023 nets.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 112488.914 um^2 (+15.24%)
    [INFO GPL-0110] Timing-driven: new target density: 0.7084825

The buffers raise the placer's target density from 0.62 to 0.71. The trial took the revised floorplan (commit 21f5369) through global placement and the repair after it twice from the same floorplan database, once as committed and once with the repair inside global placement made virtual (``GPL_KEEP_OVERFLOW = 0``), at 4 and 8 threads.

=====================================  ===============  ===============
Figure                                 kept (as built)  virtual
=====================================  ===============  ===============
cell area after global placement       751,936 um2      651,106 um2
cell area after the repair at 3_4      764,073 um2      764,054 um2
buffers inserted at 3_4                1,110            11,238
weighted routing congestion (last)     1.275            1.208
=====================================  ===============  ===============

With the repair made virtual, the resizer after global placement put in 11,238 buffers at the final positions, and the area came out the same to within 20 um2. The buffers then sit where the placer had made no room for them, so the change was dropped. The growth is the design's own slew and capacitance repair on the engine's high-fanout nets, at the 20% slew and capacitance margins.

Both runs then stopped in detailed placement, which took the ECO room's partial blockages for hard ones::

    [WARNING DPL-0004] Placed in rows check failed (430).
    [ERROR DPL-0033] detailed placement checks failed.

The 430 cells were the tap cells under the three blockages. Commit 143d7ff releases the blockages after global placement (flow/detail_place.tcl).
