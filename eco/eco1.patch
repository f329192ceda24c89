diff --git a/design.json b/design.json
index 69d3517..f1205f3 100644
--- a/design.json
+++ b/design.json
@@ -54,7 +54,7 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 10,
+    "seconds": 12,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
@@ -65,7 +65,9 @@
       "+test=errors",
       "+test=resets_core",
       "+test=resets_link",
-      "+test=resets_both"
+      "+test=resets_both",
+      "+test=near_wire +verilator+rand+reset+1",
+      "+test=near_wire +verilator+rand+reset+2"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/trf_model.py b/model/trf_model.py
index a4cb89c..2ae0909 100644
--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -63,6 +63,10 @@ class Config:
         self.pass_count = 2
         self.ref_z = 0
         self.sector_id = 0
+        # the near-wire settings have no reset value, and the rule is off until near_radius is written
+        self.near_radius = None
+        self.near_var = None
+        self.near_enable = False
 
     def write(self, address, data):
         address &= 0xFF
@@ -94,6 +98,11 @@ class Config:
             self.ref_z = wrap(data, 16)
         elif address == 0x88:
             self.sector_id = data & 0xFF
+        elif address == 0x89:
+            self.near_radius = data & 0xFFFF
+            self.near_enable = True
+        elif address == 0x8A:
+            self.near_var = data & 0xFFFF
 
     def layer_of(self, straw):
         if straw < self.layer_first[0] or straw >= self.straw_limit:
@@ -230,11 +239,18 @@ def update(config, tables, state, wire, z_hit, time, first_of_pass, trace=None):
     radius_b = offset_b + ((change_b * time_frac) >> 5)
     secant_low = SECANT[secant_index]
     secant = secant_low + (((SECANT[secant_index + 1] - secant_low) * secant_frac) >> 14)
+    radius_nearer = radius_b if angle_frac >= 256 else radius_a
+    near_wire = config.near_enable and radius_nearer < config.near_radius
 
     # e3: radius in angle, innovation variance
     radius = radius_a + (((radius_b - radius_a) * angle_frac) >> 9)
     radius = saturate(radius, 0, 65535)
-    innovation_var = max(c00_pred + var_pred, 1)
+    variance = var_pred
+    if near_wire:
+        if config.near_var is None:
+            raise ValueError("near_var used before it was written")
+        variance = config.near_var
+    innovation_var = max(c00_pred + variance, 1)
 
     # e4: normalize, reciprocal seed, offset along x
     shift = 24 - (innovation_var.bit_length() - 1)
@@ -247,7 +263,9 @@ def update(config, tables, state, wire, z_hit, time, first_of_pass, trace=None):
     error_term = ((var_norm >> 8) * seed) >> 17
     gain0_raw = (c00_norm * seed) >> 25
     gain1_wide = c01_pred * seed
-    if x_pred >= wire:
+    if near_wire:
+        measurement = wire
+    elif x_pred >= wire:
         measurement = wire + offset
     else:
         measurement = wire - offset
@@ -263,12 +281,12 @@ def update(config, tables, state, wire, z_hit, time, first_of_pass, trace=None):
 
     # e7: gain 1, new c00 and x, chi-square term
     gain1 = check_range("gain1", (gain1_raw * factor) >> 16, -(1 << 23), (1 << 23) - 1)
-    c00_new = (var_pred * gain0) >> 16
+    c00_new = (variance * gain0) >> 16
     x_new = wrap(x_pred + ((gain0 * residual) >> 16), 22)
     chi2_term = min((residual_sq * reciprocal) >> (38 - shift), (1 << 20) - 1)
 
     # e8: new c01, c11, slope and chi-square
-    c01_new = check_range("c01_new", (var_pred * gain1) >> 16, -(1 << 23), (1 << 23) - 1)
+    c01_new = check_range("c01_new", (variance * gain1) >> 16, -(1 << 23), (1 << 23) - 1)
     c11_new = c11_pred - ((gain1 * c01_pred) >> 13)
     if c11_new < 1:
         c11_new = 1
@@ -276,9 +294,11 @@ def update(config, tables, state, wire, z_hit, time, first_of_pass, trace=None):
     slope_new = wrap(state.slope + ((gain1 * residual) >> 14), 22)
 
     if trace is not None:
-        trace.append(dict(dz=dz, angle=angle, angle_frac=angle_frac, x_pred=x_pred,
+        trace.append(dict(wire=wire, time=time, dz=dz, angle=angle, angle_frac=angle_frac, x_pred=x_pred,
                           c00_pred=c00_pred, c01_pred=c01_pred, c11_pred=c11_pred,
                           var_pred=var_pred, radius=radius, secant=secant, offset=offset,
+                          radius_a=radius_a, radius_b=radius_b, radius_nearer=radius_nearer,
+                          near_wire=near_wire, variance=variance,
                           innovation_var=innovation_var, shift=shift, residual=residual,
                           gain0=gain0, gain1=gain1, chi2_term=chi2_term))
 
diff --git a/rtl/trf.sv b/rtl/trf.sv
index 246e000..79ee853 100644
--- a/rtl/trf.sv
+++ b/rtl/trf.sv
@@ -66,6 +66,9 @@ module trf (
   logic [1:0]       cfg_pass_count;
   logic [15:0]      cfg_ref_z;
   logic [7:0]       cfg_sector_id;
+  logic [15:0]      cfg_near_radius;
+  logic [15:0]      cfg_near_var;
+  logic             cfg_near_enable;
 
   // candidate port and packet framing
   logic        cmd_valid;
@@ -129,7 +132,10 @@ module trf (
     .cfg_noise_q11(cfg_noise_q11),
     .cfg_pass_count(cfg_pass_count),
     .cfg_ref_z(cfg_ref_z),
-    .cfg_sector_id(cfg_sector_id)
+    .cfg_sector_id(cfg_sector_id),
+    .cfg_near_radius(cfg_near_radius),
+    .cfg_near_var(cfg_near_var),
+    .cfg_near_enable(cfg_near_enable)
   );
 
   // ingest and t0 table
@@ -451,6 +457,9 @@ module trf (
     .cfg_seed_c11(cfg_seed_c11),
     .cfg_noise_q00(cfg_noise_q00),
     .cfg_noise_q11(cfg_noise_q11),
+    .cfg_near_radius(cfg_near_radius),
+    .cfg_near_var(cfg_near_var),
+    .cfg_near_enable(cfg_near_enable),
     .issue_valid(issue_valid),
     .issue_context(issue_context),
     .issue_first(issue_first),
diff --git a/rtl/trf_config.sv b/rtl/trf_config.sv
index 1b9c359..6ab7a9a 100644
--- a/rtl/trf_config.sv
+++ b/rtl/trf_config.sv
@@ -19,7 +19,10 @@ module trf_config (
   output logic [15:0]       cfg_noise_q11,
   output logic [1:0]        cfg_pass_count,
   output logic [15:0]       cfg_ref_z,
-  output logic [7:0]        cfg_sector_id
+  output logic [7:0]        cfg_sector_id,
+  output logic [15:0]       cfg_near_radius,
+  output logic [15:0]       cfg_near_var,
+  output logic              cfg_near_enable
 );
 
   localparam int LAYERS = 24;
@@ -125,10 +128,29 @@ module trf_config (
         8'h86: cfg_pass_count <= reg_wr_data[1:0];
         8'h87: cfg_ref_z <= reg_wr_data[15:0];
         8'h88: cfg_sector_id <= reg_wr_data[7:0];
-        // near_radius, near_var and chi2_limit (0x89 to 0x8B) have no storage in this revision
+        // chi2_limit (0x8B) has no storage in this revision
         default: ;
       endcase
     end
   end
 
+  // near-wire settings, not reset
+  always_ff @(posedge clk) begin
+    if (reg_wr_valid && reg_wr_addr == 8'h89) begin
+      cfg_near_radius <= reg_wr_data[15:0];
+    end
+    if (reg_wr_valid && reg_wr_addr == 8'h8A) begin
+      cfg_near_var <= reg_wr_data[15:0];
+    end
+  end
+
+  // the settings above have no reset, so this flag keeps the rule off after every reset until near_radius is written
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_near_enable <= 1'b0;
+    end else if (reg_wr_valid && reg_wr_addr == 8'h89) begin
+      cfg_near_enable <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/trf_engine.sv b/rtl/trf_engine.sv
index def9e7b..fef4cd8 100644
--- a/rtl/trf_engine.sv
+++ b/rtl/trf_engine.sv
@@ -7,6 +7,9 @@ module trf_engine (
   input  logic [23:0] cfg_seed_c11,
   input  logic [15:0] cfg_noise_q00,
   input  logic [15:0] cfg_noise_q11,
+  input  logic [15:0] cfg_near_radius,
+  input  logic [15:0] cfg_near_var,
+  input  logic        cfg_near_enable,
 
   input  logic        issue_valid,
   input  logic [3:0]  issue_context,
@@ -249,6 +252,19 @@ module trf_engine (
 
   assign wire_minus_x = 23'(e2_wire) - 23'(e2_x_pred);
 
+  // near-wire test on the time-interpolated radius of the nearer angle bin
+  logic signed [17:0] radius_a;
+  logic signed [17:0] radius_b;
+  logic               upper_half;
+  logic signed [17:0] radius_nearer;
+  logic               near_wire;
+
+  assign radius_a = e2_angle_odd ? radius_odd_sum[22:5] : radius_even_sum[22:5];
+  assign radius_b = e2_angle_odd ? radius_even_sum[22:5] : radius_odd_sum[22:5];
+  assign upper_half = e2_angle_fraction[9] | e2_angle_fraction[8];
+  assign radius_nearer = upper_half ? radius_b : radius_a;
+  assign near_wire = cfg_near_enable && (radius_nearer < 18'(signed'({2'b00, cfg_near_radius})));
+
   // e3 registers
   logic               e3_valid;
   logic        [3:0]  e3_context;
@@ -267,6 +283,7 @@ module trf_engine (
   logic        [9:0]  e3_angle_fraction;
   logic        [14:0] e3_secant_excess;
   logic signed [22:0] e3_wire_minus_x;
+  logic               e3_near_wire;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -288,11 +305,12 @@ module trf_engine (
     e3_chi2 <= e2_chi2;
     e3_floor <= e2_floor;
     e3_var_pred <= var_pred;
-    e3_radius_a <= e2_angle_odd ? radius_odd_sum[22:5] : radius_even_sum[22:5];
-    e3_radius_b <= e2_angle_odd ? radius_even_sum[22:5] : radius_odd_sum[22:5];
+    e3_radius_a <= radius_a;
+    e3_radius_b <= radius_b;
     e3_angle_fraction <= e2_angle_fraction;
     e3_secant_excess <= e2_secant_excess + 15'(secant_product[22:14]);
     e3_wire_minus_x <= wire_minus_x;
+    e3_near_wire <= near_wire;
   end
 
   // e3: radius in angle, innovation variance
@@ -300,6 +318,7 @@ module trf_engine (
   logic signed [28:0] radius_sum;
   logic signed [19:0] radius_interpolated;
   logic        [15:0] radius;
+  logic        [20:0] update_variance;
   logic        [24:0] innovation_sum;
   logic        [24:0] innovation_var;
 
@@ -307,8 +326,9 @@ module trf_engine (
   assign radius_sum = 29'(signed'({e3_radius_a, 9'd0})) + 29'(radius_difference) * 29'(signed'({1'b0, e3_angle_fraction}));
   assign radius_interpolated = radius_sum[28:9];
 
+  // a near-wire hit takes the wire itself, so its offset is zero
   always_comb begin
-    if (radius_interpolated < 20'sd0) begin
+    if (e3_near_wire || radius_interpolated < 20'sd0) begin
       radius = 16'd0;
     end else if (radius_interpolated > 20'sd65535) begin
       radius = 16'hFFFF;
@@ -317,7 +337,9 @@ module trf_engine (
     end
   end
 
-  assign innovation_sum = 25'(e3_c00_pred) + 25'(e3_var_pred);
+  // the near-wire variance also takes the place of v' in the covariance products of e7 and e8
+  assign update_variance = e3_near_wire ? 21'(cfg_near_var) : e3_var_pred;
+  assign innovation_sum = 25'(e3_c00_pred) + 25'(update_variance);
   assign innovation_var = (innovation_sum == 25'd0) ? 25'd1 : innovation_sum;
 
   // e4 registers
@@ -357,7 +379,7 @@ module trf_engine (
     e4_c11_pred <= e3_c11_pred;
     e4_chi2 <= e3_chi2;
     e4_floor <= e3_floor;
-    e4_var_pred <= e3_var_pred;
+    e4_var_pred <= update_variance;
     e4_radius <= radius;
     e4_secant_excess <= e3_secant_excess;
     e4_innovation_var <= innovation_var;
diff --git a/tb/trf_tb.sv b/tb/trf_tb.sv
index 7e00850..97dd1d2 100644
--- a/tb/trf_tb.sv
+++ b/tb/trf_tb.sv
@@ -629,6 +629,21 @@ module trf_tb;
     segment_open = 1'b1;
   endtask
 
+  // the cases lie in tests/cases beside the bench's own folder, so that a patched copy of the
+  // project reads its own cases when it is run from the project's root
+  function automatic string case_folder();
+    string path = `__FILE__;
+    int slashes = 0;
+    for (int index = path.len() - 1; index >= 0; index--) begin
+      if (path[index] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, index), "tests/cases/"};
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   initial begin
     string stim_file;
     string expect_file;
@@ -638,8 +653,8 @@ module trf_tb;
     cand_last = 1'b0;
     link_ready = 1'b0;
     void'($value$plusargs("test=%s", test_name));
-    stim_file = {"tests/cases/", test_name, ".stim.hex"};
-    expect_file = {"tests/cases/", test_name, ".expect.hex"};
+    stim_file = {case_folder(), test_name, ".stim.hex"};
+    expect_file = {case_folder(), test_name, ".expect.hex"};
     for (int index = 0; index < STIM_LIMIT; index++)
       stim[index] = {OP_END, 92'd0};
     for (int index = 0; index < RECORD_LIMIT; index++) begin
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index d498d0d..0015c1c 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -234,6 +234,29 @@ class CountingBlock(model.Block):
             self.created.append(self.records[sequence])
 
 
+class TracingBlock(model.Block):
+    """Block that keeps every update of its candidates."""
+
+    def __init__(self, config=None, tables=None):
+        super().__init__(config, tables)
+        self.updates = []
+
+    def _close_candidate(self):
+        candidate = self.candidate
+        self.candidate = None
+        state = model.refit(self.config, self.tables, candidate, self.updates)
+        self.records[candidate.sequence] = model.record_of(self.config, candidate, state)
+
+
+def probe(run, words, **settings):
+    """Record and updates of one candidate under the run's configuration, with settings replaced."""
+    config = clone_config(run.block.config)
+    config.__dict__.update(settings)
+    block = TracingBlock(config, run.tables)
+    block.stream(words)
+    (record,) = block.records.values()
+    return record, block.updates
+
 
 def field(record, low, width, signed=False):
     value = (record >> low) & ((1 << width) - 1)
@@ -765,8 +788,197 @@ def resets_both():
     return run
 
 
+NEAR_RADIUS = 2048
+NEAR_VAR = 43690
+
+
+def slope_case(run, layer, slope, radius_mm):
+    """A track without smearing that passes radius_mm from a wire of the given layer."""
+    det = run.detector
+    wire = det.layer_wire0_mm[layer] + 42 * 5.0
+    crossing = wire + radius_mm * (1 + slope * slope) ** 0.5
+    x_ref = crossing - slope * det.layer_z_mm[layer]
+    time = run.event_time()
+    hits = det.track_hits(x_ref, slope, sigma_mm=0.0, event_time=time)
+    straw = det.layer_first[layer] + 42
+    assert straw in [hit[0] for hit in hits]
+    return model.candidate_packet(time, hits), run.block.config.wire(layer, straw)
+
+
+def table_packet_all_angles(det, time_bins, change_of):
+    """r(t) entries of the given time bins in every angle bin, with the change a function of the start."""
+    words = []
+    for angle in range(16):
+        start = round(det.radius_mm(time_bins[0] * 32, (angle - 7.5) / 8) * 4096)
+        values = [change_of(start) << 16 | start for _ in time_bins]
+        words += model.table_packet(1, angle * 64 + time_bins[0], values)
+    return words
+
+
+def near_wire():
+    run = Run("near_wire", 20, 2500)
+    run.setup()
+    run.link(LINK_HIGH)
+    rng = run.rng
+    det = run.detector
+    junk = lambda value: value | rng.getrandbits(16) << 16
+    changes = lambda packet, **settings: probe(run, packet, **settings)[0] != probe(run, packet)[0]
+
+    # off after power-up, whatever the new registers held
+    for _ in range(10):
+        packet = run.track(24, slope=rng.uniform(-0.9, 0.9))
+        assert changes(packet, near_enable=True, near_radius=0xFFFF, near_var=0xFFFF)
+        run.send(packet)
+
+    # near_var alone leaves the rule off
+    run.send(model.register_packet(0x8A, [junk(NEAR_VAR)]))
+    for _ in range(4):
+        packet = run.track(24, slope=rng.uniform(-0.9, 0.9))
+        assert changes(packet, near_enable=True, near_radius=NEAR_RADIUS)
+        run.send(packet)
+
+    # slope 0.75, true radius 0.45 mm, limit 0.5 mm: the offset along x is 0.5625 mm, above the limit
+    run.send(model.register_packet(0x89, [junk(NEAR_RADIUS)]))
+    for layer in (5, 12, 19):
+        packet, wire = slope_case(run, layer, 0.75, 0.45)
+        _, updates = probe(run, packet)
+        crossing = [update for update in updates if update["wire"] == wire]
+        assert len(crossing) == run.block.config.pass_count + 1
+        assert all(update["near_wire"] and update["offset"] >= NEAR_RADIUS for update in crossing)
+        run.send(packet)
+
+    # hits just below, at and just above the limit, at several angles and times
+    for slope in (-0.9, -0.55, -0.2, 0.0, 0.3, 0.62, 0.9):
+        packet = run.track(24, slope=slope)
+        _, updates = probe(run, packet, near_enable=False)
+
+        # each pick has a radius below every earlier one, so the updates before it take the side rule
+        picks = []
+        for index, update in enumerate(updates):
+            value = update["radius_nearer"]
+            if value >= 1 and all(value < earlier["radius_nearer"] for earlier in updates[:index]):
+                picks.append(index)
+        for index in sorted({picks[0], picks[-1]}):
+            value = updates[index]["radius_nearer"]
+            records = {}
+            for limit in (value + 1, value, value - 1):
+                record, traced = probe(run, packet, near_radius=limit)
+                assert traced[index]["near_wire"] == (limit > value)
+                run.send(model.register_packet(0x89, [junk(limit)]))
+                run.send(packet)
+                records[limit] = record
+            assert records[value + 1] != records[value]
+    run.drain()
+
+    # angles beyond the table, which take bin 0 below and bin 15 above
+    run.send(model.register_packet(0x89, [3000]))
+    for slope in (1.05, 1.3, -1.0, -1.25):
+        for _ in range(2):
+            run.try_send(run.track(None, x=rng.uniform(-30, 30) - slope * 115, slope=slope))
+
+    # with a strong angle effect in the table the nearer bin decides, in both halves of a bin
+    run.send(Detector(20, angle_effect=0.6).rt_words())
+    run.send(model.register_packet(0x89, [3277, 30000]))
+    split = {"lower": 0, "upper": 0, "beyond": 0}
+    for index in range(52):
+        slope = rng.uniform(-0.9, 0.9) if index < 40 else rng.choice((1.05, 1.15, 1.3))
+        packet = run.track(None if index >= 40 else 24, x=rng.uniform(-30, 30) - slope * 115, slope=slope)
+        try:
+            updates = probe(run, packet)[1]
+        except (OverflowError, ValueError):
+            continue
+        for update in updates:
+            if (update["radius_a"] < 3277) != (update["radius_b"] < 3277):
+                half = "beyond" if update["angle_frac"] == 512 else "upper" if update["angle_frac"] >= 256 else "lower"
+                split[half] += 1
+        run.send(packet)
+    assert min(split.values()) >= 3, split
+    run.send(det.rt_words())
+
+    # radii that the table's change takes below zero late in a time bin are near-wire radii
+    run.send(table_packet_all_angles(det, range(4, 12), lambda start: (-2 * start) & 0xFFFF))
+    run.send(model.register_packet(0x89, [40]))
+    below_zero = 0
+    for _ in range(10):
+        packet = run.track(24, slope=rng.uniform(-0.9, 0.9))
+        below_zero += sum(update["radius_nearer"] < 0 and update["near_wire"] for update in probe(run, packet)[1])
+        run.send(packet)
+    assert below_zero >= 3, below_zero
+    run.send(det.rt_words())
+
+    # settings written behind tracks in flight
+    for round_index in range(6):
+        pending = []
+        for _ in range(rng.randint(3, 10)):
+            packet = run.track(rng.choice((6, 12, 24, 32)))
+            run.send(packet)
+            pending.append(packet)
+        radius = rng.choice((1200, 2048, 2600, 4000))
+        variance = rng.choice((4096, 20000, NEAR_VAR, 65535))
+        choice = round_index % 3
+        if choice == 0:
+            settings, words = dict(near_radius=radius), model.register_packet(0x89, [radius])
+        elif choice == 1:
+            settings, words = dict(near_var=variance), model.register_packet(0x8A, [variance])
+        else:
+            settings = dict(near_radius=radius, near_var=variance)
+            words = model.register_packet(0x89, [radius, variance])
+        assert any(changes(packet, **settings) for packet in pending)
+        run.send(words)
+    run.drain()
+
+    # a core reset turns the rule off, and only a write of near_radius turns it on again
+    for core_cycles in (4, 7):
+        run.send(model.register_packet(0x89, [0xFFFF, 0xFFFF]))
+        for _ in range(rng.randint(3, 8)):
+            run.send(run.track(rng.randint(1, 24)))
+        run.reset(CORE, core_cycles, delay_ps=rng.randint(0, 1_500_000))
+        run.segment()
+        run.send(det.config_words())
+        for _ in range(4):
+            packet = run.track(24)
+            assert changes(packet, near_enable=True, near_radius=0xFFFF, near_var=0xFFFF)
+            run.send(packet)
+        run.send(model.register_packet(0x8A, [NEAR_VAR]))
+        for _ in range(3):
+            packet = run.track(24)
+            assert changes(packet, near_enable=True, near_radius=NEAR_RADIUS)
+            run.send(packet)
+        run.send(model.register_packet(0x89, [NEAR_RADIUS]))
+        for _ in range(6):
+            run.send(run.track(rng.randint(1, 32)))
+
+    # for each bit, a limit that first differs from the smallest radius of a track at that bit,
+    # so that the comparison is decided at every bit once
+    covered = set()
+    for _ in range(60):
+        packet = run.track(24, slope=rng.uniform(-0.9, 0.9))
+        _, updates = probe(run, packet, near_enable=False)
+        index = min(range(len(updates)), key=lambda number: updates[number]["radius_nearer"])
+        value = updates[index]["radius_nearer"]
+        if value < 0:
+            continue
+        for bit in sorted(set(range(16)) - covered):
+            if value >> bit & 1:
+                continue
+            limit = (value | 1 << bit) & ~((1 << bit) - 1)
+            record, traced = probe(run, packet, near_radius=limit)
+            assert traced[index]["near_wire"]
+            if record == probe(run, packet, near_radius=value)[0]:
+                continue
+            run.send(model.register_packet(0x89, [junk(limit)]))
+            run.send(packet)
+            covered.add(bit)
+            break
+        if len(covered) == 16:
+            break
+    assert len(covered) == 16, covered
+    run.end()
+    return run
+
+
 RUNS = (workload, tracks, fits, configuration, backpressure, errors,
-        resets_core, resets_link, resets_both)
+        resets_core, resets_link, resets_both, near_wire)
 
 
 def main():
