// Boaster-PIMC top-level testbench
`timescale 1ns/1ps

module pimc_tb;

  // Register offsets
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_DELAY      = 12'h008;
  localparam logic [11:0] REG_NCO_STEP   = 12'h00C;
  localparam logic [11:0] REG_P0         = 12'h010;
  localparam logic [11:0] REG_MEAS_VAR0  = 12'h014;
  localparam logic [11:0] REG_MEAS_VAR1  = 12'h018;
  localparam logic [11:0] REG_PROC_VAR0  = 12'h01C;
  localparam logic [11:0] REG_PROC_VAR1  = 12'h020;
  localparam logic [11:0] REG_STATUS     = 12'h040;
  localparam logic [11:0] REG_SPACING    = 12'h044;
  localparam logic [11:0] REG_GAIN_STEP0 = 12'h048;
  localparam logic [11:0] REG_GAIN_STEP1 = 12'h04C;
  localparam logic [11:0] REG_UPDATES0   = 12'h050;
  localparam logic [11:0] REG_UPDATES1   = 12'h054;
  localparam logic [11:0] REG_UPDATE_LAT = 12'h058;
  localparam logic [11:0] REG_RX_COUNT   = 12'h05C;

  localparam logic [31:0] ID_VALUE = 32'h50494D43;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Design figures
  localparam int NUM_WEIGHTS = 8;
  localparam int SAMPLE_GAP_MIN = 5;
  localparam int RX_LATENCY_LIMIT = 10;
  localparam int RX_LATENCY = 8;
  localparam int CORE_RESET_MIN = 4;
  localparam int AXI_RESET_MIN = 4;
  localparam int PREROLL_CYCLES = 16;

  // An update ends at most NE+N+29 cycles after its commit, and UPDATES counts it one cycle later
  localparam int COMMIT_TO_COUNT = NUM_WEIGHTS * (NUM_WEIGHTS + 1) / 2 + NUM_WEIGHTS + 30;

  // Accepted AXI latency: a handshake at the first axi_clk edge after VALID rises
  localparam int AXI_ACCEPT_CYCLES = 2;

  // Status counts move two edges after their valid, and a W1C clears one edge after its handshake
  localparam int STATUS_EVENT_EDGES = 2;
  localparam int W1C_FIRST_KEPT = AXI_ACCEPT_CYCLES + 1 - STATUS_EVENT_EDGES;

  localparam int MAX_ERROR_LINES = 60;
  localparam int MAX_MISMATCH_LINES = 20;

  // Ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic tx_valid;
  logic signed [15:0] tx_i0;
  logic signed [15:0] tx_q0;
  logic signed [15:0] tx_i1;
  logic signed [15:0] tx_q1;
  logic rx_valid;
  logic signed [15:0] rx_i0;
  logic signed [15:0] rx_q0;
  logic rx_gain_step0;
  logic signed [15:0] rx_i1;
  logic signed [15:0] rx_q1;
  logic rx_gain_step1;
  logic res_valid;
  logic signed [15:0] res_i0;
  logic signed [15:0] res_q0;
  logic signed [15:0] res_i1;
  logic signed [15:0] res_q1;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pimc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .tx_valid      (tx_valid),
    .tx_i0         (tx_i0),
    .tx_q0         (tx_q0),
    .tx_i1         (tx_i1),
    .tx_q1         (tx_q1),
    .rx_valid      (rx_valid),
    .rx_i0         (rx_i0),
    .rx_q0         (rx_q0),
    .rx_gain_step0 (rx_gain_step0),
    .rx_i1         (rx_i1),
    .rx_q1         (rx_q1),
    .rx_gain_step1 (rx_gain_step1),
    .res_valid     (res_valid),
    .res_i0        (res_i0),
    .res_q0        (res_q0),
    .res_i1        (res_i1),
    .res_q1        (res_q1),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control
  string test_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 12.70;
  real drive_ns = 1.0;
  int seed = 1;
  int preroll_cycles = PREROLL_CYCLES;
  int watchdog_cycles = 100000;
  int error_count = 0;
  int cycle = 0;
  event tick;
  bit clocks_running = 0;
  bit random_inputs = 0;
  bit monitor_on = 0;

  // Both reset synchronizers as the ports see them
  bit core_sync1 = 0;
  bit core_sync2 = 0;
  bit axi_sync1 = 0;
  bit axi_sync2 = 0;

  // Residual mismatches are printed apart, so that they cannot hide other errors
  int residual_mismatches = 0;

  task automatic report_error(input string message);
    error_count++;
    if (error_count - residual_mismatches <= MAX_ERROR_LINES)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic report_mismatch(input string message);
    residual_mismatches++;
    error_count++;
    if (residual_mismatches <= MAX_MISMATCH_LINES)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  // Randomize every input but the clocks and resets
  task automatic randomize_inputs();
    tx_valid = 1'($urandom);
    {tx_i0, tx_q0} = $urandom;
    {tx_i1, tx_q1} = $urandom;
    rx_valid = 1'($urandom);
    {rx_i0, rx_q0} = $urandom;
    {rx_i1, rx_q1} = $urandom;
    {rx_gain_step0, rx_gain_step1} = 2'($urandom);
    s_axi_awvalid = 1'($urandom);
    s_axi_awaddr = 12'($urandom);
    s_axi_awprot = 3'($urandom);
    s_axi_wvalid = 1'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_bready = 1'($urandom);
    s_axi_arvalid = 1'($urandom);
    s_axi_araddr = 12'($urandom);
    s_axi_arprot = 3'($urandom);
    s_axi_rready = 1'($urandom);
    scan_in = 16'($urandom);
    if (!monitor_on || (!rst_n && !axi_rst_n)) begin
      scan_en = 1'($urandom);
      test_mode = 1'($urandom);
    end else begin
      scan_en = 1'b0;
      test_mode = 1'b0;
    end
  endtask

  // Idle values between valids
  task automatic idle_stream_inputs();
    tx_valid = 1'b0;
    {tx_i0, tx_q0} = $urandom;
    {tx_i1, tx_q1} = $urandom;
    rx_valid = 1'b0;
    {rx_i0, rx_q0} = $urandom;
    {rx_i1, rx_q1} = $urandom;
    {rx_gain_step0, rx_gain_step1} = 2'($urandom);
  endtask

  task automatic idle_axi_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_awprot = 3'b000;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_arprot = 3'b000;
    s_axi_rready = 1'b0;
  endtask

  // Clocks: cycle c follows clk edge c, axi_clk rises on even edges
  task automatic run_clocks();
    real half_ns;
    half_ns = period_ns / 2.0;
    cycle = -preroll_cycles - 1;
    clocks_running = 1;
    forever begin
      #(half_ns);
      core_sync2 = core_sync1;
      core_sync1 = rst_n;
      if (((cycle + 1) & 1) == 0) begin
        axi_sync2 = axi_sync1;
        axi_sync1 = axi_rst_n;
      end
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ((cycle & 1) == 0);
      #(drive_ns);
      if (random_inputs)
        randomize_inputs();
      else
        idle_stream_inputs();
      traffic_step();
      ->tick;
      #(half_ns - drive_ns);
      clk = 1'b0;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      @(tick);
  endtask

  task automatic wait_even();
    while ((cycle & 1) != 0)
      @(tick);
  endtask

  // Stream drivers

  int gain_step_percent = 0;
  logic [1:0] gain_step_every = 2'b00;
  int last_tx_driven = -1000;
  int last_rx_driven = -1000;

  task automatic drive_tx(input logic signed [15:0] i0, input logic signed [15:0] q0,
                          input logic signed [15:0] i1, input logic signed [15:0] q1);
    tx_valid = 1'b1;
    tx_i0 = i0;
    tx_q0 = q0;
    tx_i1 = i1;
    tx_q1 = q1;
    last_tx_driven = cycle;
  endtask

  task automatic drive_rx(input logic signed [15:0] i0, input logic signed [15:0] q0,
                          input logic signed [15:0] i1, input logic signed [15:0] q1,
                          input logic gain_step0, input logic gain_step1);
    rx_valid = 1'b1;
    rx_i0 = i0;
    rx_q0 = q0;
    rx_i1 = i1;
    rx_q1 = q1;
    rx_gain_step0 = gain_step0;
    rx_gain_step1 = gain_step1;
    last_rx_driven = cycle;
  endtask

  task automatic drive_tx_random();
    drive_tx(16'($urandom), 16'($urandom), 16'($urandom), 16'($urandom));
  endtask

  task automatic drive_rx_random();
    logic flag0;
    logic flag1;
    flag0 = ($urandom_range(99) < gain_step_percent) || gain_step_every[0];
    flag1 = ($urandom_range(99) < gain_step_percent) || gain_step_every[1];
    drive_rx(16'($urandom), 16'($urandom), 16'($urandom), 16'($urandom), flag0, flag1);
  endtask

  // Background traffic
  bit traffic_on = 0;
  int traffic_gap_mode = 0;
  int traffic_rx_offset = 2;
  int traffic_next_tx = -1;
  int traffic_pattern = 0;
  int traffic_rx_due[$];
  int traffic_rx_skip = 0;

  // Quiet traffic with zero RX and TX data but for one impulse sample
  bit traffic_quiet = 0;
  logic [63:0] traffic_impulse = 64'h0;
  int quiet_tx_cycles[$];
  int quiet_rx_cycles[$];

  // Gap modes: 0 every 5 cycles, 1 the 78.75/15.36 pattern, 2 random 5 to 7, 3 every 6 cycles
  function automatic int traffic_gap();
    int gap;
    if (traffic_gap_mode == 3) begin
      gap = 6;
    end else if (traffic_gap_mode == 1) begin
      traffic_pattern = traffic_pattern + 65;
      gap = 5;
      if (traffic_pattern >= 512) begin
        traffic_pattern = traffic_pattern - 512;
        gap = 6;
      end
    end else if (traffic_gap_mode == 2) begin
      gap = 5 + int'($urandom_range(2));
    end else begin
      gap = 5;
    end
    return gap;
  endfunction

  // Runs in the clock process ahead of tick, so tests see this cycle's valids
  task automatic traffic_step();
    if (traffic_on) begin
      if (traffic_next_tx < cycle)
        traffic_next_tx = cycle;
      if (cycle == traffic_next_tx) begin
        if (traffic_quiet) begin
          drive_tx(traffic_impulse[15:0], traffic_impulse[31:16], traffic_impulse[47:32], traffic_impulse[63:48]);
          traffic_impulse = 64'h0;
          quiet_tx_cycles.push_back(cycle);
        end else begin
          drive_tx_random();
        end
        if (traffic_rx_skip > 0)
          traffic_rx_skip--;
        else
          traffic_rx_due.push_back(cycle + traffic_rx_offset);
        traffic_next_tx = cycle + traffic_gap();
      end
    end
    if (traffic_rx_due.size() > 0 && traffic_rx_due[0] <= cycle) begin
      void'(traffic_rx_due.pop_front());
      if (traffic_quiet) begin
        drive_rx(16'h0, 16'h0, 16'h0, 16'h0, 1'b0, 1'b0);
        quiet_rx_cycles.push_back(cycle);
      end else begin
        drive_rx_random();
      end
    end
  endtask

  task automatic traffic_start(input int gap_mode, input int rx_offset);
    traffic_gap_mode = gap_mode;
    traffic_rx_offset = rx_offset;
    traffic_next_tx = cycle + 1;
    traffic_on = 1;
  endtask

  // Stop and let every accepted sample come out
  task automatic traffic_stop();
    traffic_on = 0;
    while (traffic_rx_due.size() > 0)
      @(tick);
    wait_cycles(RX_LATENCY_LIMIT + 4);
  endtask

  // Port model

  typedef struct {
    int cycle;
    logic signed [15:0] i0;
    logic signed [15:0] q0;
    logic signed [15:0] i1;
    logic signed [15:0] q1;
    bit check_value;
    bit overdue_reported;
  } rx_sample_t;

  rx_sample_t outstanding[$];
  int exact_from_cycle = 1 << 30;
  int exact_until_cycle = 1 << 30;
  int rx_latency_max = -1;
  bit rx_latency_varied = 0;
  int residuals_seen = 0;
  logic [63:0] res_held = 64'h0;
  bit res_held_valid = 0;
  bit res_hold_reported = 0;
  bit core_ran_last_cycle = 0;
  int random_inputs_ended = 2;
  int scan_quiet_cycles = 8;
  int discarded_by_reset = 0;

  // Counts of valids; taken counts restart at each core reset
  int rx_accepted = 0;
  int tx_accepted = 0;
  int rx_dropped = 0;
  int tx_dropped = 0;
  int rx_refused = 0;
  int tx_refused = 0;
  int gain_step_count[2] = '{0, 0};
  bit rx_has_last = 0;
  int rx_last_cycle = 0;
  bit tx_has_last = 0;
  int tx_last_cycle = 0;
  bit tx_overrun_model = 0;
  bit rx_overrun_model = 0;
  bit spacing_known = 0;
  int spacing_least = 255;
  int spacing_greatest = 0;
  int rx_accept_cycles[$];
  logic [1:0] rx_accept_flags[$];

  // Residuals kept for a directed comparison
  bit capture_on = 0;
  logic [63:0] captured[$];

  // Expected residuals from a model case
  bit exp_mode = 0;
  bit exp_closed = 0;
  int exp_index = 0;
  int exp_res[$][4];

  task automatic clear_core_model();
    rx_accepted = 0;
    tx_accepted = 0;
    rx_has_last = 0;
    tx_has_last = 0;
    gain_step_count[0] = 0;
    gain_step_count[1] = 0;
    tx_overrun_model = 0;
    rx_overrun_model = 0;
    spacing_known = 1;
    spacing_least = 255;
    spacing_greatest = 0;
    rx_accept_cycles.delete();
    rx_accept_flags.delete();
  endtask

  // RX_COUNT and GAIN_STEPr as a read with its handshake at edge E returns them
  function automatic int rx_count_at(input int edge_cycle, input int what);
    int count;
    count = 0;
    foreach (rx_accept_cycles[k])
      if (rx_accept_cycles[k] <= edge_cycle - 1 - STATUS_EVENT_EDGES)
        count += (what == 0) ? 1 : int'(rx_accept_flags[k][what - 1]);
    return count;
  endfunction


  task automatic check_residual();
    rx_sample_t sample;
    int latency;
    residuals_seen++;
    if (capture_on)
      captured.push_back({res_q1, res_i1, res_q0, res_i0});
    if (outstanding.size() == 0) begin
      report_error($sformatf("residual (%0d %0d %0d %0d) with no accepted RX sample outstanding",
                             res_i0, res_q0, res_i1, res_q1));
    end else begin
      sample = outstanding.pop_front();
      latency = cycle - sample.cycle;
      if (latency > rx_latency_max)
        rx_latency_max = latency;
      // Receive latency: the estimate is ready when subtracted, so L_RX is fixed
      if (latency != RX_LATENCY && !rx_latency_varied) begin
        rx_latency_varied = 1;
        report_error($sformatf("receive latency %0d for the RX sample of cycle %0d, expected %0d",
                               latency, sample.cycle, RX_LATENCY));
      end
      if (sample.check_value && {res_i0, res_q0, res_i1, res_q1} != {sample.i0, sample.q0, sample.i1, sample.q1})
        report_mismatch($sformatf("uncancelled residual of RX cycle %0d: expected %0d %0d %0d %0d, seen %0d %0d %0d %0d",
                               sample.cycle, sample.i0, sample.q0, sample.i1, sample.q1,
                               res_i0, res_q0, res_i1, res_q1));
    end
    if (exp_mode && !exp_closed) begin
      if (exp_index >= exp_res.size()) begin
        report_error($sformatf("residual %0d (%0d %0d %0d %0d) beyond the %0d in the expected file",
                               exp_index, res_i0, res_q0, res_i1, res_q1, exp_res.size()));
      end else if (res_i0 != 16'(exp_res[exp_index][0]) || res_q0 != 16'(exp_res[exp_index][1]) ||
                   res_i1 != 16'(exp_res[exp_index][2]) || res_q1 != 16'(exp_res[exp_index][3])) begin
        report_mismatch($sformatf("residual %0d: expected %0d %0d %0d %0d, seen %0d %0d %0d %0d",
                               exp_index, exp_res[exp_index][0], exp_res[exp_index][1],
                               exp_res[exp_index][2], exp_res[exp_index][3],
                               res_i0, res_q0, res_i1, res_q1));
      end
      exp_index++;
    end
  endtask

  task automatic accept_inputs();
    int spacing;
    rx_sample_t sample;

    // TX first, so a TX valid in the cycle of an RX valid counts for its spacing
    if (tx_valid) begin
      if (!(core_sync1 && core_sync2)) begin
        tx_refused++;
      end else if (tx_has_last && cycle - tx_last_cycle < SAMPLE_GAP_MIN) begin
        tx_dropped++;
        tx_overrun_model = 1;
        spacing_known = 0;
      end else begin
        tx_accepted++;
        tx_has_last = 1;
        tx_last_cycle = cycle;
      end
    end

    if (rx_valid) begin
      if (!(core_sync1 && core_sync2)) begin
        rx_refused++;
      end else if (rx_has_last && cycle - rx_last_cycle < SAMPLE_GAP_MIN) begin
        rx_dropped++;
        rx_overrun_model = 1;
      end else begin
        rx_accepted++;
        rx_has_last = 1;
        rx_last_cycle = cycle;
        rx_accept_cycles.push_back(cycle);
        rx_accept_flags.push_back({rx_gain_step1, rx_gain_step0});
        if (rx_gain_step0)
          gain_step_count[0]++;
        if (rx_gain_step1)
          gain_step_count[1]++;
        if (tx_has_last) begin
          spacing = cycle - tx_last_cycle;
          if (spacing > 255)
            spacing = 255;
          if (spacing < spacing_least)
            spacing_least = spacing;
          if (spacing > spacing_greatest)
            spacing_greatest = spacing;
        end else begin
          spacing_known = 0;
        end
        sample.cycle = cycle;
        sample.i0 = rx_i0;
        sample.q0 = rx_q0;
        sample.i1 = rx_i1;
        sample.q1 = rx_q1;
        sample.check_value = (cycle >= exact_from_cycle && cycle < exact_until_cycle);
        sample.overdue_reported = 0;
        outstanding.push_back(sample);
      end
    end
  endtask

  // Core side, sampled in the middle of every clk cycle
  task automatic monitor_core();
    if (!core_sync2) begin
      if (res_valid)
        report_error("res_valid while the core is in reset");
      discarded_by_reset += outstanding.size();
      outstanding.delete();
      clear_core_model();
    end else if (res_valid) begin
      check_residual();
    end

    if (outstanding.size() > 0 && !outstanding[0].overdue_reported &&
        cycle - outstanding[0].cycle > RX_LATENCY) begin
      outstanding[0].overdue_reported = 1;
      report_error($sformatf("no residual %0d cycles after the RX sample accepted in cycle %0d",
                             RX_LATENCY, outstanding[0].cycle));
    end

    // Residual outputs hold between residuals. At the edge that clears the
    // core they may take the dropped residual, as the interface allows, and
    // random scan_en and test_mode values leave functional mode.
    if (res_valid || (!core_sync2 && core_ran_last_cycle) || random_inputs || random_inputs_ended < 2) begin
      res_held = {res_i0, res_q0, res_i1, res_q1};
      res_held_valid = 1;
    end else if (res_held_valid && {res_i0, res_q0, res_i1, res_q1} != res_held && !res_hold_reported) begin
      res_hold_reported = 1;
      report_error($sformatf("residual outputs changed from %0d %0d %0d %0d to %0d %0d %0d %0d while res_valid is 0%s",
                             $signed(res_held[63:48]), $signed(res_held[47:32]), $signed(res_held[31:16]),
                             $signed(res_held[15:0]), res_i0, res_q0, res_i1, res_q1,
                             core_sync2 ? "" : " (core in reset)"));
    end

    core_ran_last_cycle = core_sync2;
    random_inputs_ended = random_inputs ? 0 : random_inputs_ended + 1;
    scan_quiet_cycles = scan_en ? 0 : scan_quiet_cycles + 1;

    accept_inputs();
  endtask

  // AXI side, sampled in the clk cycle before each axi_clk edge
  int axi_writes_open = 0;
  int axi_data_open = 0;
  int axi_reads_open = 0;

  task automatic monitor_axi();
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    b_handshake = s_axi_bvalid && s_axi_bready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    r_handshake = s_axi_rvalid && s_axi_rready;

    if (!axi_sync2) begin
      // Judge the slave in reset unless scan_en was high in the last 8 cycles: the scan flops of a
      // netlist, the reset synchronizer's among them, then hold chain data, and the synchronizer needs
      // two axi_clk edges to bring the port reset through again. test_mode stays judged, since it
      // passes the port reset straight to the slave.
      if (scan_quiet_cycles >= 8) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          report_error($sformatf("AXI ready high before edge %0d while axi_rst_n holds the slave in reset", cycle + 1));
        if (aw_handshake || w_handshake || ar_handshake)
          report_error($sformatf("AXI transfer accepted at axi_clk edge %0d while axi_rst_n holds the slave in reset",
                                 cycle + 1));
        if (s_axi_bvalid || s_axi_rvalid)
          report_error("AXI response valid while the slave is in reset");
      end
      axi_writes_open = 0;
      axi_data_open = 0;
      axi_reads_open = 0;
    end else if (!random_inputs) begin
      if (s_axi_bvalid && (axi_writes_open == 0 || axi_data_open == 0))
        report_error("BVALID with no write address and data accepted");
      if (s_axi_rvalid && axi_reads_open == 0)
        report_error("RVALID with no read address accepted");
      if ((axi_writes_open > 0 && s_axi_awready) || (axi_data_open > 0 && s_axi_wready))
        report_error("write channel ready while a write is held or unanswered");
      if (axi_reads_open > 0 && s_axi_arready)
        report_error("ARREADY while a read is unanswered");
      if (aw_handshake)
        axi_writes_open++;
      if (w_handshake)
        axi_data_open++;
      if (b_handshake) begin
        axi_writes_open--;
        axi_data_open--;
      end
      if (ar_handshake)
        axi_reads_open++;
      if (r_handshake)
        axi_reads_open--;
    end
  endtask

  always @(negedge clk) begin
    if (monitor_on && cycle >= 0) begin
      monitor_core();
      if ((cycle & 1) != 0)
        monitor_axi();
    end
  end

  // AXI4-Lite master

  bit write_busy = 0;
  bit read_busy = 0;

  // core_reset: the core was in reset in the cycle before the handshake, so status registers answer SLVERR
  typedef struct {
    logic [1:0] resp;
    int aw_edge;
    int w_edge;
    int b_edge;
    bit aborted;
    bit core_reset;
  } write_result_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] resp;
    int ar_edge;
    int r_edge;
    bit aborted;
    bit core_reset;
    int rx_count;
    int gain_step0;
    int gain_step1;
    int gain_step0_early;
    int gain_step1_early;
  } read_result_t;

  // Address and data wait their delays in axi_clk cycles; returns at the tick after the response
  task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay, input int w_delay, output write_result_t result);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit reset_seen;
    int guard;
    logic [1:0] resp;

    while (write_busy)
      @(tick);
    write_busy = 1;
    wait_even();
    aw_wait = aw_delay;
    w_wait = w_delay;
    aw_done = 0;
    w_done = 0;
    guard = 0;
    result.resp = 2'bxx;
    result.aw_edge = -1;
    result.w_edge = -1;
    result.b_edge = -1;
    result.aborted = 0;
    result.core_reset = 0;

    forever begin
      s_axi_awvalid = !aw_done && aw_wait <= 0;
      s_axi_awaddr = addr;
      s_axi_awprot = 3'b000;
      s_axi_wvalid = !w_done && w_wait <= 0;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_bready = 1'b1;

      // Sample in the second clk cycle of this axi_clk cycle
      @(negedge clk);
      @(tick);
      @(negedge clk);
      reset_seen = !axi_rst_n;
      aw_handshake = s_axi_awvalid && s_axi_awready;
      w_handshake = s_axi_wvalid && s_axi_wready;
      b_handshake = s_axi_bvalid && s_axi_bready;
      resp = s_axi_bresp;
      if ((aw_handshake && (w_done || w_handshake)) || (w_handshake && aw_done))
        result.core_reset = !core_sync2;
      @(tick);

      if (aw_handshake) begin
        aw_done = 1;
        result.aw_edge = cycle;
      end
      if (w_handshake) begin
        w_done = 1;
        result.w_edge = cycle;
      end
      if (b_handshake) begin
        result.resp = resp;
        result.b_edge = cycle;
        if (result.b_edge != ((result.aw_edge > result.w_edge) ? result.aw_edge : result.w_edge) + 2)
          report_error($sformatf("write to 0x%03h: response taken at edge %0d, address and data at %0d and %0d",
                                 addr, result.b_edge, result.aw_edge, result.w_edge));
        break;
      end
      if (reset_seen) begin
        result.aborted = 1;
        break;
      end
      aw_wait--;
      w_wait--;
      guard++;
      if (guard > 200) begin
        report_error($sformatf("AXI write to 0x%03h got no response", addr));
        result.aborted = 1;
        break;
      end
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_busy = 0;
  endtask

  task automatic axi_read_full(input logic [11:0] addr, output read_result_t result);
    bit ar_done;
    bit ar_handshake;
    bit r_handshake;
    bit reset_seen;
    int guard;
    logic [31:0] data;
    logic [1:0] resp;

    while (read_busy)
      @(tick);
    read_busy = 1;
    wait_even();
    ar_done = 0;
    guard = 0;
    result.data = 32'hx;
    result.resp = 2'bxx;
    result.ar_edge = -1;
    result.r_edge = -1;
    result.aborted = 0;
    result.core_reset = 0;
    result.rx_count = 0;
    result.gain_step0 = 0;
    result.gain_step1 = 0;
    result.gain_step0_early = 0;
    result.gain_step1_early = 0;

    forever begin
      s_axi_arvalid = !ar_done;
      s_axi_araddr = addr;
      s_axi_arprot = 3'b000;
      s_axi_rready = 1'b1;

      @(negedge clk);
      @(tick);
      @(negedge clk);
      reset_seen = !axi_rst_n;
      ar_handshake = s_axi_arvalid && s_axi_arready;
      r_handshake = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      resp = s_axi_rresp;
      if (ar_handshake) begin
        result.core_reset = !core_sync2;
        result.rx_count = rx_count_at(cycle + 1, 0);
        result.gain_step0 = rx_count_at(cycle + 1, 1);
        result.gain_step1 = rx_count_at(cycle + 1, 2);
        result.gain_step0_early = rx_count_at(cycle + 1 - RX_LATENCY - 2, 1);
        result.gain_step1_early = rx_count_at(cycle + 1 - RX_LATENCY - 2, 2);
      end
      @(tick);

      if (ar_handshake) begin
        ar_done = 1;
        result.ar_edge = cycle;
      end
      if (r_handshake) begin
        result.data = data;
        result.resp = resp;
        result.r_edge = cycle;
        if (result.r_edge != result.ar_edge + 2)
          report_error($sformatf("read of 0x%03h: data taken at edge %0d, address at %0d", addr, result.r_edge,
                                 result.ar_edge));
        break;
      end
      if (reset_seen) begin
        result.aborted = 1;
        break;
      end
      guard++;
      if (guard > 200) begin
        report_error($sformatf("AXI read of 0x%03h got no response", addr));
        result.aborted = 1;
        break;
      end
    end

    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_busy = 0;
  endtask

  task automatic reg_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    write_result_t result;
    axi_write_full(addr, data, strb, 0, 0, result);
    if (result.aborted)
      report_error($sformatf("write of 0x%08h to 0x%03h was not completed", data, addr));
    else if (result.resp != RESP_OKAY)
      report_error($sformatf("write of 0x%08h to 0x%03h answered BRESP %0d, expected OKAY", data, addr, result.resp));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    reg_write_strobe(addr, data, 4'hf);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    read_result_t result;
    axi_read_full(addr, result);
    data = result.data;
    if (result.aborted)
      report_error($sformatf("read of 0x%03h was not completed", addr));
    else if (result.resp != RESP_OKAY)
      report_error($sformatf("read of 0x%03h answered RRESP %0d, expected OKAY", addr, result.resp));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h",
                             what, data, addr, expected, mask));
  endtask

  // RX_COUNT or GAIN_STEPr read at any time, against the status timing and the core reset window
  task automatic check_count_read(input read_result_t result, input logic [11:0] addr, input string what);
    int expected;
    int least;
    expected = (addr == REG_RX_COUNT) ? result.rx_count : (addr == REG_GAIN_STEP0) ? result.gain_step0 :
               result.gain_step1;

    // Gain steps are counted where the engine decides on a commit, up to the residual, with no stated cycle
    least = expected;
    if (addr != REG_RX_COUNT)
      least = (addr == REG_GAIN_STEP0) ? result.gain_step0_early : result.gain_step1_early;
    if (result.aborted)
      report_error($sformatf("%s: read of 0x%03h not completed", what, addr));
    else if (result.core_reset && (result.resp != RESP_SLVERR || result.data !== 32'h0))
      report_error($sformatf("%s: read of 0x%03h at edge %0d in a core reset gave RRESP %0d data 0x%08h, expected SLVERR and 0",
                             what, addr, result.ar_edge, result.resp, result.data));
    else if (!result.core_reset && (result.resp != RESP_OKAY || int'(result.data) < least || int'(result.data) > expected))
      report_error($sformatf("%s: read of 0x%03h at edge %0d gave RRESP %0d data %0d, expected OKAY and %0d to %0d",
                             what, addr, result.ar_edge, result.resp, result.data, least, expected));
  endtask

  // Register expectations

  localparam int SETTING_COUNT = 8;
  logic [11:0] setting_addr[SETTING_COUNT] = '{REG_CONTROL, REG_DELAY, REG_NCO_STEP, REG_P0,
                                               REG_MEAS_VAR0, REG_MEAS_VAR1, REG_PROC_VAR0, REG_PROC_VAR1};
  logic [31:0] setting_reset[SETTING_COUNT] = '{32'h0, 32'h5, 32'h0, 32'h01000000,
                                                32'h00010000, 32'h00010000, 32'h00000100, 32'h00000100};
  logic [31:0] setting_bits[SETTING_COUNT] = '{32'h7, 32'h000F01FF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                                               32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
  string setting_name[SETTING_COUNT] = '{"CONTROL", "DELAY", "NCO_STEP", "P0",
                                         "MEAS_VAR0", "MEAS_VAR1", "PROC_VAR0", "PROC_VAR1"};

  localparam int CORE_REG_COUNT = 8;
  logic [11:0] core_reg_addr[CORE_REG_COUNT] = '{REG_STATUS, REG_SPACING, REG_GAIN_STEP0, REG_GAIN_STEP1,
                                                 REG_UPDATES0, REG_UPDATES1, REG_UPDATE_LAT, REG_RX_COUNT};

  // DELAY after a write: D is taken from bits [15:0], so that a written 600 holds 500
  function automatic logic [31:0] delay_held(input logic [31:0] written);
    logic [15:0] d;
    d = written[15:0];
    if (d < 16'd5)
      d = 16'd5;
    if (d > 16'd500)
      d = 16'd500;
    return {12'h0, written[19:16], 7'h0, d[8:0]};
  endfunction

  function automatic logic [31:0] merge_strobe(input logic [31:0] old_value, input logic [31:0] new_value,
                                               input logic [3:0] strb);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strb[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  task automatic check_settings(input logic [31:0] expected[SETTING_COUNT], input string what);
    for (int k = 0; k < SETTING_COUNT; k++)
      reg_check(setting_addr[k], expected[k], 32'hFFFFFFFF, $sformatf("%s %s", what, setting_name[k]));
  endtask

  task automatic check_settings_reset(input string what);
    check_settings(setting_reset, what);
  endtask

  // Status registers against the port model; traffic must be stopped
  task automatic check_status_counts(input string what, input bit expect_no_updates);
    logic [31:0] data;
    reg_check(REG_RX_COUNT, rx_accepted, 32'hFFFFFFFF, {what, " RX_COUNT"});
    reg_check(REG_GAIN_STEP0, gain_step_count[0], 32'hFFFFFFFF, {what, " GAIN_STEP0"});
    reg_check(REG_GAIN_STEP1, gain_step_count[1], 32'hFFFFFFFF, {what, " GAIN_STEP1"});
    reg_check(REG_STATUS, {30'h0, rx_overrun_model, tx_overrun_model}, 32'h3, {what, " STATUS overrun flags"});
    if (expect_no_updates) begin
      reg_check(REG_UPDATES0, 0, 32'hFFFFFFFF, {what, " UPDATES0"});
      reg_check(REG_UPDATES1, 0, 32'hFFFFFFFF, {what, " UPDATES1"});
      reg_check(REG_UPDATE_LAT, 0, 32'hFFFFFFFF, {what, " UPDATE_LAT"});
    end
    if (spacing_known)
      reg_check(REG_SPACING, {16'h0, 8'(spacing_greatest), 8'(spacing_least)}, 32'hFFFFFFFF, {what, " SPACING"});
  endtask

  // Resets

  // Core reset at the port: low from the tick of this cycle for length clk cycles
  task automatic pulse_core_reset(input int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // AXI reset at the port: low from the tick of this cycle for length axi_clk cycles
  task automatic pulse_axi_reset(input int length);
    axi_rst_n = 1'b0;
    wait_cycles(2 * length);
    axi_rst_n = 1'b1;
  endtask

  // First axi_clk edge at which a transfer raised after a port release may be taken
  function automatic int axi_first_accept_edge(input int release_cycle, input int raise_cycle);
    int first_edge;
    int sync_edge;
    first_edge = release_cycle + 2 - (release_cycle & 1);
    sync_edge = first_edge + 2;
    return (raise_cycle + AXI_ACCEPT_CYCLES > sync_edge + AXI_ACCEPT_CYCLES)
           ? raise_cycle + AXI_ACCEPT_CYCLES : sync_edge + AXI_ACCEPT_CYCLES;
  endfunction

  // Read and write in the first cycle after an AXI reset ends, with their acceptance edges
  task automatic axi_access_after_reset(input int release_cycle, input string what);
    write_result_t write_result;
    read_result_t read_result;
    int expected_edge;
    logic [31:0] pattern;
    pattern = $urandom;
    expected_edge = axi_first_accept_edge(release_cycle, cycle + (cycle & 1));
    fork
      axi_write_full(REG_NCO_STEP, pattern, 4'hf, 0, 0, write_result);
      axi_read_full(REG_CONTROL, read_result);
    join
    if (write_result.aborted || write_result.resp != RESP_OKAY)
      report_error($sformatf("%s: first write after the AXI reset failed", what));
    else if (write_result.aw_edge != expected_edge || write_result.w_edge != expected_edge)
      report_error($sformatf("%s: first write after the AXI reset released in cycle %0d taken at edges %0d/%0d, expected %0d",
                             what, release_cycle, write_result.aw_edge, write_result.w_edge, expected_edge));
    if (read_result.aborted || read_result.resp != RESP_OKAY)
      report_error($sformatf("%s: first read after the AXI reset failed", what));
    else if (read_result.ar_edge != expected_edge)
      report_error($sformatf("%s: first read after the AXI reset released in cycle %0d taken at edge %0d, expected %0d",
                             what, release_cycle, read_result.ar_edge, expected_edge));
    else if (read_result.data !== 32'h0)
      report_error($sformatf("%s: CONTROL read 0x%08h right after the AXI reset", what, read_result.data));
    reg_check(REG_NCO_STEP, pattern, 32'hFFFFFFFF, {what, " NCO_STEP written first after the AXI reset"});
    reg_write(REG_NCO_STEP, 32'h0);
  endtask

  // Model cases

  localparam int EVENT_TX = 0;
  localparam int EVENT_RX = 1;
  localparam int EVENT_WR = 2;
  localparam int EVENT_RD = 3;
  localparam int EVENT_RSTCORE = 4;
  localparam int EVENT_RSTAXI = 5;
  localparam int EVENT_END = 6;

  typedef struct {
    int cycle;
    int kind;
    longint value0;
    longint value1;
    longint value2;
    longint value3;
    longint value4;
    longint value5;
  } stim_event_t;

  stim_event_t stim[$];
  int stim_end_cycle = -1;
  int stim_reads_checked = 0;
  int stim_writes_done = 0;
  int stim_write_queue[$];
  int stim_read_queue[$];

  function automatic bit is_comment(input string line);
    for (int k = 0; k < line.len(); k++) begin
      if (line[k] == "#")
        return 1;
      if (line[k] != " " && line[k] != "\t" && line[k] != "\n" && line[k] != "\r")
        return 0;
    end
    return 1;
  endfunction

  task automatic load_case(input string name);
    int fd;
    int status;
    int line_number;
    string line;
    string word;
    int event_cycle;
    stim_event_t item;
    int values[4];
    longint hex[3];

    fd = $fopen({cases_dir, "/", name, ".stim"}, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s/%s.stim", cases_dir, name));
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      status = $fgets(line, fd);
      line_number++;
      if (status == 0 || is_comment(line))
        continue;
      status = $sscanf(line, "%d %s", event_cycle, word);
      if (status != 2) begin
        report_error($sformatf("%s.stim line %0d unreadable: %s", name, line_number, line));
        continue;
      end
      item.cycle = event_cycle;
      item.value0 = 0;
      item.value1 = 0;
      item.value2 = 0;
      item.value3 = 0;
      item.value4 = 0;
      item.value5 = 0;
      if (word == "TX") begin
        item.kind = EVENT_TX;
        status = $sscanf(line, "%d %s %d %d %d %d", event_cycle, word, values[0], values[1], values[2], values[3]);
        if (status != 6)
          report_error($sformatf("%s.stim line %0d: bad TX", name, line_number));
        item.value0 = values[0];
        item.value1 = values[1];
        item.value2 = values[2];
        item.value3 = values[3];
      end else if (word == "RX") begin
        int flags[2];
        item.kind = EVENT_RX;
        status = $sscanf(line, "%d %s %d %d %d %d %d %d", event_cycle, word, values[0], values[1],
                         values[2], values[3], flags[0], flags[1]);
        if (status != 8)
          report_error($sformatf("%s.stim line %0d: bad RX", name, line_number));
        item.value0 = values[0];
        item.value1 = values[1];
        item.value2 = values[2];
        item.value3 = values[3];
        item.value4 = flags[0];
        item.value5 = flags[1];
      end else if (word == "WR") begin
        item.kind = EVENT_WR;
        status = $sscanf(line, "%d %s %h %h", event_cycle, word, hex[0], hex[1]);
        if (status != 4)
          report_error($sformatf("%s.stim line %0d: bad WR", name, line_number));
        item.value0 = hex[0];
        item.value1 = hex[1];
      end else if (word == "RD") begin
        item.kind = EVENT_RD;
        status = $sscanf(line, "%d %s %h %h %h", event_cycle, word, hex[0], hex[1], hex[2]);
        if (status != 5)
          report_error($sformatf("%s.stim line %0d: bad RD", name, line_number));
        item.value0 = hex[0];
        item.value1 = hex[1];
        item.value2 = hex[2];
      end else if (word == "RSTCORE") begin
        item.kind = EVENT_RSTCORE;
        status = $sscanf(line, "%d %s %d", event_cycle, word, values[0]);
        item.value0 = values[0];
      end else if (word == "RSTAXI") begin
        item.kind = EVENT_RSTAXI;
        status = $sscanf(line, "%d %s %d", event_cycle, word, values[0]);
        item.value0 = values[0];
      end else if (word == "END") begin
        item.kind = EVENT_END;
        stim_end_cycle = event_cycle;
      end else begin
        report_error($sformatf("%s.stim line %0d: unknown event %s", name, line_number, word));
        continue;
      end
      if (stim.size() > 0 && event_cycle < stim[stim.size() - 1].cycle)
        report_error($sformatf("%s.stim line %0d out of cycle order", name, line_number));
      stim.push_back(item);
    end
    $fclose(fd);

    fd = $fopen({cases_dir, "/", name, ".exp"}, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s/%s.exp", cases_dir, name));
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      status = $fgets(line, fd);
      line_number++;
      if (status == 0 || is_comment(line))
        continue;
      status = $sscanf(line, "%d %d %d %d", values[0], values[1], values[2], values[3]);
      if (status != 4) begin
        report_error($sformatf("%s.exp line %0d unreadable: %s", name, line_number, line));
        continue;
      end
      exp_res.push_back(values);
    end
    $fclose(fd);

    if (stim_end_cycle < 0)
      report_error($sformatf("%s.stim has no END line", name));
    note($sformatf("case %s: %0d events, %0d residuals expected, END at cycle %0d",
                   name, stim.size(), exp_res.size(), stim_end_cycle));
  endtask

  // AXI engines for the case, one transfer at a time per direction
  task automatic stim_write_engine();
    stim_event_t item;
    write_result_t result;
    forever begin
      while (stim_write_queue.size() == 0)
        @(tick);
      item = stim[stim_write_queue[0]];
      wait_until(item.cycle);
      if (cycle > item.cycle + 1)
        note($sformatf("case write of cycle %0d starts late, in cycle %0d", item.cycle, cycle));
      axi_write_full(12'(item.value0), 32'(item.value1), 4'hf, 0, 0, result);
      if (result.aborted)
        report_error($sformatf("case write of cycle %0d to 0x%03h not completed", item.cycle, 12'(item.value0)));
      else if (result.resp != RESP_OKAY)
        report_error($sformatf("case write of cycle %0d to 0x%03h answered BRESP %0d",
                               item.cycle, 12'(item.value0), result.resp));
      stim_writes_done++;
      void'(stim_write_queue.pop_front());
    end
  endtask

  task automatic stim_read_engine();
    stim_event_t item;
    read_result_t result;
    logic [31:0] value;
    logic [31:0] mask;
    forever begin
      while (stim_read_queue.size() == 0)
        @(tick);
      item = stim[stim_read_queue[0]];
      wait_until(item.cycle);
      if (cycle > item.cycle + 1)
        note($sformatf("case read of cycle %0d starts late, in cycle %0d", item.cycle, cycle));
      axi_read_full(12'(item.value0), result);
      value = 32'(item.value1);
      mask = 32'(item.value2);
      if (result.aborted)
        report_error($sformatf("case read of cycle %0d of 0x%03h not completed", item.cycle, 12'(item.value0)));
      else if (result.resp != RESP_OKAY)
        report_error($sformatf("case read of cycle %0d of 0x%03h answered RRESP %0d",
                               item.cycle, 12'(item.value0), result.resp));
      else if ((result.data & mask) != (value & mask))
        report_error($sformatf("case read of cycle %0d of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h",
                               item.cycle, 12'(item.value0), result.data, value, mask));
      stim_reads_checked++;
      void'(stim_read_queue.pop_front());
    end
  endtask

  task automatic replay_case();
    int k;
    stim_event_t item;
    k = 0;
    fork
      stim_write_engine();
      stim_read_engine();
    join_none
    while (k < stim.size()) begin
      wait_until(stim[k].cycle);
      item = stim[k];
      case (item.kind)
        EVENT_TX: drive_tx(16'(item.value0), 16'(item.value1), 16'(item.value2), 16'(item.value3));
        EVENT_RX: drive_rx(16'(item.value0), 16'(item.value1), 16'(item.value2), 16'(item.value3),
                           1'(item.value4), 1'(item.value5));
        EVENT_WR: stim_write_queue.push_back(k);
        EVENT_RD: stim_read_queue.push_back(k);
        EVENT_RSTCORE: begin
          automatic int length = int'(item.value0);
          note($sformatf("case core reset for %0d cycles", length));
          fork
            pulse_core_reset(length);
          join_none
        end
        EVENT_RSTAXI: begin
          automatic int length = int'(item.value0);
          note($sformatf("case AXI reset for %0d axi_clk cycles", length));
          fork
            pulse_axi_reset(length);
          join_none
        end
        default: ;
      endcase
      k++;
      if (item.kind == EVENT_END)
        break;
    end

    // Stop after the END cycle
    wait_until(stim_end_cycle + 1);
    @(negedge clk);
    exp_closed = 1;
    if (exp_index != exp_res.size())
      report_error($sformatf("%0d residuals seen by END, %0d expected", exp_index, exp_res.size()));
    if (stim_read_queue.size() != 0 || stim_write_queue.size() != 0)
      report_error($sformatf("%0d case reads and %0d writes still waiting at END",
                             stim_read_queue.size(), stim_write_queue.size()));
    note($sformatf("case replayed: %0d residuals compared, %0d register reads checked, %0d writes",
                   exp_index, stim_reads_checked, stim_writes_done));
    @(tick);
  endtask

  // Cycle from which a bench read of the case runs clear of the case's own transfers and resets
  function automatic int quiet_cycle_after(input int start);
    int candidate;
    bit clash;
    candidate = start + (start & 1);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      clash = 0;
      foreach (stim[k]) begin
        if (stim[k].kind != EVENT_TX && stim[k].kind != EVENT_RX && stim[k].kind != EVENT_END &&
            stim[k].cycle >= candidate - 40 && stim[k].cycle <= candidate + 40)
          clash = 1;
      end
      if (!clash)
        return candidate;
      candidate += 2;
    end
    return candidate;
  endfunction

  task automatic run_case(input string name);
    note($sformatf("%s: checks every residual bit for bit against %s.exp and the case's register reads", name, name));
    load_case(name);
    if (stim.size() == 0 || stim_end_cycle < 0)
      return;
    watchdog_cycles = stim_end_cycle + 4000;
    exp_mode = 1;
    replay_case();
  endtask

  // Window checks with the weights held and NCO_STEP 0, so one TX sample always gives the same estimate
  localparam logic [63:0] IMPULSE = {16'sd4000, 16'sd9000, -16'sd7000, 16'sd12000};
  logic [63:0] impulse_response[2];

  // TX samples of the quiet part sent before its first RX sample
  int quiet_rx_skip = 0;

  // DELAY as held at the enable of the quiet part, and the writes made during it
  logic [31:0] delay_word = 32'h5;
  logic [31:0] quiet_start_word = 32'h5;
  int delay_edges[$];
  logic [31:0] delay_words[$];

  // Fill the window with random samples, raise cancel_en with no traffic, then start the quiet part with one impulse
  task automatic impulse_start(input int gap_mode, input int rx_offset);
    reg_write(REG_CONTROL, 32'h0);
    traffic_quiet = 0;
    traffic_start(gap_mode, rx_offset);
    wait_cycles(60);
    traffic_stop();
    reg_write(REG_CONTROL, 32'h1);

    // Capture the quiet part
    captured.delete();
    quiet_tx_cycles.delete();
    quiet_rx_cycles.delete();
    delay_edges.delete();
    delay_words.delete();
    quiet_start_word = delay_word;
    capture_on = 1;
    traffic_quiet = 1;
    traffic_impulse = IMPULSE;
    traffic_rx_skip = quiet_rx_skip;
    traffic_start(gap_mode, rx_offset);
  endtask

  // Write DELAY during the quiet part and keep its handshake edge
  task automatic impulse_delay_write(input logic [31:0] value);
    write_result_t result;
    axi_write_full(REG_DELAY, value, 4'hf, 0, 0, result);
    delay_edges.push_back((result.aw_edge > result.w_edge) ? result.aw_edge : result.w_edge);
    delay_word = delay_held(value);
    delay_words.push_back(delay_word);
  endtask

  task automatic impulse_finish(input int tail_cycles);
    wait_cycles(tail_cycles);
    traffic_stop();
    capture_on = 0;
    traffic_quiet = 0;
  endtask

  task automatic impulse_run(input int gap_mode, input int rx_offset, input int delay_cycle,
                             input logic [31:0] delay_value, output int delay_edge);
    delay_edge = -1;
    impulse_start(gap_mode, rx_offset);
    if (delay_cycle >= 0) begin
      wait_cycles(delay_cycle);
      impulse_delay_write(delay_value);
      delay_edge = delay_edges[0];
    end
    impulse_finish(150);
  endtask

  // Pairing of each quiet RX sample: the DELAY write that set it (-1 the enable, -2 none), and samples since
  int quiet_owner[$];
  int quiet_since[$];
  int quiet_newest[$];

  // Expected residual of each quiet RX sample, with the impulse as TX sample 0
  task automatic expect_quiet(output logic [63:0] expected[$]);
    int base;
    int newest;
    int owner;
    int since;
    int taken;
    bit blocked;
    bit pending;
    logic [31:0] word;
    expected.delete();
    quiet_owner.delete();
    quiet_since.delete();
    quiet_newest.delete();
    base = 0;
    word = quiet_start_word;
    pending = 1;
    owner = -1;
    since = 0;
    taken = 0;
    foreach (quiet_rx_cycles[m]) begin
      base++;
      since++;

      // Take each DELAY write once its blocked cycles have passed
      while (taken < delay_edges.size() && quiet_rx_cycles[m] > delay_edges[taken] + 10) begin
        pending = 1;
        word = delay_words[taken];
        owner = taken;
        taken++;
      end

      // Newest TX sample at least S cycles before the RX sample
      newest = -1;
      foreach (quiet_tx_cycles[k])
        if (quiet_tx_cycles[k] <= quiet_rx_cycles[m] - int'(word[19:16]))
          newest = k;

      // Samples near a DELAY write pass uncancelled and set no pairing
      blocked = 0;
      foreach (delay_edges[w])
        if (quiet_rx_cycles[m] >= delay_edges[w] - 1 && quiet_rx_cycles[m] <= delay_edges[w] + 10)
          blocked = 1;

      if (blocked) begin
        expected.push_back(64'h0);
        quiet_owner.push_back(-2);
        since = 0;
      end else begin
        // The pairing sample passes uncancelled
        if (pending) begin
          pending = 0;
          since = 0;
          base = newest - int'(word[8:0]);
          expected.push_back(64'h0);
        end else if (base == 0) begin
          expected.push_back(impulse_response[0]);
        end else if (base == 1) begin
          expected.push_back(impulse_response[1]);
        end else begin
          expected.push_back(64'h0);
        end
        quiet_owner.push_back(owner);
      end
      quiet_since.push_back(since);
      quiet_newest.push_back(newest);
    end
  endtask

  // Compare the captured residuals with the pairing rules
  task automatic check_quiet(input string what);
    logic [63:0] expected[$];
    expect_quiet(expected);
    if (expected.size() != captured.size()) begin
      report_error($sformatf("pairing: %0d residuals at %s, expected %0d", captured.size(), what, expected.size()));
      return;
    end
    foreach (captured[k])
      if (captured[k] != expected[k])
        report_error($sformatf("pairing: residual %0h at quiet RX sample %0d at %s, expected %0h",
                               captured[k], k, what, expected[k]));
  endtask

  // Adapt on random traffic, hold the weights, and take the response to the impulse at D = 5
  task automatic impulse_reference(input string run);
    int delay_edge;
    reg_write(REG_NCO_STEP, 32'h0);
    reg_write(REG_DELAY, 32'h5);
    delay_word = 32'h5;
    reg_write(REG_CONTROL, 32'h7);
    traffic_start(1, 2);
    wait_cycles(3000);
    reg_write(REG_CONTROL, 32'h1);
    wait_cycles(300);
    traffic_stop();

    // Take the reference from the two samples whose taps meet the impulse
    impulse_run(0, 2, -1, 32'h5, delay_edge);
    if (captured.size() < 8) begin
      report_error($sformatf("%s: %0d residuals after the enable, expected at least 8", run, captured.size()));
      return;
    end
    impulse_response[0] = captured[5];
    impulse_response[1] = captured[6];
    if (impulse_response[0] == 64'h0 || impulse_response[1] == 64'h0 || impulse_response[0] == impulse_response[1])
      report_error($sformatf("%s: the held weights give no estimate for the impulse, or one alike on both taps", run));
    check_quiet("the reference");
    note($sformatf("%s: impulse response %0h then %0h", run, impulse_response[0], impulse_response[1]));
  endtask

  task automatic window_checks();
    int delay_edge;
    watchdog_cycles = cycle + 90000;
    note("pairing: window entries written before cancel_en rose read zero, one TX impulse gives one response");
    impulse_reference("pairing");

    // Move the RX stream through every phase against the window writes
    for (int gap_mode = 0; gap_mode < 2; gap_mode++) begin
      for (int offset = 0; offset < 10; offset++) begin
        impulse_run(gap_mode, offset, -1, 32'h5, delay_edge);
        check_quiet($sformatf("gap mode %0d, RX offset %0d", gap_mode, offset));
      end
    end
    note("pairing: impulse response checked at 20 stream phases");

    // Set new pairings while the impulse and older entries lie in the taps being rebuilt
    for (int offset = 0; offset < 6; offset++) begin
      for (int write_cycle = 0; write_cycle < 40; write_cycle += 3) begin
        impulse_run(0, offset, write_cycle, 5, delay_edge);
        check_quiet($sformatf("RX offset %0d, D 5 written at edge %0d", offset, delay_edge));
      end
    end
    note("pairing: DELAY of 5 written at 14 points around the impulse, RX offsets 0 to 5");

    // DELAY writes again with samples 6 cycles apart
    for (int offset = 0; offset < 2; offset++) begin
      for (int write_cycle = 0; write_cycle < 40; write_cycle += 2) begin
        impulse_run(3, offset, write_cycle, 5, delay_edge);
        check_quiet($sformatf("gap 6, RX offset %0d, D 5 written at edge %0d", offset, delay_edge));
      end
    end
    note("pairing: DELAY of 5 written at 20 points with samples 6 cycles apart, RX offsets 0 and 1");

    // Pairing held pending while 1 to 8 TX samples arrive after the rise
    for (int gap_mode = 0; gap_mode < 4; gap_mode += 3) begin
      for (int skip = 1; skip <= 8; skip++) begin
        for (int offset = 0; offset < 5; offset += 2) begin
          quiet_rx_skip = skip;
          impulse_run(gap_mode, offset, -1, 32'h5, delay_edge);
          quiet_rx_skip = 0;
          check_quiet($sformatf("gap mode %0d, RX offset %0d, first RX after %0d TX samples", gap_mode, offset, skip));
        end
      end
    end
    note("pairing: first RX sample 1 to 8 TX samples after the rise, RX offsets 0, 2 and 4, gaps of 5 and 6 cycles");
    reg_write(REG_DELAY, 32'h5);
  endtask

  // Tap placement for every D at both sample spacings

  // Each fill of the window tests every ninth D, each written about five TX samples before its tap 0 meets the impulse
  localparam int DELAY_STRIDE = 9;
  localparam int DELAY_LEAD = 5;
  localparam int DELAY_MIN = 5;
  localparam int DELAY_MAX = 500;
  bit delay_landed[3][DELAY_MAX + 1];
  string delay_spacing[3] = '{"samples 5 cycles apart", "samples 6 cycles apart", "the 78.75/15.36 pattern"};
  int delay_misses = 0;

  // Check each DELAY write's pairing, one line for each pairing whose residuals differ
  task automatic delay_taps_check(input int side, input int rx_offset);
    logic [63:0] expected[$];
    int first;
    int expected_at;
    int seen_at;
    int seen_tap1;
    bit differs;
    int word_d;
    int word_s;
    string setting;
    string pairing;
    expect_quiet(expected);
    if (expected.size() != captured.size()) begin
      report_error($sformatf("delay_taps: %0d residuals with %s, RX offset %0d, expected %0d",
                             captured.size(), delay_spacing[side], rx_offset, expected.size()));
      return;
    end

    // Samples before the first pairing of a write
    foreach (captured[m])
      if (quiet_owner[m] < 0 && captured[m] != expected[m])
        report_error($sformatf("delay_taps: residual %0h at quiet RX sample %0d (cycle %0d) outside the probes, expected %0h",
                               captured[m], m, quiet_rx_cycles[m], expected[m]));

    foreach (delay_edges[w]) begin
      first = -1;
      expected_at = -1;
      seen_at = -1;
      seen_tap1 = -1;
      differs = 0;
      foreach (captured[m]) begin
        if (quiet_owner[m] != w)
          continue;
        if (first < 0)
          first = m;
        if (captured[m] != expected[m])
          differs = 1;
        if (expected[m] == impulse_response[0] && quiet_since[m] > 0)
          expected_at = quiet_since[m];
        if (captured[m] == impulse_response[0] && seen_at < 0)
          seen_at = quiet_since[m];
        if (captured[m] == impulse_response[1] && seen_tap1 < 0)
          seen_tap1 = quiet_since[m];
      end
      word_d = int'(delay_words[w][8:0]);
      word_s = int'(delay_words[w][19:16]);
      if (first < 0) begin
        report_error($sformatf("delay_taps: D %0d written at edge %0d set no pairing before the next write",
                               word_d, delay_edges[w]));
        continue;
      end
      if (expected_at > 0 && !differs)
        delay_landed[side][word_d] = 1;
      if (differs) begin
        delay_misses++;
        setting = $sformatf("D %0d S %0d, %s, RX offset %0d, written at edge %0d", word_d, word_s,
                            delay_spacing[side], rx_offset, delay_edges[w]);
        pairing = $sformatf("pairing RX sample in cycle %0d, newest TX sample %0d after the impulse (cycle %0d)",
                            quiet_rx_cycles[first], quiet_newest[first], quiet_tx_cycles[quiet_newest[first]]);
        report_error($sformatf("delay_taps: %s: %s, tap 0 on the impulse expected %0d RX samples after the pairing, seen %0d (tap 1 seen %0d)",
                               setting, pairing, expected_at, seen_at, seen_tap1));
      end
    end
  endtask

  // One window fill with a single impulse, and a DELAY write for every ninth D from first_delay, S from 0 to 3 in turn
  task automatic delay_taps_fill(input int gap_mode, input int side, input int rx_offset, input int first_delay,
                                 input int last_delay);
    int probe;
    probe = 0;
    impulse_start(gap_mode, rx_offset);
    for (int d = first_delay; d <= last_delay; d += DELAY_STRIDE) begin
      while (quiet_tx_cycles.size() - 1 < d - DELAY_LEAD)
        @(tick);
      impulse_delay_write({12'h0, 4'(probe % 4), 16'(d)});
      probe++;
    end
    impulse_finish(80);
    delay_taps_check(side, rx_offset);
  endtask

  task automatic run_delay_taps();
    int missing;
    int side;
    watchdog_cycles = cycle + 120000;
    note("delay_taps: tap 0 of the pairing sample is TX sample n-D, for every D from 5 to 500");
    impulse_reference("delay_taps");

    // Gap mode 0 spaces the samples 5 cycles apart, gap mode 3 spaces them 6
    for (int gap_mode = 0; gap_mode < 4; gap_mode += 3) begin
      side = gap_mode / 3;
      for (int fill = 0; fill < DELAY_STRIDE; fill++) begin
        delay_taps_fill(gap_mode, side, fill % (side + 5), DELAY_MIN + fill, DELAY_MAX);
        note($sformatf("delay_taps: %s, D %0d, %0d and every ninth to 500 checked, RX offset %0d",
                       delay_spacing[side], DELAY_MIN + fill, DELAY_MIN + fill + DELAY_STRIDE, fill % (side + 5)));
      end
    end

    // Small D again with the 78.75/15.36 pattern of 5 and 6 cycles
    for (int fill = 0; fill < DELAY_STRIDE; fill++)
      delay_taps_fill(1, 2, fill % 6, DELAY_MIN + fill, DELAY_MIN + fill + 3 * DELAY_STRIDE);
    note("delay_taps: D 5 to 40 checked with the 78.75/15.36 pattern, RX offsets 0 to 5");

    // Every D must have met the impulse on tap 0 of a cancelled sample
    for (side = 0; side < 2; side++) begin
      missing = 0;
      for (int d = DELAY_MIN; d <= DELAY_MAX; d++)
        if (!delay_landed[side][d])
          missing++;
      note($sformatf("delay_taps: %s, %0d of %0d D values landed as stated",
                     delay_spacing[side], DELAY_MAX - DELAY_MIN + 1 - missing, DELAY_MAX - DELAY_MIN + 1));
      if (missing > 0)
        report_error($sformatf("delay_taps: %0d D values with %s not seen on tap 0 as stated (%0d pairings differed in the run)",
                               missing, delay_spacing[side], delay_misses));
    end
    reg_write(REG_DELAY, 32'h5);
    delay_word = 32'h5;
  endtask

  // Update rate of the sustained part, update latency and size
  real updates_per_s = 0.0;

  task automatic run_workload();
    int last_setup;
    int first_read;
    int second_read;
    read_result_t first0;
    read_result_t first1;
    read_result_t second0;
    read_result_t second1;
    read_result_t latency_read;
    real elapsed_s;
    real rate0;
    real rate1;

    note("workload: bit-exact residuals through two process-noise rounds per branch, update rate, update latency");
    load_case("workload");
    if (stim.size() == 0 || stim_end_cycle < 0)
      return;
    watchdog_cycles = stim_end_cycle + 4000;
    exp_mode = 1;

    // Sustained part: after the last setting write
    last_setup = 0;
    foreach (stim[k])
      if (stim[k].kind == EVENT_WR && stim[k].cycle > last_setup)
        last_setup = stim[k].cycle;
    first_read = quiet_cycle_after(last_setup + (stim_end_cycle - last_setup) / 5);
    second_read = quiet_cycle_after(stim_end_cycle - (stim_end_cycle - last_setup) / 10);
    if (second_read > stim_end_cycle - 60)
      second_read = quiet_cycle_after(stim_end_cycle - (stim_end_cycle - last_setup) / 4);
    note($sformatf("workload: update counters read near cycles %0d and %0d", first_read, second_read));

    fork
      replay_case();
      begin
        wait_until(first_read);
        axi_read_full(REG_UPDATES0, first0);
        axi_read_full(REG_UPDATES1, first1);
        wait_until(second_read);
        axi_read_full(REG_UPDATES0, second0);
        axi_read_full(REG_UPDATES1, second1);
      end
    join

    axi_read_full(REG_UPDATE_LAT, latency_read);
    if (first0.resp != RESP_OKAY || first1.resp != RESP_OKAY || second0.resp != RESP_OKAY ||
        second1.resp != RESP_OKAY || latency_read.resp != RESP_OKAY) begin
      report_error("workload: an UPDATES or UPDATE_LAT read failed");
      return;
    end
    elapsed_s = real'(second0.ar_edge - first0.ar_edge) * period_ns * 1.0e-9;
    rate0 = real'(second0.data - first0.data) / elapsed_s;
    elapsed_s = real'(second1.ar_edge - first1.ar_edge) * period_ns * 1.0e-9;
    rate1 = real'(second1.data - first1.data) / elapsed_s;
    updates_per_s = (rate0 < rate1) ? rate0 : rate1;
    note($sformatf("workload: UPDATES0 %0d -> %0d, UPDATES1 %0d -> %0d over %0d cycles",
                   first0.data, second0.data, first1.data, second1.data, second0.ar_edge - first0.ar_edge));
    note($sformatf("workload: branch rates %0.0f and %0.0f updates/s", rate0, rate1));
    if (second0.data < 36 || second1.data < 36)
      report_error($sformatf("workload: %0d and %0d committed updates, at least 36 per branch expected",
                             second0.data, second1.data));
    $display("FIGURE updates_per_s %0d", longint'(updates_per_s));
    $display("FIGURE update_latency_cycles %0d", latency_read.data);
    $display("FIGURE weights %0d", NUM_WEIGHTS);
  endtask

  // Directed run: resets

  logic [31:0] kept_settings[SETTING_COUNT];

  // Non-default settings with the canceller on and both branches idle
  task automatic write_kept_settings(input logic [31:0] control);
    kept_settings[0] = control;
    kept_settings[1] = delay_held({12'h0, 4'($urandom_range(1, 15)), 7'h0, 9'($urandom_range(5, 500))});
    kept_settings[2] = $urandom;
    kept_settings[3] = $urandom_range(32'h00100000, 32'h04000000);
    kept_settings[4] = $urandom_range(32'h00001000, 32'h00100000);
    kept_settings[5] = $urandom_range(32'h00001000, 32'h00100000);
    kept_settings[6] = $urandom_range(32'h00000010, 32'h00001000);
    kept_settings[7] = $urandom_range(32'h00000010, 32'h00001000);
    for (int k = 1; k < SETTING_COUNT; k++)
      reg_write(setting_addr[k], kept_settings[k]);
    reg_write(REG_CONTROL, control);
  endtask

  // Overrun flags and gain steps, so that the core reset has something to clear
  task automatic make_status_events();
    bit was_on;
    int offset;
    was_on = traffic_on;
    offset = traffic_rx_offset;
    traffic_on = 0;
    while (traffic_rx_due.size() > 0)
      @(tick);
    wait_cycles(SAMPLE_GAP_MIN + 1);
    gain_step_percent = 100;
    drive_rx_random();
    drive_tx_random();
    wait_cycles(2);
    drive_rx_random();
    drive_tx_random();
    gain_step_percent = 30;
    wait_cycles(SAMPLE_GAP_MIN + 1);
    if (was_on)
      traffic_start(0, offset);
  endtask

  // Core reset alone: mid-traffic at each phase of the sample interval
  task automatic resets_core_phases();
    logic [31:0] data;
    note("resets: rst_n alone at its minimum length, mid-traffic, at each phase of a sample; settings kept, counters cleared");
    write_kept_settings(32'h1);
    traffic_start(0, 2);
    for (int phase = 0; phase < 5; phase++) begin
      make_status_events();
      wait_cycles(30);
      while (cycle - last_rx_driven != phase)
        @(tick);
      note($sformatf("resets: rst_n low for %0d cycles, %0d cycles after an RX valid", CORE_RESET_MIN, phase));
      pulse_core_reset(CORE_RESET_MIN);
      wait_cycles(40);
      traffic_stop();
      check_settings(kept_settings, $sformatf("after a core reset at phase %0d:", phase));
      check_status_counts($sformatf("after a core reset at phase %0d:", phase), 1);
      traffic_start(0, (phase + 2) % 5);
    end
    traffic_stop();
  endtask

  // Core reset, then TX and RX valids at a chosen cycle after it ends
  task automatic resets_core_first_access();
    read_result_t read_result;
    write_result_t write_result;
    logic [31:0] pattern;
    note("resets: TX and RX valids 0 to 3 cycles after rst_n rises; refused in the first two, taken from the third");
    for (int offset = 0; offset < 4; offset++) begin
      pulse_core_reset(CORE_RESET_MIN);

      // AXI read of a core register and a write of a setting in the first cycle after the release
      if (offset == 0) begin
        pattern = $urandom;
        fork
          axi_read_full(REG_RX_COUNT, read_result);
          axi_write_full(REG_NCO_STEP, pattern, 4'hf, 0, 0, write_result);
          begin
            drive_tx_random();
            drive_rx_random();
            wait_cycles(2);
            drive_rx_random();
          end
        join
        check_count_read(read_result, REG_RX_COUNT, "first cycle after a core reset");
        if (write_result.aborted || write_result.resp != RESP_OKAY)
          report_error("NCO_STEP write in the first cycle after a core reset failed");
        reg_check(REG_NCO_STEP, pattern, 32'hFFFFFFFF, "NCO_STEP written in the first cycle after a core reset");
        reg_write(REG_NCO_STEP, kept_settings[2]);
        wait_cycles(SAMPLE_GAP_MIN);
        drive_tx_random();
        drive_rx_random();
        wait_cycles(RX_LATENCY_LIMIT + 4);
        check_status_counts("valids 0 cycles after a core reset:", 1);
        continue;
      end

      wait_cycles(offset);
      drive_tx_random();
      drive_rx_random();
      wait_cycles(2);
      drive_rx_random();
      wait_cycles(SAMPLE_GAP_MIN);
      drive_tx_random();
      drive_rx_random();
      wait_cycles(RX_LATENCY_LIMIT + 4);
      check_status_counts($sformatf("valids %0d cycles after a core reset:", offset), 1);
    end
  endtask

  // Core reset while both branches adapt: update counters cleared
  task automatic resets_core_with_updates();
    logic [31:0] updates0;
    logic [31:0] updates1;
    note("resets: rst_n while both branches adapt; UPDATES cleared, enables kept");
    exact_until_cycle = cycle;
    write_kept_settings(32'h7);
    traffic_start(1, 3);
    wait_cycles(1500);
    reg_read(REG_UPDATES0, updates0);
    reg_read(REG_UPDATES1, updates1);
    if (updates0 == 0 || updates1 == 0)
      report_error($sformatf("no committed updates before the core reset (UPDATES0 %0d, UPDATES1 %0d)",
                             updates0, updates1));
    traffic_on = 0;
    pulse_core_reset(CORE_RESET_MIN);
    exact_from_cycle = cycle;
    exact_until_cycle = 1 << 30;
    wait_cycles(40);
    check_settings(kept_settings, "after a core reset while adapting:");
    check_status_counts("after a core reset while adapting:", 1);
    reg_write(REG_CONTROL, 32'h1);
    kept_settings[0] = 32'h1;
    wait_cycles(300);
    reg_check(REG_STATUS, 32'h0, 32'h100, "init_busy after the initialization");
  endtask

  // AXI reset alone, mid-traffic, while the core adapts
  task automatic resets_axi_alone(input int phase);
    logic [31:0] rx_before;
    logic [31:0] updates_before;
    logic [31:0] updates_ended;
    logic [31:0] updates_after;
    int release_cycle;
    note($sformatf("resets: axi_rst_n alone at its minimum length, mid-traffic while adapting, at clk offset %0d",
                   phase));
    write_kept_settings(32'h7);
    exact_until_cycle = cycle;
    traffic_start(1, 1);
    wait_cycles(600);

    // Take the count shortly before the reset
    reg_read(REG_UPDATES0, updates_before);
    while (((cycle & 1) != (phase & 1)) || cycle - last_rx_driven != phase % 5)
      @(tick);
    exact_from_cycle = cycle + 40;
    exact_until_cycle = 1 << 30;
    pulse_axi_reset(AXI_RESET_MIN);
    release_cycle = cycle;
    axi_access_after_reset(release_cycle, "AXI reset alone");
    check_settings_reset("after an AXI reset alone:");

    // Wait out an update that committed before the enables fell
    wait_until(release_cycle + COMMIT_TO_COUNT);
    reg_read(REG_UPDATES0, updates_ended);
    note($sformatf("resets: UPDATES0 %0d before the AXI reset, %0d once a committed update has ended",
                   updates_before, updates_ended));

    // Allow one update of branch 0 to end after the first read. A second would need a whole update of branch 1
    // between them, which takes longer than the time from the read to the reset.
    if (updates_ended - updates_before > 1)
      report_error($sformatf("UPDATES0 moved from %0d before the AXI reset to %0d after the updates ended",
                             updates_before, updates_ended));
    wait_cycles(400);
    reg_read(REG_UPDATES0, updates_after);
    if (updates_after != updates_ended)
      report_error($sformatf("UPDATES0 moved from %0d to %0d after the AXI reset cleared adapt_en0",
                             updates_ended, updates_after));
    traffic_stop();
    check_status_counts("after an AXI reset alone:", 0);
  endtask

  // axi_rst_n with test_mode high, which passes the port reset straight to the slave
  task automatic resets_axi_test_mode();
    int release_cycle;
    note("resets: axi_rst_n with test_mode high holds the slave in reset through the synchronizer's bypass");
    traffic_stop();
    wait_even();
    test_mode = 1'b1;
    axi_rst_n = 1'b0;
    wait_cycles(2 * AXI_RESET_MIN);
    test_mode = 1'b0;
    wait_cycles(2 * AXI_RESET_MIN);
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    axi_access_after_reset(release_cycle, "AXI reset with test_mode high");
    check_settings_reset("after an AXI reset with test_mode high:");
  endtask

  // Both resets together at the minimum length
  task automatic resets_both(input int phase);
    int release_cycle;
    note($sformatf("resets: rst_n and axi_rst_n together at the minimum length, mid-traffic, offset %0d", phase));
    write_kept_settings(32'h7);
    exact_until_cycle = cycle;
    traffic_start(1, 4);
    wait_cycles(500);
    while (((cycle & 1) != 0) || cycle - last_rx_driven != phase)
      @(tick);
    exact_from_cycle = cycle;
    exact_until_cycle = 1 << 30;
    fork
      pulse_core_reset(2 * AXI_RESET_MIN);
      pulse_axi_reset(AXI_RESET_MIN);
    join
    release_cycle = cycle;
    axi_access_after_reset(release_cycle, "both resets");
    traffic_stop();
    check_settings_reset("after both resets:");
    check_status_counts("after both resets:", 1);
  endtask

  // AXI reset in each clk cycle of a transfer
  task automatic resets_axi_in_transfer(input int kind);
    write_result_t write_result;
    read_result_t read_result;
    int start;
    int release_cycle;
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    string what;
    what = (kind == 0) ? "write of NCO_STEP" : (kind == 1) ? "read of DELAY" :
           (kind == 2) ? "write of CONTROL (enables to the core)" : "read of RX_COUNT (from the core)";
    note($sformatf("resets: axi_rst_n asserted in each clk cycle of a %s", what));
    if (kind == 2)
      exact_until_cycle = cycle;
    traffic_start(1, 2);
    for (int offset = 0; offset < 10; offset++) begin
      reg_write(REG_DELAY, 32'h0003_0123);
      wait_even();
      start = cycle;
      fork
        begin
          if (kind == 0)
            axi_write_full(REG_NCO_STEP, $urandom, 4'hf, 0, 0, write_result);
          else if (kind == 1)
            axi_read_full(REG_DELAY, read_result);
          else if (kind == 2)
            axi_write_full(REG_CONTROL, 32'h7, 4'hf, 0, 0, write_result);
          else
            axi_read_full(REG_RX_COUNT, read_result);
        end
        begin
          wait_until(start + offset);
          pulse_axi_reset(AXI_RESET_MIN);
        end
      join
      release_cycle = cycle;
      if (kind == 1 && !read_result.aborted && read_result.resp == RESP_OKAY && read_result.data != 32'h0003_0123)
        report_error($sformatf("DELAY read 0x%08h across an AXI reset at offset %0d", read_result.data, offset));
      axi_access_after_reset(release_cycle, $sformatf("AXI reset at offset %0d of a %s", offset, what));
      check_settings_reset($sformatf("after an AXI reset at offset %0d of a %s:", offset, what));
      if (kind == 2) begin
        wait_cycles(100);
        reg_read(REG_UPDATES0, updates_before);
        wait_cycles(200);
        reg_read(REG_UPDATES0, updates_after);
        if (updates_after != updates_before)
          report_error($sformatf("UPDATES0 moved from %0d to %0d with adapt_en0 cleared by the AXI reset",
                                 updates_before, updates_after));
      end
    end
    traffic_stop();
    if (kind == 2) begin
      exact_from_cycle = cycle;
      exact_until_cycle = 1 << 30;
    end
  endtask

  // Core reset in each clk cycle of a transfer between the clocks
  task automatic resets_core_in_transfer();
    read_result_t read_result;
    write_result_t write_result;
    int start;
    note("resets: rst_n asserted in each clk cycle of a read of RX_COUNT and of a CONTROL write");
    for (int offset = 0; offset < 10; offset++) begin
      traffic_stop();
      wait_even();
      start = cycle;
      fork
        axi_read_full(REG_RX_COUNT, read_result);
        begin
          wait_until(start + offset);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      check_count_read(read_result, REG_RX_COUNT, $sformatf("core reset at offset %0d of the read", offset));
      wait_cycles(8);
      traffic_start(0, offset % 5);
      wait_cycles(40);
      traffic_stop();
      wait_even();
      start = cycle;
      fork
        axi_write_full(REG_CONTROL, (offset & 1) ? 32'h3 : 32'h5, 4'hf, 0, 0, write_result);
        begin
          wait_until(start + offset);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      if (write_result.aborted || write_result.resp != RESP_OKAY)
        report_error($sformatf("CONTROL write with a core reset at offset %0d failed", offset));
      reg_check(REG_CONTROL, (offset & 1) ? 32'h3 : 32'h5, 32'hFFFFFFFF,
                $sformatf("CONTROL written across a core reset at offset %0d", offset));
      wait_cycles(20);
      check_status_counts($sformatf("after a core reset at offset %0d of a transfer:", offset), 1);
      reg_write(REG_CONTROL, 32'h1);
      wait_cycles(200);
    end
  endtask

  // Random inputs on every port, then both resets at the minimum length
  task automatic resets_random_state(input int round);
    int release_cycle;
    note($sformatf("resets: random start %0d, random inputs before and during both resets", round));
    traffic_stop();
    exact_until_cycle = cycle;
    wait_even();
    random_inputs = 1;
    wait_cycles(60);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(2 * AXI_RESET_MIN);
    // The minimum reset length counts in functional mode: with scan_en high the
    // synchronizer flops shift scan data in place of the port, so both resets
    // stay low for their minimum with scan_en and test_mode at 0 before release.
    end_random_inputs();
    wait_cycles(2 * AXI_RESET_MIN);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    exact_from_cycle = cycle;
    exact_until_cycle = 1 << 30;
    drive_tx_random();
    drive_rx_random();
    axi_access_after_reset(release_cycle, $sformatf("random start %0d", round));
    wait_cycles(300);
    check_settings_reset($sformatf("after random start %0d:", round));
    check_status_counts($sformatf("after random start %0d:", round), 1);
    reg_check(REG_STATUS, 32'h0, 32'hFFFFFFFF, $sformatf("STATUS after random start %0d", round));
  endtask

  // Core registers during a long core reset
  task automatic reads_during_core_reset();
    read_result_t result;
    logic [31:0] value;
    note("accesses during a core reset: status registers answer SLVERR (reads with data 0), settings and ID answer OKAY");
    traffic_start(0, 1);
    wait_cycles(30);
    rst_n = 1'b0;
    wait_cycles(8);
    for (int k = 0; k < CORE_REG_COUNT; k++) begin
      axi_read_full(core_reg_addr[k], result);
      if (result.aborted || result.resp != RESP_SLVERR || result.data !== 32'h0)
        report_error($sformatf("read of 0x%03h during a core reset: RRESP %0d data 0x%08h, expected SLVERR and 0",
                               core_reg_addr[k], result.resp, result.data));
    end
    for (int k = 0; k < CORE_REG_COUNT; k++) begin
      write_result_t write_result;
      axi_write_full(core_reg_addr[k], 32'hFFFFFFFF, 4'hf, 0, 0, write_result);
      if (write_result.aborted || write_result.resp != RESP_SLVERR)
        report_error($sformatf("write to 0x%03h during a core reset: BRESP %0d, expected SLVERR",
                               core_reg_addr[k], write_result.resp));
    end
    value = $urandom;
    reg_write(REG_NCO_STEP, value);
    reg_check(REG_NCO_STEP, value, 32'hFFFFFFFF, "NCO_STEP written during a core reset");
    reg_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID during a core reset");
    rst_n = 1'b1;
    wait_cycles(40);
    traffic_stop();
    check_status_counts("after a long core reset:", 1);
    reg_write(REG_NCO_STEP, 32'h0);
  endtask

  task automatic run_resets();
    note("resets: every accepted RX sample answered once, no residual in reset, refusals from the synchronizer rule");
    exact_from_cycle = 0;

    // Access in the first cycle after the start-up reset
    drive_tx_random();
    drive_rx_random();
    axi_access_after_reset(0, "random start 0");
    wait_cycles(300);
    check_settings_reset("after random start 0:");
    check_status_counts("after random start 0:", 1);

    // Reset assertion through the synchronizer: each reset alone in mid-traffic
    resets_core_phases();
    resets_core_first_access();
    resets_core_with_updates();
    for (int phase = 0; phase < 3; phase++)
      resets_axi_alone(phase);
    for (int phase = 0; phase < 2; phase++)
      resets_both(phase);
    resets_axi_test_mode();
    resets_random_state(1);

    // Each reset in each cycle of a transfer between the clocks
    for (int kind = 0; kind < 4; kind++)
      resets_axi_in_transfer(kind);
    resets_core_in_transfer();

    // AXI access to core registers during a core reset
    reads_during_core_reset();
  endtask

  // Directed run: AXI

  task automatic axi_reset_values();
    logic [31:0] data;
    note("axi: reset values, unlisted addresses read 0 and ignore writes, read-only registers ignore writes");
    reg_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    check_settings_reset("after reset:");
    wait_cycles(200);
    reg_check(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after reset");
    reg_check(REG_SPACING, 32'h000000FF, 32'hFFFFFFFF, "SPACING after reset");
    for (int k = 2; k < CORE_REG_COUNT; k++)
      reg_check(core_reg_addr[k], 32'h0, 32'hFFFFFFFF, "counter after reset");
    for (int k = 0; k < 6; k++) begin
      logic [11:0] addr;
      addr = (k == 0) ? 12'h024 : (k == 1) ? 12'h03C : (k == 2) ? 12'h060 :
             (k == 3) ? 12'h100 : (k == 4) ? 12'h7FC : 12'hFFC;
      reg_write(addr, 32'hFFFFFFFF);
      reg_check(addr, 32'h0, 32'hFFFFFFFF, $sformatf("unlisted address 0x%03h", addr));
    end
    check_settings_reset("after writes to unlisted addresses:");
    reg_write(REG_ID, 32'h12345678);
    reg_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write(REG_RX_COUNT, 32'h12345678);
    reg_write(REG_UPDATES0, 32'h12345678);
    reg_write(REG_GAIN_STEP1, 32'h12345678);
    check_status_counts("after writes to read-only counters:", 1);
  endtask

  task automatic axi_settings_patterns();
    logic [31:0] written;
    note("axi: every setting holds a written pattern, with unused bits reading 0");
    for (int round = 0; round < 3; round++) begin
      for (int k = 1; k < SETTING_COUNT; k++) begin
        written = (round == 0) ? 32'hFFFFFFFF : (round == 1) ? 32'hA5A5A5A5 : $urandom;
        reg_write(setting_addr[k], written);
        if (setting_addr[k] == REG_DELAY)
          reg_check(REG_DELAY, delay_held(written), 32'hFFFFFFFF, "DELAY pattern");
        else
          reg_check(setting_addr[k], written & setting_bits[k], 32'hFFFFFFFF, {setting_name[k], " pattern"});
      end
      reg_write(REG_CONTROL, 32'hFFFFFFF0);
      reg_check(REG_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL unused bits");
      reg_write(REG_CONTROL, 32'hFFFFFFFF);
      reg_check(REG_CONTROL, 32'h7, 32'hFFFFFFFF, "CONTROL fields");
      reg_write(REG_CONTROL, 32'h0);
    end
    for (int k = 1; k < SETTING_COUNT; k++)
      reg_write(setting_addr[k], setting_reset[k]);
  endtask

  // Same axi_clk cycle: the read returns the value before the write
  task automatic axi_same_cycle();
    write_result_t write_result;
    read_result_t read_result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] addr;
    note("axi: write and read of one register in the same cycle return the old value");
    for (int k = 0; k < 6; k++) begin
      addr = (k % 3 == 0) ? REG_NCO_STEP : (k % 3 == 1) ? REG_P0 : REG_PROC_VAR1;
      old_value = $urandom;
      new_value = ~old_value;
      reg_write(addr, old_value);
      fork
        axi_write_full(addr, new_value, 4'hf, 0, 0, write_result);
        axi_read_full(addr, read_result);
      join
      if (write_result.aw_edge != read_result.ar_edge || write_result.w_edge != read_result.ar_edge)
        report_error($sformatf("write and read raised together were taken at edges %0d and %0d",
                               write_result.aw_edge, read_result.ar_edge));
      if (read_result.resp != RESP_OKAY || read_result.data != old_value)
        report_error($sformatf("read in the cycle of a write to 0x%03h returned 0x%08h, expected the old 0x%08h",
                               addr, read_result.data, old_value));
      reg_check(addr, new_value, 32'hFFFFFFFF, "value after a write beside a read");
    end
    reg_write(REG_NCO_STEP, 32'h0);
    reg_write(REG_P0, setting_reset[3]);
    reg_write(REG_PROC_VAR1, setting_reset[7]);
  endtask

  task automatic axi_channel_order();
    write_result_t result;
    logic [31:0] value;
    note("axi: address before data, data before address, by 1 to 3 axi_clk cycles");
    for (int delay = 1; delay <= 3; delay++) begin
      value = $urandom;
      axi_write_full(REG_NCO_STEP, value, 4'hf, 0, delay, result);
      if (result.aborted || result.resp != RESP_OKAY)
        report_error($sformatf("write with data %0d cycles after the address failed", delay));
      reg_check(REG_NCO_STEP, value, 32'hFFFFFFFF, $sformatf("write with data %0d cycles late", delay));
      value = $urandom;
      axi_write_full(REG_MEAS_VAR1, value, 4'hf, delay, 0, result);
      if (result.aborted || result.resp != RESP_OKAY)
        report_error($sformatf("write with the address %0d cycles after the data failed", delay));
      reg_check(REG_MEAS_VAR1, value, 32'hFFFFFFFF, $sformatf("write with the address %0d cycles late", delay));
    end
    reg_write(REG_NCO_STEP, 32'h0);
    reg_write(REG_MEAS_VAR1, setting_reset[5]);
  endtask

  task automatic axi_back_to_back();
    logic [31:0] values[SETTING_COUNT];
    logic [31:0] data;
    write_result_t write_result;
    read_result_t read_result;
    note("axi: back-to-back writes and reads, and both directions at once");
    for (int k = 2; k < SETTING_COUNT; k++) begin
      values[k] = $urandom;
      reg_write(setting_addr[k], values[k]);
    end
    for (int k = 2; k < SETTING_COUNT; k++)
      reg_check(setting_addr[k], values[k], 32'hFFFFFFFF, {"back-to-back ", setting_name[k]});
    fork
      for (int k = 2; k < SETTING_COUNT; k++)
        reg_write(setting_addr[k], ~values[k]);
      for (int k = 2; k < SETTING_COUNT; k++) begin
        axi_read_full(setting_addr[SETTING_COUNT + 1 - k], read_result);
        if (read_result.resp != RESP_OKAY ||
            (read_result.data != values[SETTING_COUNT + 1 - k] && read_result.data != ~values[SETTING_COUNT + 1 - k]))
          report_error($sformatf("read of %s beside writes returned 0x%08h", setting_name[SETTING_COUNT + 1 - k],
                                 read_result.data));
      end
    join
    for (int k = 2; k < SETTING_COUNT; k++) begin
      reg_check(setting_addr[k], ~values[k], 32'hFFFFFFFF, {"after concurrent traffic ", setting_name[k]});
      reg_write(setting_addr[k], setting_reset[k]);
    end
  endtask

  task automatic axi_byte_strobes();
    logic [31:0] held;
    logic [31:0] value;
    logic [3:0] strb;
    note("axi: byte strobes on settings, DELAY clamped after the bytes merge");
    held = 32'h11223344;
    reg_write(REG_NCO_STEP, held);
    for (int k = 0; k < 16; k++) begin
      strb = 4'(k);
      value = $urandom;
      reg_write_strobe(REG_NCO_STEP, value, strb);
      held = merge_strobe(held, value, strb);
      reg_check(REG_NCO_STEP, held, 32'hFFFFFFFF, $sformatf("NCO_STEP after strobe %b", strb));
    end
    held = delay_held(32'h0005_012C);
    reg_write(REG_DELAY, held);
    for (int k = 0; k < 12; k++) begin
      strb = 4'($urandom);
      value = $urandom;
      reg_write_strobe(REG_DELAY, value, strb);
      held = delay_held(merge_strobe(held, value, strb));
      reg_check(REG_DELAY, held, 32'hFFFFFFFF, $sformatf("DELAY after strobe %b", strb));
    end
    reg_write(REG_NCO_STEP, 32'h0);
    reg_write(REG_DELAY, 32'h5);

    // Change every byte on each write, so a strobe that is ignored shows
    for (int setting = 3; setting < SETTING_COUNT; setting++) begin
      held = $urandom;
      reg_write(setting_addr[setting], held);
      for (int k = 0; k < 16; k++) begin
        strb = 4'(k);
        value = held ^ {4{8'($urandom_range(1, 255))}};
        reg_write_strobe(setting_addr[setting], value, strb);
        held = merge_strobe(held, value, strb);
        reg_check(setting_addr[setting], held, 32'hFFFFFFFF,
                  $sformatf("%s after strobe %b", setting_name[setting], strb));
      end
      reg_write(setting_addr[setting], setting_reset[setting]);
    end

    // CONTROL holds its fields in byte 0 alone
    held = 32'h0;
    reg_write(REG_CONTROL, held);
    for (int k = 0; k < 16; k++) begin
      strb = 4'(k);
      value = {29'($urandom), ~held[2:0]};
      reg_write_strobe(REG_CONTROL, value, strb);
      if (strb[0])
        held = {29'h0, value[2:0]};
      reg_check(REG_CONTROL, held, 32'hFFFFFFFF, $sformatf("CONTROL after strobe %b", strb));
    end
    reg_write(REG_CONTROL, 32'h0);
  endtask

  task automatic axi_delay_clamp();
    int values[16] = '{0, 1, 3, 4, 5, 6, 255, 256, 300, 499, 500, 501, 511, 512, 600, 65535};
    logic [31:0] written;
    note("axi: DELAY held to 5 .. 500 as written, S kept");
    foreach (values[k]) begin
      written = {12'hFFF, 4'(k), 16'(values[k])};
      reg_write(REG_DELAY, written);
      reg_check(REG_DELAY, delay_held(written), 32'hFFFFFFFF, $sformatf("DELAY written as %0d", values[k]));
    end
    reg_write(REG_DELAY, 32'h5);
  endtask

  // RX valid two cycles before target, so the one at target is dropped
  task automatic overrun_at(input int target);
    wait_until(target - 2);
    drive_rx_random();
    wait_until(target);
    drive_rx_random();
  endtask

  // W1C against a new event in each cycle around the clear
  task automatic axi_w1c_event();
    write_result_t result;
    logic [31:0] status;
    int start;
    int first_set;
    int last_clear;
    bit monotonic;
    note("axi: STATUS W1C, per bit, and against a new overrun in each cycle around the clear (the event wins)");

    // Per-bit clear
    traffic_stop();
    overrun_at(cycle + 4);
    wait_cycles(8);
    drive_tx_random();
    wait_cycles(2);
    drive_tx_random();
    wait_cycles(8);
    reg_check(REG_STATUS, 32'h3, 32'h3, "both overrun flags set");
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, 32'h3, 32'h3, "STATUS after writing 0");
    reg_write_strobe(REG_STATUS, 32'hFFFFFFFF, 4'b1110);
    reg_check(REG_STATUS, 32'h3, 32'h3, "STATUS after writing ones with strobe 1110");
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, 32'h2, 32'h3, "STATUS after clearing tx_overrun");
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS, 32'h0, 32'h3, "STATUS after clearing rx_overrun");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_check(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after writing all ones");
    tx_overrun_model = 0;
    rx_overrun_model = 0;

    // One-cycle command against a new event
    first_set = 1000;
    last_clear = -1000;
    monotonic = 1;
    for (int offset = -6; offset <= 12; offset++) begin
      wait_cycles(12);
      overrun_at(cycle + 4);
      wait_cycles(8);
      wait_even();
      start = cycle + 10;
      fork
        begin
          wait_until(start);
          axi_write_full(REG_STATUS, 32'h2, 4'hf, 0, 0, result);
        end
        overrun_at(start + offset);
      join
      wait_cycles(12);
      reg_read(REG_STATUS, status);
      if (status[1]) begin
        if (offset < first_set)
          first_set = offset;
      end else begin
        if (offset > last_clear)
          last_clear = offset;
        if (first_set != 1000)
          monotonic = 0;
      end
    end
    note($sformatf("axi: an overrun driven %0d or more cycles after the W1C write rises survives its clear", first_set));
    if (!monotonic || last_clear >= first_set)
      report_error($sformatf("rx_overrun after a W1C is not decided by event order (latest lost %0d, earliest kept %0d)",
                             last_clear, first_set));
    if (first_set != W1C_FIRST_KEPT)
      report_error($sformatf("earliest overrun kept by a W1C is %0d cycles after the write rises, expected %0d (the event wins)",
                             first_set, W1C_FIRST_KEPT));
    reg_write(REG_STATUS, 32'h3);
    tx_overrun_model = 0;
    rx_overrun_model = 0;
  endtask

  task automatic axi_spacing();
    logic [31:0] value;
    int start;
    note("axi: SPACING reports least and greatest TX-to-RX spacing and clears on any write");
    traffic_stop();
    reg_write(REG_SPACING, 32'h0);
    spacing_least = 255;
    spacing_greatest = 0;
    spacing_known = 1;
    reg_check(REG_SPACING, 32'h000000FF, 32'hFFFFFFFF, "SPACING after a clear");
    traffic_start(1, 3);
    wait_cycles(200);
    traffic_stop();
    check_status_counts("SPACING at a constant offset of 3:", 0);
    reg_write(REG_SPACING, 32'hFFFFFFFF);
    spacing_least = 255;
    spacing_greatest = 0;
    reg_check(REG_SPACING, 32'h000000FF, 32'hFFFFFFFF, "SPACING after a second clear");

    // Offset raised from 1 to 4 while running; a lower offset would drop an RX valid
    traffic_start(1, 1);
    wait_cycles(100);
    traffic_rx_offset = 4;
    wait_cycles(100);
    traffic_stop();
    check_status_counts("SPACING at offsets 1 then 4:", 0);
    reg_write(REG_SPACING, 32'h0);
    spacing_least = 255;
    spacing_greatest = 0;

    // Answer one TX sample with RX samples 250 and 300 cycles later
    note("axi: SPACING just below and beyond its saturation at 255");
    wait_cycles(1);
    drive_tx_random();
    start = cycle;
    wait_until(start + 250);
    drive_rx_random();
    wait_until(start + 300);
    drive_rx_random();
    wait_cycles(RX_LATENCY_LIMIT + 4);
    check_status_counts("SPACING at 250 and 300 cycles:", 0);

    // Any write clears, also one with every strobe low
    reg_write_strobe(REG_SPACING, 32'h0, 4'h0);
    spacing_least = 255;
    spacing_greatest = 0;
    reg_check(REG_SPACING, 32'h000000FF, 32'hFFFFFFFF, "SPACING after a write with strobe 0000");
    axi_spacing_clear_event();
  endtask

  // SPACING clear against an RX sample in each cycle around it: the sample of the clearing edge is kept
  task automatic axi_spacing_clear_event();
    write_result_t result;
    logic [31:0] value;
    logic [31:0] expected;
    int start;
    int tx_cycle;
    int rx_cycle;
    int distance;
    note("axi: SPACING clear against an RX sample in each cycle around it (the sample wins)");
    for (int offset = -6; offset <= 12; offset++) begin
      wait_cycles(12);
      drive_tx_random();
      tx_cycle = cycle;
      wait_cycles(40);
      drive_rx_random();
      wait_cycles(8);
      wait_even();
      start = cycle + 10;
      fork
        begin
          wait_until(start);
          axi_write_full(REG_SPACING, 32'h0, 4'hf, 0, 0, result);
        end
        begin
          wait_until(start + offset);
          drive_rx_random();
          rx_cycle = cycle;
        end
      join
      wait_cycles(12);
      reg_read(REG_SPACING, value);
      distance = rx_cycle - tx_cycle;
      expected = (offset >= W1C_FIRST_KEPT) ? {16'h0, 8'(distance), 8'(distance)} : 32'h000000FF;
      if (value !== expected)
        report_error($sformatf("SPACING 0x%08h with an RX sample %0d cycles after the clearing write rises, expected 0x%08h",
                               value, offset, expected));
    end
    reg_write(REG_SPACING, 32'h0);
    spacing_least = 255;
    spacing_greatest = 0;
  endtask

  // Sample the AXI ports just before the next axi_clk edge
  task automatic axi_before_edge();
    @(negedge clk);
    @(tick);
    @(negedge clk);
  endtask

  // Responses wait for BREADY and RREADY, and a read returns the value sampled at its handshake
  task automatic axi_held_responses();
    logic [31:0] value;
    logic [31:0] replaced;
    note("axi: BVALID and RVALID with their responses held while BREADY and RREADY stay low");
    value = $urandom;
    replaced = ~value;

    // Write with BREADY low
    wait_even();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_NCO_STEP;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b0;
    axi_before_edge();
    if (!(s_axi_awready && s_axi_wready))
      report_error("idle slave not ready for a write");
    @(tick);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int k = 0; k < 4; k++) begin
      axi_before_edge();
      if (!s_axi_bvalid || s_axi_bresp != RESP_OKAY || s_axi_awready || s_axi_wready)
        report_error($sformatf("write response %0d axi_clk cycles after the handshake with BREADY low: BVALID %0b BRESP %0d AWREADY %0b WREADY %0b",
                               k + 1, s_axi_bvalid, s_axi_bresp, s_axi_awready, s_axi_wready));
      @(tick);
    end
    s_axi_bready = 1'b1;
    axi_before_edge();
    @(tick);
    s_axi_bready = 1'b0;
    axi_before_edge();
    if (s_axi_bvalid || !s_axi_awready || !s_axi_wready)
      report_error("write response not taken with BREADY high, or the slave not ready after it");
    @(tick);

    // Read with RREADY low while the register is written again
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_NCO_STEP;
    s_axi_rready = 1'b0;
    axi_before_edge();
    if (!s_axi_arready)
      report_error("idle slave not ready for a read");
    @(tick);
    s_axi_arvalid = 1'b0;
    fork
      reg_write(REG_NCO_STEP, replaced);
      for (int k = 0; k < 6; k++) begin
        axi_before_edge();
        if (!s_axi_rvalid || s_axi_rresp != RESP_OKAY || s_axi_rdata !== value || s_axi_arready)
          report_error($sformatf("read response %0d axi_clk cycles after the handshake with RREADY low: RVALID %0b RRESP %0d data 0x%08h ARREADY %0b, expected 0x%08h",
                                 k + 1, s_axi_rvalid, s_axi_rresp, s_axi_rdata, s_axi_arready, value));
        @(tick);
      end
    join
    s_axi_rready = 1'b1;
    axi_before_edge();
    @(tick);
    s_axi_rready = 1'b0;
    axi_before_edge();
    if (s_axi_rvalid || !s_axi_arready)
      report_error("read response not taken with RREADY high, or the slave not ready after it");
    @(tick);
    reg_check(REG_NCO_STEP, replaced, 32'hFFFFFFFF, "NCO_STEP written while a read response waited");
    reg_write(REG_NCO_STEP, 32'h0);
  endtask

  // Counter read while it moves: the count as it stood before the handshake edge
  task automatic axi_moving_counter();
    read_result_t result;
    note("axi: RX_COUNT and GAIN_STEP0 read while they move, each the count of cycle E-1 at its handshake E");
    gain_step_percent = 60;
    traffic_start(2, 2);
    for (int k = 0; k < 40; k++) begin
      wait_cycles($urandom_range(0, 3));
      axi_read_full((k % 2 == 0) ? REG_RX_COUNT : REG_GAIN_STEP0, result);
      check_count_read(result, (k % 2 == 0) ? REG_RX_COUNT : REG_GAIN_STEP0, "moving counter");
    end
    traffic_stop();
    check_status_counts("counters after moving reads:", 1);
    gain_step_percent = 0;
  endtask

  task automatic run_axi();
    note("axi: register map, handshakes, strobes, clamping, W1C, SPACING, moving counters, core reset reads");
    exact_from_cycle = 0;
    axi_reset_values();
    axi_settings_patterns();
    axi_same_cycle();
    axi_channel_order();
    axi_back_to_back();
    axi_byte_strobes();
    axi_held_responses();
    axi_delay_clamp();
    axi_w1c_event();
    axi_spacing();
    axi_moving_counter();
    reads_during_core_reset();
  endtask

  // Directed run: engine weights at both rails, UPDATE_LAT at its limit

  // TX branch 0 at (12000, 0) alone gives term 0 = (402, 0) at NCO phase 0 and zero for the other terms
  localparam logic signed [15:0] RAIL_TX = 16'sd12000;
  localparam int RAIL_BASIS = 402;
  localparam logic signed [15:0] RAIL_RX = 16'sd30000;
  localparam int RAIL_SAMPLES = 700;
  localparam int RAIL_STEADY = 150;
  localparam int UPDATE_LAT_LIMIT = 32'h0000FFFF;
  localparam int LATENCY_GAP = 65600;

  bit constant_stop = 0;
  bit constant_done = 0;

  // TX valids 5 cycles apart, each answered by an RX valid 2 cycles later
  task automatic constant_stream(input int count);
    constant_done = 0;
    for (int k = 0; k < count && !constant_stop; k++) begin
      drive_tx(RAIL_TX, 16'sd0, 16'sd0, 16'sd0);
      wait_cycles(2);
      drive_rx(RAIL_RX, 16'sd0, -RAIL_RX, 16'sd0, 1'b0, 1'b0);
      wait_cycles(3);
    end
    constant_done = 1;
  endtask

  // Residual with both tap weights of term 0 at one rail
  function automatic logic signed [15:0] rail_residual(input int rx, input int weight);
    longint acc;
    acc = 2 * longint'(weight) * RAIL_BASIS;
    return 16'(rx - int'((acc + 1024) >>> 11));
  endfunction

  task automatic weight_rails();
    logic [63:0] expected;
    int first_steady;
    note("limits: RX far beyond what the basis can cancel drives both tap weights of term 0 to the rails");
    reg_write(REG_NCO_STEP, 32'h0);
    reg_write(REG_DELAY, 32'h5);
    reg_write(REG_P0, 32'h40000000);
    reg_write(REG_CONTROL, 32'h7);
    captured.delete();
    capture_on = 1;
    constant_stream(RAIL_SAMPLES);
    wait_cycles(RX_LATENCY_LIMIT + 4);
    capture_on = 0;

    // Branch 0 weights at +8191 (broadcast) and branch 1 weights at -8192
    expected = {16'sd0, rail_residual(-RAIL_RX, -8192), 16'sd0, rail_residual(RAIL_RX, 8191)};
    first_steady = captured.size();
    while (first_steady > 0 && captured[first_steady - 1] == expected)
      first_steady--;
    note($sformatf("limits: residuals %0d %0d from sample %0d of %0d", rail_residual(RAIL_RX, 8191),
                   rail_residual(-RAIL_RX, -8192), first_steady, captured.size()));
    if (captured.size() != RAIL_SAMPLES)
      report_error($sformatf("limits: %0d residuals, expected %0d", captured.size(), RAIL_SAMPLES));
    else if (first_steady > RAIL_SAMPLES - RAIL_STEADY)
      report_error($sformatf("limits: last residual %0h, held from sample %0d, expected %0h over the last %0d samples",
                             captured[captured.size() - 1], first_steady, expected, RAIL_STEADY));
  endtask

  // Stop the samples right after a commit, so that its weights wait for an est_start beyond 16 bits of cycles
  task automatic update_latency_limit();
    logic [31:0] latency_before;
    logic [31:0] latency_after;
    logic [31:0] updates_first;
    logic [31:0] updates_now;
    int stop_cycle;
    note($sformatf("limits: UPDATE_LAT saturates at 0xFFFF when new weights wait %0d cycles for the next sample", LATENCY_GAP));
    reg_read(REG_UPDATE_LAT, latency_before);
    if (latency_before == 0 || latency_before >= UPDATE_LAT_LIMIT)
      report_error($sformatf("limits: UPDATE_LAT 0x%08h while adapting, expected a figure below 0xFFFF", latency_before));
    constant_stop = 0;
    fork
      constant_stream(400);
      begin
        reg_read(REG_UPDATES0, updates_first);
        updates_now = updates_first;
        while (updates_now == updates_first && !constant_done)
          reg_read(REG_UPDATES0, updates_now);
        constant_stop = 1;
      end
    join
    stop_cycle = cycle;
    if (updates_now == updates_first)
      report_error("limits: no commit of branch 0 seen in 400 samples");
    wait_cycles(LATENCY_GAP);
    reg_read(REG_UPDATE_LAT, latency_after);
    if (latency_after != latency_before)
      report_error($sformatf("limits: UPDATE_LAT 0x%08h with no sample since cycle %0d, expected 0x%08h before the adoption",
                             latency_after, stop_cycle, latency_before));
    constant_stop = 0;
    constant_stream(1);
    wait_cycles(RX_LATENCY_LIMIT + 4);
    reg_check(REG_UPDATE_LAT, UPDATE_LAT_LIMIT, 32'hFFFFFFFF, $sformatf("UPDATE_LAT after new weights waited %0d cycles", LATENCY_GAP));
  endtask

  // A real basis, real RX and a real factor keep every weight real, so each Q residual equals rx_q
  localparam logic [31:0] REAL_MEAS_VAR = 32'h08000000;
  localparam int REAL_SAMPLES = 200;

  // Measure with alpha between 2^27 and 2^28 codes, so that every column takes the shift k = 6
  task automatic real_weights_wide_alpha();
    logic [31:0] updates_before;
    logic [31:0] updates_after;
    int complex_count;
    int first_complex;
    note($sformatf("limits: with MEAS_VAR 0x%08h and a real basis, every Q residual stays 0 while the weights adapt",
                   REAL_MEAS_VAR));
    reg_write(REG_MEAS_VAR0, REAL_MEAS_VAR);
    reg_write(REG_MEAS_VAR1, REAL_MEAS_VAR);
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 32'h7);
    reg_read(REG_UPDATES0, updates_before);
    captured.delete();
    capture_on = 1;
    constant_stop = 0;
    constant_stream(REAL_SAMPLES);
    wait_cycles(RX_LATENCY_LIMIT + 4);
    capture_on = 0;
    reg_read(REG_UPDATES0, updates_after);

    // Check both Q residuals of every sample
    complex_count = 0;
    first_complex = -1;
    foreach (captured[k]) begin
      if (captured[k][31:16] != 16'h0 || captured[k][63:48] != 16'h0) begin
        complex_count++;
        if (first_complex < 0)
          first_complex = k;
      end
    end
    note($sformatf("limits: %0d residuals, %0d updates of branch 0, last residual I %0d and %0d",
                   captured.size(), updates_after - updates_before,
                   $signed(captured[captured.size() - 1][15:0]), $signed(captured[captured.size() - 1][47:32])));
    if (captured.size() != REAL_SAMPLES)
      report_error($sformatf("limits: %0d residuals with the wide alpha, expected %0d", captured.size(), REAL_SAMPLES));
    if (complex_count != 0)
      report_error($sformatf("limits: %0d residuals with a nonzero Q part from a real basis, the first at sample %0d (%0h)",
                             complex_count, first_complex, captured[first_complex]));
    if (updates_after == updates_before)
      report_error("limits: no update of branch 0 committed with the wide alpha");
    else if ($signed(captured[captured.size() - 1][15:0]) == RAIL_RX)
      report_error("limits: branch 0 residual still uncancelled after the updates with the wide alpha");
  endtask

  task automatic run_limits();
    watchdog_cycles = 90000;
    weight_rails();
    update_latency_limit();
    real_weights_wide_alpha();
  endtask

  // Directed run: gain-step flags

  localparam real UPDATE_RATE_MIN = 300000.0;
  localparam int RATE_START_CYCLES = 3000;
  localparam int RATE_WINDOW_CYCLES = 60000;

  // Rate of the branch that is not flagged, with both adapting and every RX sample flagged on the other
  task automatic gainstep_rate(input int flagged, output real rate);
    write_result_t enable;
    read_result_t first;
    read_result_t second;
    logic [11:0] counter;
    int enable_edge;
    int counted;
    counted = 1 - flagged;
    counter = counted ? REG_UPDATES1 : REG_UPDATES0;
    note($sformatf("gainstep: UPDATES%0d over %0d cycles with every RX sample flagged on branch %0d, both adapting",
                   counted, RATE_WINDOW_CYCLES, flagged));

    // Settings of the rate trial, then the enable with the flags on
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_DELAY, 32'h6);
    reg_write(REG_P0, 32'h04000000);
    reg_write(REG_MEAS_VAR0, 32'h4000);
    reg_write(REG_MEAS_VAR1, 32'h4000);
    reg_write(REG_PROC_VAR0, 32'h100);
    reg_write(REG_PROC_VAR1, 32'h100);
    gain_step_every = flagged ? 2'b10 : 2'b01;
    traffic_start(1, 2);
    axi_write_full(REG_CONTROL, 32'h7, 4'hf, 0, 0, enable);
    if (enable.aborted || enable.resp != RESP_OKAY)
      report_error("gainstep: CONTROL write of the rate trial failed");
    enable_edge = (enable.aw_edge > enable.w_edge) ? enable.aw_edge : enable.w_edge;

    // Count over the window
    wait_until(enable_edge + RATE_START_CYCLES);
    axi_read_full(counter, first);
    wait_until(first.ar_edge + RATE_WINDOW_CYCLES);
    axi_read_full(counter, second);
    traffic_stop();
    gain_step_every = 2'b00;
    reg_write(REG_CONTROL, 32'h1);
    check_status_counts($sformatf("gainstep with branch %0d flagged throughout:", flagged), 0);
    if (first.resp != RESP_OKAY || second.resp != RESP_OKAY) begin
      report_error($sformatf("gainstep: a read of UPDATES%0d failed", counted));
      rate = 0.0;
      return;
    end

    rate = real'(second.data - first.data) / (real'(second.ar_edge - first.ar_edge) * period_ns * 1.0e-9);
    note($sformatf("gainstep: UPDATES%0d %0d -> %0d over %0d cycles, %0.0f updates/s with branch %0d flagged",
                   counted, first.data, second.data, second.ar_edge - first.ar_edge, rate, flagged));
    if (rate < UPDATE_RATE_MIN)
      report_error($sformatf("gainstep: branch %0d commits %0.0f updates/s while branch %0d is flagged, at least %0.0f required",
                             counted, rate, flagged, UPDATE_RATE_MIN));
  endtask

  task automatic run_gainstep();
    int spacing;
    int rx_offset;
    real rate0;
    real rate1;
    note("gainstep: GAIN_STEP0/1 equal the flagged accepted RX samples, on every clk and axi_clk phase");
    exact_from_cycle = 0;
    reg_write(REG_CONTROL, 32'h1);
    gain_step_percent = 50;

    // Gain-step counting on every phase: RX valids at each offset to axi_clk and to TX
    for (int round = 0; round < 6; round++) begin
      for (rx_offset = 0; rx_offset < 5; rx_offset++) begin
        traffic_start(2, rx_offset);
        wait_cycles(60);
        traffic_on = 0;
      end
      traffic_stop();
      note($sformatf("gainstep: round %0d, %0d and %0d flagged of %0d accepted", round,
                     gain_step_count[0], gain_step_count[1], rx_accepted));
      check_status_counts($sformatf("gainstep round %0d:", round), 1);
    end

    // Valids closer than 5 cycles: dropped, flags not counted
    note("gainstep: flagged valids 1 to 4 cycles after an accepted one are dropped and not counted");
    gain_step_percent = 100;
    for (spacing = 1; spacing < SAMPLE_GAP_MIN; spacing++) begin
      for (int parity = 0; parity < 2; parity++) begin
        wait_cycles(8 + parity);
        drive_rx_random();
        wait_cycles(spacing);
        drive_rx_random();
        wait_cycles(SAMPLE_GAP_MIN - spacing);
        drive_rx_random();
      end
    end
    wait_cycles(RX_LATENCY_LIMIT + 4);
    check_status_counts("gainstep with early valids:", 1);

    // Every valid flagged at the radio's 5/6 pattern
    traffic_start(1, 2);
    wait_cycles(400);
    traffic_stop();
    check_status_counts("gainstep with every sample flagged:", 1);
    gain_step_percent = 0;

    // Update rate of each branch while every sample is flagged on the other
    exact_until_cycle = cycle;
    gainstep_rate(0, rate1);
    gainstep_rate(1, rate0);
    $display("FIGURE flagged_updates_per_s %0d", longint'((rate0 < rate1) ? rate0 : rate1));
  endtask

  // Start, watchdog and end of a run

  // Random inputs off, the AXI inputs idle and functional mode
  task automatic end_random_inputs();
    random_inputs = 0;
    idle_axi_inputs();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
  endtask

  task automatic start_run(input bit random_start);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    idle_stream_inputs();
    idle_axi_inputs();
    if (random_start) begin
      preroll_cycles = PREROLL_CYCLES + 40;
      random_inputs = 1;
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    cycle = -preroll_cycles - 1;
    fork
      run_clocks();
    join_none
    if (random_start) begin
      wait_until(-PREROLL_CYCLES);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      // Functional mode for the resets' minimum length before the release
      wait_until(-2 * AXI_RESET_MIN);
      end_random_inputs();
    end
    wait_until(0);

    // Release both resets right after edge 0
    end_random_inputs();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    monitor_on = 1;
  endtask

  task automatic watchdog();
    while (cycle < watchdog_cycles)
      @(tick);
    report_error($sformatf("watchdog: run still going at cycle %0d", cycle));
    finish_run();
  endtask

  task automatic finish_run();
    @(negedge clk);
    if (outstanding.size() > 0 && !(exp_mode && exp_closed))
      report_error($sformatf("%0d accepted RX samples never answered, the oldest from cycle %0d",
                             outstanding.size(), outstanding[0].cycle));
    if (residuals_seen == 0)
      report_error("no residual seen in the run");
    note($sformatf("run %s ends: %0d residuals, %0d RX samples lost in flight to core resets, %0d errors (%0d residual mismatches)",
                   test_name, residuals_seen, discarded_by_reset, error_count, residual_mismatches));
    note($sformatf("TX valids: %0d taken since the last core reset, %0d dropped and %0d refused in the run",
                   tx_accepted, tx_dropped, tx_refused));
    note($sformatf("RX valids: %0d taken since the last core reset, %0d dropped and %0d refused in the run",
                   rx_accepted, rx_dropped, rx_refused));
    if (rx_latency_max >= 0)
      $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // Second part of a run: both resets held, then a start from cycle 0 as in start_run
  task automatic restart_run();
    if (outstanding.size() > 0)
      report_error($sformatf("%0d accepted RX samples never answered before the restart, the oldest from cycle %0d",
                             outstanding.size(), outstanding[0].cycle));

    // The case engines of a first part would still be running
    if (stim.size() > 0)
      report_error("a run that replays a case takes no second part");
    note("restart: both resets, then the second part from cycle 0");

    // Hold both resets while the monitors see each domain in reset
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(2 * AXI_RESET_MIN + 4);

    // Count from the release again, keeping the axi_clk phase
    cycle = -preroll_cycles - 1 + ((cycle - preroll_cycles - 1) & 1);
    exact_from_cycle = 1 << 30;
    exact_until_cycle = 1 << 30;
    gain_step_percent = 0;
    gain_step_every = 2'b00;
    wait_until(0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.70;
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    drive_ns = period_ns / 8.0;
    $display("[start] run %s, clk period %0.3f ns, axi_clk %0.3f ns", test_name, period_ns, 2.0 * period_ns);

    start_run(test_name == "resets");
    fork
      watchdog();
    join_none

    case (test_name)

      // Process-noise updates in place (two rounds per branch), update rate, weights only between estimates
      "workload": run_workload();

      // Pairing from arrival: enable at each phase, the same D and S pairing alike from one enable to the next
      "pairing": begin
        run_case(test_name);
        window_checks();
      end

      // Tap 0 for every D at samples 5 and 6 cycles apart
      "delay_taps": run_delay_taps();

      // Overrun on each stream: dropped, flagged, paired again
      "overrun": run_case(test_name);

      // Delay limits and a DELAY write while running
      "delay": run_case(test_name);

      // Residuals at both rails
      "saturation": run_case(test_name);

      // Re-enable with a new P0 mid-traffic, adapt_en cleared and set during an update
      "restart": run_case(test_name);

      // One TX branch silent, zero measurement noise variance written
      "silent": run_case(test_name);

      // Each reset alone in mid-traffic and in each cycle of a transfer between the clocks,
      // then the pairing after AXI resets that move D and S
      "resets": begin
        watchdog_cycles = 40000;
        run_resets();
        restart_run();
        run_case("axi_reset");
      end
      // AXI commands become one clk cycle: W1C against a new event
      "axi": begin
        watchdog_cycles = 20000;
        run_axi();
      end
      // Weights at both rails, UPDATE_LAT saturated, real weights with a wide alpha
      "limits": run_limits();
      // Gain-step counting on every phase between the clocks
      "gainstep": begin
        watchdog_cycles = 20000 + 2 * (RATE_START_CYCLES + RATE_WINDOW_CYCLES + 2000);
        run_gainstep();
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
