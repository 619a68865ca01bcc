// Basis product combiner

module pimc_basis_combine (
  input  logic [35:0]        p_sum,
  input  logic [35:0]        p_carry,
  input  logic [35:0]        q_sum,
  input  logic [35:0]        q_carry,
  input  logic               p_enable,
  input  logic               q_enable,
  input  logic               q_negate,
  output logic signed [18:0] result
);

  // Each product arrives as a sum and carry pair that exceeds it by OFFSET.
  // A disabled pair arrives as zeros and a negated pair inverted, so the
  // controls only choose the constant.
  localparam logic [35:0] OFFSET = 36'((64'd1 << 19) * (((64'd1 << 16) - 1) / 3));
  localparam logic [35:0] ROUND = 36'd65536;

  logic [4:0][35:0] rows;
  logic [35:0]      p_offset;
  logic [35:0]      q_offset;
  logic [35:0]      total_sum;
  logic [35:0]      total_carry;
  logic [35:0]      total;

  // Remove the offsets and complete a negation
  assign p_offset = p_enable ? OFFSET : '0;

  always_comb begin
    q_offset = '0;
    if (q_enable && q_negate) begin
      q_offset = -OFFSET - 36'd2;
    end else if (q_enable) begin
      q_offset = OFFSET;
    end
  end

  assign rows[0] = p_sum;
  assign rows[1] = p_carry;
  assign rows[2] = q_sum;
  assign rows[3] = q_carry;
  assign rows[4] = ROUND - p_offset - q_offset;

  pimc_carry_save #(
    .COUNT (5),
    .WIDTH (36)
  ) u_tree (
    .rows  (rows),
    .sum   (total_sum),
    .carry (total_carry)
  );

  // Round at bit 17
  assign total = total_sum + total_carry;
  assign result = total[35:17];

endmodule
