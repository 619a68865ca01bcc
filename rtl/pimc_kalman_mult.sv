// Kalman engine multiplier

module pimc_kalman_mult #(
  parameter int WIDTH_A = 18,
  parameter int WIDTH_B = 18,
  parameter bit PAIR = 1'b0
) (
  input  logic                              clk,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_A-1:0]         a_pair,
  input  logic signed [WIDTH_B-1:0]         b,
  input  logic signed [WIDTH_A+WIDTH_B-1:0] addend,
  output logic signed [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int WIDTH = WIDTH_A + WIDTH_B;

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] offset;

  pimc_kalman_booth #(.WIDTH_A(WIDTH_A), .WIDTH_B(WIDTH_B), .PAIR(PAIR)) u_booth (
    .clk    (clk),
    .a      (a),
    .a_pair (a_pair),
    .b      (b),
    .sum    (sum),
    .carry  (carry),
    .offset (offset)
  );

  // Add sum, carry, the sign offset and the addend
  // The addend arrives one cycle after the operands.
  always_ff @(posedge clk)
    product <= sum + carry + offset + addend;

endmodule
