// MAC lane products

module pimc_mac_lane (
  input  logic               clk,
  input  logic signed [15:0] h_i,
  input  logic signed [15:0] h_q,
  input  logic signed [13:0] w_i,
  input  logic signed [13:0] w_q,
  output logic signed [22:0] re_high_i,
  output logic signed [23:0] re_low_i,
  output logic signed [22:0] re_high_q,
  output logic signed [23:0] re_low_q,
  output logic signed [22:0] im_high_i,
  output logic signed [23:0] im_low_i,
  output logic signed [22:0] im_high_q,
  output logic signed [23:0] im_low_q
);

  // Split each weight into a signed high and an unsigned low half
  logic signed [6:0] w_i_high;
  logic signed [7:0] w_i_low;
  logic signed [6:0] w_q_high;
  logic signed [7:0] w_q_low;

  assign w_i_high = w_i[13:7];
  assign w_i_low = {1'b0, w_i[6:0]};
  assign w_q_high = w_q[13:7];
  assign w_q_low = {1'b0, w_q[6:0]};

  // Real part h_i w_i - h_q w_q and imaginary part h_i w_q + h_q w_i, by halves
  always_ff @(posedge clk) begin
    re_high_i <= h_i * w_i_high;
    re_low_i <= h_i * w_i_low;
    re_high_q <= h_q * w_q_high;
    re_low_q <= h_q * w_q_low;
    im_high_i <= h_i * w_q_high;
    im_low_i <= h_i * w_q_low;
    im_high_q <= h_q * w_i_high;
    im_low_q <= h_q * w_i_low;
  end

endmodule
