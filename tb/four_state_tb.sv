// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime HALF_PERIOD = 6.35;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  // Checks start in clk cycle 2, because the AXI reset acts at axi_clk edge A'+1, which is clk edge 2.
  localparam int FIRST_CHECK = 2;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        res_valid;
  logic [15:0] res_i0;
  logic [15:0] res_q0;
  logic [15:0] res_i1;
  logic [15:0] res_q1;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_out;

  int edge_count = 0;
  int checks = 0;
  int unknown = 0;

  pimc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .tx_valid      (1'b0),
    .tx_i0         (16'd0),
    .tx_q0         (16'd0),
    .tx_i1         (16'd0),
    .tx_q1         (16'd0),
    .rx_valid      (1'b0),
    .rx_i0         (16'd0),
    .rx_q0         (16'd0),
    .rx_gain_step0 (1'b0),
    .rx_i1         (16'd0),
    .rx_q1         (16'd0),
    .rx_gain_step1 (1'b0),
    .res_valid     (res_valid),
    .res_i0        (res_i0),
    .res_q0        (res_q0),
    .res_i1        (res_i1),
    .res_q1        (res_q1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Rise axi_clk on every second clk rising edge, starting with clk edge 0
  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(HALF_PERIOD);
    clk = 1'b0;
  end

  // Count clk rising edges from 0
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic string output_name(int index);
    case (index)
      9: return "res_valid";
      8: return "s_axi_awready";
      7: return "s_axi_wready";
      6: return "s_axi_bvalid";
      5: return "s_axi_bresp[1]";
      4: return "s_axi_bresp[0]";
      3: return "s_axi_arready";
      2: return "s_axi_rvalid";
      1: return "s_axi_rresp[1]";
      default: return "s_axi_rresp[0]";
    endcase
  endfunction

  function automatic int unknown_bits(logic [63:0] value);
    int count = 0;
    for (int index = 0; index < 64; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Check the control outputs in the middle of a clk cycle
  task automatic check_outputs();
    logic [9:0] value;
    value = {res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
             s_axi_arready, s_axi_rvalid, s_axi_rresp};
    checks++;
    for (int index = 9; index >= 0; index--) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        unknown++;
        if (unknown <= 20) begin
          $display("four_state: FAIL %s is %b in clk cycle %0d (t = %0.2f ns)", output_name(index), value[index],
                   edge_count - 1, $realtime);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (edge_count == 1) begin
      $display("four_state: %0d control output bits unknown in clk cycle 0, before the resets act",
               unknown_bits({54'd0, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                             s_axi_arready, s_axi_rvalid, s_axi_rresp}));
    end
    if (edge_count > FIRST_CHECK) begin
      check_outputs();
    end
  end

  initial begin
    $display("four_state: both resets asserted from t = 0, every flop starts unknown");

    // Release both resets between clock edges after the reset time
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("four_state: both resets released in clk cycle %0d", edge_count - 1);

    // Run idle and report
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end
    #1;
    $display("four_state: %0d checks of 10 control output bits from clk cycle %0d to %0d", checks, FIRST_CHECK,
             edge_count - 1);
    $display("four_state: unknown data output bits at the end, not checked: res %0d, s_axi_rdata %0d, scan_out %0d",
             unknown_bits({res_i0, res_q0, res_i1, res_q1}), unknown_bits({32'd0, s_axi_rdata}),
             unknown_bits({48'd0, scan_out}));
    if (checks == 0) begin
      $display("four_state: FAIL no checks were made");
    end else if (unknown == 0) begin
      $display("four_state: PASS, no control output unknown after reset");
    end else begin
      $display("four_state: FAIL, %0d unknown control output samples", unknown);
    end
    $finish;
  end

endmodule
