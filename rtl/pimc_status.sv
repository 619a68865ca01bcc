// Core status registers

module pimc_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_phase,
  input  logic [2:0]  status_clear,
  input  logic        spacing_clear,
  input  logic        delay_command,
  input  logic        tx_accept,
  input  logic        rx_accept,
  input  logic        tx_overrun,
  input  logic        rx_overrun,
  input  logic        rsqrt_zero,
  output logic        delay_written,
  output logic [2:0]  status_flags,
  output logic [15:0] spacing,
  output logic [31:0] rx_count
);

  logic       phase_seen;
  logic       first_half;
  logic [2:0] clear_pulse;
  logic       spacing_pulse;
  logic [7:0] since_tx;
  logic [7:0] distance;
  logic [7:0] least;
  logic [7:0] greatest;
  logic       spacing_clk;
  logic       count_clk;

  // First clk cycle of each axi_clk cycle
  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
  end

  assign first_half = axi_phase ^ phase_seen;

  // A command held for one axi_clk cycle acts in its first clk cycle only
  assign clear_pulse = status_clear & {3{first_half}};
  assign spacing_pulse = spacing_clear & first_half;
  assign delay_written = delay_command & first_half;

  // Sticky flags; a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~clear_pulse) | {rsqrt_zero, rx_overrun, tx_overrun};
    end
  end

  // Cycles from the newest TX sample, saturating at 255
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_tx <= 8'd255;
    end else if (tx_accept) begin
      since_tx <= 8'd1;
    end else if (since_tx != 8'd255) begin
      since_tx <= since_tx + 8'd1;
    end
  end

  assign distance = tx_accept ? 8'd0 : since_tx;

  // Least and greatest spacing; a clear restarts from the sample of the same
  // cycle. The gate stays open during reset so that the clear also acts in
  // simulation when the reset has no falling edge.
  clock_gate u_spacing_gate (
    .clk     (clk),
    .enable  (spacing_pulse | rx_accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (spacing_clk)
  );

  always_ff @(posedge spacing_clk or negedge rst_n) begin
    if (!rst_n) begin
      least <= 8'd255;
      greatest <= 8'd0;
    end else if (spacing_pulse && rx_accept) begin
      least <= distance;
      greatest <= distance;
    end else if (spacing_pulse) begin
      least <= 8'd255;
      greatest <= 8'd0;
    end else begin
      if (distance < least) begin
        least <= distance;
      end
      if (distance > greatest) begin
        greatest <= distance;
      end
    end
  end

  assign spacing = {greatest, least};

  // Accepted RX samples
  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (rx_accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count <= '0;
    end else begin
      rx_count <= rx_count + 32'd1;
    end
  end

endmodule
