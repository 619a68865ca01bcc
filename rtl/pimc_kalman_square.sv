// Kalman engine squarer pair

module pimc_kalman_square (
  input  logic               clk,
  input  logic signed [28:0] first,
  input  logic signed [28:0] second,
  input  logic        [40:0] addend,
  output logic        [57:0] sum
);

  logic [14:0][57:0] first_rows;
  logic [14:0][57:0] second_rows;
  logic [57:0]       first_tree_sum;
  logic [57:0]       first_tree_carry;
  logic [57:0]       second_tree_sum;
  logic [57:0]       second_tree_carry;
  logic [57:0]       first_sum;
  logic [57:0]       first_carry;
  logic [57:0]       second_sum;
  logic [57:0]       second_carry;

  // Place the bit products of x * x in 15 rows
  // Row i holds x[i] * 2^(2i) and the pairs x[i] x[j] * 2^(i+j+1) for j > i, and rows i and i + 15
  // share one vector because they do not overlap. Pairs with the sign bit are negative, so they are
  // inverted, and their correction 2^57 + 2^29 fills two free bits.
  function automatic logic [14:0][57:0] square_rows(input logic [28:0] x);
    logic [14:0][57:0] rows;
    rows = '0;
    for (int i = 0; i < 29; i++) begin
      rows[i % 15][2*i] = x[i];
      for (int j = i + 1; j < 28; j++)
        rows[i % 15][i+j+1] = x[i] & x[j];
      if (i < 28)
        rows[i % 15][i+29] = ~(x[i] & x[28]);
    end
    rows[14][29] = 1'b1;
    rows[13][57] = 1'b1;
    return rows;
  endfunction

  assign first_rows = square_rows(first);
  assign second_rows = square_rows(second);

  pimc_carry_save #(.COUNT(15), .WIDTH(58)) u_first_tree (
    .rows  (first_rows),
    .sum   (first_tree_sum),
    .carry (first_tree_carry)
  );

  pimc_carry_save #(.COUNT(15), .WIDTH(58)) u_second_tree (
    .rows  (second_rows),
    .sum   (second_tree_sum),
    .carry (second_tree_carry)
  );

  // Keep both squares in carry-save form
  always_ff @(posedge clk) begin
    first_sum <= first_tree_sum;
    first_carry <= first_tree_carry;
    second_sum <= second_tree_sum;
    second_carry <= second_tree_carry;
  end

  // Add squares and addend
  always_ff @(posedge clk)
    sum <= first_sum + first_carry + second_sum + second_carry + 58'(addend);

endmodule
