module trf_sram #(
  parameter bit READ_PORT = 1'b1
) (
  input  logic        clk,
  input  logic        sram_enable,

  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // a bank without a read port gets no clock on port 1, so the tree has no
  // sink on the far edge of the macro
  logic read_clock;

  assign read_clock = READ_PORT ? clk : 1'b0;

  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0(clk),
    .csb0(~(p0_enable & sram_enable)),
    .web0(~p0_write),
    .wmask0(4'hF),
    .addr0(p0_addr),
    .din0(p0_wdata),
    .dout0(p0_rdata),
    .clk1(read_clock),
    .csb1(~(p1_enable & sram_enable)),
    .addr1(p1_addr),
    .dout1(p1_rdata)
  );

endmodule
