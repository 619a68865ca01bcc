// Kalman engine rotation coefficients

module pimc_kalman_scale (
  input  logic               clk,
  input  logic               data_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               root_valid,
  input  logic [1:0]         root_tag,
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
    logic [4:0] root_shift;
  } op_t;

  logic               issue_column;
  logic               issue_noise;
  logic               issue_alpha;
  logic               hold_valid;
  logic               hold_last;
  logic [16:0]        hold_mant;
  logic [17:0]        hold_norm;
  logic [4:0]         hold_shift;
  logic               hold_clk;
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
  logic signed [46:0] shifted_i;
  logic signed [46:0] shifted_q;
  logic signed [18:0] s_i;
  logic signed [18:0] s_q;
  logic signed [19:0] next_d_i;
  logic signed [19:0] next_d_q;
  logic signed [15:0] next_en_i;
  logic signed [15:0] next_en_q;
  logic               norm_clk;
  logic               c_clk;
  logic               d_clk;
  logic               en_clk;

  function automatic logic signed [18:0] saturate19(input logic signed [46:0] value);
    if (value > 47'sd262143)
      saturate19 = 19'sd262143;
    else if (value < -47'sd262144)
      saturate19 = -19'sd262144;
    else
      saturate19 = 19'(value);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [46:0] value);
    if (value > 47'sd32767)
      saturate16 = 16'sd32767;
    else if (value < -47'sd32768)
      saturate16 = -16'sd32768;
    else
      saturate16 = 16'(value);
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

  // Select the operation of this cycle
  always_comb begin
    op_issue = '0;
    mant = root_mant;
    scale_a = 19'(signed'({1'b0, diag}));
    vector_a_i = 29'(vector_i);
    vector_a_q = 29'(vector_q);
    op_issue.root_shift = root_shift;
    if (hold_valid) begin
      mant = hold_mant;
      scale_a = signed'({1'b0, hold_norm});
      vector_a_i = 29'(innov_i);
      vector_a_q = 29'(innov_q);
      op_issue.norm = 1'b1;
      op_issue.root_shift = hold_shift;
      op_issue.innov = hold_last;
      op_issue.d_shift = 5'(24 - hold_shift);
      op_issue.rounded = 1'b1;
    end else if (issue_alpha) begin
      scale_a = signed'({1'b0, root_norm});
      op_issue.norm = 1'b1;
    end else if (issue_column) begin
      scale_a = 19'(signed'({1'b0, norm_root}));
      vector_a_i = phi_i;
      vector_a_q = phi_q;
      op_issue.column = 1'b1;
      op_issue.gain = 1'b1;
      op_issue.c_shift = 6'(15 + norm_shift - root_shift);
      op_issue.d_shift = 5'(28 - root_shift);
      op_issue.rounded = 1'b1;
    end else if (issue_noise) begin
      op_issue.noise = 1'b1;
      op_issue.c_shift = 6'(19 - root_shift);
      op_issue.d_shift = 5'(19 - root_shift);
    end
  end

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

  // Multiply by the mantissa
  assign round_bit = op_sum.rounded ? 47'sd1 <<< (op_sum.d_shift - 5'd1) : 47'sd0;

  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(18)) u_scale (
    .clk     (data_clk),
    .a       (scale_a),
    .b       (signed'({1'b0, mant})),
    .addend  ('0),
    .product (scale_product)
  );

  pimc_kalman_mult #(.WIDTH_A(29), .WIDTH_B(18)) u_vector_i (
    .clk     (data_clk),
    .a       (vector_a_i),
    .b       (signed'({1'b0, mant})),
    .addend  (round_bit),
    .product (product_i)
  );

  pimc_kalman_mult #(.WIDTH_A(29), .WIDTH_B(18)) u_vector_q (
    .clk     (data_clk),
    .a       (vector_a_q),
    .b       (signed'({1'b0, mant})),
    .addend  (round_bit),
    .product (product_q)
  );

  // Shift and saturate the products
  assign c_wide = 37'(scale_product) >> op_post.c_shift;
  assign shifted_i = product_i >>> op_post.d_shift;
  assign shifted_q = product_q >>> op_post.d_shift;
  assign s_i = saturate19(shifted_i);
  assign s_q = saturate19(shifted_q);
  assign next_d_i = op_post.noise ? -20'(s_i) : 20'(s_i);
  assign next_d_q = 20'(s_q);
  assign next_en_i = saturate16(shifted_i);
  assign next_en_q = saturate16(shifted_q);
  assign column_ready = op_post.column;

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
    c <= (c_wide > 37'd131072) ? 18'd131072 : 18'(c_wide);

  clock_gate u_d_gate (
    .clk     (clk),
    .enable  (op_post.gain | op_post.noise),
    .scan_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_i <= next_d_i;
    d_sum <= 21'(next_d_i) + 21'(next_d_q);
    d_diff <= 21'(next_d_q) - 21'(next_d_i);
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
