// Factor bank SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;
  logic [31:0] unused_rdata;
  logic        read_done;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (unused_rdata)
  );

  // Mark the cycle in which the macro drives read data
  always_ff @(posedge clk)
    read_done <= cs & ~we;

  // Hold read data until the next read. An enable flop keeps dout0 on its
  // D pin and stays in the scan chains, because the wrapper has no scan enable.
  always_ff @(posedge clk)
    if (read_done)
      rdata <= macro_rdata;

endmodule
