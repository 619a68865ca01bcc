// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;
  localparam realtime HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int first_one [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int failed;

  pimc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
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
    .res_valid     (),
    .res_i0        (),
    .res_q0        (),
    .res_i1        (),
    .res_q1        (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift period, rising together
  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    axi_clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    axi_clk = 1'b0;
  end

  // Marker, then 0011 repeated
  function automatic bit pattern(int shift);
    if (shift == 0) begin
      return 1'b1;
    end
    return ((shift - 1) % 4) >= 2;
  endfunction

  // Read the chain lengths and inversions found in the database
  task automatic read_chains();
    string file_name;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int latches;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan_shift: FAIL no +chains= file given");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", file_name);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    while ($fscanf(file, "%d %d %d %d\n", chain, chain_length, chain_inverted, latches) == 4) begin
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        $display("scan_shift: FAIL no length for chain %0d in %s", k, file_name);
        $finish;
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
  endtask

  initial begin
    read_chains();
    $display("scan_shift: 16 chains, longest %0d flops", longest);

    // Flush every chain with zeros
    $display("scan_shift: flushing zeros for %0d shifts", longest + MARGIN);
    repeat (longest + MARGIN) begin
      @(negedge clk);
    end

    // Shift the marker and pattern in, and compare each scan_out with the input delayed by its chain
    $display("scan_shift: shifting the pattern for %0d shifts", longest + MARGIN);
    for (int k = 0; k < CHAINS; k++) begin
      first_one[k] = -1;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    for (int shift = 0; shift < longest + MARGIN; shift++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(shift);
      end
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        bit expected;
        bit seen;
        expected = (shift + 1 >= length[k]) ? pattern(shift + 1 - length[k]) : 1'b0;
        seen = scan_out[k] ^ inverted[k];
        if (seen && first_one[k] < 0) begin
          first_one[k] = shift + 1;
        end
        if (seen != expected) begin
          mismatches[k]++;
          if (first_mismatch[k] < 0) begin
            first_mismatch[k] = shift + 1;
          end
        end
      end
    end

    // Report each chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("scan_shift: chain %0d passes, marker out after %0d shifts", k, first_one[k]);
      end else begin
        failed++;
        $display("scan_shift: FAIL chain %0d: marker out after %0d shifts, expected %0d, with %0d mismatches from shift %0d",
                 k, first_one[k], length[k], mismatches[k], first_mismatch[k]);
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS, every chain shifts its own length");
    end else begin
      $display("scan_shift: FAIL, %0d of 16 chains wrong", failed);
    end
    $finish;
  end

endmodule
