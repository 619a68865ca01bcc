// Basis multiplier, 19 x 16 in carry-save form

module pimc_basis_product (
  input  logic signed [18:0] a,
  input  logic signed [15:0] b,
  output logic [35:0]        sum,
  output logic [35:0]        carry
);

  logic [8:0][35:0] rows;

  pimc_booth_rows #(
    .A_WIDTH (19),
    .B_WIDTH (16),
    .WIDTH   (36)
  ) u_rows (
    .multiplicand (a),
    .multiplier   (b),
    .negate       (1'b0),
    .rows         (rows)
  );

  // Leave the carry-propagate add to the combiner in the next stage
  pimc_carry_save #(
    .COUNT (9),
    .WIDTH (36)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
