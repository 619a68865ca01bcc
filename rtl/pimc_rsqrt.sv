// Reciprocal square root

module pimc_rsqrt (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [1:0]  in_tag,
  input  logic        in_from_square,
  input  logic [39:0] in_square,
  input  logic [39:0] in_alpha,
  output logic        out_valid,
  output logic [1:0]  out_tag,
  output logic        next_valid,
  output logic [1:0]  next_tag,
  output logic [16:0] out_mant,
  output logic [4:0]  out_shift,
  output logic [17:0] out_norm,
  output logic        zero
);

  localparam int DEPTH = 11;
  localparam logic [18:0] THREE_HALVES = 19'd196608;

  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-1:0][1:0]  tag_pipe;
  logic [39:22]     square_norm;
  logic [4:0]       square_shift;
  logic             square_zero;
  logic [39:22]     alpha_norm;
  logic [4:0]       alpha_shift;
  logic             alpha_zero;
  logic             in_zero;
  logic [34:0]      seed_entry;
  logic [DEPTH-1:0][17:0] norm_pipe;
  logic [DEPTH-1:0][4:0]  shift_pipe;
  logic [DEPTH-1:0]       zero_pipe;
  logic [2:0][15:0]       seed_pipe;
  logic [17:0]      seed_square;
  logic [3:0][16:0]       first_pipe;
  logic [37:0]      first_scaled;
  logic [36:0]      first_step;
  logic [35:0]      first_squared;
  logic [37:0]      second_scaled;
  logic [36:0]      step_sum;
  logic [36:0]      step_carry;
  logic [36:0]      step_offset;
  logic [36:0]      second_step;
  logic [16:0]      first_root;
  logic [18:0]      first_factor;
  logic [18:0]      second_factor;

  // Look up seed and seed squared
  // The second field is (seed * seed) >> 16, tabulated so that the first step needs one multiply less.
  function automatic logic [34:0] seed(input logic [5:0] index);
    case (index)
      6'd16: seed = {17'd129071, 18'd254201};
      6'd17: seed = {17'd125329, 18'd239675};
      6'd18: seed = {17'd121894, 18'd226717};
      6'd19: seed = {17'd118728, 18'd215093};
      6'd20: seed = {17'd115796, 18'd204600};
      6'd21: seed = {17'd113071, 18'd195084};
      6'd22: seed = {17'd110530, 18'd186414};
      6'd23: seed = {17'd108152, 18'd178479};
      6'd24: seed = {17'd105922, 18'd171195};
      6'd25: seed = {17'd103824, 18'd164480};
      6'd26: seed = {17'd101847, 18'd158276};
      6'd27: seed = {17'd99978, 18'd152520};
      6'd28: seed = {17'd98208, 18'd147168};
      6'd29: seed = {17'd96529, 18'd142179};
      6'd30: seed = {17'd94934, 18'd137519};
      6'd31: seed = {17'd93415, 18'd133153};
      6'd32: seed = {17'd91966, 18'd129054};
      6'd33: seed = {17'd90583, 18'd125202};
      6'd34: seed = {17'd89261, 18'd121574};
      6'd35: seed = {17'd87995, 18'd118150};
      6'd36: seed = {17'd86781, 18'd114913};
      6'd37: seed = {17'd85616, 18'd111848};
      6'd38: seed = {17'd84497, 18'd108943};
      6'd39: seed = {17'd83420, 18'd106184};
      6'd40: seed = {17'd82384, 18'd103563};
      6'd41: seed = {17'd81385, 18'd101066};
      6'd42: seed = {17'd80422, 18'd98689};
      6'd43: seed = {17'd79492, 18'd96419};
      6'd44: seed = {17'd78594, 18'd94253};
      6'd45: seed = {17'd77726, 18'd92183};
      6'd46: seed = {17'd76885, 18'd90199};
      6'd47: seed = {17'd76072, 18'd88301};
      6'd48: seed = {17'd75283, 18'd86479};
      6'd49: seed = {17'd74519, 18'd84733};
      6'd50: seed = {17'd73778, 18'd83056};
      6'd51: seed = {17'd73058, 18'd81443};
      6'd52: seed = {17'd72359, 18'd79892};
      6'd53: seed = {17'd71679, 18'd78397};
      6'd54: seed = {17'd71019, 18'd76960};
      6'd55: seed = {17'd70376, 18'd75573};
      6'd56: seed = {17'd69750, 18'd74234};
      6'd57: seed = {17'd69141, 18'd72944};
      6'd58: seed = {17'd68548, 18'd71698};
      6'd59: seed = {17'd67969, 18'd70492};
      6'd60: seed = {17'd67405, 18'd69327};
      6'd61: seed = {17'd66855, 18'd68200};
      6'd62: seed = {17'd66318, 18'd67109};
      6'd63: seed = {17'd65794, 18'd66053};
      default: seed = {17'd65794, 18'd66053};
    endcase
  endfunction

  // Normalize both sources by an even shift
  // Each source has its own normalizer and table lookup, and only their results are selected, so the
  // select does not sit in front of the normalizer.
  pimc_rsqrt_normalize u_square_norm (
    .value      (in_square),
    .normalized (square_norm),
    .shift      (square_shift),
    .zero       (square_zero)
  );

  pimc_rsqrt_normalize u_alpha_norm (
    .value      (in_alpha),
    .normalized (alpha_norm),
    .shift      (alpha_shift),
    .zero       (alpha_zero)
  );

  assign in_zero = in_from_square ? square_zero : alpha_zero;
  assign seed_entry = in_from_square ? seed(square_norm[39:34]) : seed(alpha_norm[39:34]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_pipe <= '0;
    else if (flush)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};

  always_ff @(posedge data_clk) begin
    tag_pipe[0] <= in_tag;
    for (int stage = 1; stage < DEPTH; stage++)
      tag_pipe[stage] <= tag_pipe[stage-1];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      zero <= 1'b0;
    else
      zero <= in_valid && in_zero;

  always_ff @(posedge data_clk) begin
    norm_pipe[0] <= in_from_square ? square_norm : alpha_norm;
    shift_pipe[0] <= in_from_square ? square_shift : alpha_shift;
    zero_pipe[0] <= in_zero;
    seed_pipe[0] <= seed_entry[33:18];
    seed_square <= seed_entry[17:0];
    for (int stage = 1; stage < DEPTH; stage++) begin
      norm_pipe[stage] <= norm_pipe[stage-1];
      shift_pipe[stage] <= shift_pipe[stage-1];
      zero_pipe[stage] <= zero_pipe[stage-1];
    end
    seed_pipe[1] <= seed_pipe[0];
    seed_pipe[2] <= seed_pipe[1];
  end

  // First Newton step
  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(19)) u_first_scale (
    .clk     (data_clk),
    .a       (signed'({1'b0, norm_pipe[0]})),
    .a_pair  ('0),
    .b       (signed'({1'b0, seed_square})),
    .addend  ('0),
    .product (first_scaled)
  );

  assign first_factor = THREE_HALVES - 19'(first_scaled[37:18]);

  // Every seed lies between 65,536 and 131,071, so its bit 16 is not carried down the pipeline.
  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(18)) u_first_step (
    .clk     (data_clk),
    .a       (signed'(first_factor)),
    .a_pair  ('0),
    .b       (signed'({2'b01, seed_pipe[2]})),
    .addend  ('0),
    .product (first_step)
  );

  // Second Newton step
  assign first_root = first_step[33:17];

  always_ff @(posedge data_clk) begin
    first_pipe[0] <= first_root;
    for (int stage = 1; stage < 4; stage++)
      first_pipe[stage] <= first_pipe[stage-1];
  end

  pimc_kalman_mult #(.WIDTH_A(18), .WIDTH_B(18)) u_second_square (
    .clk     (data_clk),
    .a       (signed'({1'b0, first_root})),
    .a_pair  ('0),
    .b       (signed'({1'b0, first_root})),
    .addend  ('0),
    .product (first_squared)
  );

  pimc_kalman_mult #(.WIDTH_A(19), .WIDTH_B(19)) u_second_scale (
    .clk     (data_clk),
    .a       (signed'({1'b0, norm_pipe[6]})),
    .a_pair  ('0),
    .b       (signed'({1'b0, first_squared[33:16]})),
    .addend  ('0),
    .product (second_scaled)
  );

  assign second_factor = THREE_HALVES - 19'(second_scaled[37:18]);

  pimc_kalman_booth #(.WIDTH_A(19), .WIDTH_B(18)) u_second_step (
    .clk    (data_clk),
    .a      (signed'(second_factor)),
    .a_pair ('0),
    .b      (signed'({1'b0, first_pipe[3]})),
    .sum    (step_sum),
    .carry  (step_carry),
    .offset (step_offset)
  );

  // Register the mantissa with the zero code
  assign second_step = step_sum + step_carry + step_offset;

  always_ff @(posedge data_clk)
    out_mant <= zero_pipe[DEPTH-2] ? 17'd131071 : second_step[33:17];

  // Return the result
  assign out_valid = valid_pipe[DEPTH-1];
  assign out_tag = tag_pipe[DEPTH-1];
  assign next_valid = valid_pipe[DEPTH-2];
  assign next_tag = tag_pipe[DEPTH-2];
  assign out_shift = zero_pipe[DEPTH-1] ? 5'd19 : shift_pipe[DEPTH-1];
  assign out_norm = norm_pipe[DEPTH-1];

endmodule
