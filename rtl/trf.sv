module trf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,

  input  logic        cand_valid,
  input  logic [31:0] cand_data,
  input  logic        cand_last,
  output logic        cand_ready,

  output logic        link_valid,
  output logic [63:0] link_data,
  output logic        link_last,
  input  logic        link_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // resets and test controls
  logic core_reset_n;
  logic core_early_reset_n;
  logic link_reset_n;
  logic sram_enable;
  logic gate_test_enable;

  trf_reset_sync core_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n),
    .early_reset_n(core_early_reset_n)
  );

  trf_reset_sync link_reset_sync (
    .clk(link_clk),
    .reset_n_pin(link_rst_n),
    .scan_mode(scan_mode),
    .reset_n(link_reset_n),
    .early_reset_n()
  );

  // macros are deselected one cycle before the flops that drive them are cleared, and in scan mode
  assign sram_enable = core_early_reset_n & ~scan_mode;

  // clock gates are transparent while shifting and throughout scan mode
  assign gate_test_enable = scan_en | scan_mode;

  // chains are stitched in the layout
  assign scan_out = 6'd0;

  // configuration bus
  logic [24*16-1:0] cfg_layer_z;
  logic [24*11-1:0] cfg_layer_first;
  logic [24*22-1:0] cfg_layer_wire0;
  logic [24*16-1:0] cfg_layer_pitch;
  logic [11:0]      cfg_straw_limit;
  logic [15:0]      cfg_meas_var;
  logic [23:0]      cfg_seed_c00;
  logic [23:0]      cfg_seed_c11;
  logic [15:0]      cfg_noise_q00;
  logic [15:0]      cfg_noise_q11;
  logic [1:0]       cfg_pass_count;
  logic [15:0]      cfg_ref_z;
  logic [7:0]       cfg_sector_id;

  // candidate port and packet framing
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_kind;
  logic        cmd_last;
  logic [31:0] cmd_data;
  logic        reg_wr_valid;
  logic [7:0]  reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic        tbl_wr_valid;
  logic [1:0]  tbl_wr_select;
  logic [9:0]  tbl_wr_addr;
  logic [31:0] tbl_wr_data;
  logic        ingest_idle;
  logic        store_idle;
  logic        tracks_idle;
  logic        fifo_write_idle;

  trf_input input_port (
    .clk(clk),
    .rst_n(core_reset_n),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .cand_ready(cand_ready),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .reg_wr_valid(reg_wr_valid),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .tbl_wr_valid(tbl_wr_valid),
    .tbl_wr_select(tbl_wr_select),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .ingest_idle(ingest_idle),
    .store_idle(store_idle),
    .tracks_idle(tracks_idle),
    .fifo_write_idle(fifo_write_idle)
  );

  trf_config config_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_enable(gate_test_enable),
    .reg_wr_valid(reg_wr_valid),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .cfg_layer_z(cfg_layer_z),
    .cfg_layer_first(cfg_layer_first),
    .cfg_layer_wire0(cfg_layer_wire0),
    .cfg_layer_pitch(cfg_layer_pitch),
    .cfg_straw_limit(cfg_straw_limit),
    .cfg_meas_var(cfg_meas_var),
    .cfg_seed_c00(cfg_seed_c00),
    .cfg_seed_c11(cfg_seed_c11),
    .cfg_noise_q00(cfg_noise_q00),
    .cfg_noise_q11(cfg_noise_q11),
    .cfg_pass_count(cfg_pass_count),
    .cfg_ref_z(cfg_ref_z),
    .cfg_sector_id(cfg_sector_id)
  );

  // ingest and t0 table
  logic [1:0]  t0_enable;
  logic        t0_write;
  logic [8:0]  t0_addr;
  logic [31:0] t0_wdata;
  logic [31:0] t0_rdata0;
  logic [31:0] t0_rdata1;
  logic        alloc_valid;
  logic [4:0]  alloc_slot;
  logic        alloc_request;
  logic        hit_wr_valid;
  logic [4:0]  hit_wr_slot;
  logic [4:0]  hit_wr_index;
  logic [31:0] hit_wr_data;
  logic        slot_done_valid;
  logic        header_ready;
  logic        slot_done_release;
  logic [4:0]  slot_done_slot;
  logic [5:0]  slot_done_hits;
  logic [11:0] slot_done_seq;
  logic [15:0] slot_done_event_time;
  logic [7:0]  slot_done_errors;
  logic [21:0] slot_done_x0;
  logic [21:0] slot_done_tx0;
  logic [15:0] slot_done_z0;

  trf_ingest ingest (
    .clk(clk),
    .rst_n(core_reset_n),
    .cfg_layer_z(cfg_layer_z),
    .cfg_layer_first(cfg_layer_first),
    .cfg_layer_wire0(cfg_layer_wire0),
    .cfg_layer_pitch(cfg_layer_pitch),
    .cfg_straw_limit(cfg_straw_limit),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_last(cmd_last),
    .cmd_data(cmd_data),
    .tbl_wr_valid(tbl_wr_valid),
    .tbl_wr_select(tbl_wr_select),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .t0_enable(t0_enable),
    .t0_write(t0_write),
    .t0_addr(t0_addr),
    .t0_wdata(t0_wdata),
    .t0_rdata0(t0_rdata0),
    .t0_rdata1(t0_rdata1),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_request(alloc_request),
    .hit_wr_valid(hit_wr_valid),
    .hit_wr_slot(hit_wr_slot),
    .hit_wr_index(hit_wr_index),
    .hit_wr_data(hit_wr_data),
    .slot_done_valid(slot_done_valid),
    .header_ready(header_ready),
    .slot_done_release(slot_done_release),
    .slot_done_slot(slot_done_slot),
    .slot_done_hits(slot_done_hits),
    .slot_done_seq(slot_done_seq),
    .slot_done_event_time(slot_done_event_time),
    .slot_done_errors(slot_done_errors),
    .slot_done_x0(slot_done_x0),
    .slot_done_tx0(slot_done_tx0),
    .slot_done_z0(slot_done_z0),
    .ingest_idle(ingest_idle)
  );

  trf_sram #(
    .READ_PORT(1'b0)
  ) t0_bank0 (
    .clk(clk),
    .sram_enable(sram_enable),
    .p0_enable(t0_enable[0]),
    .p0_write(t0_write),
    .p0_addr(t0_addr),
    .p0_wdata(t0_wdata),
    .p0_rdata(t0_rdata0),
    .p1_enable(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  trf_sram #(
    .READ_PORT(1'b0)
  ) t0_bank1 (
    .clk(clk),
    .sram_enable(sram_enable),
    .p0_enable(t0_enable[1]),
    .p0_write(t0_write),
    .p0_addr(t0_addr),
    .p0_wdata(t0_wdata),
    .p0_rdata(t0_rdata1),
    .p1_enable(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  // hit store
  logic        hdr_valid;
  logic        hdr_ready;
  logic [4:0]  hdr_slot;
  logic [5:0]  hdr_hits;
  logic [11:0] hdr_seq;
  logic [15:0] hdr_event_time;
  logic [7:0]  hdr_errors;
  logic [21:0] hdr_x0;
  logic [21:0] hdr_tx0;
  logic [15:0] hdr_z0;
  logic        hit_rd_valid;
  logic [4:0]  hit_rd_slot;
  logic [4:0]  hit_rd_index;
  logic [31:0] hit_rd_data;
  logic        slot_free_valid;
  logic [4:0]  slot_free_slot;
  logic [1:0]  hit_p0_enable;
  logic [8:0]  hit_p0_addr;
  logic [31:0] hit_p0_wdata;
  logic [1:0]  hit_p1_enable;
  logic [8:0]  hit_p1_addr;
  logic [31:0] hit_p1_rdata0;
  logic [31:0] hit_p1_rdata1;

  trf_hit_store hit_store (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_enable(gate_test_enable),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_request(alloc_request),
    .hit_wr_valid(hit_wr_valid),
    .hit_wr_slot(hit_wr_slot),
    .hit_wr_index(hit_wr_index),
    .hit_wr_data(hit_wr_data),
    .slot_done_valid(slot_done_valid),
    .header_ready(header_ready),
    .slot_done_release(slot_done_release),
    .slot_done_slot(slot_done_slot),
    .slot_done_hits(slot_done_hits),
    .slot_done_seq(slot_done_seq),
    .slot_done_event_time(slot_done_event_time),
    .slot_done_errors(slot_done_errors),
    .slot_done_x0(slot_done_x0),
    .slot_done_tx0(slot_done_tx0),
    .slot_done_z0(slot_done_z0),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_slot(hdr_slot),
    .hdr_hits(hdr_hits),
    .hdr_seq(hdr_seq),
    .hdr_event_time(hdr_event_time),
    .hdr_errors(hdr_errors),
    .hdr_x0(hdr_x0),
    .hdr_tx0(hdr_tx0),
    .hdr_z0(hdr_z0),
    .hit_rd_valid(hit_rd_valid),
    .hit_rd_slot(hit_rd_slot),
    .hit_rd_index(hit_rd_index),
    .hit_rd_data(hit_rd_data),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .hit_p0_enable(hit_p0_enable),
    .hit_p0_addr(hit_p0_addr),
    .hit_p0_wdata(hit_p0_wdata),
    .hit_p1_enable(hit_p1_enable),
    .hit_p1_addr(hit_p1_addr),
    .hit_p1_rdata0(hit_p1_rdata0),
    .hit_p1_rdata1(hit_p1_rdata1),
    .store_idle(store_idle)
  );

  trf_sram hit_bank0 (
    .clk(clk),
    .sram_enable(sram_enable),
    .p0_enable(hit_p0_enable[0]),
    .p0_write(1'b1),
    .p0_addr(hit_p0_addr),
    .p0_wdata(hit_p0_wdata),
    .p0_rdata(),
    .p1_enable(hit_p1_enable[0]),
    .p1_addr(hit_p1_addr),
    .p1_rdata(hit_p1_rdata0)
  );

  trf_sram hit_bank1 (
    .clk(clk),
    .sram_enable(sram_enable),
    .p0_enable(hit_p0_enable[1]),
    .p0_write(1'b1),
    .p0_addr(hit_p0_addr),
    .p0_wdata(hit_p0_wdata),
    .p0_rdata(),
    .p1_enable(hit_p1_enable[1]),
    .p1_addr(hit_p1_addr),
    .p1_rdata(hit_p1_rdata1)
  );

  // track contexts and refit engine
  logic        issue_valid;
  logic [3:0]  issue_context;
  logic        issue_first;
  logic        issue_last;
  logic [21:0] issue_wire;
  logic [15:0] issue_layer_z;
  logic [10:0] issue_time;
  logic [21:0] issue_x;
  logic [21:0] issue_slope;
  logic [15:0] issue_z;
  logic [23:0] issue_c00;
  logic [23:0] issue_c01;
  logic [23:0] issue_c11;
  logic [19:0] issue_chi2;
  logic        issue_floor;
  logic        writeback_valid;
  logic [3:0]  writeback_context;
  logic        writeback_last;
  logic [21:0] writeback_x;
  logic [21:0] writeback_slope;
  logic [15:0] writeback_z;
  logic [23:0] writeback_c00;
  logic [23:0] writeback_c01;
  logic [23:0] writeback_c11;
  logic [19:0] writeback_chi2;
  logic        writeback_floor;
  logic        finished_valid;
  logic        finished_ready;
  logic [11:0] finished_seq;
  logic [15:0] finished_event_time;
  logic [5:0]  finished_hits;
  logic [6:0]  finished_errors;
  logic [21:0] finished_x;
  logic [21:0] finished_slope;
  logic [15:0] finished_z;
  logic [19:0] finished_chi2;
  logic        formatter_idle;

  trf_scheduler #(
    .N_CONTEXTS(11)
  ) scheduler (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(gate_test_enable),
    .cfg_layer_z(cfg_layer_z),
    .cfg_layer_first(cfg_layer_first),
    .cfg_layer_wire0(cfg_layer_wire0),
    .cfg_layer_pitch(cfg_layer_pitch),
    .cfg_pass_count(cfg_pass_count),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_slot(hdr_slot),
    .hdr_hits(hdr_hits),
    .hdr_seq(hdr_seq),
    .hdr_event_time(hdr_event_time),
    .hdr_errors(hdr_errors),
    .hdr_x0(hdr_x0),
    .hdr_tx0(hdr_tx0),
    .hdr_z0(hdr_z0),
    .hit_rd_valid(hit_rd_valid),
    .hit_rd_slot(hit_rd_slot),
    .hit_rd_index(hit_rd_index),
    .hit_rd_data(hit_rd_data),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .issue_valid(issue_valid),
    .issue_context(issue_context),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_wire(issue_wire),
    .issue_layer_z(issue_layer_z),
    .issue_time(issue_time),
    .issue_x(issue_x),
    .issue_slope(issue_slope),
    .issue_z(issue_z),
    .issue_c00(issue_c00),
    .issue_c01(issue_c01),
    .issue_c11(issue_c11),
    .issue_chi2(issue_chi2),
    .issue_floor(issue_floor),
    .writeback_valid(writeback_valid),
    .writeback_context(writeback_context),
    .writeback_last(writeback_last),
    .writeback_x(writeback_x),
    .writeback_slope(writeback_slope),
    .writeback_z(writeback_z),
    .writeback_c00(writeback_c00),
    .writeback_c01(writeback_c01),
    .writeback_c11(writeback_c11),
    .writeback_chi2(writeback_chi2),
    .writeback_floor(writeback_floor),
    .finished_valid(finished_valid),
    .finished_ready(finished_ready),
    .finished_seq(finished_seq),
    .finished_event_time(finished_event_time),
    .finished_hits(finished_hits),
    .finished_errors(finished_errors),
    .finished_x(finished_x),
    .finished_slope(finished_slope),
    .finished_z(finished_z),
    .finished_chi2(finished_chi2),
    .formatter_idle(formatter_idle),
    .tracks_idle(tracks_idle)
  );

  logic        rt_read_valid;
  logic [3:0]  rt_read_angle;
  logic [5:0]  rt_read_time;
  logic [31:0] rt_entry_even;
  logic [31:0] rt_entry_odd;

  trf_engine engine (
    .clk(clk),
    .rst_n(core_reset_n),
    .cfg_meas_var(cfg_meas_var),
    .cfg_seed_c00(cfg_seed_c00),
    .cfg_seed_c11(cfg_seed_c11),
    .cfg_noise_q00(cfg_noise_q00),
    .cfg_noise_q11(cfg_noise_q11),
    .issue_valid(issue_valid),
    .issue_context(issue_context),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_wire(issue_wire),
    .issue_layer_z(issue_layer_z),
    .issue_time(issue_time),
    .issue_x(issue_x),
    .issue_slope(issue_slope),
    .issue_z(issue_z),
    .issue_c00(issue_c00),
    .issue_c01(issue_c01),
    .issue_c11(issue_c11),
    .issue_chi2(issue_chi2),
    .issue_floor(issue_floor),
    .rt_read_valid(rt_read_valid),
    .rt_read_angle(rt_read_angle),
    .rt_read_time(rt_read_time),
    .rt_entry_even(rt_entry_even),
    .rt_entry_odd(rt_entry_odd),
    .writeback_valid(writeback_valid),
    .writeback_context(writeback_context),
    .writeback_last(writeback_last),
    .writeback_x(writeback_x),
    .writeback_slope(writeback_slope),
    .writeback_z(writeback_z),
    .writeback_c00(writeback_c00),
    .writeback_c01(writeback_c01),
    .writeback_c11(writeback_c11),
    .writeback_chi2(writeback_chi2),
    .writeback_floor(writeback_floor)
  );

  // r(t) table
  logic [1:0]  rt_p0_enable;
  logic [1:0]  rt_p0_write;
  logic [8:0]  rt_p0_addr0;
  logic [8:0]  rt_p0_addr1;
  logic [31:0] rt_p0_wdata;
  logic [31:0] rt_p0_rdata0;
  logic [31:0] rt_p0_rdata1;

  trf_rt_table rt_table (
    .clk(clk),
    .tbl_wr_valid(tbl_wr_valid),
    .tbl_wr_select(tbl_wr_select),
    .tbl_wr_addr(tbl_wr_addr),
    .tbl_wr_data(tbl_wr_data),
    .rt_read_valid(rt_read_valid),
    .rt_read_angle(rt_read_angle),
    .rt_read_time(rt_read_time),
    .rt_entry_even(rt_entry_even),
    .rt_entry_odd(rt_entry_odd),
    .rt_p0_enable(rt_p0_enable),
    .rt_p0_write(rt_p0_write),
    .rt_p0_addr0(rt_p0_addr0),
    .rt_p0_addr1(rt_p0_addr1),
    .rt_p0_wdata(rt_p0_wdata),
    .rt_p0_rdata0(rt_p0_rdata0),
    .rt_p0_rdata1(rt_p0_rdata1)
  );

  trf_sram #(
    .READ_PORT(1'b0)
  ) rt_bank0 (
    .clk(clk),
    .sram_enable(sram_enable),
    .p0_enable(rt_p0_enable[0]),
    .p0_write(rt_p0_write[0]),
    .p0_addr(rt_p0_addr0),
    .p0_wdata(rt_p0_wdata),
    .p0_rdata(rt_p0_rdata0),
    .p1_enable(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  trf_sram #(
    .READ_PORT(1'b0)
  ) rt_bank1 (
    .clk(clk),
    .sram_enable(sram_enable),
    .p0_enable(rt_p0_enable[1]),
    .p0_write(rt_p0_write[1]),
    .p0_addr(rt_p0_addr1),
    .p0_wdata(rt_p0_wdata),
    .p0_rdata(rt_p0_rdata1),
    .p1_enable(1'b0),
    .p1_addr(9'd0),
    .p1_rdata()
  );

  // record output
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         read_valid;
  logic         read_ready;
  logic [115:0] read_data;

  trf_formatter formatter (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(gate_test_enable),
    .cfg_ref_z(cfg_ref_z),
    .cfg_pass_count(cfg_pass_count),
    .cfg_sector_id(cfg_sector_id),
    .finished_valid(finished_valid),
    .finished_ready(finished_ready),
    .finished_seq(finished_seq),
    .finished_event_time(finished_event_time),
    .finished_hits(finished_hits),
    .finished_errors(finished_errors),
    .finished_x(finished_x),
    .finished_slope(finished_slope),
    .finished_z(finished_z),
    .finished_chi2(finished_chi2),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .formatter_idle(formatter_idle)
  );

  trf_record_fifo record_fifo (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_enable(gate_test_enable),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .fifo_write_idle(fifo_write_idle),
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data)
  );

  trf_link_port link_port (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_last(link_last),
    .link_ready(link_ready)
  );

endmodule
