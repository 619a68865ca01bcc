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

  logic                valid_in;
  logic signed [15:0]  in_i0;
  logic signed [15:0]  in_q0;
  logic signed [15:0]  in_i1;
  logic signed [15:0]  in_q1;
  logic [2:0]          gap;
  logic [11:2]         stage;

  logic signed [15:0]  i0;
  logic signed [15:0]  q0;
  logic signed [15:0]  i1;
  logic signed [15:0]  q1;
  logic                sample_parity;
  logic                rotate_parity;
  logic                parity;

  logic signed [17:0]  factor_a [4];
  logic signed [15:0]  factor_b [4];
  logic signed [25:0]  high [4];
  logic signed [25:0]  low [4];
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
  logic [31:0]         term0;
  logic [31:0]         term1;
  logic [31:0]         term2;
  logic [31:0]         term3;

  logic [31:0]         rotate_term;
  logic [15:0]         cos_value;
  logic [15:0]         sin_value;
  logic signed [17:0]  rotate_a [4];
  logic signed [15:0]  rotate_b [4];
  logic signed [25:0]  rotate_high [4];
  logic signed [25:0]  rotate_low [4];
  logic signed [18:0]  rotate_re;
  logic signed [18:0]  rotate_im;
  logic [31:0]         rotated;
  logic [31:0]         out0;
  logic [31:0]         out1;
  logic [31:0]         out2;
  logic [31:0]         out3;

  logic                hold_clk;
  logic                product_clk;
  logic                s0_clk;
  logic                s1_clk;
  logic                term2_clk;
  logic                term01_clk;
  logic                term3_clk;
  logic                rotate_clk;
  logic                out2_clk;
  logic                out0_clk;
  logic                out1_clk;
  logic                out3_clk;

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

  // Accept a valid at least 5 cycles after the last accepted one
  assign tx_accept = valid_in && (gap == 3'd5);
  assign tx_overrun = valid_in && (gap != 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 3'd5;
    end else if (tx_accept) begin
      gap <= 3'd1;
    end else if (gap != 3'd5) begin
      gap <= gap + 3'd1;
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

  // Select the operands of the four shared multipliers
  always_comb begin
    factor_a[0] = {i1, 2'b00};
    factor_b[0] = i1;
    factor_a[1] = {q1, 2'b00};
    factor_b[1] = q1;
    factor_a[2] = s1_q;
    factor_b[2] = i0;
    factor_a[3] = s1_i;
    factor_b[3] = q0;
    if (tx_accept) begin
      factor_a[0] = {in_i0, 2'b00};
      factor_b[0] = in_i0;
      factor_a[1] = {in_q0, 2'b00};
      factor_b[1] = in_q0;
      factor_a[2] = {in_i0, 2'b00};
      factor_b[2] = in_q0;
      factor_a[3] = {in_i1, 2'b00};
      factor_b[3] = in_q1;
    end else if (stage[3]) begin
      factor_a[0] = s0_i;
      factor_b[0] = i1;
      factor_a[1] = s0_q;
      factor_b[1] = q1;
      factor_a[2] = s0_q;
      factor_b[2] = i1;
      factor_a[3] = s0_i;
      factor_b[3] = q1;
    end else if (stage[4]) begin
      factor_a[0] = m0;
      factor_b[0] = i0;
      factor_a[1] = m0;
      factor_b[1] = q0;
      factor_a[2] = m1;
      factor_b[2] = i1;
      factor_a[3] = m1;
      factor_b[3] = q1;
    end else if (stage[5]) begin
      factor_a[0] = s1_i;
      factor_b[0] = i0;
      factor_a[1] = s1_q;
      factor_b[1] = q0;
    end
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (tx_accept | (|stage[5:2])),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_product
    pimc_basis_product u_product (
      .clk  (product_clk),
      .a    (factor_a[k]),
      .b    (factor_b[k]),
      .high (high[k]),
      .low  (low[k])
    );
  end

  // Combine the products of the previous cycle
  pimc_basis_combine u_sum_x_a (
    .p_high   (high[0]),
    .p_low    (low[0]),
    .q_high   (high[1]),
    .q_low    (low[1]),
    .p_enable (1'b1),
    .p_double (1'b0),
    .q_enable (~stage[5]),
    .q_negate (1'b0),
    .result   (sum_x_a)
  );

  pimc_basis_combine u_sum_y_a (
    .p_high   (high[0]),
    .p_low    (low[0]),
    .q_high   (high[1]),
    .q_low    (low[1]),
    .p_enable (~stage[5]),
    .p_double (1'b0),
    .q_enable (1'b1),
    .q_negate (~stage[5]),
    .result   (sum_y_a)
  );

  pimc_basis_combine u_sum_x_b (
    .p_high   (high[2]),
    .p_low    (low[2]),
    .q_high   (high[3]),
    .q_low    (low[3]),
    .p_enable (1'b1),
    .p_double (stage[2]),
    .q_enable (stage[4] | stage[6]),
    .q_negate (1'b1),
    .result   (sum_x_b)
  );

  pimc_basis_combine u_sum_y_b (
    .p_high   (high[3]),
    .p_low    (low[3]),
    .q_high   (26'sd0),
    .q_low    (26'sd0),
    .p_enable (1'b1),
    .p_double (stage[2]),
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

  // Term 2, x0^2 conj(x1)
  clock_gate u_term2_gate (
    .clk     (clk),
    .enable  (stage[4]),
    .scan_en (scan_en),
    .gclk    (term2_clk)
  );

  always_ff @(posedge term2_clk) begin
    term2 <= {saturate(sum_x_b), saturate(sum_x_a)};
  end

  // Terms 0 and 1, x |x|^2
  clock_gate u_term01_gate (
    .clk     (clk),
    .enable  (stage[5]),
    .scan_en (scan_en),
    .gclk    (term01_clk)
  );

  always_ff @(posedge term01_clk) begin
    term0 <= {saturate(sum_y_a), saturate(sum_x_a)};
    term1 <= {saturate(sum_y_b), saturate(sum_x_b)};
  end

  // Term 3, x1^2 conj(x0)
  clock_gate u_term3_gate (
    .clk     (clk),
    .enable  (stage[6]),
    .scan_en (scan_en),
    .gclk    (term3_clk)
  );

  always_ff @(posedge term3_clk) begin
    term3 <= {saturate(sum_x_b), saturate(sum_x_a)};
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

  always_comb begin
    rotate_term = term3;
    if (stage[7]) begin
      rotate_term = term2;
    end else if (stage[8]) begin
      rotate_term = term0;
    end else if (stage[9]) begin
      rotate_term = term1;
    end
  end

  always_comb begin
    rotate_a[0] = {rotate_term[15:0], 2'b00};
    rotate_b[0] = cos_value;
    rotate_a[1] = {rotate_term[31:16], 2'b00};
    rotate_b[1] = sin_value;
    rotate_a[2] = {rotate_term[15:0], 2'b00};
    rotate_b[2] = sin_value;
    rotate_a[3] = {rotate_term[31:16], 2'b00};
    rotate_b[3] = cos_value;
  end

  clock_gate u_rotate_gate (
    .clk     (clk),
    .enable  (|stage[10:7]),
    .scan_en (scan_en),
    .gclk    (rotate_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    pimc_basis_product u_product (
      .clk  (rotate_clk),
      .a    (rotate_a[k]),
      .b    (rotate_b[k]),
      .high (rotate_high[k]),
      .low  (rotate_low[k])
    );
  end

  pimc_basis_combine u_rotate_re (
    .p_high   (rotate_high[0]),
    .p_low    (rotate_low[0]),
    .q_high   (rotate_high[1]),
    .q_low    (rotate_low[1]),
    .p_enable (1'b1),
    .p_double (1'b0),
    .q_enable (1'b1),
    .q_negate (1'b1),
    .result   (rotate_re)
  );

  pimc_basis_combine u_rotate_im (
    .p_high   (rotate_high[2]),
    .p_low    (rotate_low[2]),
    .q_high   (rotate_high[3]),
    .q_low    (rotate_low[3]),
    .p_enable (1'b1),
    .p_double (1'b0),
    .q_enable (1'b1),
    .q_negate (1'b0),
    .result   (rotate_im)
  );

  assign rotated = {saturate(rotate_im), saturate(rotate_re)};

  // Window words, written together after term 3
  clock_gate u_out2_gate (
    .clk     (clk),
    .enable  (stage[8]),
    .scan_en (scan_en),
    .gclk    (out2_clk)
  );

  always_ff @(posedge out2_clk) begin
    out2 <= rotated;
  end

  clock_gate u_out0_gate (
    .clk     (clk),
    .enable  (stage[9]),
    .scan_en (scan_en),
    .gclk    (out0_clk)
  );

  always_ff @(posedge out0_clk) begin
    out0 <= rotated;
  end

  clock_gate u_out1_gate (
    .clk     (clk),
    .enable  (stage[10]),
    .scan_en (scan_en),
    .gclk    (out1_clk)
  );

  always_ff @(posedge out1_clk) begin
    out1 <= rotated;
  end

  clock_gate u_out3_gate (
    .clk     (clk),
    .enable  (stage[11]),
    .scan_en (scan_en),
    .gclk    (out3_clk)
  );

  always_ff @(posedge out3_clk) begin
    out3 <= rotated;
  end

  assign write_request = stage[11];
  assign write_data = {out3, out2, out1, out0};

endmodule
