// Kalman engine rotation coefficients

module pimc_kalman_scale (
  input  logic               clk,
  input  logic               data_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               root_valid,
  input  logic [1:0]         root_tag,
  input  logic               root_next_valid,
  input  logic [1:0]         root_next_tag,
  input  logic [16:0]        root_mant,
  input  logic [4:0]         root_shift,
  input  logic [17:0]        root_norm,
  input  logic signed [28:0] phi_i,
  input  logic signed [28:0] phi_q,
  input  logic signed [19:0] vector_i,
  input  logic signed [19:0] vector_q,
  input  logic signed [17:0] innov_i,
  input  logic signed [17:0] innov_q,
  input  logic signed [15:0] diag,
  output logic               phi_pop,
  output logic               column_ready,
  output logic               column_next,
  output logic [17:0]        c,
  output logic signed [19:0] d_i,
  output logic signed [20:0] d_sum,
  output logic signed [20:0] d_diff,
  output logic signed [15:0] en_i,
  output logic signed [16:0] en_sum,
  output logic signed [16:0] en_diff
);

  localparam logic [1:0] TAG_ALPHA = 2'd0;
  localparam logic [1:0] TAG_COLUMN = 2'd1;
  localparam logic [1:0] TAG_LAST = 2'd2;
  localparam logic [1:0] TAG_NOISE = 2'd3;

  typedef struct packed {
    logic       norm;
    logic       column;
    logic       noise;
    logic       gain;
    logic       innov;
    logic [5:0] c_shift;
    logic [4:0] d_shift;
    logic       rounded;
    logic [4:0] round_shift;
    logic [4:0] root_shift;
  } op_t;

  logic               issue_column;
  logic               issue_noise;
  logic               issue_alpha;
  logic               next_column;
  logic               next_alpha;
  logic               hold_valid;
  logic               hold_last;
  logic [16:0]        hold_mant;
  logic [17:0]        hold_norm;
  logic [4:0]         hold_shift;
  logic               hold_clk;
  logic               pick_alpha;
  logic               pick_column;
  logic               pick_rest;
  logic               pick_vector;
  logic               pick_held;
  logic [16:0]        mant_vector;
  op_t                op_issue;
  op_t                op_sum;
  op_t                op_post;
  logic [15:0]        norm_root;
  logic [4:0]         norm_shift;
  logic [16:0]        mant;
  logic signed [18:0] scale_a;
  logic signed [28:0] vector_a_i;
  logic signed [28:0] vector_a_q;
  logic signed [36:0] scale_product;
  logic signed [46:0] product_i;
  logic signed [46:0] product_q;
  logic signed [46:0] round_bit;
  logic [36:0]        c_wide;
  logic               c_over;
  logic [4:0]         shift_q;
  logic signed [46:0] shifted_i;
  logic signed [46:0] shifted_q;
  logic [49:15]       run_i;
  logic [49:15]       run_q;
  logic               fits_i;
  logic               fits_q;
  logic signed [18:0] x_i;
  logic signed [18:0] x_q;
  logic signed [18:0] limit_i;
  logic signed [18:0] limit_q;
  logic signed [20:0] plus_fit;
  logic signed [20:0] plus_limit_q;
  logic signed [20:0] plus_limit_i;
  logic signed [20:0] minus_fit;
  logic signed [20:0] minus_limit_q;
  logic signed [20:0] minus_limit_i;
  logic signed [20:0] both_limit_plus;
  logic signed [20:0] both_limit_minus;
  logic signed [20:0] s_plus;
  logic signed [20:0] s_minus;
  logic signed [19:0] negated_i;
  logic signed [19:0] negated_limit_i;
  logic signed [19:0] d_next;
  logic signed [15:0] next_en_i;
  logic signed [15:0] next_en_q;
  logic               norm_clk;
  logic               c_clk;
  logic               d_clk;
  logic               en_clk;

  // Flag where the sign run of a product ends
  // Bit m is set when bits 46 down to m all equal the sign, so that a shift by d fits in w bits when
  // bit d + w - 1 is set. The flags are formed beside the shifter instead of after it.
  function automatic logic [49:15] sign_run(input logic signed [46:0] value);
    sign_run = '1;
    for (int m = 15; m <= 46; m++)
      sign_run[m] = ((value ^ {47{value[46]}}) >> m) == '0;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [46:0] value, input logic [49:15] run, input logic [4:0] shift);
    if (run[6'(shift) + 6'd15])
      saturate16 = value[15:0];
    else
      saturate16 = {value[46], {15{!value[46]}}};
  endfunction

  // Decode the reciprocal square root result
  assign issue_alpha = root_valid && root_tag == TAG_ALPHA;
  assign issue_column = root_valid && (root_tag == TAG_COLUMN || root_tag == TAG_LAST);
  assign issue_noise = root_valid && root_tag == TAG_NOISE;
  assign phi_pop = issue_column;

  // Hold a column result one cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      hold_valid <= issue_column && !flush;
      hold_last <= root_tag == TAG_LAST;
    end

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (issue_column),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_mant <= root_mant;
    hold_norm <= root_norm;
    hold_shift <= root_shift;
  end

  // Decode the operand selects one cycle ahead
  // The root result of the next cycle is known a stage early, so the multiplier operands are
  // picked by registers of their own instead of by the decode of the result tag.
  assign next_alpha = root_next_valid && !flush && root_next_tag == TAG_ALPHA;
  assign next_column = root_next_valid && !flush && (root_next_tag == TAG_COLUMN || root_next_tag == TAG_LAST);

  // Copy the hold flag for the vector multipliers
  // The copy has no reset, so that it stays a register of its own, and the two mantissa selects
  // recode b apart, which halves the load on each Booth digit.
  always_ff @(posedge clk)
    pick_held <= issue_column && !flush;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pick_alpha <= 1'b0;
      pick_column <= 1'b0;
      pick_rest <= 1'b1;
      pick_vector <= 1'b1;
    end else begin
      pick_alpha <= !(issue_column && !flush) && next_alpha;
      pick_column <= !(issue_column && !flush) && next_column;
      pick_rest <= !(issue_column && !flush) && !next_alpha && !next_column;
      pick_vector <= !(issue_column && !flush) && !next_column;
    end

  // Select the operation of this cycle
  always_comb begin
    op_issue = '0;
    op_issue.root_shift = root_shift;
    if (hold_valid) begin
      op_issue.norm = 1'b1;
      op_issue.root_shift = hold_shift;
      op_issue.innov = hold_last;
      op_issue.d_shift = 5'(24 - hold_shift);
      op_issue.rounded = 1'b1;
      op_issue.round_shift = 5'(23 - hold_shift);
    end else if (issue_alpha) begin
      op_issue.norm = 1'b1;
    end else if (issue_column) begin
      op_issue.column = 1'b1;
      op_issue.gain = 1'b1;
      op_issue.c_shift = 6'(15 + norm_shift - root_shift);
      op_issue.d_shift = 5'(28 - root_shift);
      op_issue.rounded = 1'b1;
      op_issue.round_shift = 5'(27 - root_shift);
    end else if (issue_noise) begin
      op_issue.noise = 1'b1;
      op_issue.c_shift = 6'(19 - root_shift);
      op_issue.d_shift = 5'(19 - root_shift);
    end
  end

  assign mant = hold_valid ? hold_mant : root_mant;
  assign mant_vector = pick_held ? hold_mant : root_mant;

  assign scale_a = ({19{hold_valid}} & 19'({1'b0, hold_norm}))
                 | ({19{pick_alpha}} & 19'({1'b0, root_norm}))
                 | ({19{pick_column}} & 19'({1'b0, norm_root}))
                 | ({19{pick_rest}} & 19'({1'b0, diag}));

  assign vector_a_i = ({29{hold_valid}} & 29'(innov_i))
                    | ({29{pick_column}} & phi_i)
                    | ({29{pick_vector}} & 29'(vector_i));

  assign vector_a_q = ({29{hold_valid}} & 29'(innov_q))
                    | ({29{pick_column}} & phi_q)
                    | ({29{pick_vector}} & 29'(vector_q));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op_sum <= '0;
      op_post <= '0;
    end else if (flush) begin
      op_sum <= '0;
      op_post <= '0;
    end else begin
      op_sum <= op_issue;
      op_post <= op_sum;
    end

  assign column_next = op_sum.column && !flush;

  // Copy the shift for the imaginary part
  // The copy has no reset, so that it stays a register of its own and halves the load of the shift.
  always_ff @(posedge clk)
    shift_q <= op_sum.d_shift;

  // Multiply by the mantissa
  assign round_bit = op_sum.rounded ? 47'sd1 <<< op_sum.round_shift : 47'sd0;

  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(18)) u_scale (
    .clk     (data_clk),
    .a       (scale_a),
    .a_pair  ('0),
    .b       (signed'({1'b0, mant})),
    .addend  ('0),
    .product (scale_product)
  );

  pimc_kalman_mult #(.WIDTH_A(29), .WIDTH_B(18)) u_vector_i (
    .clk     (data_clk),
    .a       (vector_a_i),
    .a_pair  ('0),
    .b       (signed'({1'b0, mant_vector})),
    .addend  (round_bit),
    .product (product_i)
  );

  pimc_kalman_mult #(.WIDTH_A(29), .WIDTH_B(18)) u_vector_q (
    .clk     (data_clk),
    .a       (vector_a_q),
    .a_pair  ('0),
    .b       (signed'({1'b0, mant_vector})),
    .addend  (round_bit),
    .product (product_q)
  );

  // Shift and saturate the products
  assign c_wide = 37'(scale_product) >> op_post.c_shift;
  assign c_over = (c_wide[36:18] != 19'd0) || (c_wide[17] && c_wide[16:0] != 17'd0);
  assign shifted_i = product_i >>> op_post.d_shift;
  assign shifted_q = product_q >>> shift_q;
  assign run_i = sign_run(product_i);
  assign run_q = sign_run(product_q);
  assign fits_i = run_i[6'(op_post.d_shift) + 6'd18];
  assign fits_q = run_q[6'(shift_q) + 6'd18];
  assign x_i = shifted_i[18:0];
  assign x_q = shifted_q[18:0];
  assign limit_i = {product_i[46], {18{!product_i[46]}}};
  assign limit_q = {product_q[46], {18{!product_q[46]}}};
  assign next_en_i = saturate16(shifted_i, run_i, op_post.d_shift);
  assign next_en_q = saturate16(shifted_q, run_q, shift_q);
  assign column_ready = op_post.column;

  // Form the sums of d beside the saturation
  // Each sum is formed for every case of the two saturations, and the flags only pick one, so the
  // adders start right after the shifter. The pick is an and-or rather than a multiplexer, which
  // synthesis would otherwise fold back in front of a shared adder.
  assign plus_fit = 21'(x_i) + 21'(x_q);
  assign plus_limit_q = 21'(x_i) + 21'(limit_q);
  assign plus_limit_i = 21'(limit_i) + 21'(x_q);
  assign minus_fit = 21'(x_q) - 21'(x_i);
  assign minus_limit_q = 21'(limit_q) - 21'(x_i);
  assign minus_limit_i = 21'(x_q) - 21'(limit_i);
  assign both_limit_plus = 21'(limit_i) + 21'(limit_q);
  assign both_limit_minus = 21'(limit_q) - 21'(limit_i);

  assign s_plus = ({21{fits_i && fits_q}} & plus_fit)
                | ({21{fits_i && !fits_q}} & plus_limit_q)
                | ({21{!fits_i && fits_q}} & plus_limit_i)
                | ({21{!fits_i && !fits_q}} & both_limit_plus);

  assign s_minus = ({21{fits_i && fits_q}} & minus_fit)
                 | ({21{fits_i && !fits_q}} & minus_limit_q)
                 | ({21{!fits_i && fits_q}} & minus_limit_i)
                 | ({21{!fits_i && !fits_q}} & both_limit_minus);

  // Negate the real part for a process-noise step
  assign negated_i = -20'(x_i);
  assign negated_limit_i = -20'(limit_i);
  assign d_next = ({20{fits_i && !op_post.noise}} & 20'(x_i))
                | ({20{fits_i && op_post.noise}} & negated_i)
                | ({20{!fits_i && !op_post.noise}} & 20'(limit_i))
                | ({20{!fits_i && op_post.noise}} & negated_limit_i);

  clock_gate u_norm_gate (
    .clk     (clk),
    .enable  (op_post.norm),
    .scan_en (scan_en),
    .gclk    (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_root <= scale_product[33:18];
    norm_shift <= op_post.root_shift;
  end

  clock_gate u_c_gate (
    .clk     (clk),
    .enable  (op_post.column | op_post.noise),
    .scan_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk)
    c <= c_over ? 18'd131072 : c_wide[17:0];

  clock_gate u_d_gate (
    .clk     (clk),
    .enable  (op_post.gain | op_post.noise),
    .scan_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_i <= d_next;
    d_sum <= op_post.noise ? s_minus : s_plus;
    d_diff <= op_post.noise ? s_plus : s_minus;
  end

  clock_gate u_en_gate (
    .clk     (clk),
    .enable  (op_post.innov),
    .scan_en (scan_en),
    .gclk    (en_clk)
  );

  always_ff @(posedge en_clk) begin
    en_i <= next_en_i;
    en_sum <= 17'(next_en_i) + 17'(next_en_q);
    en_diff <= 17'(next_en_q) - 17'(next_en_i);
  end

endmodule
