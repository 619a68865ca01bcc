// Kalman engine complex multiplier

module pimc_kalman_cmul (
  input  logic               clk,
  input  logic signed [15:0] x_r,
  input  logic signed [16:0] x_sum,
  input  logic signed [16:0] x_diff,
  input  logic signed [19:0] y_r,
  input  logic signed [19:0] y_i,
  output logic signed [37:0] product_r,
  output logic signed [37:0] product_i
);

  logic signed [20:0] y_sum;
  logic signed [36:0] shared;
  logic signed [36:0] imag_part;
  logic signed [36:0] real_part;

  // Multiply with three products
  assign y_sum = 21'(y_r) + 21'(y_i);

  pimc_kalman_mult #(.WIDTH_A(16), .WIDTH_B(21)) u_shared (
    .clk     (clk),
    .a       (x_r),
    .b       (y_sum),
    .addend  ('0),
    .product (shared)
  );

  pimc_kalman_mult #(.WIDTH_A(20), .WIDTH_B(17)) u_real (
    .clk     (clk),
    .a       (y_i),
    .b       (x_sum),
    .addend  ('0),
    .product (real_part)
  );

  pimc_kalman_mult #(.WIDTH_A(20), .WIDTH_B(17)) u_imag (
    .clk     (clk),
    .a       (y_r),
    .b       (x_diff),
    .addend  ('0),
    .product (imag_part)
  );

  assign product_r = 38'(shared) - 38'(real_part);
  assign product_i = 38'(shared) + 38'(imag_part);

endmodule
