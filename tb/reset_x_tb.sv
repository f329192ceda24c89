`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 12.5;
  localparam real LINK_PERIOD_NS = 16.0;
  localparam real LINK_PHASE_NS = 3.0;
  localparam int RESET_CYCLES = 4;
  localparam int SYNC_STAGES = 3;
  localparam int RUN_CYCLES = 1000;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  wire cand_ready;
  wire link_valid;
  wire link_last;
  wire [63:0] link_data;
  wire [5:0] scan_out;

  trf dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .cand_valid(1'b0),
    .cand_data(32'h0),
    .cand_last(1'b0),
    .cand_ready(cand_ready),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_last(link_last),
    .link_ready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(6'h0),
    .scan_out(scan_out)
  );

  // Nothing in the netlist is initialized, so every flop and SRAM word starts
  // unknown. The two clocks run out of phase.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(LINK_PHASE_NS);
    forever #(LINK_PERIOD_NS / 2) link_clk = ~link_clk;
  end

  // both resets fall together at time 0 and each is held for its minimum
  initial begin
    #(RESET_CYCLES * CLK_PERIOD_NS);
    rst_n = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * LINK_PERIOD_NS);
    link_rst_n = 1'b1;
  end

  // A reset takes effect at the third rising edge of its clock after the pin
  // falls and ends at the third after it rises. Outputs are sampled on the
  // falling edge, and each domain is checked from the cycle of that edge.
  int core_edges = 0;
  int core_checked = 0;
  int core_in_reset = 0;
  int core_errors = 0;
  int ready_first = -1;
  int data_unknown = 0;

  always @(posedge clk)
    core_edges++;

  always @(negedge clk) begin
    if (core_edges >= SYNC_STAGES) begin
      core_checked++;
      if (core_edges < RESET_CYCLES + SYNC_STAGES)
        core_in_reset++;
      if ($isunknown(cand_ready)) begin
        if (core_errors < 5)
          $display("clk cycle %0d: cand_ready is %b", core_edges, cand_ready);
        core_errors++;
      end
      else if (core_edges < RESET_CYCLES + SYNC_STAGES && cand_ready !== 1'b0) begin
        if (core_errors < 5)
          $display("clk cycle %0d: cand_ready high while the core is in reset", core_edges);
        core_errors++;
      end
      else if (cand_ready === 1'b1 && ready_first < 0)
        ready_first = core_edges;
    end
  end

  int link_edges = 0;
  int link_checked = 0;
  int link_in_reset = 0;
  int valid_errors = 0;
  int last_errors = 0;

  always @(posedge link_clk)
    link_edges++;

  // idle inputs give no record, so both stay low
  always @(negedge link_clk) begin
    if (link_edges >= SYNC_STAGES) begin
      link_checked++;
      if (link_edges < RESET_CYCLES + SYNC_STAGES)
        link_in_reset++;
      if (link_valid !== 1'b0) begin
        if (valid_errors < 5)
          $display("link_clk cycle %0d: link_valid is %b", link_edges, link_valid);
        valid_errors++;
      end
      if (link_last !== 1'b0) begin
        if (last_errors < 5)
          $display("link_clk cycle %0d: link_last is %b", link_edges, link_last);
        last_errors++;
      end
      if ($isunknown(link_data))
        data_unknown++;
    end
  end

  initial begin
    wait (core_edges == RUN_CYCLES);
    @(negedge clk);
    #1;
    $display("%-12s  %-8s  %8s  %8s  %6s", "output", "clock", "checked", "in reset", "errors");
    $display("%-12s  %-8s  %8d  %8d  %6d", "cand_ready", "clk", core_checked, core_in_reset, core_errors);
    $display("%-12s  %-8s  %8d  %8d  %6d", "link_valid", "link_clk", link_checked, link_in_reset, valid_errors);
    $display("%-12s  %-8s  %8d  %8d  %6d", "link_last", "link_clk", link_checked, link_in_reset, last_errors);
    $display("cand_ready first high in clk cycle %0d", ready_first);
    $display("link_data unknown in %0d of %0d link_clk cycles (data, not checked)", data_unknown, link_checked);
    if (core_errors != 0 || valid_errors != 0 || last_errors != 0 || ready_first < 0 || link_checked < RUN_CYCLES / 2) begin
      $display("RESET-X FAIL");
      $fatal(1);
    end
    $display("RESET-X PASS");
    $finish;
  end

endmodule
