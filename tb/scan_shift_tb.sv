`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam int MARGIN = 16;

  // inputs change early in the cycle and outputs are strobed late, as on a tester
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_NS = 5.0;
  localparam real STROBE_NS = 35.0;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire cand_ready;
  wire link_valid;
  wire link_last;
  wire [63:0] link_data;

  trf dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .link_clk(shift_clock),
    .link_rst_n(1'b1),
    .cand_valid(1'b0),
    .cand_data(32'h0),
    .cand_last(1'b0),
    .cand_ready(cand_ready),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_last(link_last),
    .link_ready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int longest;
  int value;
  int flush_cycles;
  int random_cycles;
  int total_cycles;
  logic [CHAINS-1:0] stimulus [];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [22:0] lfsr [CHAINS];
  logic [CHAINS-1:0] word;
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // ones, a PRBS-23 sequence twice the chain length, zeros, then ones
    // again while the zeros leave
    flush_cycles = longest + MARGIN;
    random_cycles = 2 * longest + MARGIN;
    total_cycles = 3 * flush_cycles + random_cycles;
    stimulus = new[total_cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 23'h5A5A5 ^ (23'h1F3 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle < flush_cycles)
        word = '1;
      else if (cycle < flush_cycles + random_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          word[chain] = lfsr[chain][22];
          lfsr[chain] = {lfsr[chain][21:0], lfsr[chain][22] ^ lfsr[chain][17]};
        end
      end
      else if (cycle < 2 * flush_cycles + random_cycles)
        word = '0;
      else
        word = '1;
      stimulus[cycle] = word;
    end
    $display("shift cycles %0d (flush %0d, random %0d), period %0.1f ns", total_cycles, flush_cycles,
             random_cycles, PERIOD_NS);

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      #(INPUT_NS);
      scan_in = stimulus[cycle];
      #(PERIOD_NS / 2 - INPUT_NS);
      shift_clock = 1'b0;
      #(STROBE_NS - PERIOD_NS / 2);

      // scan_out[k] in cycle c holds what entered scan_in[k] in cycle c - length[k]
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          word = stimulus[cycle - length[chain]];
          compared[chain]++;
          if (scan_out[chain] !== word[chain]) begin
            if (mismatches[chain] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       word[chain]);
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
      #(PERIOD_NS - STROBE_NS);
      shift_clock = 1'b1;
    end

    failures = 0;
    $display("%5s  %6s  %8s  %10s  %14s", "chain", "length", "compared", "mismatches", "first mismatch");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %10d  %14d", chain, length[chain], compared[chain], mismatches[chain],
               first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] != total_cycles - length[chain])
        failures++;
    end
    if (failures != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
