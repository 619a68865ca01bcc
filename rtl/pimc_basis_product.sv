// Basis multiplier, 18 x 16 in two halves

module pimc_basis_product (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [15:0] b,
  output logic signed [25:0] high,
  output logic signed [25:0] low
);

  // Split b so that each half-product fits one stage
  always_ff @(posedge clk) begin
    high <= a * $signed(b[15:8]);
    low  <= a * $signed({1'b0, b[7:0]});
  end

endmodule
