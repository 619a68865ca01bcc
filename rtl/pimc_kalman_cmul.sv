// Kalman engine complex multiplier

module pimc_kalman_cmul (
  input  logic               clk,
  input  logic signed [15:0] x_r,
  input  logic signed [16:0] x_sum,
  input  logic signed [16:0] x_diff,
  input  logic signed [19:0] y_r,
  input  logic signed [19:0] y_i,
  output logic signed [36:0] shared,
  output logic signed [36:0] real_part,
  output logic signed [36:0] imag_part
);

  // Multiply with three products
  // The real part is shared - real_part and the imaginary part shared + imag_part. The consumers add
  // them into their own sums, so that one carry chain follows the products. The shared product takes
  // y_r and y_i as a pair of multiplicands instead of adding them first.
  pimc_kalman_mult #(.WIDTH_A(21), .WIDTH_B(16), .PAIR(1'b1)) u_shared (
    .clk     (clk),
    .a       (21'(y_r)),
    .a_pair  (21'(y_i)),
    .b       (x_r),
    .addend  ('0),
    .product (shared)
  );

  pimc_kalman_mult #(.WIDTH_A(20), .WIDTH_B(17)) u_real (
    .clk     (clk),
    .a       (y_i),
    .a_pair  ('0),
    .b       (x_sum),
    .addend  ('0),
    .product (real_part)
  );

  pimc_kalman_mult #(.WIDTH_A(20), .WIDTH_B(17)) u_imag (
    .clk     (clk),
    .a       (y_r),
    .a_pair  ('0),
    .b       (x_diff),
    .addend  ('0),
    .product (imag_part)
  );

endmodule
