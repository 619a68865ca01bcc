// Kalman engine squarer pair

module pimc_kalman_square (
  input  logic               clk,
  input  logic signed [28:0] first,
  input  logic signed [28:0] second,
  input  logic        [40:0] addend,
  output logic        [57:0] sum
);

  logic [28:0] first_size;
  logic [28:0] second_size;
  logic [29:0] first_high;
  logic [28:0] first_cross;
  logic [27:0] first_low;
  logic [29:0] second_high;
  logic [28:0] second_cross;
  logic [27:0] second_low;

  assign first_size = first[28] ? 29'(-first) : 29'(first);
  assign second_size = second[28] ? 29'(-second) : 29'(second);

  // Form the partial squares
  always_ff @(posedge clk) begin
    first_high <= first_size[28:14] * first_size[28:14];
    first_cross <= first_size[28:14] * first_size[13:0];
    first_low <= first_size[13:0] * first_size[13:0];
    second_high <= second_size[28:14] * second_size[28:14];
    second_cross <= second_size[28:14] * second_size[13:0];
    second_low <= second_size[13:0] * second_size[13:0];
  end

  // Add squares and addend
  always_ff @(posedge clk)
    sum <= (58'(first_high) << 28) + (58'(first_cross) << 15) + 58'(first_low)
         + (58'(second_high) << 28) + (58'(second_cross) << 15) + 58'(second_low)
         + 58'(addend);

endmodule
