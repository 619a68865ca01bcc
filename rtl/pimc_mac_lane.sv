// MAC lane products

module pimc_mac_lane (
  input  logic               clk,
  input  logic signed [15:0] h_i,
  input  logic signed [15:0] h_q,
  input  logic signed [13:0] w_i,
  input  logic signed [13:0] w_q,
  output logic [29:0]        re_i_sum,
  output logic [29:0]        re_i_carry,
  output logic [29:0]        re_q_sum,
  output logic [29:0]        re_q_carry,
  output logic [29:0]        im_i_sum,
  output logic [29:0]        im_i_carry,
  output logic [29:0]        im_q_sum,
  output logic [29:0]        im_q_carry
);

  logic [7:0][29:0] rows [4];
  logic [29:0]      next_sum [4];
  logic [29:0]      next_carry [4];

  // Real part h_i w_i - h_q w_q and imaginary part h_i w_q + h_q w_i. The
  // products stay in carry-save form, so that the accumulator does the add.
  pimc_booth_rows #(
    .A_WIDTH (16),
    .B_WIDTH (14),
    .WIDTH   (30)
  ) u_rows_re_i (
    .multiplicand (h_i),
    .multiplier   (w_i),
    .negate       (1'b0),
    .rows         (rows[0])
  );

  pimc_booth_rows #(
    .A_WIDTH (16),
    .B_WIDTH (14),
    .WIDTH   (30)
  ) u_rows_re_q (
    .multiplicand (h_q),
    .multiplier   (w_q),
    .negate       (1'b1),
    .rows         (rows[1])
  );

  pimc_booth_rows #(
    .A_WIDTH (16),
    .B_WIDTH (14),
    .WIDTH   (30)
  ) u_rows_im_i (
    .multiplicand (h_i),
    .multiplier   (w_q),
    .negate       (1'b0),
    .rows         (rows[2])
  );

  pimc_booth_rows #(
    .A_WIDTH (16),
    .B_WIDTH (14),
    .WIDTH   (30)
  ) u_rows_im_q (
    .multiplicand (h_q),
    .multiplier   (w_i),
    .negate       (1'b0),
    .rows         (rows[3])
  );

  for (genvar p = 0; p < 4; p++) begin : g_tree
    pimc_carry_save #(
      .COUNT (8),
      .WIDTH (30)
    ) u_tree (
      .rows  (rows[p]),
      .sum   (next_sum[p]),
      .carry (next_carry[p])
    );
  end

  always_ff @(posedge clk) begin
    re_i_sum <= next_sum[0];
    re_i_carry <= next_carry[0];
    re_q_sum <= next_sum[1];
    re_q_carry <= next_carry[1];
    im_i_sum <= next_sum[2];
    im_i_carry <= next_carry[2];
    im_q_sum <= next_sum[3];
    im_q_carry <= next_carry[3];
  end

endmodule
