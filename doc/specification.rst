Specification of morava-trf
===========================

morava-trf refits straw-tracker track candidates with a two-parameter Kalman filter. The filter uses a calibrated table of drift radius against drift time. Each of the tracker's 16 sector chips carries one block. Candidates and configuration packets arrive from the pattern finder on a 32-bit valid/ready port, and every candidate leaves as a 128-bit record on a 64-bit valid/ready port to the DAQ link. The block is one flat level (``trf``) in sky130hd with six 512x32 SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8). The core runs at 80 MHz and the link side at 62.5 MHz, asynchronous to the core.

The ports, packets, registers, tables, record and reset outcomes are specified in the interface document. This document gives the units, the pipeline, the arithmetic, the memories, the clocks and modes, and the floorplan. The reference model (``model/trf_model.py``) computes every record bit-exactly from the same rules.

Data flow
---------

Words enter at the west edge, are parsed and converted to hit words, wait in the hit store, are refitted by the engine and leave as records at the east edge.

=================  ====================================================================  ==========
Unit               Function                                                              Clock
=================  ====================================================================  ==========
trf_input          candidate port flops, registered ready, packet framing, barrier       clk
trf_config         configuration registers, reserved addresses                           clk
trf_ingest         t0 lookup, drift time, layer search, checks, starting state           clk
trf_hit_store      two hit banks of 16 slots, slot free list, header FIFO                clk
trf_scheduler      track contexts, ten-slot issue wheel, hit prefetch, wire position     clk
trf_engine         Kalman update pipeline E0 to E9                                       clk
trf_rt_table       r(t) addressing, read capture, table writes                           clk
trf_formatter      reference-plane extrapolation, record assembly                        clk
trf_record_fifo    four-record asynchronous FIFO, Gray pointers, flush handshake         clk, link_clk
trf_link_port      two-beat record output                                                link_clk
trf_sram           SRAM macro wrapper with deselect                                      clk
trf_clock_gate     sky130_fd_sc_hd__sdlclkp wrapper                                      any
trf_sync           two-flop synchronizer                                                 any
trf_reset_sync     reset synchronizer with early deselect output                         any
=================  ====================================================================  ==========

Ingest
------

Ingest handles one hit word per cycle. For every hit it reads the straw's t0 from the t0 table, finds the layer, checks the hit and writes a hit word into the candidate's slot. The drift time is ``t = tdc - t0 - event_time`` taken modulo 2^16 as a signed number and clamped to 0 to 2047. The layer is the highest L whose ``layer_first[L]`` is at or below the straw number. The interface document gives the checks and their outcomes.

A stored hit word holds the layer in bits 31:27, the straw in bits 26:16 and the drift time in bits 10:0. The wire position is formed from it when the hit is read for the engine, so that the hit fits one SRAM word:

    w = layer_wire0[L] + (straw - layer_first[L]) * layer_pitch[L], taken modulo 2^22 as a signed number.

Starting state
~~~~~~~~~~~~~~

Pass 1 starts at the first kept hit's wire with the slope of the line through the first and last kept wires:

    x0 = w_first,  z0 = z_first,  slope0 = (w_last - w_first) * 2^11 / (z_last - z_first)

The quotient is truncated toward zero and saturated to the 22-bit slope range. When the two z are equal (a single hit, or all hits in one layer) slope0 is 0. A serial divider in ingest computes slope0 after the last hit, and the slot becomes visible to the scheduler when ingest pushes the candidate's header. The header is pushed 32 cycles after ingest takes the last word when slope0 needs a division: two cycles in the hit pipeline, four to form the first and last wire positions, one for the differences, one to check the divisor, 22 division steps, one to set the sign and one to push. When the two z are equal or the quotient saturates, the division steps are skipped and the header follows the last word by 10 cycles. Ingest goes on taking the next candidate's words meanwhile, but it takes that candidate's last word no sooner than one cycle after the header is pushed. Candidates that need a division therefore pass at most one per 33 cycles, and while a last word waits, the port register and the word queue fill with the words behind it and cand_ready falls. The first update of pass 1 predicts no distance (dz = 0), so x_p equals the first wire and the side rule takes the positive side. The later hits and passes resolve the sides. On the synthetic detector of the model checks, about 5% of tracks settle on a mirror solution of the first hits, and their chi-square shows it.

Refit engine
------------

The engine retires one Kalman update per cycle from a fixed wheel of ten issue slots. Slot k issues in the cycles whose number is k modulo 10. A track owns one slot and issues exactly once every 10 cycles, and an empty slot issues a bubble, so a track never meets its own unfinished update, however few tracks are active. A track's state is read at E0. E8 forms the new state and E9 registers it, so the context write lands at the end of E9, in the cycle before the track's next issue reads it. No stage is left spare.

The scheduler holds ``N_CONTEXTS`` track contexts (11). Ten can own a slot at once. With every slot busy, the remaining context is a staging context, holding a loaded track waiting for a slot or a finished track waiting for the formatter. A loaded track takes the lowest-numbered idle slot and starts at that slot's next turn, up to ten cycles later. When a track issues its last update, its slot issues the next loaded track at the slot's next turn, so a handover loses no wheel turn. Eleven is the smallest count that does this. With ten, a finished track frees its context only after its write-back at E9, which is later than its slot's next turn, so every handover loses a turn and the workload takes 73 cycles per track instead of 72 (1.096 tracks per us). A context holds x, slope, z, C00, C01, C11, the chi-square, the floor flag, the pass, the hit position and direction, the hit slot and hit count, and the record's sequence number, event time and error bits. Its registers sit behind three clock gates, one each for the state, the control fields and the record fields.

Passes alternate in direction. Pass 1 runs forward through the kept hits, pass 2 backward, pass 3 forward and pass 4 backward. Each pass starts from the previous pass's state. Its first update takes the seed covariance (C00 = seed_c00, C01 = 0, C11 = seed_c11) and clears the chi-square. The record holds the chi-square of the last pass and the state extrapolated to the reference plane, so it does not depend on where the last pass ended.

Hits are prefetched from the hit store through read port 1. The read is launched three cycles ahead of E0, its data are captured one cycle later, and the wire position and layer z are formed in the next cycle.

A candidate with no kept hit and the error record of an unknown packet take no slot. They go straight to the formatter with zero state.

Records leave in completion order. With candidate A of 24 hits followed by candidate B of 4 hits, both at three passes, B's record leaves about 600 cycles before A's. The sequence number in every record identifies its candidate.

Number formats
~~~~~~~~~~~~~~

All arithmetic is two's complement on integers. A right shift ``>>`` is arithmetic and rounds toward minus infinity. ``sat(v, lo, hi)`` clamps, and ``wrap(v, n)`` keeps the low n bits as a signed number.

==========================  =====  ========  ==========  ===========================================
Quantity                    Width  Signed    LSB         Range or note
==========================  =====  ========  ==========  ===========================================
x, w, x_p, residual         22     yes       2^-12 mm    +-512 mm
slope                       22     yes       2^-19       +-4
z, dz                       16/13  yes       2^-4 mm     dz saturated to +-4095
C00, V, V', Q00             24     no        2^-19 mm2   up to 32 mm2
C01                         24     yes       2^-24 mm
C11, Q11                    24     no        2^-32       up to 2^-8
radius, offset              16/18  no        2^-12 mm
secant sqrt(1 + slope^2)    16     no        2^-14
gain K0                     16     no        2^-16       below 1
gain K1                     24     yes       2^-21 /mm
chi-square                  20     no        2^-8        saturates at 4095.996
drift time t                11     no        TDC count   64 bins of 32 counts
==========================  =====  ========  ==========  ===========================================

The ranges hold for the register ranges of the interface document. The model checks over those ranges that no intermediate leaves its width, that C00 and C11 stay positive and that C01^2 <= C00 C11 within two LSBs of rounding.

Update arithmetic
~~~~~~~~~~~~~~~~~

The stages below give every operation of one update. Each stage holds at most one multiply-add on the loop. The r(t) read and the secant lookup run beside the covariance path.

E0, context and addressing:

- at the first update of a pass, C00 = seed_c00, C01 = 0, C11 = seed_c11 and the chi-square is 0
- dz = sat(z_hit - z, -4095, 4095)
- u = slope + 491520. If u < 0 the angle bin a is 0 and the angle fraction f_a is 0. If u >= 983040, a = 14 and f_a = 512. Otherwise a = u >> 16 and f_a = (u >> 7) & 511.
- time bin = t >> 5, time fraction f_t = t & 31
- the r(t) addresses of angle bins a and a + 1 are launched to rt_bank0 (even bins) and rt_bank1 (odd bins)

E1, prediction products:

- x_p = wrap(x + (slope * dz >> 11), 22)
- C01' = wrap(C01 + (dz * C11 >> 12), 24), and dz * C01 is kept
- slope2 = slope * slope >> 22
- s = min(abs(slope), 2^20 - 1), secant index i = s >> 14, secant fraction f_s = s & 16383
- the r(t) data arrive after the falling edge and are captured at the end of E1

E2, covariance and radius in time:

- C00' = C00 + ((dz * C01 + dz * C01') >> 9) + Q00
- C11' = C11 + Q11
- V' = V * (slope2 + 65536) >> 16
- r_a = r0_a + (slope_a * f_t >> 5), and r_b likewise for bin a + 1
- g = G[i] + ((G[i+1] - G[i]) * f_s >> 14), with G[k] = round(2^14 sqrt(1 + (k/32)^2)) for k = 0 to 64

E3, radius in angle and innovation variance:

- r = sat(r_a + ((r_b - r_a) * f_a >> 9), 0, 65535)
- S = max(C00' + V', 1)

E4, normalization and offset:

- n = 24 - floor(log2 S), S_n = S << n, so 2^24 <= S_n < 2^25
- y0 = Y[(S_n >> 17) & 127], with Y[i] = round(2^25 / (257 + 2i)), a 128-entry table of 1/s at the midpoints of s in [0.5, 1)
- C00_n = C00' << n
- offset = r * g >> 14

E5, Newton-Raphson products and side:

- e = (S_n >> 8) * y0 >> 17
- p0 = C00_n * y0 >> 25
- P1 = C01' * y0
- the measurement is m = w + offset if x_p >= w, and m = w - offset otherwise
- res = sat(m - x_p, -2^21, 2^21 - 1)

E6, gains:

- h = 131072 - e
- K0 = min(p0 * h >> 16, 65535)
- p1 = P1 >> (25 - n)
- y1 = y0 * h >> 16
- q = min(abs(res), 65535)^2

E7, state and chi-square terms:

- K1 = p1 * h >> 16
- C00_new = V' * K0 >> 16
- x_new = wrap(x_p + (K0 * res >> 16), 22)
- chi2_term = min(q * y1 >> (38 - n), 2^20 - 1)

E8, covariance and slope (registered at E9 and written to the context):

- C01_new = V' * K1 >> 16
- C11_new = C11' - (K1 * C01' >> 13). A result below 1 is replaced by 1 and sets the track's floor error bit.
- slope_new = wrap(slope + (K1 * res >> 14), 22)
- chi2 = min(chi2 + chi2_term, 2^20 - 1), z = z_hit

C00 and C01 are updated as V' K0 and V' K1, which equal C' - K C' exactly in real numbers and cannot turn C00 negative. The reciprocal seed is good to 2^-8, and one Newton-Raphson step makes the gains good to about 2^-16, the width of K0.

The r(t) table holds the true drift radius. The track crosses the layer plane at the wire position plus or minus the radius times sqrt(1 + slope^2), so the engine multiplies the interpolated radius by the secant g in E4 and scales the measurement variance by 1 + slope^2 in E2. With the table holding the true radius, the near-wire rule of the first later revision compares a true radius with its configured radius and needs no multiplier.

Formatter
~~~~~~~~~

The formatter takes finished tracks in completion order and extrapolates each to the reference plane:

    dz_ref = sat(ref_z - z, -4095, 4095),  x_ref = wrap(x + (slope * dz_ref >> 11), 22)

The product of slope and dz_ref is formed one bit of dz_ref a cycle, so a record is ready 15 cycles after the hand-off, well inside the 72 cycles between records. The formatter assembles the record of the interface document in three register groups behind clock gates and writes it into the record FIFO. The reserved quality bit and the reserved field are 0.

Throughput
~~~~~~~~~~

A 24-hit candidate over three passes takes 72 updates. With ten slots busy, a record leaves every 72 cycles on average, 1.11 million records per second at 80 MHz. The workload run of the testbench measures it as ``cycles_per_track``: the clk cycles between the first and last record of a window of 1,001 records after warm-up, divided by the 1,000 intervals. The window covers whole periods of the wheel, because records of tracks that start together leave in groups of ten.

Memories
--------

All six macros are wrapped by trf_sram. Port 0 is read-write and port 1 is read-only. Every macro's unused port-1 inputs are tied.

==============  =====================================================  ====================  ====================
Instance        Content                                                Port 0                Port 1
==============  =====================================================  ====================  ====================
t0_bank0        t0 of straws 0 to 1023, two per word                   ingest, table write   tied
t0_bank1        t0 of straws 1024 to 2047                              ingest, table write   tied
hit_bank0       hit slots 0 to 15, 32 words each                       ingest writes         engine reads
hit_bank1       hit slots 16 to 31                                     ingest writes         engine reads
rt_bank0        r(t) entries of even angle bins, {angle[3:1], time}    engine, table write   tied
rt_bank1        r(t) entries of odd angle bins                         engine, table write   tied
==============  =====================================================  ====================  ====================

The macros register their inputs on the rising edge and give read data after the falling edge, so read data are captured at the next rising edge. Successive candidates take slots in alternate banks. A hit slot is written only before it becomes visible and read only after, and the t0 and r(t) tables are written only while the block is drained, so no read meets a write on one address. Every chip select is forced inactive in scan mode and, through the core reset synchronizer's second stage, one cycle before a core reset clears the flops that drive the macros.

Clocks, resets and modes
------------------------

============  ========  =========  ===========================================
Clock         Port      Period     Domain
============  ========  =========  ===========================================
clk           clk       12.5 ns    everything but the link side
link_clk      link_clk  16.0 ns    trf_link_port and the FIFO read side
shift         both      40 ns      every scan flop, in shift mode
============  ========  =========  ===========================================

The only crossings are the record FIFO and the reset synchronizers. The FIFO's write pointer crosses in Gray code through two-flop synchronizers, and the storage is written in clk and read in link_clk under the synchronized pointer. The read pointer crosses back the same way. The flush request and acknowledgement are single bits through two-flop synchronizers.

Each reset is synchronized in its own domain by three plain flops, for assertion and release alike. A reset that asserts between clock edges therefore never clears a flop next to an SRAM input inside the macro's setup window. The first two flops form the synchronizer, and the third flop's output clears the logic. In the core domain the second flop's output deselects every SRAM one cycle earlier. The reset must last 4 cycles of its clock, so that the internal reset lasts at least as long and every pipeline flop sees it at an edge. The FIFO flush handshake then runs after the reset without holding it longer.

Flush handshake:

========================  ==============================================  =============================================
Step                      Write side (clk)                                Read side (link_clk)
========================  ==============================================  =============================================
core reset                enters REQUEST, stops writing
link reset                                                                enters NEED, stops loading, asks for a flush
request seen                                                              at a record boundary: read pointer to 0, ACK
acknowledge seen          write pointer to 0, request withdrawn, WAIT
request withdrawn seen                                                    when the synchronized write pointer is 0: RUN
acknowledge withdrawn     RUN
========================  ==============================================  =============================================

Neither pointer is on the asynchronous reset. In the design review's case of an empty FIFO with both pointers at 5, a core reset leaves the write pointer at 5 until the read side has stopped loading, so the read side never compares a cleared write pointer with its own and never starts a stale record. The link port holds a full copy of the record in flight and finishes it, so a core reset never truncates a record.

Two modes are signed off. In ``func``, scan_en and scan_mode are 0. In ``shift``, both are 1, both clock ports carry the 40 ns shift clock, the clock gates are transparent and the reset synchronizers are bypassed, so the resets follow their pins. Full scan uses six chains (scan_in[5:0] to scan_out[5:0]) balanced within 2%. The core flops fill chains 0 to 5, and the link-domain flops sit at the tail of chain 5 behind a lockup latch. No chain ends on a synchronizer's first stage. Clock gates (sky130_fd_sc_hd__sdlclkp, SCE on scan_en) gate each track context, each layer's geometry registers, each FIFO entry and the formatter's record register.

Ports and budgets
-----------------

The candidate inputs arrive 8.1 ns after the clock, which leaves 4.4 ns inside the block less setup, so they go straight into flops beside their pins in the south strip. cand_ready leaves from a flop there, because the pattern finder gates its SRAM reads with it 8.1 ns later. The link port's outputs leave from flops beside their pins with 6.4 ns of output delay on a 16 ns period. Port budgets count from the mean clock arrival at the port registers.

Size
----

The requirements estimate about 38,000 cells. The planned size is corrected to 76,000 cells, the figure of the sign-off limits, and sign-off holds the synthesized cell count to at most 1.5 times it (114,000 cells). The estimate did not hold because of the refit engine, which alone takes 65,610 cells. The engine forms 21 products and two squares in every update. The number formats make ten of the products and both squares at least 16 bits wide on each operand, and the three products of E8 multiply the 24-bit gain K1 by V', C01' and the residual.

The synthesized netlist of run signoff-1 (the flow's 1_2_yosys.v, N_CONTEXTS = 11) has 97,187 cells, 1.28 times the planned size. The table counts its standard cells by top-level instance, with every flop taken at the area of its scan twin, as the outline is sized.

==============================  ========  ===========
Instance                        Cells     Area (um2)
==============================  ========  ===========
engine                          65,610    371,187
scheduler                       14,730    126,667
ingest                          8,307     50,103
config_registers                2,417     58,300
hit_store                       1,666     18,848
formatter                       1,319     9,573
record_fifo                     1,276     17,955
input_port                      948       9,387
link_port                       708       5,824
rt_table                        151       2,203
six trf_sram wrappers           24        90
two trf_reset_sync              18        203
trf (top level)                 13        71
total                           97,187    670,411
==============================  ========  ===========

Floorplan
---------

The six macros take 1.707 mm2, each 683.1 x 416.54 um. They form two stacks of three near the west and east core edges. The west stack (t0_bank0, hit_bank0 and t0_bank1, from south to north) serves ingest, and the east stack (rt_bank0, hit_bank1 and rt_bank1) serves the engine. The macros of a stack stand 45.76 um apart, and strips of about 20 um stay free beside and above each stack for the pins on the macros' outer edges. The center column between the stacks holds the configuration registers, the scheduler and the engine, with the contexts beside the E0 read mux. The height below the stacks forms the south strip, which joins the center column directly and carries the candidate and link buses, so the channels carry only macro nets. The candidate and link pins sit in the south strip on the west and east edges, with the port flops beside them, and the clock, reset and scan pins sit on the south edge of the center column. The channels hold no cell rows, and soft placement blockages keep global placement out of the west, east and top strips. Logic placed in the strips in the first clock-tree run reached the center column only across the macros, which leave no routing tracks on met1 to met4, and global routing did not converge.

The outline is a 1.5:1 rectangle sized for 44% utilization, where utilization is the synthesized standard-cell area, scan flops included, over the core area less the macro footprints. With A_cells the measured cell area, the core area is A_macro + A_cells / 0.44 and the core height is sqrt(core area / 1.5). The center column width is the core width less two stacks of 683.1 um and two strips. It must start at no more than 50% utilization, and the stacks must fit the core height.

The outline and the floorplan have these figures:

==========================================  ==========================
Quantity                                    Value
==========================================  ==========================
synthesized cell area, scan flops included  670,411 um2
macro area                                  1,707,231 um2
core area at 44%                            3,230,890 um2
core                                        2,201.56 x 1,468.80 um
die                                         2,221.80 x 1,490.56 um
macro pitch                                 462.3 um
stack height                                1,341.14 um
channels between macros                     45.76 um
west and east strips                        19.78 and 20.24 um
top strip                                   22.98 um
south strip                                 104.68 um
center column                               795.34 x 1,364.12 um
==========================================  ==========================

The macro pitch is 67 steps of 6.9 um, so that each macro's top edge sits 0.8 um above a multiple of 6.9 um, where the macro's pins meet the routing grid cleanly. The channel of TRF_CHANNEL (45 um) is rounded up to that grid. The stacks fit the core height with 127.66 um to spare, of which the top strip takes 22.98 um and the south strip the rest. The strips are TRF_STRIP (20 um) rounded to the 0.46 um site grid and, for the top strip, to the grid of the top edges. The outline is fixed at RTL freeze from the final cell area.

Macro orientation
~~~~~~~~~~~~~~~~~

Each port of the SRAM macro has a bus along one edge and a group of pins on a side edge. In the macro's own frame, port 0 (read-write) has din0, dout0, wmask0 and addr0[1:0] along the bottom edge (x 80 to 530 um) and addr0[8:2], csb0, web0 and clk0 on the left edge (y 40 to 185 um). Port 1 (read-only) has dout1, addr1[1:0] and clk1 (x 654 um) on the top edge, addr1[6:2] (y 68 to 97 um) and csb1 (y 396 um) on the right edge, and addr1[8:7] at the right end of the bottom edge. Every macro faces the side group of a port that it uses toward the center column, port 0 on the table banks and port 1 on the hit banks, and its bottom-edge bus toward a channel.

=========  ===========  =========================  =========================  ==================
Instance   Orientation  Edge toward the column     Outer edge                 Bottom edge faces
=========  ===========  =========================  =========================  ==================
t0_bank0   R180         port 0 side group          unused port 1 side group   lower west channel
hit_bank0  R0           port 1 side group          port 0 side group          lower west channel
t0_bank1   MY           port 0 side group          unused port 1 side group   upper west channel
rt_bank0   MX           port 0 side group          unused port 1 side group   lower east channel
hit_bank1  MY           port 1 side group          port 0 side group          lower east channel
rt_bank1   R0           port 0 side group          unused port 1 side group   upper east channel
=========  ===========  =========================  =========================  ==================

The top edges of the hit banks (dout1, addr1[1:0] and clk1) face the upper channels. The top edges of the other four macros carry only tied pins and face the top strip (t0_bank1, rt_bank1) or the south strip (t0_bank0, rt_bank0). The t0 and r(t) banks use port 0 only. trf_sram ties their port-1 inputs, clk1 included, and the clock tree has no sink on their far edges.

The hit banks use both ports, so one of their side groups must face outward. The read port faces the column. It serves the hit prefetch, which is launched three cycles ahead of E0 for every update, and its clk1 pin then lies 29 um from the column on the top edge, where the tree reaches it directly. Facing outward, the read port's side group could not be served from one place, because csb1 and addr1[2] lie 299 um apart, and clk1 would lie 654 um from the column. The write port's side group faces the outer strip instead. It lies 40 to 185 um above the macro's bottom edge, next to the lower channel that already carries din0, addr0[1:0] and wmask0 of the same port, so every write-port net of a hit bank enters through that channel, and ten of them continue up the strip. The write port carries ingest's writes, which are not part of the refit recursion.

Channels
~~~~~~~~

A channel carries the bottom-edge and top-edge buses of its two macros to the column. Only met1 and met3 run along a channel, because met2 and met4 run vertically. The routes at the column end of each channel are counted from the floorplan database: the pins on the two macro edges that face the channel and connect to a signal net, tied pins included, and the nets that pass through the channel to an outer strip.

============  ==================================  ====  ====  =======  =====
Channel       Edges                               Live  Tied  Through  Total
============  ==================================  ====  ====  =======  =====
lower west    t0_bank0 and hit_bank0 bottom       97    15    10       122
upper west    hit_bank0 top, t0_bank1 bottom      96    6     0        102
lower east    rt_bank0 and hit_bank1 bottom       97    15    10       122
upper east    hit_bank1 top, rt_bank1 bottom      96    6     0        102
============  ==================================  ====  ====  =======  =====

In a lower channel the table bank gives din0, dout0 and addr0[1:0] (66 live pins), and the hit bank gives 27 bits of din0, addr0[1:0] and addr1[8:7] (31), since its dout0 is unused. The tied pins are wmask0 of both macros, addr1[8:7] of the table bank and the five din0 bits of the hit bank that ingest always writes as 0. The through nets are the hit bank's write-port side group. In an upper channel the hit bank's top edge gives dout1 (27 of its 32 bits are used), addr1[1:0] and clk1, and the table bank's bottom edge gives 66 live and 6 tied pins.

The channels hold no cell rows. flow/tapcell.tcl cuts every row at the channel ends, so no met1 rail and no power via stack lies in a channel. A row there would hold only tie cells and repair buffers, while its rail and the via stacks at every met4 strap would block about a third of the channel's met3 tracks (route-2). The tie cells of a channel's tied pins and the repair buffers of its nets are placed in the rows at the channel's mouth, in the center column and in the outer strip. Every tied pin therefore takes a route along the channel and is counted as one.

The capacity of a channel is its met3 tracks (0.68 um pitch) and its met1 tracks (0.34 um pitch), derated by the global-route reserves of 0.10 on met3 and 0.45 on met1. The tracks are counted in the floorplan database between the two macro edges.

=====================  =====  =====
Channel of 45.76 um    Lower  Upper
=====================  =====  =====
met3 tracks            67     68
met1 tracks            135    134
met3 at 0.90           60     61
met1 at 0.55           74     73
capacity               134    134
routes                 122    102
=====================  =====  =====

The capacity must exceed the count by at least 10%. The upper channels keep 32 tracks (31%) spare, and the lower channels 12 tracks (9.8%), which is 0.2 of a track short. The next width on the 6.9 um grid, 52.66 um, would give 155 tracks (27% over 122), but it takes 13.8 um from the south strip, which held half of route-2's global-route overflow at that width. The lower channels therefore stay at 45.76 um, and the overflow per channel at global route with the reserves restored shows whether their margin holds.

Strips
~~~~~~

The west and east strips face the outer edges of a stack, and the top strip faces the top edges of t0_bank1 and rt_bank1. The pins on those edges, counted from the floorplan database like the channels', are these:

=====  ===========  ==========  ==========  ==================================================
Strip  Width (um)   Live pins   Tied pins   Live nets
=====  ===========  ==========  ==========  ==================================================
west   19.78        12          10          hit_bank0 write-port side group, csb1 of the t0 banks
east   20.24        12          10          hit_bank1 write-port side group, csb1 of the r(t) banks
top    22.98        0           6
=====  ===========  ==========  ==========  ==================================================

The tied pins are addr1[6:2] of each table bank on the west and east strips, and addr1[1:0] and clk1 of the two top macros on the top strip. The csb1 pin of a table bank is driven by a gate of trf_sram that combines sram_enable with the tied port enable. It lies 20 um from the stack's lower or upper corner, so its net enters the strip from the south or the top strip. The ten write-port nets of a hit bank leave the lower channel at its outer end and rise 40 to 185 um in the strip on met2 and met4. The strip has 43 met2 and 21 met4 tracks, and the ten routes at the met2 reserve would need a strip of less than 8 um.

The width of a strip is set by the cells beside the pins, not by the routes. A strip holds the tie cells of its own tied pins and of channel pins near the channel's outer end, and the clock buffer of each hit bank's clk0. flow/tapcell.tcl spaces taps 14 um apart, and a row narrower than about 14 um gets no tap, while the rows stop 5 um from the macros. A strip that holds tapped rows is about 19 um wide. The west and east strips have rows of 14.72 and 15.18 um with 253 taps each beside the stacks, and the top strip has six full rows above the halo. Soft blockages keep global placement out of the three strips, and legalization places the tie cells and buffers in them.

Area for logic
~~~~~~~~~~~~~~

Logic is placed in the center column (795.34 x 1,364.12 um) and the south strip (2,201.56 x 104.68 um), 1,315,399 um2 in all. The rows there, less the macro halos and the tap cells, offer 1,271,331 um2.

==============================================  =========  ============  ===========
Cell area                                       um2        of the area   of the rows
==============================================  =========  ============  ===========
synthesized, scan flops included (signoff-1)    670,411    51.0%         52.7%
synthesized, scan flops included (current)      670,425    51.0%         52.7%
placed after repair (signoff-1)                 760,818    57.8%         59.8%
==============================================  =========  ============  ===========

The column and the south strip start above 50% and would reach about 58% after placement repair. The outline was fixed at RTL freeze for 44% over the whole free core, the channels and strips that the macros need are out of reach of logic, and the refit engine's multipliers take more than half of the cell area (371,187 um2 in the engine). A start at 50% would need 1,340,822 um2 for logic, which the fixed die cannot give. Routability is judged at global route with the reserves below restored, not by a utilization figure.

Global placement is timing-driven at a target density of 0.62 and runs without the routability mode (GPL_ROUTABILITY_DRIVEN 0 in flow/config.mk). In route-3 that mode inflated cells where its congestion estimate was high and, together with the first ECO rooms, moved cells to the bottom of the column. The column's lowest 285 um reached a cell density of 70.1%, against 62.2% in signoff-1, and global routing grew its overflow in the south strip under the east stack at both reserve settings. The south strip carries the candidate and link buses, the port flops, the formatter and the record FIFO, and its routes are not yet budgeted like the channels'.

Room for the later revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No room is reserved for the later revisions in this build (TRF_ECO_ROOM is empty in flow/config.mk). The first rooms were three partial placement blockages at 45% density, each at the centroid of a whole unit group in signoff-1's placement: E2 to E5 of the engine, the configuration registers and the formatter. The registers of an engine stage are spread over the whole column, so the engine room lay 570 to 920 um from the registers that the near-wire revision changes (the E3 radius pair, the variance path of E3 and E4, and e4_radius), and the configuration room 405 um from cfg_meas_var, beside which near_radius and near_var belong (run route-3 and design review R32). A room is to be placed at those registers, and at the formatter and record_fifo for the chi-square flag, with its size taken from the cells that it must hold. Its placement is open. flow/detail_place.tcl releases such a room after global placement, because the detailed placer takes a partial blockage for a hard one (run place-6).

Clock tree
~~~~~~~~~~

The core clock root is at the south edge of the center column. Every SRAM clock pin in use is a sink of the balanced core tree. These are clk0 of all six macros and clk1 of the two hit banks. The clk0 pins of the t0 and r(t) banks lie on the edges toward the column, and the hit banks' clk1 pins 29 um from it. The clk0 pin of a hit bank faces the outer strip, 683 um from the column, so flow/pre_cts.tcl places a clock buffer (sky130_fd_sc_hd__clkbuf_4) in the strip beside the pin before the tree is built, and the tree builder balances that buffer as a sink. The same script moves each clock gate to the middle of the registers it drives, because placement leaves a gate near its enable logic, and the wire from there to its registers would set the gated branch's insertion delay.

The tree builder builds the clock gates and the SRAM clock pins as a macro tree of their own, apart from the register tree, and evens out each gated branch against the others by the mean arrival of its registers, with chains of delay buffers. On the first tree of run cts-3 these chains left the gates' CLK pins spread over 2.1 ns and the clk registers over 1.65 ns at ss, although no gate's own branch spread more than 0.12 ns. flow/clock_balance.tcl therefore removes the tree builder's delay buffers once the tree is built, places a clock buffer beside every SRAM clock pin that lies more than 90 um from its driver, and puts delay cells (clkbuf_2 and clkdlybuf4s15, s25 and s50) in front of the highest tree pins whose branches arrive early, until every clk register and SRAM clock pin arrives within 0.35 ns of the latest one at ss with the placement estimate (TRF_CLOCK_WINDOW). The repair after the tree widens the spread again, and the rest of the 0.5 ns is left for routed parasitics. A macro cluster size of 1 crashed the tree builder (route-4), so CTS_ARGS in flow/config.mk keeps the default clustering.

``make clock-report`` (flow/report.mk) measures the tree on the final database with extracted parasitics, at ss, tt and ff, and fails on a miss at any corner:

==========================================================  ==========  ========
Quantity                                                    Corner      Limit
==========================================================  ==========  ========
spread of late clk arrivals over registers and SRAM pins    ss          0.5 ns
clock pin slew, registers and SRAM clock pins               tt          150 ps
distance from each SRAM clock pin to the driver of its net              100 um
insertion delay, and its spread by clock gate               ss, tt, ff  reported
==========================================================  ==========  ========

The report reads the late arrival of the rising edge at each pin (arrival_max_rise) under the constraints that the flow wrote with the database. These carry the derates of the functional constraints, so every cell and net of the clock path is taken at its late derate of 1.05, and the measured spread is 5% above the spread of nominal arrivals. It is not the launch-to-capture skew of a timed path under on-chip variation, which takes the launch path late and the capture path early and credits their common path. Between two sinks with latencies L1 and L2 and a common path C, that skew exceeds the nominal difference by 0.05 (L1 + L2 - 2C). For the two extreme sinks of route-2's tree, with nominal latencies of 4.67 and 3.48 ns at ss and C = 1.47 ns, this is 0.26 ns. The measured set also leaves out the CLK pins of the clock gates, whose enable paths are timed. Sign-off's setup and hold checks include the skew with on-chip variation on every timed path.

The legalization after the tree moves cells by up to 342 um in the full column (route-13), and on route-14 it had left eight leaf buffers, seven of the gated track branches and one of the formatter's record clock, 102 to 266 um from the centroid of the registers that they drive. The leaf net of track 6 carried 349 fF, its registers' clock pins saw 1.24 ns of slew at ss and 864.7 ps at tt, and the late capture edge made the func mode's hold misses from track 7 into track 6 (-0.243 ns at ss). The timing ECO's func pass (flow/eco_timing.tcl) therefore moves every leaf buffer of a clock net that stands more than TRF_ECO_CLOCK_LEAF_REACH (100 um, Manhattan) from the centroid of its loads to that centroid, legalizes it with the ECO's other cells, and routes its input and output nets again. The hold repair of the same pass still sees those nets with the extraction from before the move, so the figures after it are the sign-off run's.

With the placement estimate the balanced tree meets the clk targets (0.369 ns at ss, 0.132 ns of pin slew at tt, every SRAM pin within 49 um of its driver, run cts-3). No balanced tree has been routed, so the figures with extracted parasitics are open. link_clk misses the slew target at tt (0.166 ns at link_reset_sync/reset_stage2), because one of its leaf nets runs 650 um from its clkbuf_16 near the FIFO's read side to the link reset synchronizer.

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

The power grid has met4 straps of 1.6 um at a pitch of 54.28 um for each net, with VGND halfway between VPWR straps. A strip beside a stack is narrower than half that pitch, so the regular straps give it one net only (VPWR in both), and the rows at a channel mouth in the east strip reached VGND through no strap at all (route-13: 359 VGND pins cut off). Each of the two strips therefore carries one more strap, of the net that the regular pitch leaves out, over its full height, where it meets the rails of the south and top strips (flow/pdn.tcl). The pieces of the core straps that pdngen leaves between two macros of a stack touch no rail and no via, since the channels hold no rows, and sign-off counted the 26 VGND pieces over the upper channels as cut off (route-14); flow/pdn_channels.tcl removes them with their pin shapes. It runs at the end of the timing ECO for now, and belongs in the floorplan's grid step with the next full build. The chip's met5 grid is taken as 3.2 um straps at a pitch of 180 um, VPWR at y = 45 + 180k um and VGND at y = 135 + 180k um in block coordinates. The feed points for the IR-drop run are the via4 crossings of those straps with the block's met4 straps (``scripts/feed_points.tcl``). The block's position on the chip must keep that phase, as the integration notes state (section Power).

Signals route on met1 to met4. The supply grid is met1 rails and met4 straps. The SRAM supply rings are reachable only from above, so short met5 straps over each macro, on the chip's met5 pitch and offset, join each ring to the met4 straps beside the macro. The chip's met5 grid lands on the block's met4 straps elsewhere. For static IR drop the block is fed at the via4 points where the chip's met5 straps cross the block's met4 straps, and each SRAM adds 6 mW when active. The block's drop limit is 3% of each rail, its share of the chip's budget. Global routing keeps reserves of 0.35 on met1, 0.30 on met2 and 0.10 on met3 and met4 (TRF_ROUTE_RESERVE in flow/config.mk). The plan's 0.45 and 0.35 left overflow in three placements (runs route-2 to route-4).

Later revisions
---------------

Two functional changes follow netlist freeze on the routed base database. Both keep macros, pins, power grid and clock tree, add at most 150 cells and move at most 300, and put their new flops on existing clock leaves and scan chains. Their RTL, model and testbench changes are kept as patches in ``eco/``, which make applies to a copy of the frozen sources, and each revision has its own sign-off configuration. The new registers are plain flops without reset. Each revision adds one resettable flag that the write of its register sets, so the feature is off after every core reset until it is configured. Every register write is a configuration barrier, so a new setting never reaches a track in flight.

Near-wire update (revision trf_eco1). In E2, the time-interpolated radius of the nearer angle bin, r_n = r_a when f_a < 256 and r_b otherwise, is compared with near_radius. The comparison is between true radii, so it needs no secant. A write of near_radius sets the revision's flag, and the update is a near-wire update when the flag is set and r_n < near_radius. The result is registered with the update, and from E3 on near_var takes the place of V':

- E3: the radius r is forced to 0, so the offset is 0, and S = max(C00' + near_var, 1)
- E5: the measurement is the wire position, m = w, and res = sat(w - x_p, -2^21, 2^21 - 1)
- E7 and E8: C00_new = near_var K0 >> 16 and C01_new = near_var K1 >> 16, so the covariance follows the variance that set the gain

near_var is a variance along x and is not scaled by 1 + slope^2. A hit at slope 0.75 with a true radius of 0.45 mm and a near_radius of 0.50 mm takes the near-wire update, although its offset along x is 0.5625 mm. The largest difference between r_n and the fully interpolated radius is the table's radius change across half an angle bin at that time, which the calibration group bounds when it loads the table.

Chi-square flag (revision trf_eco2). When the formatter takes a track, its chi-square's integer part (bits 19:8) is compared with chi2_limit, and record bit 71 (the quality flag) is set when chi2_limit has been written since the last core reset and the integer part is above the limit. A chi-square whose integer part equals the limit is not flagged, whatever its fraction. Records without a refit carry a chi-square of 0 and never the flag. The record FIFO stores the bit in one more column, placed above the others so that they keep their places, and the link port returns it as bit 7 of the first beat. The limit is read at the hand-off, after the configuration barrier, so a limit written while a record waits in a full FIFO never applies to it.

The new flops and cells of each revision are listed below. The cell counts are estimates, from Yosys synthesis of the changed logic alone with the typical library and before scan replacement.

===========  ==============================================  =====  =========
Revision     New flops                                       Flops  New cells
===========  ==============================================  =====  =========
trf_eco1     near_radius, near_var, their flag, E3 result    34     about 115
trf_eco2     chi2_limit, its flag, quality bit, FIFO column  18     about 65
===========  ==============================================  =====  =========

On the tree database of run route-5 the edit script (scripts/eco_patch.py) adds 108 cells for trf_eco1, 34 of them flops, and 69 more for trf_eco2. The patch names r_a and r_b, which the E3 registers already take, so the new select reads existing nets. The near-wire comparison sits behind the radius multiply-add, whose registers keep only about 0.1 ns of slack at ss, and with placement estimates the edited design misses setup by 9.15 ns at e3_near_wire. A repair of the whole edited design (beyond the 300-cell limit) left it at -2.07 ns, so the comparison in E2 does not meet timing as specified.

The edit stitches each new flop after legalization, right behind the nearest scan flop on the same clock port, in a chain that one more flop keeps within the 2% spread. Otherwise the next nearest chain takes it. The spread is the longest chain less the shortest, in percent of the shortest, the stricter of the two readings of the limit; the floorplan check (scripts/check_floorplan.tcl) measures it the same way. On route-13's final layout the edit measured the spread against the longest chain, and the chains ended at 1,424 to 1,453 flops, 1.996% of the longest and 2.04% of the shortest (run eco1-1). The antenna round of an ECO stage repairs only the nets that the revision changed, so that the base's remaining antenna nets take no diodes from the revision's cell budget. On the base of run eco-2 the near-wire update's stage added 108 cells and left the chains at 1,424 to 1,452 flops (1.97%), but the legalizer moved its new cells by up to 222.5 um, because no room is reserved beside the registers that it changes, and the antenna round then put 110 diodes on 52 of its long nets (run eco1-2); sign-off counts 108 cells added, without the diodes. Room beside those registers (review R32) would keep the nets short. On the balanced tree of run route-9 the near-wire update then adds 105 cells and leaves the chains at 1,424 to 1,452 flops (1.93%), and the chi-square flag adds 69 more and leaves them at 1,427 to 1,454 (1.86%). Stitched before legalization and without the limit, all 33 new scan flops of the near-wire update went into one chain (2.26%).

A new flop on a leaf that its scan neighbour's clock reaches earlier misses hold on its scan input. On eco1-2 the near-wire update's flop cfg_near_radius[3] sat behind a flop of a gated configuration branch whose clock arrives 0.31 ns before its own, and missed hold by 0.089 ns at ff. The stage therefore times each scan input that the stitch connects (each new flop's own and the one that follows it). It times them with the scan enable and the test mode held high, at both corners with placement parasitics, and puts a delay cell (sky130_fd_sc_hd__dlygate4sd3_1) in front of each input with less than 0.25 ns of hold slack. The placer then legalizes the delay cells beside their inputs. The 0.25 ns is the route stage's hold margin of 0.05 ns and 0.20 ns for the placement estimate, which put that flop's launch clock 0.18 ns later at ss than extraction did. The func mode holds the scan enable low, so the delay cells lie on none of its paths. The stitch also counts a scan flop on another clock leaf 100 um farther than one on the new flop's own leaf.

On the base of eco-2 the near-wire update then takes 16 delay cells, 124 cells in all, and passes hold in every mode and corner (run eco1-3). It still misses other limits, each from where its cells stand or from how its flops join the tree:

- Slew and capacitance are over on its own nets: the enable of the 16 near_var flops has 6.37 ns of slew at ss. The stage sizes and buffers none of its nets, and the legalizer put its cells up to 222.5 um from their registers.
- Clock pin slew is 201 ps at tt on the leaf that its 34 flops join.
- 13 of its nets still break the antenna rule after one round of diodes.

Since then the stage sizes the revision's own cells: after the stitch, each new cell whose output net has a pin over 0.60 ns of slew by the placement estimate takes the next stronger cell of its own family, in up to four rounds, and the placer legalizes them with the scan hold cells. No cell is added and no base cell changes. A new flop joins the nearest leaf from its own root only while that leaf holds fewer sinks than the frozen tree's largest leaf of the same root. On the base of eco-2 (run eco1-4) these took setup at ss from -11.437 to -9.607 ns, the slew misses at ss from 1,452 to 1,271 pins and the clock pin slew from 201 to 170.8 ps, with hold and the frozen check still passing. A base cell that the revision extends to a far cell is not sized, since the stage changes no base cell: the E3 radius net that feeds the near-wire comparator keeps 5.6 ns of slew.

The stage's detailed route started from the whole routed design, and its repair iterations moved the wires of other nets where the new cells stood on them. For the chi-square flag on ECO 1's layout (run eco2-1) it rerouted 49 clock nets of the frozen tree. One of them, behind clkbuf_2_2_0_clk, grew from 364.4 to 809.9 fF at ss, and hold failed by 1.076 ns in the branch behind it. That route also took 2 h 15 min for 165 changed nets.

The stage now holds every routed net that the revision leaves unchanged as a special net through its detailed routes, since the router reads a special net's shapes as fixed and routes only the other nets (scripts/eco_edit.tcl, eco_hold_wires). Each held net's wire is copied into special boxes of the exact shapes: segments and vias as the wire's path iterator gives them, and the router's patch rectangles from the wire's opcodes. The wire itself is detached and kept, with the net's guides, and after the route the boxes go and the same wire is attached again. Nets stay with the router where the router has to move them:

- a net whose pins changed (its wire is gone already);
- a clock net with li1 or met1 shapes within 0.5 um of a new or resized cell, where the cell's pins and obstructions lie;
- a signal net with li1, met1 or met2 shapes within 1.5 um of one;
- in the antenna session, a net that a marker of the first route names, or that has a shape within 5 um of such a marker.

The router keeps its view of the design between two routes in one session, and a net that is held in one and routed in the next stops it. So the antenna round and the finish run in a second session (flow/eco_antenna.tcl), which holds the nets afresh around the diodes. The stored pin access is dropped before each route, because the router failed to write back what it recomputed around new cells while nets were held. The held route stops after 24 passes (ECO_ROUTE_ITERATIONS), because its last passes grew to minutes each while one marker stayed (trial eco2i, runs/eco2-hold.rst); the antenna session's route repairs what remains. On the flow's gcd example no held net moved and both routes ended at no markers (run wirehold-1). On the chi-square flag at full size (trial eco2j, runs/eco2-hold.rst) the held route took about 2 minutes a pass, against about 6, held 110,562 nets and left 7 markers after 24 passes. The antenna session freed the 247 nets at those markers, and its route ended at no markers in 10 passes. A sign-off of that layout, on a copy of trf_eco2's configuration, passed hold at ss and ff, missed it by 3.5 ps at tt on one base path, and passed setup at tt; clk skew at ss was 0.813 ns, against 1.761 ns in eco2-1.

The clean-checkout run clean-2 built both revisions this way from its own base (runs/clean-2.rst). ECO 1's antenna session left one met2 spacing marker, between a net that it had freed and a VPWR via stack, from its 10th iteration to its last; ECO 2 keeps it. ECO 2's routes ended at no markers, but a net that the stage frees is drawn again and can take a new path. The link_clk port net, whose base route runs 3,630 um round the east edge for a 597 um span, came within 0.5 um of a new cell and was drawn in 604 um. link_clk's tree then arrives about 2.3 ns earlier at ss, and four link_clk to clk crossings into synchronizers miss hold in the shift mode by up to 1.546 ns. ``make wire-changes`` counts 631 nets of the same pins that ECO 2 drew to a new length. So the stage must keep the path of a clock net that it frees, as its global route or its wire less the shapes beside the new cell, and must end with a step that frees the nets around a marker that the antenna session leaves. The first is not written yet; the second is (below).

Since then the stage ends with cleanup passes (flow/eco_cleanup.tcl), each in a session of its own, while markers remain, up to three (ECO_CLEANUP_PASSES). A pass frees the nets that the last route's markers name and every net with a shape within 5, 10 or 15 um of a marker, by the pass's number, holds the rest as the first route does, and routes. Where the router stops an antenna or cleanup session because a pin has no access point (DRT-1231), scripts/eco_session.sh runs the session again with that pin's net freed and its wire destroyed, up to three attempts. And scripts/eco_patch.py runs with a fixed string hash seed: before, each run's seed set the order of the edits, and with it the new cells' names and the route, so that clean-2's ECO layouts could not be built again (run clean-3). On clean-3's base, which repeats clean-2's, run clean-4 built ECO 1 this way (runs/clean-4.rst). Its held route left 35 markers and its antenna session 14, after a first attempt that the router stopped at the RESET_B pin of ingest/candidate_event_time[11], whose reset net the session had freed beside a new diode. The cleanup passes left 3, 1 and 1: a met1 short between t0_rdata0[6] and net38770 at (714.15, 532.95) um stays. Every ECO 1 built so far (clean-2, clean-3, clean-4) left its markers in the same place of the ingest unit, among the t0_rdata0 nets near x 714 to 745 um and y 523 to 543 um, where the base's route has none; the cause is not found. ECO 2 on that layout left 6 markers after its held route and none after its antenna session, so ECO 1's short is its only one. Like clean-2's ECO 2, it drew the link_clk port net short, and it misses hold in the shift mode by 1.528 ns at ss on the same four crossings.

eco2-1 also missed setup at tt by 5.723 ns, on the new flag's path: the base cell that drives the selected track's chi-square bit now also drives the revision's comparator, up to 512 um away, with 14 ns of slew at ss. The placement estimate saw no slew problem on that branch: the ECO's route made the net 0.700 pF, about seven times its placement estimate. So the stage now puts a buffer beside each base driver whose net reaches a new cell more than 100 um away, in order of distance, and within the cell budget of 150 less the cells so far and 25 for the scan hold cells. The base driver then sees one buffer input. At placement this gives the chi-square flag 28 buffers, 113 cells in all; the near-wire update reaches its budget with 17, and 69 to 71 such nets stay without one. The buffers ran to routed layouts in trial eco2j and in clean-2, where setup at tt passes on the flag. Room beside the changed registers (review R32) is still the larger fix.
