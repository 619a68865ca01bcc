// Basis product combiner

module pimc_basis_combine (
  input  logic signed [25:0] p_high,
  input  logic signed [25:0] p_low,
  input  logic signed [25:0] q_high,
  input  logic signed [25:0] q_low,
  input  logic               p_enable,
  input  logic               p_double,
  input  logic               q_enable,
  input  logic               q_negate,
  output logic signed [18:0] result
);

  logic [35:0] term_a;
  logic [35:0] term_b;
  logic [35:0] term_c;
  logic [35:0] term_d;
  logic [35:0] constant;
  logic [35:0] sum_1;
  logic [35:0] carry_1;
  logic [35:0] sum_2;
  logic [35:0] carry_2;
  logic [35:0] sum_3;
  logic [35:0] carry_3;
  logic [35:0] total;

  function automatic logic [35:0] majority(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // Select the p terms (x1, x2 or off)
  always_comb begin
    term_a = '0;
    term_b = '0;
    if (p_enable && p_double) begin
      term_a = 36'(p_high) << 9;
      term_b = 36'(p_low) << 1;
    end else if (p_enable) begin
      term_a = 36'(p_high) << 8;
      term_b = 36'(p_low);
    end
  end

  // Select the q terms; a negated term adds its inverse and one in the constant
  always_comb begin
    term_c = '0;
    term_d = '0;
    constant = 36'd65536;
    if (q_enable && q_negate) begin
      term_c = ~(36'(q_high) << 8);
      term_d = ~36'(q_low);
      constant = 36'd65538;
    end else if (q_enable) begin
      term_c = 36'(q_high) << 8;
      term_d = 36'(q_low);
    end
  end

  // Reduce five terms to two, then add once
  always_comb begin
    sum_1 = term_a ^ term_b ^ term_c;
    carry_1 = majority(term_a, term_b, term_c) << 1;
    sum_2 = sum_1 ^ carry_1 ^ term_d;
    carry_2 = majority(sum_1, carry_1, term_d) << 1;
    sum_3 = sum_2 ^ carry_2 ^ constant;
    carry_3 = majority(sum_2, carry_2, constant) << 1;
    total = sum_3 + carry_3;
  end

  // Round at bit 17
  assign result = total[35:17];

endmodule
