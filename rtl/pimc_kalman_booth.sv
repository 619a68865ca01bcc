// Kalman engine carry-save multiplier stage

module pimc_kalman_booth #(
  parameter int WIDTH_A = 18,
  parameter int WIDTH_B = 18,
  parameter bit PAIR = 1'b0
) (
  input  logic                              clk,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_A-1:0]         a_pair,
  input  logic signed [WIDTH_B-1:0]         b,
  output logic        [WIDTH_A+WIDTH_B-1:0] sum,
  output logic        [WIDTH_A+WIDTH_B-1:0] carry,
  output logic        [WIDTH_A+WIDTH_B-1:0] offset
);

  localparam int WIDTH = WIDTH_A + WIDTH_B;
  localparam int DIGITS = (WIDTH_B + 1) / 2;
  localparam int SETS = PAIR ? 2 : 1;
  localparam int ROWS = SETS * DIGITS + 1;
  localparam bit TOP_ONE = !PAIR && (WIDTH_B % 2 == 0);

  logic [2*DIGITS:0]       b_code;
  logic [DIGITS-1:0]       one;
  logic [DIGITS-1:0]       two;
  logic [DIGITS-1:0]       neg;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]        rows_sum;
  logic [WIDTH-1:0]        rows_carry;

  // Recode b in radix-4 Booth digits
  assign b_code = {(2*DIGITS)'(b), 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign one[k] = b_code[2*k+1] ^ b_code[2*k];
    assign two[k] = (b_code[2*k+2] & ~b_code[2*k+1] & ~b_code[2*k]) | (~b_code[2*k+2] & b_code[2*k+1] & b_code[2*k]);
    assign neg[k] = b_code[2*k+2];
  end

  // Form one row per digit and multiplicand
  // Each row carries its sign as {1, ~s} (row 0 as {~s, s, s}), so the sign extensions add up to
  // zero modulo 2^WIDTH. The +1 of a negative row goes into the next row below its first bit, and
  // with a pair of multiplicands the two +1 of a digit become one bit one place higher.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic [WIDTH_A-1:0] multiplicand;

    assign multiplicand = (set == 0) ? a : a_pair;

    for (genvar k = 0; k < DIGITS; k++) begin : g_row
      logic [WIDTH_A:0] multiple;
      logic [WIDTH_A:0] term;
      logic [1:0]       low;

      assign multiple = one[k] ? (WIDTH_A+1)'(signed'(multiplicand)) : two[k] ? {multiplicand, 1'b0} : '0;
      assign term = multiple ^ {(WIDTH_A+1){neg[k]}};

      if (k == 0) begin : g_first
        assign rows[set*DIGITS] = WIDTH'({~term[WIDTH_A], term[WIDTH_A], term});
      end else begin : g_next
        assign low = (set > 0) ? 2'b00 : PAIR ? {neg[k-1], 1'b0} : {1'b0, neg[k-1]};
        assign rows[set*DIGITS+k] = WIDTH'({!(TOP_ONE && k == DIGITS - 1), ~term[WIDTH_A], term[WIDTH_A-1:0], low}) << (2 * k - 2);
      end
    end
  end

  assign rows[ROWS-1] = WIDTH'(neg[DIGITS-1]) << (2 * DIGITS - 2 + (PAIR ? 1 : 0));

  // Move the last row's sign constant out of the tree where it falls on the top bit
  // With an even b width it does, and the tree's top sum bit is then a constant 1 for some operands.
  // Synthesis removes a register that holds only a constant, so the constant is added after the register.
  assign offset = TOP_ONE ? {1'b1, (WIDTH-1)'(0)} : '0;

  pimc_carry_save #(.COUNT(ROWS), .WIDTH(WIDTH)) u_tree (
    .rows  (rows),
    .sum   (rows_sum),
    .carry (rows_carry)
  );

  // Keep the product in carry-save form
  always_ff @(posedge clk) begin
    sum <= rows_sum;
    carry <= rows_carry;
  end

endmodule
