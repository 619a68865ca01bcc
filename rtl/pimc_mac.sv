// MAC array and residual

module pimc_mac #(
  parameter int NUM_WEIGHTS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        rx_valid,
  input  logic [15:0]                 rx_i0,
  input  logic [15:0]                 rx_q0,
  input  logic                        rx_gain_step0,
  input  logic [15:0]                 rx_i1,
  input  logic [15:0]                 rx_q1,
  input  logic                        rx_gain_step1,
  output logic                        rx_accept,
  output logic                        rx_overrun,
  input  logic                        rx_cancelled,
  input  logic [NUM_WEIGHTS*32-1:0]   basis,
  input  logic [2*NUM_WEIGHTS*28-1:0] weights,
  output logic                        est_start,
  output logic [1:0]                  est_tag,
  output logic                        res_strobe,
  output logic [1:0]                  res_tag,
  output logic                        res_cancelled,
  output logic [17:0]                 innov_i0,
  output logic [17:0]                 innov_q0,
  output logic [17:0]                 innov_i1,
  output logic [17:0]                 innov_q1,
  output logic [1:0]                  gain_step,
  output logic                        res_valid,
  output logic [15:0]                 res_i0,
  output logic [15:0]                 res_q0,
  output logic [15:0]                 res_i1,
  output logic [15:0]                 res_q1
);

  // Lane 0 takes the first half of the weights, lane 1 the rest
  localparam int LANE_COUNT_0 = (NUM_WEIGHTS + 1) / 2;
  localparam int LANE_COUNT_1 = NUM_WEIGHTS - LANE_COUNT_0;
  localparam int STEPS = LANE_COUNT_0;

  // Rounding for the estimate, less the excess of the 20 products that each
  // part sums, two per lane in each of 5 steps
  localparam logic [35:0] OFFSET = 36'((64'd1 << 16) * (((64'd1 << 14) - 1) / 3));
  localparam logic [35:0] START = 36'd1024 - 36'd20 * OFFSET;

  logic                valid_in;
  logic [15:0]         in_i0;
  logic [15:0]         in_q0;
  logic [15:0]         in_i1;
  logic [15:0]         in_q1;
  logic [1:0]          in_gain;
  logic [2:0]          gap;
  logic                ready;
  logic [1:0]          sample_count;

  logic signed [15:0]  hold_i0;
  logic signed [15:0]  hold_q0;
  logic signed [15:0]  hold_i1;
  logic signed [15:0]  hold_q1;
  logic [1:0]          hold_gain;
  logic                hold_cancelled;
  logic [1:0]          hold_tag;
  logic [6:1]          rx_stage;

  logic [8:0]          step;
  logic [1:0][31:0]    h_save;
  logic [1:0][31:0]    h_pick;
  logic [1:0][1:0][27:0] w_pick;
  logic [1:0][31:0]    h_operand;
  logic [1:0][1:0][27:0] w_operand;

  logic [29:0]         re_i_sum [2][2];
  logic [29:0]         re_i_carry [2][2];
  logic [29:0]         re_q_sum [2][2];
  logic [29:0]         re_q_carry [2][2];
  logic [29:0]         im_i_sum [2][2];
  logic [29:0]         im_i_carry [2][2];
  logic [29:0]         im_q_sum [2][2];
  logic [29:0]         im_q_carry [2][2];

  logic [1:0][35:0]    acc_re_sum;
  logic [1:0][35:0]    acc_re_carry;
  logic [1:0][35:0]    acc_im_sum;
  logic [1:0][35:0]    acc_im_carry;
  logic [1:0][35:0]    next_re_sum;
  logic [1:0][35:0]    next_re_carry;
  logic [1:0][35:0]    next_im_sum;
  logic [1:0][35:0]    next_im_carry;
  logic [1:0][35:0]    total_re;
  logic [1:0][35:0]    total_im;
  logic signed [24:0]  est_i0;
  logic signed [24:0]  est_q0;
  logic signed [24:0]  est_i1;
  logic signed [24:0]  est_q1;

  logic signed [20:0]  diff_i0;
  logic signed [20:0]  diff_q0;
  logic signed [20:0]  diff_i1;
  logic signed [20:0]  diff_q1;
  logic [1:0]          diff_gain;
  logic                diff_cancelled;
  logic [1:0]          diff_tag;

  logic                hold_clk;
  logic                save_clk;
  logic                operand_clk;
  logic                product_clk;
  logic                acc_clk;
  logic                est_clk;
  logic                diff_clk;
  logic                out_clk;

  function automatic logic [35:0] majority(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // Reduce ten terms to sum and carry with 3:2 compressors
  function automatic logic [71:0] compress(input logic [9:0][35:0] term);
    logic [35:0] s1;
    logic [35:0] c1;
    logic [35:0] s2;
    logic [35:0] c2;
    logic [35:0] s3;
    logic [35:0] c3;
    logic [35:0] s4;
    logic [35:0] c4;
    logic [35:0] s5;
    logic [35:0] c5;
    logic [35:0] s6;
    logic [35:0] c6;
    logic [35:0] s7;
    logic [35:0] c7;
    logic [35:0] s8;
    logic [35:0] c8;
    s1 = term[0] ^ term[1] ^ term[2];
    c1 = majority(term[0], term[1], term[2]) << 1;
    s2 = term[3] ^ term[4] ^ term[5];
    c2 = majority(term[3], term[4], term[5]) << 1;
    s3 = term[6] ^ term[7] ^ term[8];
    c3 = majority(term[6], term[7], term[8]) << 1;
    s4 = s1 ^ c1 ^ s2;
    c4 = majority(s1, c1, s2) << 1;
    s5 = c2 ^ s3 ^ c3;
    c5 = majority(c2, s3, c3) << 1;
    s6 = s4 ^ c4 ^ s5;
    c6 = majority(s4, c4, s5) << 1;
    s7 = c5 ^ term[9] ^ s6;
    c7 = majority(c5, term[9], s6) << 1;
    s8 = s7 ^ c7 ^ c6;
    c8 = majority(s7, c7, c6) << 1;
    return {s8, c8};
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [24:0] value);
    if (value > 25'sd524287) begin
      return 20'sh7ffff;
    end
    if (value < -25'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -21'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // Register the RX port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_i0 <= rx_i0;
    in_q0 <= rx_q0;
    in_i1 <= rx_i1;
    in_q1 <= rx_q1;
    in_gain <= {rx_gain_step1, rx_gain_step0};
  end

  // Accept a valid at least 5 cycles after the last accepted one. The gap
  // test is registered a cycle ahead in ready, because the accept drives
  // the window and the estimate schedule.
  assign rx_accept = valid_in & ready;
  assign rx_overrun = valid_in & ~ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 3'd5;
      ready <= 1'b1;
      sample_count <= '0;
    end else if (rx_accept) begin
      gap <= 3'd1;
      ready <= 1'b0;
      sample_count <= sample_count + 2'd1;
    end else if (gap != 3'd5) begin
      gap <= gap + 3'd1;
      ready <= (gap == 3'd4);
    end
  end

  // Hold the sample until its estimate is ready
  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (rx_accept),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_i0 <= in_i0;
    hold_q0 <= in_q0;
    hold_i1 <= in_i1;
    hold_q1 <= in_q1;
    hold_gain <= in_gain;
    hold_cancelled <= rx_cancelled;
    hold_tag <= sample_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_stage <= '0;
    end else begin
      rx_stage <= {rx_stage[5:1], rx_accept};
    end
  end

  // Start the estimate of the next sample one cycle after the accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      est_tag <= '0;
    end else begin
      step <= {step[7:0], rx_accept};
      if (rx_accept) begin
        est_tag <= sample_count + 2'd1;
      end
    end
  end

  assign est_start = step[0];

  // Keep the last basis word of each lane, which is read after the bus moves on
  clock_gate u_save_gate (
    .clk     (clk),
    .enable  (step[4]),
    .scan_en (scan_en),
    .gclk    (save_clk)
  );

  if (LANE_COUNT_1 > 4) begin : g_save_both
    always_ff @(posedge save_clk) begin
      h_save[0] <= basis[32*4 +: 32];
      h_save[1] <= basis[32*(LANE_COUNT_0+4) +: 32];
    end
  end else if (LANE_COUNT_0 > 4) begin : g_save_first
    always_ff @(posedge save_clk) begin
      h_save[0] <= basis[32*4 +: 32];
    end

    assign h_save[1] = '0;
  end else begin : g_save_none
    assign h_save = '0;
  end

  // Pick the operands of step k in cycle k + 1 after the estimate start
  always_comb begin
    h_pick = '0;
    w_pick = '0;
    for (int k = 0; k < STEPS; k++) begin
      if (step[k+1]) begin
        if (k < LANE_COUNT_0) begin
          h_pick[0] = (k < 4) ? basis[32*k +: 32] : h_save[0];
          w_pick[0][0] = weights[28*k +: 28];
          w_pick[1][0] = weights[28*(NUM_WEIGHTS+k) +: 28];
        end
        if (k < LANE_COUNT_1) begin
          h_pick[1] = (k < 4) ? basis[32*(LANE_COUNT_0+k) +: 32] : h_save[1];
          w_pick[0][1] = weights[28*(LANE_COUNT_0+k) +: 28];
          w_pick[1][1] = weights[28*(NUM_WEIGHTS+LANE_COUNT_0+k) +: 28];
        end
      end
    end
  end

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (|step[5:1]),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    h_operand <= h_pick;
    w_operand <= w_pick;
  end

  // Lane products, one lane per branch and half of the weights
  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (|step[6:2]),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  for (genvar r = 0; r < 2; r++) begin : g_branch
    for (genvar l = 0; l < 2; l++) begin : g_lane
      pimc_mac_lane u_lane (
        .clk        (product_clk),
        .h_i        (h_operand[l][15:0]),
        .h_q        (h_operand[l][31:16]),
        .w_i        (w_operand[r][l][13:0]),
        .w_q        (w_operand[r][l][27:14]),
        .re_i_sum   (re_i_sum[r][l]),
        .re_i_carry (re_i_carry[r][l]),
        .re_q_sum   (re_q_sum[r][l]),
        .re_q_carry (re_q_carry[r][l]),
        .im_i_sum   (im_i_sum[r][l]),
        .im_i_carry (im_i_carry[r][l]),
        .im_q_sum   (im_q_sum[r][l]),
        .im_q_carry (im_q_carry[r][l])
      );
    end
  end

  // Accumulate in carry-save form; the first step starts from the rounding constant
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [9:0][35:0] re_terms;
      logic [9:0][35:0] im_terms;
      re_terms[0] = 36'(re_i_sum[r][0]);
      re_terms[1] = 36'(re_i_carry[r][0]);
      re_terms[2] = 36'(re_q_sum[r][0]);
      re_terms[3] = 36'(re_q_carry[r][0]);
      re_terms[4] = 36'(re_i_sum[r][1]);
      re_terms[5] = 36'(re_i_carry[r][1]);
      re_terms[6] = 36'(re_q_sum[r][1]);
      re_terms[7] = 36'(re_q_carry[r][1]);
      re_terms[8] = step[3] ? START : acc_re_sum[r];
      re_terms[9] = step[3] ? 36'd0 : acc_re_carry[r];
      im_terms[0] = 36'(im_i_sum[r][0]);
      im_terms[1] = 36'(im_i_carry[r][0]);
      im_terms[2] = 36'(im_q_sum[r][0]);
      im_terms[3] = 36'(im_q_carry[r][0]);
      im_terms[4] = 36'(im_i_sum[r][1]);
      im_terms[5] = 36'(im_i_carry[r][1]);
      im_terms[6] = 36'(im_q_sum[r][1]);
      im_terms[7] = 36'(im_q_carry[r][1]);
      im_terms[8] = step[3] ? START : acc_im_sum[r];
      im_terms[9] = step[3] ? 36'd0 : acc_im_carry[r];
      {next_re_sum[r], next_re_carry[r]} = compress(re_terms);
      {next_im_sum[r], next_im_carry[r]} = compress(im_terms);
    end
  end

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (|step[7:3]),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re_sum <= next_re_sum;
    acc_re_carry <= next_re_carry;
    acc_im_sum <= next_im_sum;
    acc_im_carry <= next_im_carry;
  end

  // Add and round the estimate, which the subtract stage saturates
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      total_re[r] = acc_re_sum[r] + acc_re_carry[r];
      total_im[r] = acc_im_sum[r] + acc_im_carry[r];
    end
  end

  clock_gate u_est_gate (
    .clk     (clk),
    .enable  (step[8]),
    .scan_en (scan_en),
    .gclk    (est_clk)
  );

  always_ff @(posedge est_clk) begin
    est_i0 <= total_re[0][35:11];
    est_q0 <= total_im[0][35:11];
    est_i1 <= total_re[1][35:11];
    est_q1 <= total_im[1][35:11];
  end

  // Subtract the estimate from a cancelled sample
  clock_gate u_diff_gate (
    .clk     (clk),
    .enable  (rx_stage[5]),
    .scan_en (scan_en),
    .gclk    (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    if (hold_cancelled) begin
      diff_i0 <= 21'(hold_i0) - 21'(saturate20(est_i0));
      diff_q0 <= 21'(hold_q0) - 21'(saturate20(est_q0));
      diff_i1 <= 21'(hold_i1) - 21'(saturate20(est_i1));
      diff_q1 <= 21'(hold_q1) - 21'(saturate20(est_q1));
    end else begin
      diff_i0 <= 21'(hold_i0);
      diff_q0 <= 21'(hold_q0);
      diff_i1 <= 21'(hold_i1);
      diff_q1 <= 21'(hold_q1);
    end
    diff_gain <= hold_gain;
    diff_cancelled <= hold_cancelled;
    diff_tag <= hold_tag;
  end

  // Saturate into the residual and innovation registers
  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (rx_stage[6]),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_i0 <= saturate16(diff_i0);
    res_q0 <= saturate16(diff_q0);
    res_i1 <= saturate16(diff_i1);
    res_q1 <= saturate16(diff_q1);
    innov_i0 <= saturate18(diff_i0);
    innov_q0 <= saturate18(diff_q0);
    innov_i1 <= saturate18(diff_i1);
    innov_q1 <= saturate18(diff_q1);
    gain_step <= diff_gain;
    res_cancelled <= diff_cancelled;
    res_tag <= diff_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= rx_stage[6];
    end
  end

  assign res_strobe = res_valid;

endmodule
