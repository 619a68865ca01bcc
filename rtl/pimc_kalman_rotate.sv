// Kalman engine rotation

module pimc_kalman_rotate (
  input  logic               clk,
  input  logic signed [15:0] u_i,
  input  logic signed [15:0] u_q,
  input  logic signed [19:0] k_i,
  input  logic signed [19:0] k_q,
  input  logic               diag,
  input  logic        [17:0] c,
  input  logic signed [19:0] d_i,
  input  logic signed [20:0] d_sum,
  input  logic signed [20:0] d_diff,
  output logic signed [15:0] u_new_i,
  output logic signed [15:0] u_new_q,
  output logic signed [19:0] k_new_i,
  output logic signed [19:0] k_new_q
);

  localparam logic signed [43:0] HALF = 44'sd65536;

  logic signed [15:0] u_i_held;
  logic signed [15:0] u_q_held;
  logic signed [16:0] u_sum_held;
  logic signed [19:0] k_i_held;
  logic signed [19:0] k_q_held;
  logic signed [20:0] k_sum_held;
  logic [2:0]         diag_held;
  logic signed [18:0] c_signed;
  logic signed [40:0] dk_sum;
  logic signed [40:0] dk_q;
  logic signed [40:0] dk_i;
  logic signed [36:0] du_sum;
  logic signed [36:0] du_q;
  logic signed [36:0] du_i;
  logic signed [34:0] cu_i;
  logic signed [34:0] cu_q;
  logic signed [38:0] ck_i;
  logic signed [38:0] ck_q;
  logic signed [43:0] u_raw_i;
  logic signed [43:0] u_raw_q;
  logic signed [43:0] k_raw_i;
  logic signed [43:0] k_raw_q;

  function automatic logic signed [15:0] saturate16(input logic signed [43:0] value);
    if (value[43:15] == {29{value[43]}})
      saturate16 = value[15:0];
    else
      saturate16 = {value[43], {15{!value[43]}}};
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [43:0] value);
    if (value[43:19] == {25{value[43]}})
      saturate20 = value[19:0];
    else
      saturate20 = {value[43], {19{!value[43]}}};
  endfunction

  // Register operands and sums
  // A diagonal entry is real, so its imaginary part is forced to zero on the way in and out.
  always_ff @(posedge clk) begin
    u_i_held <= u_i;
    u_q_held <= diag ? 16'sd0 : u_q;
    u_sum_held <= 17'(u_i) + (diag ? 17'sd0 : 17'(u_q));
    k_i_held <= k_i;
    k_q_held <= k_q;
    k_sum_held <= 21'(k_i) + 21'(k_q);
    diag_held[0] <= diag;
    diag_held[1] <= diag_held[0];
    diag_held[2] <= diag_held[1];
  end

  assign c_signed = signed'({1'b0, c});

  // Products of d and k
  pimc_kalman_mult #(.WIDTH_A(21), .WIDTH_B(20)) u_dk_sum (
    .clk     (clk),
    .a       (k_sum_held),
    .a_pair  ('0),
    .b       (d_i),
    .addend  ('0),
    .product (dk_sum)
  );

  pimc_kalman_mult #(.WIDTH_A(21), .WIDTH_B(20)) u_dk_q (
    .clk     (clk),
    .a       (d_sum),
    .a_pair  ('0),
    .b       (k_q_held),
    .addend  ('0),
    .product (dk_q)
  );

  pimc_kalman_mult #(.WIDTH_A(21), .WIDTH_B(20)) u_dk_i (
    .clk     (clk),
    .a       (d_diff),
    .a_pair  ('0),
    .b       (k_i_held),
    .addend  ('0),
    .product (dk_i)
  );

  // Products of conj(d) and u
  pimc_kalman_mult #(.WIDTH_A(20), .WIDTH_B(17)) u_du_sum (
    .clk     (clk),
    .a       (d_i),
    .a_pair  ('0),
    .b       (u_sum_held),
    .addend  ('0),
    .product (du_sum)
  );

  pimc_kalman_mult #(.WIDTH_A(21), .WIDTH_B(16)) u_du_q (
    .clk     (clk),
    .a       (d_diff),
    .a_pair  ('0),
    .b       (u_q_held),
    .addend  ('0),
    .product (du_q)
  );

  pimc_kalman_mult #(.WIDTH_A(21), .WIDTH_B(16)) u_du_i (
    .clk     (clk),
    .a       (d_sum),
    .a_pair  ('0),
    .b       (u_i_held),
    .addend  ('0),
    .product (du_i)
  );

  // Products of c
  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(16)) u_cu_i (
    .clk     (clk),
    .a       (c_signed),
    .a_pair  ('0),
    .b       (u_i_held),
    .addend  ('0),
    .product (cu_i)
  );

  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(16)) u_cu_q (
    .clk     (clk),
    .a       (c_signed),
    .a_pair  ('0),
    .b       (u_q_held),
    .addend  ('0),
    .product (cu_q)
  );

  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(20)) u_ck_i (
    .clk     (clk),
    .a       (c_signed),
    .a_pair  ('0),
    .b       (k_i_held),
    .addend  ('0),
    .product (ck_i)
  );

  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(20)) u_ck_q (
    .clk     (clk),
    .a       (c_signed),
    .a_pair  ('0),
    .b       (k_q_held),
    .addend  ('0),
    .product (ck_q)
  );

  // Combine, round and saturate
  assign u_raw_i = 44'(cu_i) - 44'(dk_sum) + 44'(dk_q) + HALF;
  assign u_raw_q = 44'(cu_q) - 44'(dk_sum) - 44'(dk_i) + HALF;
  assign k_raw_i = 44'(ck_i) + 44'(du_sum) + 44'(du_q) + HALF;
  assign k_raw_q = 44'(ck_q) + 44'(du_sum) - 44'(du_i) + HALF;

  assign u_new_i = saturate16(u_raw_i >>> 17);
  assign u_new_q = diag_held[2] ? 16'sd0 : saturate16(u_raw_q >>> 17);
  assign k_new_i = saturate20(k_raw_i >>> 17);
  assign k_new_q = saturate20(k_raw_q >>> 17);

endmodule
