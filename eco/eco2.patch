diff --git a/design.json b/design.json
index f1205f3..15cccf9 100644
--- a/design.json
+++ b/design.json
@@ -54,7 +54,7 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 12,
+    "seconds": 13,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
@@ -67,7 +67,8 @@
       "+test=resets_link",
       "+test=resets_both",
       "+test=near_wire +verilator+rand+reset+1",
-      "+test=near_wire +verilator+rand+reset+2"
+      "+test=near_wire +verilator+rand+reset+2",
+      "+test=chi2_flag +verilator+rand+reset+2"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/trf_model.py b/model/trf_model.py
index 2ae0909..f33db33 100644
--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -23,6 +23,8 @@ ERR_EMPTY = 1 << 4
 ERR_FLOOR = 1 << 5
 ERR_TYPE = 1 << 6
 
+QUALITY_BIT = 71
+
 
 def wrap(value, bits):
     value &= (1 << bits) - 1
@@ -67,6 +69,8 @@ class Config:
         self.near_radius = None
         self.near_var = None
         self.near_enable = False
+        self.chi2_limit = None
+        self.chi2_enable = False
 
     def write(self, address, data):
         address &= 0xFF
@@ -103,6 +107,9 @@ class Config:
             self.near_enable = True
         elif address == 0x8A:
             self.near_var = data & 0xFFFF
+        elif address == 0x8B:
+            self.chi2_limit = data & 0xFFF
+            self.chi2_enable = True
 
     def layer_of(self, straw):
         if straw < self.layer_first[0] or straw >= self.straw_limit:
@@ -341,6 +348,8 @@ def record_of(config, candidate, state):
     record |= config.pass_count << 88
     record |= config.sector_id << 80
     record |= errors << 72
+    if config.chi2_enable and state.chi2 >> 8 > config.chi2_limit:
+        record |= 1 << QUALITY_BIT
     record |= (x_ref & 0x3FFFFF) << 42
     record |= (state.slope & 0x3FFFFF) << 20
     record |= state.chi2
diff --git a/rtl/trf.sv b/rtl/trf.sv
index 79ee853..d3969d1 100644
--- a/rtl/trf.sv
+++ b/rtl/trf.sv
@@ -69,6 +69,8 @@ module trf (
   logic [15:0]      cfg_near_radius;
   logic [15:0]      cfg_near_var;
   logic             cfg_near_enable;
+  logic [11:0]      cfg_chi2_limit;
+  logic             cfg_chi2_enable;
 
   // candidate port and packet framing
   logic        cmd_valid;
@@ -135,7 +137,9 @@ module trf (
     .cfg_sector_id(cfg_sector_id),
     .cfg_near_radius(cfg_near_radius),
     .cfg_near_var(cfg_near_var),
-    .cfg_near_enable(cfg_near_enable)
+    .cfg_near_enable(cfg_near_enable),
+    .cfg_chi2_limit(cfg_chi2_limit),
+    .cfg_chi2_enable(cfg_chi2_enable)
   );
 
   // ingest and t0 table
@@ -558,7 +562,7 @@ module trf (
   logic [127:0] rec_data;
   logic         read_valid;
   logic         read_ready;
-  logic [115:0] read_data;
+  logic [116:0] read_data;
 
   trf_formatter formatter (
     .clk(clk),
@@ -567,6 +571,8 @@ module trf (
     .cfg_ref_z(cfg_ref_z),
     .cfg_pass_count(cfg_pass_count),
     .cfg_sector_id(cfg_sector_id),
+    .cfg_chi2_limit(cfg_chi2_limit),
+    .cfg_chi2_enable(cfg_chi2_enable),
     .finished_valid(finished_valid),
     .finished_ready(finished_ready),
     .finished_seq(finished_seq),
diff --git a/rtl/trf_config.sv b/rtl/trf_config.sv
index 6ab7a9a..9b1846c 100644
--- a/rtl/trf_config.sv
+++ b/rtl/trf_config.sv
@@ -22,7 +22,9 @@ module trf_config (
   output logic [7:0]        cfg_sector_id,
   output logic [15:0]       cfg_near_radius,
   output logic [15:0]       cfg_near_var,
-  output logic              cfg_near_enable
+  output logic              cfg_near_enable,
+  output logic [11:0]       cfg_chi2_limit,
+  output logic              cfg_chi2_enable
 );
 
   localparam int LAYERS = 24;
@@ -128,7 +130,6 @@ module trf_config (
         8'h86: cfg_pass_count <= reg_wr_data[1:0];
         8'h87: cfg_ref_z <= reg_wr_data[15:0];
         8'h88: cfg_sector_id <= reg_wr_data[7:0];
-        // chi2_limit (0x8B) has no storage in this revision
         default: ;
       endcase
     end
@@ -153,4 +154,19 @@ module trf_config (
     end
   end
 
+  // chi-square limit, not reset, and its flag
+  always_ff @(posedge clk) begin
+    if (reg_wr_valid && reg_wr_addr == 8'h8B) begin
+      cfg_chi2_limit <= reg_wr_data[11:0];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_chi2_enable <= 1'b0;
+    end else if (reg_wr_valid && reg_wr_addr == 8'h8B) begin
+      cfg_chi2_enable <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/trf_formatter.sv b/rtl/trf_formatter.sv
index 3575add..134986e 100644
--- a/rtl/trf_formatter.sv
+++ b/rtl/trf_formatter.sv
@@ -6,6 +6,8 @@ module trf_formatter (
   input  logic [15:0]  cfg_ref_z,
   input  logic [1:0]   cfg_pass_count,
   input  logic [7:0]   cfg_sector_id,
+  input  logic [11:0]  cfg_chi2_limit,
+  input  logic         cfg_chi2_enable,
 
   input  logic         finished_valid,
   output logic         finished_ready,
@@ -43,6 +45,7 @@ module trf_formatter (
   logic        [6:0]  record_errors;
   logic signed [21:0] record_slope;
   logic        [19:0] record_chi2;
+  logic               record_quality;
   logic signed [21:0] record_position;
   logic signed [22:0] product_high;
   logic        [12:0] product_low;
@@ -98,6 +101,7 @@ module trf_formatter (
     record_errors <= {finished_errors[6:5], finished_errors[4] | empty, finished_errors[3:0]};
     record_slope <= finished_slope;
     record_chi2 <= finished_chi2;
+    record_quality <= cfg_chi2_enable && (finished_chi2[19:8] > cfg_chi2_limit);
   end
 
   // slope times dz, one bit of dz per cycle from the lsb, with the sign bit subtracted last
@@ -136,6 +140,6 @@ module trf_formatter (
   end
 
   assign rec_data = {4'h1, record_seq, record_event_time, record_hits, cfg_pass_count, cfg_sector_id,
-                     1'b0, record_errors, 8'h00, record_position, record_slope, record_chi2};
+                     1'b0, record_errors, record_quality, 7'h00, record_position, record_slope, record_chi2};
 
 endmodule
diff --git a/rtl/trf_link_port.sv b/rtl/trf_link_port.sv
index 0fa819b..ab257f7 100644
--- a/rtl/trf_link_port.sv
+++ b/rtl/trf_link_port.sv
@@ -4,7 +4,7 @@ module trf_link_port (
 
   input  logic         read_valid,
   output logic         read_ready,
-  input  logic [115:0] read_data,
+  input  logic [116:0] read_data,
 
   output logic         link_valid,
   output logic [63:0]  link_data,
@@ -36,7 +36,7 @@ module trf_link_port (
   // the whole record is held here, so a core reset cannot cut it short
   always_ff @(posedge link_clk) begin
     if (load) begin
-      link_data <= {4'h1, read_data[115:64], 8'h00};
+      link_data <= {4'h1, read_data[115:64], read_data[116], 7'h00};
       second_beat <= read_data[63:0];
     end else if (beat_done && !link_last) begin
       link_data <= second_beat;
diff --git a/rtl/trf_record_fifo.sv b/rtl/trf_record_fifo.sv
index e356ae0..eaa3895 100644
--- a/rtl/trf_record_fifo.sv
+++ b/rtl/trf_record_fifo.sv
@@ -13,7 +13,7 @@ module trf_record_fifo (
 
   output logic         read_valid,
   input  logic         read_ready,
-  output logic [115:0] read_data
+  output logic [116:0] read_data
 );
 
   localparam int DEPTH = 4;
@@ -117,15 +117,16 @@ module trf_record_fifo (
     end
   end
 
-  // entries hold record bits 123:72 and 63:0, the rest is constant
-  logic [115:0] entry_value [DEPTH];
-  logic [115:0] entry_in;
+  // entries hold record bits 71, 123:72 and 63:0, the rest is constant
+  logic [116:0] entry_value [DEPTH];
+  logic [116:0] entry_in;
 
-  assign entry_in = {rec_data[123:72], rec_data[63:0]};
+  // the quality flag of the record revision takes the new top column, so the others keep their places
+  assign entry_in = {rec_data[71], rec_data[123:72], rec_data[63:0]};
 
   for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
     logic         entry_clock;
-    logic [115:0] entry_bits;
+    logic [116:0] entry_bits;
 
     trf_clock_gate entry_gate (
       .clk(clk),
diff --git a/tb/trf_tb.sv b/tb/trf_tb.sv
index 97dd1d2..559d581 100644
--- a/tb/trf_tb.sv
+++ b/tb/trf_tb.sv
@@ -150,7 +150,8 @@ module trf_tb;
     if (delta[89:88] != 0) text = {text, $sformatf(" passes %0d/%0d", want[89:88], got[89:88])};
     if (delta[87:80] != 0) text = {text, $sformatf(" sector %h/%h", want[87:80], got[87:80])};
     if (delta[79:72] != 0) text = {text, $sformatf(" errors %b/%b", want[79:72], got[79:72])};
-    if (delta[71:64] != 0) text = {text, $sformatf(" reserved %h/%h", want[71:64], got[71:64])};
+    if (delta[71] != 0) text = {text, $sformatf(" quality %b/%b", want[71], got[71])};
+    if (delta[70:64] != 0) text = {text, $sformatf(" reserved %h/%h", want[70:64], got[70:64])};
     if (delta[63:42] != 0) text = {text, $sformatf(" position %h/%h", want[63:42], got[63:42])};
     if (delta[41:20] != 0) text = {text, $sformatf(" slope %h/%h", want[41:20], got[41:20])};
     if (delta[19:0] != 0) text = {text, $sformatf(" chi2 %h/%h", want[19:0], got[19:0])};
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 5eb8e22..2b30197 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -918,8 +918,94 @@ def near_wire():
     return run
 
 
+def chi2_flag():
+    run = Run("chi2_flag", 21, 2500)
+    run.setup()
+    run.link(LINK_HIGH)
+    rng = run.rng
+    junk = lambda value: value | rng.getrandbits(20) << 12
+    whole = lambda packet: (probe(run, packet)[0] & 0xFFFFF) >> 8
+    sequence_mask = 0xFFF << 112
+
+    # off after power-up
+    for _ in range(8):
+        run.send(run.track(rng.choice((3, 12, 24, 32))))
+
+    # two tracks mixed into one candidate, for a chi-square at saturation
+    mixed = None
+    for _ in range(200):
+        first = run.track(16, slope=rng.uniform(-0.8, 0.8))
+        second = run.track(16, slope=rng.uniform(-0.8, 0.8))
+        hits = sorted(first[1:] + second[1:], key=lambda word: (word[0] >> 16) & 0x7FF)
+        packet = [first[0]] + [(word, False) for word, _ in hits]
+        packet[-1] = (packet[-1][0], True)
+        try:
+            if whole(packet) == 4095:
+                mixed = packet
+                break
+        except (OverflowError, ValueError):
+            continue
+    assert mixed, "no candidate with a saturated chi-square"
+
+    # chi-square just below, at and just above the limit
+    packets = [run.track(hits) for hits in (24, 24, 12, 32, 6, 1)] + [mixed]
+    for packet in packets:
+        value = whole(packet)
+        records = {}
+        for limit in (value + 1, value, value - 1):
+            if 0 <= limit <= 4095:
+                run.send(model.register_packet(0x8B, [junk(limit)]))
+                run.send(packet)
+                records[limit] = run.block.created[-1]
+        assert all(record >> 71 & 1 == (limit < value) for limit, record in records.items())
+        if value >= 1:
+            # the flag is record bit 71 of the interface's record table and nothing else changes
+            assert (records[value - 1] ^ records[value]) & ~sequence_mask == 1 << 71
+    assert {whole(packet) for packet in packets} >= {0, 4095}
+
+    # records without a refit carry no flag
+    run.send(model.register_packet(0x8B, [0]))
+    run.send([(run.event_time(), True)])
+    run.send([(0x9 << 28 | 0x55, True)])
+    run.send(run.track(24))
+    run.drain()
+
+    # limit written while records wait behind a full record FIFO, and behind tracks in flight
+    for old_limit, new_limit in ((4095, 0), (0, 4095), (2, 9)):
+        run.send(model.register_packet(0x8B, [old_limit]))
+        run.drain()
+        run.link(LINK_LOW, duration=2500)
+        pending = [run.track(rng.randint(2, 10)) for _ in range(10)]
+        for packet in pending:
+            run.send(packet)
+        assert any((whole(packet) > old_limit) != (whole(packet) > new_limit) for packet in pending)
+        run.send(model.register_packet(0x8B, [new_limit]))
+        for _ in range(6):
+            run.send(run.track(rng.randint(2, 10)))
+        run.drain()
+        run.link(LINK_HIGH)
+
+    # a core reset turns the flag off, and only a write of the limit turns it on again
+    for core_cycles in (4, 6):
+        run.send(model.register_packet(0x8B, [0]))
+        for _ in range(rng.randint(3, 8)):
+            run.send(run.track(rng.randint(4, 32)))
+        run.reset(CORE, core_cycles, delay_ps=rng.randint(0, 1_500_000))
+        run.segment()
+        run.send(run.detector.config_words())
+        packets = [run.track(24) for _ in range(6)]
+        assert any(whole(packet) > 0 for packet in packets)
+        for packet in packets:
+            run.send(packet)
+        run.send(model.register_packet(0x8B, [0]))
+        for _ in range(6):
+            run.send(run.track(rng.randint(1, 32)))
+    run.end()
+    return run
+
+
 RUNS = (workload, tracks, fits, configuration, backpressure, errors,
-        resets_core, resets_link, resets_both, near_wire)
+        resets_core, resets_link, resets_both, near_wire, chi2_flag)
 
 
 def main():
