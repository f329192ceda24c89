Interface of morava-trf
=======================

morava-trf takes track candidates and configuration packets on a 32-bit valid/ready port in the core clock domain and returns one 128-bit record for every candidate on a 64-bit valid/ready port in the link clock domain. This document gives what is seen at the ports and in the configuration registers. The arithmetic of the refit is in the specification, section Refit arithmetic.

Ports
-----

================  =====  =====  ==========  =====================================================
Port              Dir    Width  Clock       Function
================  =====  =====  ==========  =====================================================
clk               in     1                  core clock, 80 MHz
rst_n             in     1      async       core reset, active low
link_clk          in     1                  DAQ link clock, 62.5 MHz, asynchronous to clk
link_rst_n        in     1      async       link reset, active low
cand_valid        in     1      clk         candidate word valid
cand_data         in     32     clk         candidate word
cand_last         in     1      clk         last word of a packet
cand_ready        out    1      clk         word accepted when valid and ready are both high
link_valid        out    1      link_clk    record beat valid
link_data         out    64     link_clk    record beat
link_last         out    1      link_clk    second beat of a record
link_ready        in     1      link_clk    beat accepted when valid and ready are both high
scan_en           in     1      shift       scan shift enable
scan_mode         in     1      static      test mode: clock gates transparent, resets from pins
scan_in           in     6      shift       scan chain inputs
scan_out          out    6      shift       scan chain outputs
================  =====  =====  ==========  =====================================================

Both streaming ports follow the usual valid/ready rule. A word or beat moves on a rising edge of its clock at which valid and ready are both high. While valid is high and ready is low, the sender holds valid, data and last unchanged. cand_ready is driven by a flop, and every output is driven from a flop through at most a buffer. In functional mode scan_en and scan_mode must be 0.

Candidate stream
----------------

The candidate stream carries packets of 32-bit words. cand_last marks the final word of each packet. The first word of a packet carries the packet type in bits 31:28.

=====  =====================  =====================================================
Type   Packet                 Words
=====  =====================  =====================================================
0x0    track candidate        event word, then 0 to 32 hit words
0x1    register write         header, then one data word for each register
0x2    table write            header, then one data word for each table entry
0x8    hit code               a hit word inside a candidate, and as a packet start an unknown packet
other  unknown                discarded, answered by an error record
=====  =====================  =====================================================

Word formats:

===============  ===========  ==========================================================
Word             Bits         Field
===============  ===========  ==========================================================
event word       31:28        0x0
                 27:16        ignored
                 15:0         event time, TDC counts
hit word         31:28        0x8 (hit code)
                 27           ignored
                 26:16        straw number, 0 to 2047
                 15:0         TDC time, TDC counts
register header  31:28        0x1
                 27:8         ignored
                 7:0          first register address
table header     31:28        0x2
                 27:26        table select: 0 t0 table, 1 r(t) table, 2 and 3 no table
                 25:10        ignored
                 9:0          first table address
===============  ===========  ==========================================================

A candidate's hits must come in non-decreasing layer order. Inside a candidate, a word whose bits 31:28 are not the hit code is taken as the first word of a new packet. The open candidate is then closed with the missing-last error and refitted with the hits it holds.

Outcomes of malformed packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  =========================================================================
Case                                              Outcome
================================================  =========================================================================
more than 32 hit words                            hits 33 and later are dropped, error bit overflow is set
straw below layer 0's first straw, or at or
above the straw limit                             the hit is dropped, error bit straw is set
hit on a lower layer than the last kept hit       the hit is dropped, error bit order is set
no cand_last before the next packet start         the candidate closes at the last hit word, error bit missing_last is set
candidate with no kept hit                        record with error bit empty, zero position, slope and chi-square
unknown packet type                               packet discarded up to cand_last, error record with error bit type
register write to an unassigned or reserved
address                                           the word is accepted and has no effect
table select 2 or 3, or address above 1023        the word is accepted and has no effect
packet that is only a header                      accepted, no effect (a candidate gives an empty record)
================================================  =========================================================================

Each dropped hit counts toward the 32-hit limit and toward nothing else. A candidate with the empty bit is still a record. The error record of an unknown packet has the type bit set, event time 0, hit count 0, and zero position, slope and chi-square.

Configuration ordering
~~~~~~~~~~~~~~~~~~~~~~

Every register write and table write is a barrier. The block holds a configuration packet's header inside until every record of an earlier packet has entered the record FIFO, then applies the packet's data words one per cycle, and passes no later word on before the last data word is applied. The port register and a short queue can still take up to four words after the header, so cand_ready falls a few cycles into the packet, not on its header. A configuration packet therefore never changes a track in flight, and every later candidate sees the whole packet. Unknown packets are no barrier.

The t0 table and the r(t) table are single-ported. Ingest reads the t0 table and the refit engine reads the r(t) table only while no configuration packet is being applied, so a table read never meets a table write. Hit slots are written by ingest and read by the engine on separate ports. A slot becomes visible to the scheduler only after its last hit is written and the starting slope is computed, and it is freed only after the engine's last read of it, so a read never meets a write on one address.

Records
-------

A record is 128 bits and leaves as two beats. Beat 1 carries bits 127:64 with link_last low, beat 2 carries bits 63:0 with link_last high. link_last is low whenever link_valid is low.

========  =====  ==============================================================================
Bits      Width  Field
========  =====  ==============================================================================
127:124   4      format, always 0x1
123:112   12     sequence number of the candidate or unknown packet
111:96    16     event time
95:90     6      kept hits, 0 to 32
89:88     2      the pass_count register (passes minus one), in every record
87:80     8      sector id
79:72     8      error bits (table below)
71        1      chi-square quality flag in revision trf_eco2, set when the chi-square's integer part is above chi2_limit, 0 in the base and trf_eco1 revisions
70:64     7      reserved, 0
63:42     22     position at the reference plane, signed, 2^-12 mm
41:20     22     slope, signed, 2^-19
19:0      20     chi-square of the last pass, unsigned, 2^-8
========  =====  ==============================================================================

========  ================  ====================================================
Bit       Name              Set when
========  ================  ====================================================
72        missing_last      the candidate was closed by the next packet start
73        overflow          more than 32 hit words arrived
74        straw             a hit was dropped for its straw number
75        order             a hit was dropped for its layer order
76        empty             no hit was kept
77        floor             the slope variance was held at its floor in some update
78        type              error record of an unknown packet
79        reserved, 0
========  ================  ====================================================

The sequence number counts candidate and unknown packets from 0 after each core reset and wraps at 4096. Records leave in completion order. A later candidate's record can leave before an earlier one's only when the later candidate has no more updates, and candidates with equal updates that take wheel slots within one turn of the wheel leave in either order. The sequence number identifies the candidate, and at most 64 candidates are in the block at once, so it never repeats among records in flight.

Configuration registers
-----------------------

Register writes address 32-bit words. A field fills the low bits of its word, and the high bits are ignored. All registers reset to the values below on a core reset. Layer registers are indexed by layer L from 0 to 23.

============  ================  ======  =====================  =============================================================
Address       Register          Width   Reset                  Content
============  ================  ======  =====================  =============================================================
0x00 + L      layer_z           16      160 * L                z of layer L, signed, 2^-4 mm
0x20 + L      layer_first       11      85 * L                 first straw of layer L
0x40 + L      layer_wire0       22      0                      x of the first straw's wire, signed, 2^-12 mm
0x60 + L      layer_pitch       16      20480                  wire pitch of layer L, unsigned, 2^-12 mm
0x80          straw_limit       12      2040                   one above the last straw of layer 23
0x81          meas_var          16      11796                  measurement variance V, 2^-19 mm2
0x82          seed_c00          24      2097152                seed of C00, 2^-19 mm2
0x83          seed_c11          24      131072                 seed of C11, 2^-32
0x84          noise_q00         16      0                      process noise added to C00, 2^-19 mm2
0x85          noise_q11         16      0                      process noise added to C11, 2^-32
0x86          pass_count        2       2                      passes minus one
0x87          ref_z             16      0                      z of the reference plane, signed, 2^-4 mm
0x88          sector_id         8       0                      copied into every record
0x89          near_radius       16      none, rule off         near-wire radius, unsigned, 2^-12 mm, from revision trf_eco1 on. Its write turns the near-wire rule on until the next core reset. Reserved, with no effect, in the base revision
0x8A          near_var          16      none                   near-wire variance, unsigned, 2^-19 mm2, 4096 to 65535, from revision trf_eco1 on. It is undefined after a reset, so it must be written with or before near_radius. Reserved, with no effect, in the base revision
0x8B          chi2_limit        12      none, flag off         chi-square limit, unsigned, in units of 1, in revision trf_eco2. Its write turns the quality flag on until the next core reset. Reserved, with no effect, in the base and trf_eco1 revisions
============  ================  ======  =====================  =============================================================

A register write with first address A and data words D0 to Dn writes Dk to address A + k, with the address taken modulo 256. Writes to addresses that the table does not list have no effect.

The layer registers must satisfy layer_first[0] <= layer_first[1] <= ... <= layer_first[23] < straw_limit. A straw s belongs to the highest layer L with layer_first[L] <= s. Every layer z must lie within 4095 units (255.9 mm) of every other layer z and of ref_z. meas_var must lie in 4096 to 65535 (2^-7 to 1/8 mm2), seed_c00 in 8192 to 4194304 (1/64 to 8 mm2), seed_c11 in 4096 to 131072 (2^-20 to 2^-15), noise_q00 in 0 to 65535 and noise_q11 in 0 to 4096. Within these ranges no intermediate of the refit leaves its width, whatever the gaps between hit layers, because C11 stays below 2^-14 over the 32 updates of a pass and a prediction across the largest dz of 255.9 mm then adds at most 4 mm2 to C00. Outside these ranges the fit result is not specified, but the block never stops.

Tables
------

The t0 table holds a 16-bit unsigned offset for each of 2048 straws, two to a word. Table address k (0 to 1023) holds straw 2k in bits 15:0 and straw 2k+1 in bits 31:16.

The r(t) table holds 1024 entries, one for each of 16 angle bins and 64 time bins. Table address {angle[3:0], time[5:0]} holds the radius at the bin's start in bits 15:0 (unsigned, 2^-12 mm) and the radius change across the bin in bits 31:16 (signed, 2^-12 mm). Angle bin k stands for slope (k - 7.5) / 8. The entry is the true drift radius, measured perpendicular to the track. The engine converts it to an offset along x.

Neither table is reset. Their content is unknown until written.

Resets
------

rst_n and link_rst_n are asynchronous and active low. Each is synchronized inside the block by three flops of its own clock, for assertion and release alike, so a reset takes effect at the third rising edge of its clock after the pin falls and ends at the third rising edge after the pin rises. Its clock must run while it is asserted. The minimum assertion is 4 cycles of its own clock. At power-up both resets must be asserted together.

=============================  ===================================================================================================
Event                          Outcome
=============================  ===================================================================================================
core reset (rst_n)             cand_ready is low while the core is in reset. Every packet, hit slot, track context and formatter
                               record of the core domain is discarded, configuration registers return to their reset values, and
                               the sequence number restarts at 0. The tables keep their content, because every SRAM is deselected
                               one cycle before the flops that drive it are cleared. Records not yet in the link port are
                               discarded, but until the flush request has passed its two-flop synchronizer into link_clk the read
                               side keeps loading, so the link port can still load a record from the record FIFO at the first or
                               second link_clk edge after the core reset takes effect. A record that the link port holds is sent
                               whole.
link reset (link_rst_n)        link_valid is low while the link domain is in reset. The record in the link port and every record
                               in the record FIFO are discarded. Until the link reset has passed its two-flop synchronizer into
                               clk, the write side keeps writing records into the FIFO, and those are discarded with the rest, so
                               a link reset loses at most the four FIFO records and the one in the link port. The core domain
                               keeps running, and its formatter and engine stall behind the FIFO until the link domain has left
                               reset and the FIFO is empty again.
both                           both outcomes
=============================  ===================================================================================================

After either reset the record FIFO is emptied by a handshake between the clock domains. The write side stops writing and requests a flush. The read side stops loading records and acknowledges once its read pointer is cleared. The write side then clears its write pointer and withdraws the request. The read side resumes once the request is withdrawn and the synchronized write pointer reads zero, and the write side resumes once the acknowledgement is withdrawn. Neither pointer is cleared by the asynchronous reset, so the read side can never see a stale write pointer as a non-empty FIFO. cand_ready may rise before the flush is complete, and candidates are then held back inside the block.

In scan_mode the reset synchronizers are bypassed and the resets follow their pins.

Throughput
----------

The refit engine retires one Kalman update per cycle. A candidate with 24 hits refitted over three passes takes 72 updates, so a sustained stream of them gives one record every 72 clk cycles, 1.11 million records per second at 80 MHz, provided that link_ready stays high. A stream of candidates whose starting slope needs a division takes max(updates, 33) clk cycles per candidate, where updates is the kept hits times the passes (specification, section Starting state).
