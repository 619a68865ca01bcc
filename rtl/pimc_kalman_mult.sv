// Kalman engine multiplier

module pimc_kalman_mult #(
  parameter int WIDTH_A = 18,
  parameter int WIDTH_B = 18
) (
  input  logic                              clk,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_B-1:0]         b,
  input  logic signed [WIDTH_A+WIDTH_B-1:0] addend,
  output logic signed [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int LOW = WIDTH_B / 2;
  localparam int HIGH = WIDTH_B - LOW;
  localparam int WIDTH = WIDTH_A + WIDTH_B;

  logic signed [LOW:0]            b_low;
  logic signed [HIGH-1:0]         b_high;
  logic signed [WIDTH_A+LOW:0]    part_low;
  logic signed [WIDTH_A+HIGH-1:0] part_high;

  assign b_low = signed'({1'b0, b[LOW-1:0]});
  assign b_high = b[WIDTH_B-1:LOW];

  // Form both partial products
  always_ff @(posedge clk) begin
    part_low <= a * b_low;
    part_high <= a * b_high;
  end

  // Add them and the addend
  // The addend arrives one cycle after the operands.
  always_ff @(posedge clk)
    product <= (WIDTH'(part_high) <<< LOW) + WIDTH'(part_low) + addend;

endmodule
