// Integer square root

module pimc_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic [15:0] root
);

  logic [4:0]  count;
  logic        running;
  logic        data_clk;
  logic [31:0] pending;
  logic [17:0] remainder;
  logic [17:0] partial;
  logic [17:0] trial;

  assign running = count != 5'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= 5'd0;
    else if (start)
      count <= 5'd16;
    else if (running)
      count <= count - 5'd1;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (start | running),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // Bring down two radicand bits and try the next root bit
  assign partial = {remainder[15:0], pending[31:30]};
  assign trial = {root, 2'b01};

  always_ff @(posedge data_clk)
    if (start) begin
      pending <= radicand;
      remainder <= 18'd0;
      root <= 16'd0;
    end else begin
      pending <= {pending[29:0], 2'b00};
      remainder <= (partial >= trial) ? partial - trial : partial;
      root <= {root[14:0], partial >= trial};
    end

endmodule
