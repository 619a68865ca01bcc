// Radix-4 Booth partial products

module pimc_booth_rows #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 36
) (
  input  logic signed [A_WIDTH-1:0]     multiplicand,
  input  logic signed [B_WIDTH-1:0]     multiplier,
  input  logic                          negate,
  output logic [B_WIDTH/2:0][WIDTH-1:0] rows
);

  localparam int DIGITS = B_WIDTH / 2;

  logic [B_WIDTH:0]  extended;
  logic [DIGITS-1:0] minus;

  assign extended = {multiplier, 1'b0};

  // Each row has its sign bit flipped, which keeps it positive. The rows then
  // add up to the product plus 2^A_WIDTH * (4^DIGITS - 1) / 3.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0]       bits;
    logic             one;
    logic             two;
    logic             sign;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] signed_row;
    logic [WIDTH-1:0] placed;

    // Encode the digit, negated for a negated product
    assign bits = extended[2*j +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = bits[2] ? (~bits[1] & ~bits[0]) : (bits[1] & bits[0]);
    assign sign = bits[2] & ~(bits[1] & bits[0]);
    assign minus[j] = (sign ^ negate) & (one | two);

    // Select the multiple and invert it for a negative digit
    assign magnitude = ({(A_WIDTH + 1){one}} & {multiplicand[A_WIDTH-1], multiplicand})
                     | ({(A_WIDTH + 1){two}} & {multiplicand, 1'b0});
    assign signed_row = magnitude ^ {(A_WIDTH + 1){minus[j]}};

    assign placed = WIDTH'({~signed_row[A_WIDTH], signed_row[A_WIDTH-1:0]}) << (2 * j);

    // Finish the negation of the row below
    if (j == 0) begin : g_first
      assign rows[j] = placed;
    end else begin : g_next
      assign rows[j] = placed | (WIDTH'(minus[j-1]) << (2 * j - 2));
    end
  end

  assign rows[DIGITS] = WIDTH'(minus[DIGITS-1]) << (2 * DIGITS - 2);

endmodule
