// PIM canceller top level

module pimc #(
  parameter int NUM_WEIGHTS = 8
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        tx_valid,
  input  logic [15:0] tx_i0,
  input  logic [15:0] tx_q0,
  input  logic [15:0] tx_i1,
  input  logic [15:0] tx_q1,
  input  logic        rx_valid,
  input  logic [15:0] rx_i0,
  input  logic [15:0] rx_q0,
  input  logic        rx_gain_step0,
  input  logic [15:0] rx_i1,
  input  logic [15:0] rx_q1,
  input  logic        rx_gain_step1,
  output logic        res_valid,
  output logic [15:0] res_i0,
  output logic [15:0] res_q0,
  output logic [15:0] res_i1,
  output logic [15:0] res_q1,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                        core_rst_n;
  logic                        axi_core_rst_n;

  logic                        cancel_en;
  logic [1:0]                  adapt_en;
  logic [8:0]                  delay_d;
  logic [3:0]                  delay_s;
  logic [31:0]                 nco_step;
  logic [31:0]                 p0;
  logic [31:0]                 meas_var0;
  logic [31:0]                 meas_var1;
  logic [31:0]                 proc_var0;
  logic [31:0]                 proc_var1;
  logic                        axi_phase;
  logic [2:0]                  status_clear;
  logic                        spacing_clear;
  logic                        delay_command;
  logic                        delay_written;

  logic                        tx_accept;
  logic                        tx_overrun;
  logic                        rx_accept;
  logic                        rx_overrun;
  logic                        rx_cancelled;
  logic                        write_request;
  logic [127:0]                write_data;
  logic [NUM_WEIGHTS*32-1:0]   basis;
  logic [2*NUM_WEIGHTS*28-1:0] weights;

  logic                        est_start;
  logic [1:0]                  est_tag;
  logic                        res_strobe;
  logic [1:0]                  res_tag;
  logic                        res_cancelled;
  logic [17:0]                 innov_i0;
  logic [17:0]                 innov_q0;
  logic [17:0]                 innov_i1;
  logic [17:0]                 innov_q1;
  logic [1:0]                  gain_step;

  logic [31:0]                 updates0;
  logic [31:0]                 updates1;
  logic [31:0]                 gain_steps0;
  logic [31:0]                 gain_steps1;
  logic [31:0]                 update_latency;
  logic                        rsqrt_zero;
  logic                        init_busy;
  logic [2:0]                  status_flags;
  logic [15:0]                 spacing;
  logic [31:0]                 rx_count;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers, one per clock
  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_core_rst_n)
  );

  // Basis generator
  pimc_basis u_basis (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tx_valid      (tx_valid),
    .tx_i0         (tx_i0),
    .tx_q0         (tx_q0),
    .tx_i1         (tx_i1),
    .tx_q1         (tx_q1),
    .nco_step      (nco_step),
    .tx_accept     (tx_accept),
    .tx_overrun    (tx_overrun),
    .write_request (write_request),
    .write_data    (write_data)
  );

  // Window and pairing
  pimc_window #(
    .NUM_WEIGHTS (NUM_WEIGHTS)
  ) u_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tx_accept     (tx_accept),
    .tx_overrun    (tx_overrun),
    .rx_accept     (rx_accept),
    .rx_overrun    (rx_overrun),
    .cancel_en     (cancel_en),
    .delay_d       (delay_d),
    .delay_s       (delay_s),
    .delay_written (delay_written),
    .write_request (write_request),
    .write_data    (write_data),
    .basis         (basis),
    .rx_cancelled  (rx_cancelled)
  );

  // MAC array and residual
  pimc_mac #(
    .NUM_WEIGHTS (NUM_WEIGHTS)
  ) u_mac (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_i0         (rx_i0),
    .rx_q0         (rx_q0),
    .rx_gain_step0 (rx_gain_step0),
    .rx_i1         (rx_i1),
    .rx_q1         (rx_q1),
    .rx_gain_step1 (rx_gain_step1),
    .rx_accept     (rx_accept),
    .rx_overrun    (rx_overrun),
    .rx_cancelled  (rx_cancelled),
    .basis         (basis),
    .weights       (weights),
    .est_start     (est_start),
    .est_tag       (est_tag),
    .res_strobe    (res_strobe),
    .res_tag       (res_tag),
    .res_cancelled (res_cancelled),
    .innov_i0      (innov_i0),
    .innov_q0      (innov_q0),
    .innov_i1      (innov_i1),
    .innov_q1      (innov_q1),
    .gain_step     (gain_step),
    .res_valid     (res_valid),
    .res_i0        (res_i0),
    .res_q0        (res_q0),
    .res_i1        (res_i1),
    .res_q1        (res_q1)
  );

  // Kalman engine
  pimc_kalman #(
    .NUM_WEIGHTS (NUM_WEIGHTS)
  ) u_kalman (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .adapt_en       (adapt_en),
    .p0             (p0),
    .meas_var0      (meas_var0),
    .meas_var1      (meas_var1),
    .proc_var0      (proc_var0),
    .proc_var1      (proc_var1),
    .est_start      (est_start),
    .est_tag        (est_tag),
    .basis          (basis),
    .res_strobe     (res_strobe),
    .res_tag        (res_tag),
    .res_cancelled  (res_cancelled),
    .innov_i0       (innov_i0),
    .innov_q0       (innov_q0),
    .innov_i1       (innov_i1),
    .innov_q1       (innov_q1),
    .gain_step      (gain_step),
    .weights        (weights),
    .updates0       (updates0),
    .updates1       (updates1),
    .gain_steps0    (gain_steps0),
    .gain_steps1    (gain_steps1),
    .update_latency (update_latency),
    .rsqrt_zero     (rsqrt_zero),
    .init_busy      (init_busy)
  );

  // Core status
  pimc_status u_status (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .axi_phase     (axi_phase),
    .status_clear  (status_clear),
    .spacing_clear (spacing_clear),
    .delay_command (delay_command),
    .tx_accept     (tx_accept),
    .rx_accept     (rx_accept),
    .tx_overrun    (tx_overrun),
    .rx_overrun    (rx_overrun),
    .rsqrt_zero    (rsqrt_zero),
    .delay_written (delay_written),
    .status_flags  (status_flags),
    .spacing       (spacing),
    .rx_count      (rx_count)
  );

  // AXI4-Lite slave and settings
  pimc_axi u_axi (
    .axi_clk        (axi_clk),
    .rst_n          (axi_core_rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .status_flags   (status_flags),
    .init_busy      (init_busy),
    .spacing        (spacing),
    .gain_steps0    (gain_steps0),
    .gain_steps1    (gain_steps1),
    .updates0       (updates0),
    .updates1       (updates1),
    .update_latency (update_latency),
    .rx_count       (rx_count),
    .cancel_en      (cancel_en),
    .adapt_en       (adapt_en),
    .delay_d        (delay_d),
    .delay_s        (delay_s),
    .nco_step       (nco_step),
    .p0             (p0),
    .meas_var0      (meas_var0),
    .meas_var1      (meas_var1),
    .proc_var0      (proc_var0),
    .proc_var1      (proc_var1),
    .axi_phase      (axi_phase),
    .status_clear   (status_clear),
    .spacing_clear  (spacing_clear),
    .delay_command  (delay_command)
  );

endmodule
