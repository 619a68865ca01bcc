// NCO and CORDIC

module pimc_basis_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic [31:0] nco_step,
  input  logic        slot_select,
  output logic        parity,
  output logic [15:0] cos_value,
  output logic [15:0] sin_value
);

  localparam logic signed [30:0] ANGLE [16] = '{
    31'sd536870912, 31'sd316933406, 31'sd167458907, 31'sd85004756,
    31'sd42667331,  31'sd21354465,  31'sd10679838,  31'sd5340245,
    31'sd2670163,   31'sd1335087,   31'sd667544,    31'sd333772,
    31'sd166886,    31'sd83443,     31'sd41722,     31'sd20861
  };

  // Rotation for phase 0, which both slots hold after reset
  localparam logic [15:0] COS_ZERO = 16'd32759;
  localparam logic [15:0] SIN_ZERO = 16'd4;

  logic [31:0]        phase_ahead;
  logic [31:0]        phase_next;
  logic               slot_count;
  logic [16:2]        stage;

  logic signed [29:0] load_z1;
  logic signed [29:0] load_z2;
  logic signed [17:0] load_x;
  logic signed [17:0] load_y;

  logic [6:2]         a_select;
  logic signed [17:0] a_x;
  logic signed [17:0] a_y;
  logic signed [29:0] a_z;
  logic [1:0]         a_quadrant;
  logic               a_slot;
  logic signed [17:0] a_shift_x;
  logic signed [17:0] a_shift_y;
  logic signed [29:0] a_angle;
  logic signed [17:0] a_next_x;
  logic signed [17:0] a_next_y;
  logic signed [29:0] a_next_z;

  logic [11:7]        b_select;
  logic signed [17:0] b_x;
  logic signed [17:0] b_y;
  logic signed [24:0] b_z;
  logic [1:0]         b_quadrant;
  logic               b_slot;
  logic signed [17:0] b_shift_x;
  logic signed [17:0] b_shift_y;
  logic signed [24:0] b_angle;
  logic signed [17:0] b_next_x;
  logic signed [17:0] b_next_y;
  logic signed [24:0] b_next_z;

  logic [15:12]       c_select;
  logic signed [17:0] c_x;
  logic signed [17:0] c_y;
  logic signed [19:0] c_z;
  logic [1:0]         c_quadrant;
  logic               c_slot;
  logic signed [17:0] c_shift_x;
  logic signed [17:0] c_shift_y;
  logic signed [19:0] c_angle;
  logic signed [17:0] c_next_x;
  logic signed [17:0] c_next_y;
  logic signed [19:0] c_next_z;

  logic signed [17:0] map_cos;
  logic signed [17:0] map_sin;
  logic [1:0][15:0]   cos_slot;
  logic [1:0][15:0]   sin_slot;

  logic               phase_clk;
  logic               a_clk;
  logic               b_clk;
  logic               c_clk;
  logic               slot_clk;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Keep the phase sum ready so that the step is read in the tx_valid cycle
  always_ff @(posedge clk) begin
    phase_next <= phase_ahead + nco_step;
  end

  // Advance the phase one sample ahead of the rotation
  // Open the gates during reset, so that the clear acts in simulation even
  // when the reset has no falling edge
  clock_gate u_phase_gate (
    .clk     (clk),
    .enable  (accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_ahead <= '0;
      slot_count <= 1'b0;
    end else begin
      phase_ahead <= phase_next;
      slot_count <= ~slot_count;
    end
  end

  // Track the iteration of each unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[15:2], accept};
    end
  end

  // Iterations 0 and 1 give one of two constant vectors
  always_comb begin
    load_z1 = $signed({~phase_next[29], phase_next[28:0]});
    if (phase_next[29]) begin
      load_z2 = load_z1 - 30'(ANGLE[1]);
      load_x = 18'sd9947;
      load_y = 18'sd29839;
    end else begin
      load_z2 = load_z1 + 30'(ANGLE[1]);
      load_x = 18'sd29839;
      load_y = 18'sd9947;
    end
  end

  // Unit A: iterations 2 to 6
  always_comb begin
    a_shift_x = '0;
    a_shift_y = '0;
    a_angle = '0;
    for (int i = 2; i <= 6; i++) begin
      a_shift_x = a_shift_x | ({18{a_select[i]}} & 18'(a_x >>> i));
      a_shift_y = a_shift_y | ({18{a_select[i]}} & 18'(a_y >>> i));
      a_angle = a_angle | ({30{a_select[i]}} & 30'(ANGLE[i]));
    end
    if (a_z[29]) begin
      a_next_x = a_x + a_shift_y;
      a_next_y = a_y - a_shift_x;
      a_next_z = a_z + a_angle;
    end else begin
      a_next_x = a_x - a_shift_y;
      a_next_y = a_y + a_shift_x;
      a_next_z = a_z - a_angle;
    end
  end

  clock_gate u_a_gate (
    .clk     (clk),
    .enable  (accept | (|stage[5:2])),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  // Register the iteration of each unit on its own clock, a cycle ahead
  always_ff @(posedge a_clk) begin
    a_select <= {stage[5:2], accept};
  end

  always_ff @(posedge a_clk) begin
    if (accept) begin
      a_x <= load_x;
      a_y <= load_y;
      a_z <= load_z2;
      a_quadrant <= phase_next[31:30];
      a_slot <= slot_count;
    end else begin
      a_x <= a_next_x;
      a_y <= a_next_y;
      a_z <= a_next_z;
    end
  end

  // Unit B: iterations 7 to 11
  always_comb begin
    b_shift_x = '0;
    b_shift_y = '0;
    b_angle = '0;
    for (int i = 7; i <= 11; i++) begin
      b_shift_x = b_shift_x | ({18{b_select[i]}} & 18'(b_x >>> i));
      b_shift_y = b_shift_y | ({18{b_select[i]}} & 18'(b_y >>> i));
      b_angle = b_angle | ({25{b_select[i]}} & 25'(ANGLE[i]));
    end
    if (b_z[24]) begin
      b_next_x = b_x + b_shift_y;
      b_next_y = b_y - b_shift_x;
      b_next_z = b_z + b_angle;
    end else begin
      b_next_x = b_x - b_shift_y;
      b_next_y = b_y + b_shift_x;
      b_next_z = b_z - b_angle;
    end
  end

  clock_gate u_b_gate (
    .clk     (clk),
    .enable  (|stage[10:6]),
    .scan_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_select <= stage[10:6];
  end

  always_ff @(posedge b_clk) begin
    if (stage[6]) begin
      b_x <= a_next_x;
      b_y <= a_next_y;
      b_z <= 25'(a_next_z);
      b_quadrant <= a_quadrant;
      b_slot <= a_slot;
    end else begin
      b_x <= b_next_x;
      b_y <= b_next_y;
      b_z <= b_next_z;
    end
  end

  // Unit C: iterations 12 to 15
  always_comb begin
    c_shift_x = '0;
    c_shift_y = '0;
    c_angle = '0;
    for (int i = 12; i <= 15; i++) begin
      c_shift_x = c_shift_x | ({18{c_select[i]}} & 18'(c_x >>> i));
      c_shift_y = c_shift_y | ({18{c_select[i]}} & 18'(c_y >>> i));
      c_angle = c_angle | ({20{c_select[i]}} & 20'(ANGLE[i]));
    end
    if (c_z[19]) begin
      c_next_x = c_x + c_shift_y;
      c_next_y = c_y - c_shift_x;
      c_next_z = c_z + c_angle;
    end else begin
      c_next_x = c_x - c_shift_y;
      c_next_y = c_y + c_shift_x;
      c_next_z = c_z - c_angle;
    end
  end

  clock_gate u_c_gate (
    .clk     (clk),
    .enable  (|stage[15:11]),
    .scan_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_select <= stage[14:11];
  end

  always_ff @(posedge c_clk) begin
    if (stage[11]) begin
      c_x <= b_next_x;
      c_y <= b_next_y;
      c_z <= 20'(b_next_z);
      c_quadrant <= b_quadrant;
      c_slot <= b_slot;
    end else begin
      c_x <= c_next_x;
      c_y <= c_next_y;
      c_z <= c_next_z;
    end
  end

  // Map the quadrant
  always_comb begin
    case (c_quadrant)
      2'd0: begin
        map_cos = c_x;
        map_sin = c_y;
      end
      2'd1: begin
        map_cos = -c_y;
        map_sin = c_x;
      end
      2'd2: begin
        map_cos = -c_x;
        map_sin = -c_y;
      end
      default: begin
        map_cos = c_y;
        map_sin = -c_x;
      end
    endcase
  end

  // Store the result in the slot of its sample parity
  clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (stage[16] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_slot <= {COS_ZERO, COS_ZERO};
      sin_slot <= {SIN_ZERO, SIN_ZERO};
    end else begin
      cos_slot[c_slot] <= saturate(map_cos);
      sin_slot[c_slot] <= saturate(map_sin);
    end
  end

  assign parity = slot_count;
  assign cos_value = cos_slot[slot_select];
  assign sin_value = sin_slot[slot_select];

endmodule
