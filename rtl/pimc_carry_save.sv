// Carry-save adder tree

module pimc_carry_save #(
  parameter int COUNT = 9,
  parameter int WIDTH = 36
) (
  input  logic [COUNT-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Rows left after a number of compressor levels
  function automatic int rows_after(input int level);
    int count;
    count = COUNT;
    for (int l = 0; l < level; l++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  logic [COUNT-1:0][WIDTH-1:0] work [LEVELS+1];

  assign work[0] = rows;

  // Each level turns every group of three rows into a sum and a shifted carry
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_after(l);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = work[l][3*g];
      assign y = work[l][3*g+1];
      assign z = work[l][3*g+2];
      assign work[l+1][2*g] = x ^ y ^ z;
      assign work[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign work[l+1][r-GROUPS] = work[l][r];
    end

    for (genvar r = IN_ROWS - GROUPS; r < COUNT; r++) begin : g_unused
      assign work[l+1][r] = '0;
    end
  end

  if (COUNT == 1) begin : g_single
    assign sum = work[LEVELS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = work[LEVELS][0];
    assign carry = work[LEVELS][1];
  end

endmodule
