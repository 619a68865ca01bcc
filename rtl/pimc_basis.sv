// Basis generator

module pimc_basis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tx_valid,
  input  logic [15:0]  tx_i0,
  input  logic [15:0]  tx_q0,
  input  logic [15:0]  tx_i1,
  input  logic [15:0]  tx_q1,
  input  logic [31:0]  nco_step,
  output logic         tx_accept,
  output logic         tx_overrun,
  output logic         write_request,
  output logic [127:0] write_data
);

  // The Booth rows of each rotation product exceed it by ROTATE_OFFSET, so the
  // start row of each tree removes two offsets and rounds at bit 15
  localparam logic [32:0] ROTATE_OFFSET = 33'((64'd1 << 16) * (((64'd1 << 16) - 1) / 3));
  localparam logic [32:0] ROTATE_START = 33'd16384 - 33'd2 * ROTATE_OFFSET;

  logic                valid_in;
  logic signed [15:0]  in_i0;
  logic signed [15:0]  in_q0;
  logic signed [15:0]  in_i1;
  logic signed [15:0]  in_q1;
  logic [2:0]          gap;
  logic                ready;
  logic [11:2]         stage;

  logic signed [15:0]  i0;
  logic signed [15:0]  q0;
  logic signed [15:0]  i1;
  logic signed [15:0]  q1;
  logic                sample_parity;
  logic                rotate_parity;
  logic                parity;

  logic signed [15:0]  factor_b [4];
  logic signed [15:0]  next_b [4];
  logic                select_port;
  logic                select_square;
  logic                select_s0;
  logic                select_m;
  logic                select_s1;
  logic signed [18:0]  factor_a [4];
  logic [35:0]         product_sum [4];
  logic [35:0]         product_carry [4];
  logic                keep_y_a;
  logic                keep_x_a;
  logic                invert_y_a;
  logic                keep_x_b;
  logic [35:0]         p0_sum;
  logic [35:0]         p0_carry;
  logic [35:0]         p0_y_a_sum;
  logic [35:0]         p0_y_a_carry;
  logic [35:0]         p1_x_a_sum;
  logic [35:0]         p1_x_a_carry;
  logic [35:0]         p1_y_a_sum;
  logic [35:0]         p1_y_a_carry;
  logic [35:0]         p2_sum;
  logic [35:0]         p2_carry;
  logic [35:0]         p3_x_b_sum;
  logic [35:0]         p3_x_b_carry;
  logic [35:0]         p3_sum;
  logic [35:0]         p3_carry;
  logic                pair_x_a;
  logic                difference_y_a;
  logic                negate_y_a;
  logic                difference_x_b;
  logic signed [18:0]  sum_x_a;
  logic signed [18:0]  sum_y_a;
  logic signed [18:0]  sum_x_b;
  logic signed [18:0]  sum_y_b;

  logic signed [17:0]  m0;
  logic signed [17:0]  m1;
  logic signed [17:0]  s0_i;
  logic signed [17:0]  s0_q;
  logic signed [17:0]  s1_i;
  logic signed [17:0]  s1_q;
  logic signed [18:0]  raw0_i;
  logic signed [18:0]  raw0_q;
  logic signed [18:0]  raw1_i;
  logic signed [18:0]  raw1_q;
  logic signed [18:0]  raw2_i;
  logic signed [18:0]  raw2_q;
  logic signed [18:0]  raw3_i;
  logic signed [18:0]  raw3_q;

  logic signed [18:0]  pick_i;
  logic signed [18:0]  pick_q;
  logic signed [15:0]  rotate_i;
  logic signed [15:0]  rotate_q;
  logic [15:0]         cos_value;
  logic [15:0]         sin_value;
  logic [8:0][32:0]    rows_ic;
  logic [8:0][32:0]    rows_qs;
  logic [8:0][32:0]    rows_is;
  logic [8:0][32:0]    rows_qc;
  logic [18:0][32:0]   rows_re;
  logic [18:0][32:0]   rows_im;
  logic [32:0]         next_re_sum;
  logic [32:0]         next_re_carry;
  logic [32:0]         next_im_sum;
  logic [32:0]         next_im_carry;
  logic [32:0]         re_sum;
  logic [32:0]         re_carry;
  logic [32:0]         im_sum;
  logic [32:0]         im_carry;
  logic [32:0]         rotate_re;
  logic [32:0]         rotate_im;
  logic [31:0]         rotated;
  logic [31:0]         out0;
  logic [31:0]         out1;
  logic [31:0]         out2;

  logic                hold_clk;
  logic                operand_clk;
  logic                product_clk;
  logic                s0_clk;
  logic                s1_clk;
  logic                raw2_clk;
  logic                raw01_clk;
  logic                raw3_clk;
  logic                pick_clk;
  logic                rotate_clk;
  logic                out2_clk;
  logic                out0_clk;
  logic                out1_clk;
  logic                rotated_clk;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Register the TX port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_i0 <= tx_i0;
    in_q0 <= tx_q0;
    in_i1 <= tx_i1;
    in_q1 <= tx_q1;
  end

  // Accept a valid at least 5 cycles after the last accepted one. The gap
  // test is registered a cycle ahead in ready, because the accept drives
  // much of the datapath.
  assign tx_accept = valid_in & ready;
  assign tx_overrun = valid_in & ~ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 3'd5;
      ready <= 1'b1;
    end else if (tx_accept) begin
      gap <= 3'd1;
      ready <= 1'b0;
    end else if (gap != 3'd5) begin
      gap <= gap + 3'd1;
      ready <= (gap == 3'd4);
    end
  end

  // Track the sample through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[10:2], tx_accept};
    end
  end

  // Hold the sample for the later product steps
  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (tx_accept),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    i0 <= in_i0;
    q0 <= in_q0;
    i1 <= in_i1;
    q1 <= in_q1;
    sample_parity <= parity;
  end

  // Load the Booth operand of each multiplier a cycle ahead. Between samples
  // it takes the TX port whenever a valid comes, for the squares of cycle 0.
  always_comb begin
    next_b[0] = tx_i0;
    next_b[1] = tx_q0;
    next_b[2] = tx_q0;
    next_b[3] = tx_q1;
    if (tx_accept) begin
      next_b[0] = in_i1;
      next_b[1] = in_q1;
    end else if (stage[2]) begin
      next_b[0] = i1;
      next_b[1] = q1;
      next_b[2] = i1;
      next_b[3] = q1;
    end else if (stage[3]) begin
      next_b[0] = i0;
      next_b[1] = q0;
      next_b[2] = i1;
      next_b[3] = q1;
    end else if (stage[4]) begin
      next_b[0] = i0;
      next_b[1] = q0;
      next_b[2] = i0;
      next_b[3] = q0;
    end
  end

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (tx_valid | tx_accept | (|stage[4:2])),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    factor_b <= next_b;
  end

  // Register the product controls a cycle ahead on the product clock, which
  // also keeps them apart from the stage bits. The gate stays open during
  // reset, so that the first sample finds the port selected.
  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (tx_accept | (|stage[5:2]) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    select_port <= ~(tx_accept | (|stage[4:2]));
    select_square <= tx_accept;
    select_s0 <= stage[2];
    select_m <= stage[3];
    select_s1 <= stage[4];
    pair_x_a <= keep_x_a;
    difference_y_a <= keep_y_a;
    negate_y_a <= invert_y_a;
    difference_x_b <= keep_x_b;
  end

  // Select the other operand. Squares are scaled by 4 and the doubled cross
  // products by 8, so that every sum rounds at bit 17.
  assign factor_a[0] = ({19{select_port}} & 19'(signed'({in_i0, 2'b00})))
                     | ({19{select_square}} & 19'(signed'({i1, 2'b00})))
                     | ({19{select_s0}} & 19'(s0_i))
                     | ({19{select_m}} & 19'(m0))
                     | ({19{select_s1}} & 19'(s1_i));
  assign factor_a[1] = ({19{select_port}} & 19'(signed'({in_q0, 2'b00})))
                     | ({19{select_square}} & 19'(signed'({q1, 2'b00})))
                     | ({19{select_s0}} & 19'(s0_q))
                     | ({19{select_m}} & 19'(m0))
                     | ({19{select_s1}} & 19'(s1_q));
  assign factor_a[2] = ({19{select_port}} & {in_i0, 3'b000})
                     | ({19{select_s0}} & 19'(s0_q))
                     | ({19{select_m}} & 19'(m1))
                     | ({19{select_s1}} & 19'(s1_q));
  assign factor_a[3] = ({19{select_port}} & {in_i1, 3'b000})
                     | ({19{select_s0}} & 19'(s0_i))
                     | ({19{select_m}} & 19'(m1))
                     | ({19{select_s1}} & 19'(s1_i));

  for (genvar k = 0; k < 4; k++) begin : g_product
    pimc_basis_product u_product (
      .a     (factor_a[k]),
      .b     (factor_b[k]),
      .sum   (product_sum[k]),
      .carry (product_carry[k])
    );
  end

  // Register each product once for every combiner input that uses it, cleared
  // or inverted here, so that the combiners need no gating on their inputs
  assign keep_y_a = tx_accept | stage[2];
  assign keep_x_a = ~stage[4];
  assign invert_y_a = tx_accept | stage[2] | stage[3];
  assign keep_x_b = stage[3] | stage[5];

  always_ff @(posedge product_clk) begin
    p0_sum <= product_sum[0];
    p0_carry <= product_carry[0];
    p0_y_a_sum <= product_sum[0] & {36{keep_y_a}};
    p0_y_a_carry <= product_carry[0] & {36{keep_y_a}};
    p1_x_a_sum <= product_sum[1] & {36{keep_x_a}};
    p1_x_a_carry <= product_carry[1] & {36{keep_x_a}};
    p1_y_a_sum <= product_sum[1] ^ {36{invert_y_a}};
    p1_y_a_carry <= product_carry[1] ^ {36{invert_y_a}};
    p2_sum <= product_sum[2];
    p2_carry <= product_carry[2];
    p3_x_b_sum <= ~product_sum[3] & {36{keep_x_b}};
    p3_x_b_carry <= ~product_carry[3] & {36{keep_x_b}};
    p3_sum <= product_sum[3];
    p3_carry <= product_carry[3];
  end

  // Combine the products of the previous cycle
  pimc_basis_combine u_sum_x_a (
    .p_sum    (p0_sum),
    .p_carry  (p0_carry),
    .q_sum    (p1_x_a_sum),
    .q_carry  (p1_x_a_carry),
    .p_enable (1'b1),
    .q_enable (pair_x_a),
    .q_negate (1'b0),
    .result   (sum_x_a)
  );

  pimc_basis_combine u_sum_y_a (
    .p_sum    (p0_y_a_sum),
    .p_carry  (p0_y_a_carry),
    .q_sum    (p1_y_a_sum),
    .q_carry  (p1_y_a_carry),
    .p_enable (difference_y_a),
    .q_enable (1'b1),
    .q_negate (negate_y_a),
    .result   (sum_y_a)
  );

  pimc_basis_combine u_sum_x_b (
    .p_sum    (p2_sum),
    .p_carry  (p2_carry),
    .q_sum    (p3_x_b_sum),
    .q_carry  (p3_x_b_carry),
    .p_enable (1'b1),
    .q_enable (difference_x_b),
    .q_negate (1'b1),
    .result   (sum_x_b)
  );

  pimc_basis_combine u_sum_y_b (
    .p_sum    (p3_sum),
    .p_carry  (p3_carry),
    .q_sum    ('0),
    .q_carry  ('0),
    .p_enable (1'b1),
    .q_enable (1'b0),
    .q_negate (1'b0),
    .result   (sum_y_b)
  );

  // Squares and products of branch 0
  clock_gate u_s0_gate (
    .clk     (clk),
    .enable  (stage[2]),
    .scan_en (scan_en),
    .gclk    (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    m0 <= sum_x_a[17:0];
    s0_i <= sum_y_a[17:0];
    s0_q <= sum_x_b[17:0];
    s1_q <= sum_y_b[17:0];
  end

  // Squares of branch 1
  clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (stage[3]),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    m1 <= sum_x_a[17:0];
    s1_i <= sum_y_a[17:0];
  end

  // Term 2, x0^2 conj(x1), before saturation
  clock_gate u_raw2_gate (
    .clk     (clk),
    .enable  (stage[4]),
    .scan_en (scan_en),
    .gclk    (raw2_clk)
  );

  always_ff @(posedge raw2_clk) begin
    raw2_i <= sum_x_a;
    raw2_q <= sum_x_b;
  end

  // Terms 0 and 1, x |x|^2, before saturation
  clock_gate u_raw01_gate (
    .clk     (clk),
    .enable  (stage[5]),
    .scan_en (scan_en),
    .gclk    (raw01_clk)
  );

  always_ff @(posedge raw01_clk) begin
    raw0_i <= sum_x_a;
    raw0_q <= sum_y_a;
    raw1_i <= sum_x_b;
    raw1_q <= sum_y_b;
  end

  // Term 3, x1^2 conj(x0), before saturation
  clock_gate u_raw3_gate (
    .clk     (clk),
    .enable  (stage[6]),
    .scan_en (scan_en),
    .gclk    (raw3_clk)
  );

  always_ff @(posedge raw3_clk) begin
    raw3_i <= sum_x_a;
    raw3_q <= sum_x_b;
    rotate_parity <= sample_parity;
  end

  // NCO rotation, one term per cycle
  pimc_basis_cordic u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .accept      (tx_accept),
    .nco_step    (nco_step),
    .slot_select (rotate_parity),
    .parity      (parity),
    .cos_value   (cos_value),
    .sin_value   (sin_value)
  );

  // Saturate the next term to rotate, in the order 2, 0, 1, 3
  always_comb begin
    pick_i = raw3_i;
    pick_q = raw3_q;
    if (stage[6]) begin
      pick_i = raw2_i;
      pick_q = raw2_q;
    end else if (stage[7]) begin
      pick_i = raw0_i;
      pick_q = raw0_q;
    end else if (stage[8]) begin
      pick_i = raw1_i;
      pick_q = raw1_q;
    end
  end

  clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (|stage[9:6]),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    rotate_i <= saturate(pick_i);
    rotate_q <= saturate(pick_q);
  end

  // Rotate, with the real part t.I c - t.Q s and the imaginary part
  // t.I s + t.Q c each summed in one tree
  pimc_booth_rows #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (33)
  ) u_rows_ic (
    .multiplicand (cos_value),
    .multiplier   (rotate_i),
    .negate       (1'b0),
    .rows         (rows_ic)
  );

  pimc_booth_rows #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (33)
  ) u_rows_qs (
    .multiplicand (sin_value),
    .multiplier   (rotate_q),
    .negate       (1'b1),
    .rows         (rows_qs)
  );

  pimc_booth_rows #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (33)
  ) u_rows_is (
    .multiplicand (sin_value),
    .multiplier   (rotate_i),
    .negate       (1'b0),
    .rows         (rows_is)
  );

  pimc_booth_rows #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (33)
  ) u_rows_qc (
    .multiplicand (cos_value),
    .multiplier   (rotate_q),
    .negate       (1'b0),
    .rows         (rows_qc)
  );

  assign rows_re = {ROTATE_START, rows_qs, rows_ic};
  assign rows_im = {ROTATE_START, rows_qc, rows_is};

  pimc_carry_save #(
    .COUNT (19),
    .WIDTH (33)
  ) u_tree_re (
    .rows  (rows_re),
    .sum   (next_re_sum),
    .carry (next_re_carry)
  );

  pimc_carry_save #(
    .COUNT (19),
    .WIDTH (33)
  ) u_tree_im (
    .rows  (rows_im),
    .sum   (next_im_sum),
    .carry (next_im_carry)
  );

  clock_gate u_rotate_gate (
    .clk     (clk),
    .enable  (|stage[10:7]),
    .scan_en (scan_en),
    .gclk    (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    re_sum <= next_re_sum;
    re_carry <= next_re_carry;
    im_sum <= next_im_sum;
    im_carry <= next_im_carry;
  end

  // Add the pairs and saturate. The register also holds term 3 for the
  // write, so that no long wire follows the adder.
  assign rotate_re = re_sum + re_carry;
  assign rotate_im = im_sum + im_carry;

  clock_gate u_rotated_gate (
    .clk     (clk),
    .enable  (|stage[11:8]),
    .scan_en (scan_en),
    .gclk    (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    rotated <= {saturate(19'(signed'(rotate_im[32:15]))), saturate(19'(signed'(rotate_re[32:15])))};
  end

  // Window words for terms 2, 0 and 1, copied a cycle after their rotation
  clock_gate u_out2_gate (
    .clk     (clk),
    .enable  (stage[9]),
    .scan_en (scan_en),
    .gclk    (out2_clk)
  );

  always_ff @(posedge out2_clk) begin
    out2 <= rotated;
  end

  clock_gate u_out0_gate (
    .clk     (clk),
    .enable  (stage[10]),
    .scan_en (scan_en),
    .gclk    (out0_clk)
  );

  always_ff @(posedge out0_clk) begin
    out0 <= rotated;
  end

  clock_gate u_out1_gate (
    .clk     (clk),
    .enable  (stage[11]),
    .scan_en (scan_en),
    .gclk    (out1_clk)
  );

  always_ff @(posedge out1_clk) begin
    out1 <= rotated;
  end

  assign write_request = stage[11];
  assign write_data = {rotated, out2, out1, out0};

endmodule
