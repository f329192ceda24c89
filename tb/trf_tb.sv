module trf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_LIMIT = 65536;
  localparam int RECORD_LIMIT = 16384;

  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_SEGMENT = 4'd1;
  localparam logic [3:0] OP_DRAIN = 4'd2;
  localparam logic [3:0] OP_LINK = 4'd3;
  localparam logic [3:0] OP_RESET = 4'd4;
  localparam logic [3:0] OP_MEASURE = 4'd5;
  localparam logic [3:0] OP_END = 4'd6;
  localparam logic [3:0] OP_LIMIT = 4'd7;
  localparam logic [3:0] OP_SCAN = 4'd8;

  localparam int CONFIG_HEADER = 1;
  localparam int CONFIG_DATA = 2;

  localparam byte NOT_OWED = 0;
  localparam byte MANDATORY = 1;
  localparam byte OPTIONAL = 2;
  localparam byte RECEIVED = 3;
  localparam byte DISCARDED = 4;

  localparam int READY_FREE = 0;
  localparam int READY_LOW = 1;
  localparam int READY_AFTER_BEAT1 = 2;
  localparam int READY_HOLD_NEXT = 3;

  // timing bounds of the record path
  localparam int ENGINE_CYCLES = 10;
  localparam int CROSSING_LINK_CYCLES = 5;
  localparam int STALE_LINK_CYCLES = 8;
  localparam real THROUGHPUT_CYCLES = 72.0;

  // The read side of the record FIFO waits seven link cycles after its reset before it
  // acknowledges the flush, and the handshake and the write pointer then cross twice more,
  // so no record is presented sooner than this after a link reset ends.
  localparam int RESUME_LINK_CYCLES = 17;

  // clocks and ports

  real clk_period_ns = 12.5;
  real link_period_ns = 16.0;
  real link_phase_ns = 3.1;

  // the write side of the record FIFO stops within two link and three clk cycles of a link reset
  real link_flush_ns = 0.0;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  logic cand_valid;
  logic [31:0] cand_data;
  logic cand_last;
  wire cand_ready;

  wire link_valid;
  wire [63:0] link_data;
  wire link_last;
  logic link_ready;

  logic scan_mode = 1'b0;
  wire [5:0] scan_out;

  trf dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .cand_ready(cand_ready),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_last(link_last),
    .link_ready(link_ready),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      clk_period_ns = value;
    if ($value$plusargs("link_period_ns=%f", value))
      link_period_ns = value;
    link_flush_ns = 2.0 * link_period_ns + 3.0 * clk_period_ns;
    fork
      forever begin
        #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
      end
      begin
        #(link_phase_ns * 1ns);
        forever begin
          #(link_period_ns / 2.0 * 1ns) link_clk = ~link_clk;
        end
      end
    join_none
  end

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // failure

  int failures = 0;

  // only the first failure is printed, because $finish ends the run only after this time step
  function automatic void fail(string message);
    if (failures == 0)
      $display("BENCH FAIL at %0.3f ns: %s", now_ns(), message);
    failures++;
    $finish(0);
  endfunction

  string test_name = "workload";
  real watchdog_us = 3000.0;

  // stimulus and expected records

  logic [95:0] stim [STIM_LIMIT];
  logic [127:0] expected [RECORD_LIMIT];
  byte status [RECORD_LIMIT];
  real present_deadline [RECORD_LIMIT];
  real owed_ns [RECORD_LIMIT];
  real fastest_ns [129];
  real last_reset_ns = 0.0;
  int old_records [$];

  int segment_base = 0;
  int segment_count = 0;
  int next_base = 0;
  int owed = 0;
  int outstanding = 0;
  int received_total = 0;
  bit segment_open = 1'b0;
  int core_resets_seen = 0;
  int segments_started = 0;

  function automatic string field_diff(logic [127:0] want, logic [127:0] got);
    string text = "";
    logic [127:0] delta = want ^ got;
    if (delta[127:124] != 0) text = {text, $sformatf(" format %h/%h", want[127:124], got[127:124])};
    if (delta[123:112] != 0) text = {text, $sformatf(" sequence %0d/%0d", want[123:112], got[123:112])};
    if (delta[111:96] != 0) text = {text, $sformatf(" event_time %h/%h", want[111:96], got[111:96])};
    if (delta[95:90] != 0) text = {text, $sformatf(" hits %0d/%0d", want[95:90], got[95:90])};
    if (delta[89:88] != 0) text = {text, $sformatf(" passes %0d/%0d", want[89:88], got[89:88])};
    if (delta[87:80] != 0) text = {text, $sformatf(" sector %h/%h", want[87:80], got[87:80])};
    if (delta[79:72] != 0) text = {text, $sformatf(" errors %b/%b", want[79:72], got[79:72])};
    if (delta[71:64] != 0) text = {text, $sformatf(" reserved %h/%h", want[71:64], got[71:64])};
    if (delta[63:42] != 0) text = {text, $sformatf(" position %h/%h", want[63:42], got[63:42])};
    if (delta[41:20] != 0) text = {text, $sformatf(" slope %h/%h", want[41:20], got[41:20])};
    if (delta[19:0] != 0) text = {text, $sformatf(" chi2 %h/%h", want[19:0], got[19:0])};
    return text;
  endfunction

  function automatic string first_missing();
    for (int index = segment_base; index < segment_base + owed; index++)
      if (status[index] == MANDATORY)
        return $sformatf("record %0d of the segment never arrived, %0d missing: %h",
                         index - segment_base, outstanding, expected[index]);
    return "no record missing";
  endfunction

  initial begin
    #(1ns);
    #(watchdog_us * 1us);
    fail($sformatf("watchdog after %0.1f us, %s", watchdog_us, first_missing()));
  end

  function automatic void owe(int count);
    while (owed < count) begin
      if (owed >= segment_count)
        fail($sformatf("record %0d owed beyond the segment's %0d", owed, segment_count));
      if (status[segment_base + owed] == NOT_OWED) begin
        status[segment_base + owed] = MANDATORY;
        owed_ns[segment_base + owed] = now_ns();
        outstanding++;
      end
      owed++;
    end
  endfunction

  function automatic int updates_of(int index);
    return int'(expected[index][95:90]) * (int'(expected[index][89:88]) + 1);
  endfunction

  // A track issues one update every ten cycles once its last hit is in, so its record cannot
  // reach the record FIFO sooner than that after the word that closed its packet. Nor can it
  // reach it sooner than the fastest undisturbed record of the same length in this run, less
  // the time for the pointer to cross and the link port to load. The runs send such records
  // at every phase of the issue wheel before they reset the link.
  function automatic real earliest_fifo_ns(int index);
    int updates = updates_of(index);
    real earliest = owed_ns[index] + ENGINE_CYCLES * updates * clk_period_ns;
    real allowance = CROSSING_LINK_CYCLES * link_period_ns + clk_period_ns;
    if (updates <= 128 && fastest_ns[updates] > 0.0 && owed_ns[index] + fastest_ns[updates] - allowance > earliest)
      earliest = owed_ns[index] + fastest_ns[updates] - allowance;
    return earliest;
  endfunction

  // every record that may be in the record FIFO by the given time may have been lost by a reset
  function automatic void release_owed(real fifo_by_ns, real deadline, bit old_segment);
    for (int index = segment_base; index < segment_base + owed; index++) begin
      if (status[index] == MANDATORY && earliest_fifo_ns(index) <= fifo_by_ns) begin
        status[index] = OPTIONAL;
        outstanding--;
      end
      if (old_segment && status[index] == OPTIONAL) begin
        present_deadline[index] = deadline;
        old_records.push_back(index);
      end
    end
  endfunction

  // a record matches when every bit agrees with the model's record for its sequence number
  function automatic void record_arrived(logic [127:0] record, real presented_ns);
    int sequence_number = int'(record[123:112]);
    int candidate_index = -1;
    received_total++;
    if (segment_open) begin
      for (int index = segment_base + sequence_number; index < segment_base + owed; index += 4096) begin
        if ((status[index] == MANDATORY || status[index] == OPTIONAL) && expected[index] == record) begin
          if (status[index] == MANDATORY)
            outstanding--;
          status[index] = RECEIVED;
          if (last_reset_ns < owed_ns[index] && updates_of(index) <= 128)
            if (fastest_ns[updates_of(index)] == 0.0 || presented_ns - owed_ns[index] < fastest_ns[updates_of(index)])
              fastest_ns[updates_of(index)] = presented_ns - owed_ns[index];
          return;
        end
        if (candidate_index < 0)
          candidate_index = index;
      end
    end
    foreach (old_records[position]) begin
      int index = old_records[position];
      if (status[index] == OPTIONAL && expected[index] == record) begin
        if (presented_ns > present_deadline[index])
          fail($sformatf("stale record of an earlier reset epoch, sequence %0d, presented at %0.3f ns after its deadline %0.3f ns: %h",
                         sequence_number, presented_ns, present_deadline[index], record));
        status[index] = RECEIVED;
        old_records.delete(position);
        return;
      end
    end
    if (candidate_index < 0)
      fail($sformatf("record with sequence %0d that the model never sent: %h", sequence_number, record));
    case (status[candidate_index])
      RECEIVED: fail($sformatf("duplicate record, sequence %0d: %h", sequence_number, record));
      DISCARDED: fail($sformatf("record discarded by a link reset came back, sequence %0d: %h", sequence_number, record));
      default: fail($sformatf("record mismatch, sequence %0d, model/dut:%s\n  model %h\n  dut   %h",
                              sequence_number, field_diff(expected[candidate_index], record), expected[candidate_index], record));
    endcase
  endfunction

  int core_resets_fired = 0;
  int link_resets_fired = 0;
  int held_finished = 0;

  // reset synchronizer copies, a domain is in reset from the third rising edge after its pin falls

  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic core_sync3 = 1'b1;
  logic link_sync1 = 1'b1;
  logic link_sync2 = 1'b1;
  logic link_sync3 = 1'b1;
  int core_effects = 0;
  bit core_checked = 1'b0;
  bit link_checked = 1'b0;
  real core_fall_ns = 0.0;
  real link_fall_ns = 0.0;

  always @(posedge clk) begin
    if (!core_sync2 && core_sync3)
      core_effects++;
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
  end

  real link_release_ns = -1.0e9;

  always @(posedge link_clk) begin
    if (link_sync2 && !link_sync3)
      link_release_ns = now_ns();
    link_sync1 <= link_rst_n;
    link_sync2 <= link_sync1;
    link_sync3 <= link_sync2;
  end

  // scan mode bypasses the synchronizers, so each domain then follows its pin
  function automatic bit core_in_reset();
    return scan_mode ? !rst_n : !core_sync3;
  endfunction

  function automatic bit link_in_reset();
    return scan_mode ? !link_rst_n : !link_sync3;
  endfunction

  // The bench drives and samples both ports at falling edges. Every port is a flop, so nothing
  // the bench reads or writes there can race a rising edge, in RTL or in a netlist without delays.

  always @(negedge clk) begin
    if (core_in_reset())
      core_checked = 1'b1;
    if (core_checked && core_in_reset() && cand_ready !== 1'b0)
      fail("cand_ready high while the core is in reset");
    if (core_checked && !core_in_reset() && $isunknown(cand_ready))
      fail("cand_ready unknown");
  end

  // link port state

  int beat_count = 0;
  logic [63:0] first_beat = 64'd0;
  bit presented = 1'b0;
  real presented_ns = 0.0;
  bit holding = 1'b0;
  logic [64:0] held_beat = 65'd0;
  bit must_finish = 1'b0;
  bit measuring = 1'b0;
  int measure_warm = 0;
  int measure_window = 0;
  int measure_count = 0;
  real measure_first_ns = 0.0;

  int ready_mode = 0;
  int ready_param = 0;
  int ready_duration = 0;
  int ready_override = READY_FREE;
  int burst_left = 0;
  bit burst_high = 1'b1;

  function automatic void link_discard(logic [63:0] beat);
    int sequence_number = int'(beat[59:48]);
    if (!segment_open)
      return;
    for (int index = segment_base + sequence_number; index < segment_base + owed; index += 4096) begin
      if (status[index] == OPTIONAL && expected[index][127:64] == beat)
        status[index] = DISCARDED;
    end
  endfunction

  function automatic bit ready_pattern();
    bit next_ready;
    case (ready_mode)
      0: next_ready = 1'b1;
      1: next_ready = 1'b0;
      2: next_ready = ($urandom_range(255) < ready_param);
      3: next_ready = !link_ready;
      default: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = $urandom_range(ready_param > 0 ? ready_param : 1, 1);
        end
        burst_left--;
        next_ready = burst_high;
      end
    endcase
    if (ready_duration > 0) begin
      ready_duration--;
      if (ready_duration == 0)
        ready_mode = 0;
    end
    case (ready_override)
      READY_LOW: next_ready = 1'b0;
      READY_AFTER_BEAT1: next_ready = (beat_count == 0);
      READY_HOLD_NEXT: next_ready = (beat_count == 1);
      default: ;
    endcase
    return next_ready;
  endfunction

  logic [127:0] scan_records [$];

  // a beat moves at the next rising edge when valid and the ready set here are both high
  function automatic void link_beat();
    if (link_valid && beat_count == 0 && !presented) begin
      presented = 1'b1;
      presented_ns = now_ns();
      if (!scan_mode && presented_ns - link_release_ns < RESUME_LINK_CYCLES * link_period_ns)
        fail($sformatf("record presented %0.1f link cycles after a link reset ended, sooner than the flush allows",
                       (presented_ns - link_release_ns) / link_period_ns - 0.5));
    end
    holding = link_valid && !link_ready;
    held_beat = {link_last, link_data};
    if (!(link_valid && link_ready))
      return;
    if (beat_count == 0) begin
      if (link_last)
        fail("link_last high on the first beat of a record");
      first_beat = link_data;
      beat_count = 1;
      return;
    end
    if (!link_last)
      fail("link_last low on the second beat of a record");
    beat_count = 0;
    presented = 1'b0;
    if (must_finish)
      held_finished++;
    must_finish = 1'b0;
    if (scan_mode)
      scan_records.push_back({first_beat, link_data});
    else
      record_arrived({first_beat, link_data}, presented_ns);
    if (measuring) begin
      if (measure_count == measure_warm)
        measure_first_ns = now_ns();
      if (measure_count == measure_warm + measure_window - 1) begin
        real cycles_per_track = (now_ns() - measure_first_ns) / clk_period_ns / real'(measure_window - 1);
        $display("FIGURE cycles_per_track %0.3f", cycles_per_track);
        $display("FIGURE workload_start_ns %0.1f", measure_first_ns);
        $display("FIGURE workload_end_ns %0.1f", now_ns());
        measuring = 1'b0;
        if (cycles_per_track > THROUGHPUT_CYCLES + 0.5)
          fail($sformatf("%0.3f cycles per track, the engine must retire one update per cycle", cycles_per_track));
      end
      measure_count++;
    end
  endfunction

  always @(negedge link_clk) begin
    if (link_in_reset()) begin
      link_checked = 1'b1;
      if (link_valid !== 1'b0)
        fail("link_valid high while the link domain is in reset");
      if (beat_count == 1)
        link_discard(first_beat);
      else if (presented)
        link_discard(held_beat[63:0]);
      beat_count = 0;
      presented = 1'b0;
      holding = 1'b0;
      must_finish = 1'b0;
    end else if (link_checked) begin
      if ($isunknown(link_valid) || (link_valid && ($isunknown(link_data) || $isunknown(link_last))))
        fail("link port output unknown");
      if (holding && !link_valid && link_rst_n)
        fail("link_valid fell before the beat was accepted");
      if (!link_valid && link_last !== 1'b0)
        fail("link_last high while link_valid is low");
      if (holding && link_valid && {link_last, link_data} != held_beat)
        fail($sformatf("link beat changed while held: %h to %h", held_beat, {link_last, link_data}));
    end
    link_ready = ready_pattern();
    if (!link_in_reset() && link_checked)
      link_beat();
  end

  // resets

  bit reset_busy = 1'b0;

  // keep every pin edge at least 50 ps from a rising edge of either clock
  function automatic bit near_edge(real time_ns);
    real clk_time = time_ns - clk_period_ns / 2.0;
    real clk_offset = clk_time - clk_period_ns * $floor(clk_time / clk_period_ns);
    real link_time = time_ns - link_phase_ns - link_period_ns / 2.0;
    real link_offset = link_time - link_period_ns * $floor(link_time / link_period_ns);
    return clk_offset < 0.05 || clk_offset > clk_period_ns - 0.05
        || link_offset < 0.05 || link_offset > link_period_ns - 0.05;
  endfunction

  task automatic wait_presented(int beat);
    real limit_ns = now_ns() + 40000.0;
    while (!(link_valid && link_sync3 && beat_count == beat - 1 && presented)) begin
      @(posedge link_clk);
      if (now_ns() > limit_ns)
        fail($sformatf("no record reached beat %0d for the reset trigger", beat));
    end
  endtask

  logic [27:0] reset_a = 28'd0;
  logic [27:0] reset_b = 28'd0;

  // reset_a and reset_b hold the command, which stays until reset_busy falls
  task automatic run_reset();
    logic [27:0] a = reset_a;
    logic [27:0] b = reset_b;
    int trigger = int'(a[27:24]);
    bit ready_low = a[23];
    bit late = a[22];
    bit core = a[20];
    bit link = a[21];
    int hold = int'(a[19:16]);
    int core_cycles = int'(a[15:8]);
    int link_cycles = int'(a[7:0]);
    real delay_ns = real'(b) / 1000.0;
    real start_ns;
    reset_busy = 1'b1;
    case (trigger)
      0: begin
        if (ready_low)
          ready_override = READY_LOW;
      end
      1: begin
        ready_override = READY_HOLD_NEXT;
        wait_presented(1);
        ready_override = READY_LOW;
      end
      default: begin
        ready_override = READY_AFTER_BEAT1;
        wait_presented(2);
        ready_override = READY_LOW;
      end
    endcase
    if (trigger != 0) begin
      repeat (hold) @(posedge link_clk);
    end
    #(delay_ns * 1ns);
    start_ns = now_ns();
    while (near_edge(start_ns) || (core && near_edge(start_ns + core_cycles * clk_period_ns))
           || (link && near_edge(start_ns + link_cycles * link_period_ns)))
      start_ns += 0.1;
    #((start_ns - now_ns()) * 1ns);
    last_reset_ns = now_ns();
    if (link) begin
      link_resets_fired++;
      link_fall_ns = now_ns();
      release_owed(link_fall_ns + link_flush_ns, 0.0, 1'b0);
      foreach (old_records[position])
        if (present_deadline[old_records[position]] > link_fall_ns)
          present_deadline[old_records[position]] = link_fall_ns;
      link_rst_n = 1'b0;
    end
    if (core) begin
      core_resets_fired++;
      core_fall_ns = now_ns();
      if (!link && (presented || beat_count == 1))
        must_finish = 1'b1;
      rst_n = 1'b0;
    end
    fork
      if (core) begin
        #(core_cycles * clk_period_ns * 1ns) rst_n = 1'b1;
      end
      if (link) begin
        #(link_cycles * link_period_ns * 1ns) link_rst_n = 1'b1;
      end
    join
    wait ((!core || core_sync3) && (!link || link_sync3));
    if (late)
      repeat (16) @(posedge link_clk);
    ready_override = READY_FREE;
    reset_busy = 1'b0;
  endtask

  // scan mode

  // wait for a time at least 50 ps from a rising edge of either clock
  task automatic away_from_edges();
    real start_ns = now_ns();
    while (near_edge(start_ns))
      start_ns += 0.1;
    #((start_ns - now_ns()) * 1ns);
  endtask

  // Both resets enter scan mode, and the packets on the following lines are sent with the link
  // held low. The clock gates are then open, so every record FIFO entry takes the formatter's
  // record at each clk edge. Of the records held behind the link, the first waits whole in the
  // link port and every later one reads back as the newest.
  task automatic run_scan(int spacing, int count);
    int first = next_base;
    real limit_ns;
    ready_override = READY_LOW;
    away_from_edges();
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    scan_mode = 1'b1;
    repeat (2) @(negedge clk);
    away_from_edges();
    rst_n = 1'b1;
    link_rst_n = 1'b1;

    // no synchronizer, so cand_ready rises at the first clk edge
    @(posedge clk);
    @(negedge clk);
    if (cand_ready !== 1'b1)
      fail("in scan mode cand_ready did not rise at the first clk edge after rst_n");

    for (int packet = 0; packet < count; packet++) begin
      cand_valid = 1'b1;
      cand_data = stim[line + 1 + packet][31:0];
      cand_last = stim[line + 1 + packet][32];
      while (cand_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      cand_valid = 1'b0;
      repeat (spacing) @(negedge clk);
    end

    ready_override = READY_FREE;
    limit_ns = now_ns() + 100.0 * link_period_ns;
    while (scan_records.size() < count || now_ns() < limit_ns) begin
      @(negedge link_clk);
      if (now_ns() > limit_ns + 1000.0 * link_period_ns)
        fail($sformatf("scan mode: %0d of %0d records arrived", scan_records.size(), count));
    end
    if (scan_records.size() != count)
      fail($sformatf("scan mode: %0d records for %0d packets", scan_records.size(), count));
    foreach (scan_records[index]) begin
      logic [127:0] want = expected[index == 0 ? first : first + count - 1];
      if (scan_records[index] != want)
        fail($sformatf("scan mode record %0d, model/dut:%s\n  model %h\n  dut   %h",
                       index, field_diff(want, scan_records[index]), want, scan_records[index]));
      status[first + index] = RECEIVED;
    end
    received_total += count;
    next_base += count;
    core_resets_seen = core_effects;
    segment_open = 1'b0;
  endtask

  // command interpreter

  int line = 0;
  bit aborted = 1'b0;

  // one clk cycle, noticing a core reset that took effect at its rising edge
  task automatic clock_step();
    @(negedge clk);
    if (core_effects > core_resets_seen) begin
      core_resets_seen = core_effects;
      release_owed(1.0e12, core_fall_ns + STALE_LINK_CYCLES * link_period_ns, 1'b1);
      segment_open = 1'b0;
      aborted = 1'b1;
      cand_valid = 1'b0;
    end
  endtask

  task automatic skip_to_segment();
    while (stim[line][95:92] != OP_SEGMENT && stim[line][95:92] != OP_END)
      line++;
    aborted = 1'b0;
  endtask

  // after its barrier a configuration packet takes one data word per cycle
  int config_stalls = 0;
  bit config_stalled = 1'b0;

  // a word marked prompt must find cand_ready high in the cycle it is first offered
  task automatic run_word();
    int role = int'(stim[line][91:88]);
    int gap = int'(stim[line][87:64]);
    bit prompt = stim[line][33];
    if (role == CONFIG_HEADER)
      config_stalls = 0;
    repeat (gap) begin
      cand_valid = 1'b0;
      clock_step();
      if (aborted)
        return;
    end
    cand_valid = 1'b1;
    cand_data = stim[line][31:0];
    cand_last = stim[line][32];
    forever begin
      if (cand_ready === 1'b1 && core_sync3) begin
        owe(int'(stim[line][63:36]));
        config_stalled = 1'b0;
        clock_step();
        cand_valid = 1'b0;
        return;
      end
      if (prompt)
        fail($sformatf("cand_ready low in the cycle word %h was offered, which the block must take at once", stim[line][31:0]));
      if (role == CONFIG_DATA && !config_stalled) begin
        config_stalled = 1'b1;
        config_stalls++;
        if (config_stalls > 1)
          fail($sformatf("configuration data word %h held a second time in its packet", stim[line][31:0]));
      end
      clock_step();
      if (aborted)
        return;
    end
  endtask

  task automatic run_drain(string what);
    real limit_ns = now_ns() + 400000.0;
    while (outstanding > 0 || beat_count != 0 || must_finish) begin
      clock_step();
      if (aborted)
        return;
      if (now_ns() > limit_ns) begin
        if (outstanding > 0)
          fail($sformatf("%s: %s", what, first_missing()));
        else
          fail($sformatf("%s: the record held by the link port was not finished", what));
      end
    end
  endtask

  task automatic run_segment();
    real limit_ns = now_ns() + 100000.0;
    while (core_resets_seen <= segments_started) begin
      clock_step();
      if (now_ns() > limit_ns)
        fail("a segment starts without a core reset");
    end
    aborted = 1'b0;
    while (!core_sync3)
      @(negedge clk);
    segments_started++;
    segment_base = next_base;
    segment_count = int'(stim[line][91:64]);
    next_base += segment_count;
    if (next_base > RECORD_LIMIT)
      fail("expected records beyond the bench's table");
    for (int index = segment_base; index < next_base; index++)
      status[index] = NOT_OWED;
    owed = 0;
    outstanding = 0;
    segment_open = 1'b1;
  endtask

  initial begin
    string stim_file;
    string expect_file;
    int lost;
    cand_valid = 1'b0;
    cand_data = 32'd0;
    cand_last = 1'b0;
    link_ready = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    stim_file = {"tests/cases/", test_name, ".stim.hex"};
    expect_file = {"tests/cases/", test_name, ".expect.hex"};
    for (int index = 0; index < STIM_LIMIT; index++)
      stim[index] = {OP_END, 92'd0};
    for (int index = 0; index < RECORD_LIMIT; index++) begin
      expected[index] = 128'd0;
      status[index] = NOT_OWED;
      present_deadline[index] = 0.0;
      owed_ns[index] = 0.0;
    end
    foreach (fastest_ns[updates])
      fastest_ns[updates] = 0.0;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    if (stim[0][95:92] != OP_LIMIT)
      fail($sformatf("no commands read from %s", stim_file));
    $display("bench %s: %s", test_name, stim_file);

    forever begin
      logic [95:0] command;
      logic [27:0] a;
      logic [27:0] b;
      command = stim[line];
      a = command[91:64];
      b = command[63:36];
      if (aborted) begin
        skip_to_segment();
        continue;
      end
      case (command[95:92])
        OP_LIMIT: begin
          watchdog_us = real'(a);
          line++;
        end
        OP_WORD: begin
          run_word();
          if (!aborted)
            line++;
        end
        OP_SEGMENT: begin
          run_segment();
          line++;
        end
        OP_DRAIN: begin
          run_drain($sformatf("drain at command %0d", line));
          if (!aborted) begin
            repeat (a) clock_step();
            line++;
          end
        end
        OP_LINK: begin
          ready_mode = int'(a[3:0]);
          ready_duration = int'(a[27:4]);
          ready_param = int'(b);
          line++;
        end
        OP_RESET: begin
          while (reset_busy && !aborted)
            clock_step();
          if (!aborted) begin
            reset_busy = 1'b1;
            reset_a = a;
            reset_b = b;
            fork
              run_reset();
            join_none
            line++;
          end
        end
        OP_SCAN: begin
          run_scan(int'(a), int'(b));
          line += 1 + int'(b);
        end
        OP_MEASURE: begin
          measure_warm = int'(a);
          measure_window = int'(b);
          measure_count = 0;
          measuring = 1'b1;
          line++;
        end
        default: begin
          run_drain("end of run");
          while (reset_busy)
            clock_step();
          run_drain("end of run");
          repeat (300) @(negedge link_clk);
          if (outstanding != 0 || beat_count != 0 || presented || must_finish)
            fail("records still owed at the end of the run");
          if (measuring)
            fail($sformatf("the measurement window saw only %0d records", measure_count));
          lost = 0;
          for (int index = 0; index < next_base; index++)
            if (status[index] == OPTIONAL || status[index] == DISCARDED)
              lost++;
          $display("bench %s: %0d records checked, %0d lost to %0d core and %0d link resets, %0d held by the link port across a core reset",
                   test_name, received_total, lost, core_resets_fired - 1, link_resets_fired - 1, held_finished);
          $display("BENCH PASS");
          $finish(0);
        end
      endcase
    end
  end

endmodule
