// Kalman engine

module pimc_kalman #(
  parameter int NUM_WEIGHTS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  adapt_en,
  input  logic [31:0]                 p0,
  input  logic [31:0]                 meas_var0,
  input  logic [31:0]                 meas_var1,
  input  logic [31:0]                 proc_var0,
  input  logic [31:0]                 proc_var1,
  input  logic                        est_start,
  input  logic [1:0]                  est_tag,
  input  logic [NUM_WEIGHTS*32-1:0]   basis,
  input  logic                        res_strobe,
  input  logic [1:0]                  res_tag,
  input  logic                        res_cancelled,
  input  logic [17:0]                 innov_i0,
  input  logic [17:0]                 innov_q0,
  input  logic [17:0]                 innov_i1,
  input  logic [17:0]                 innov_q1,
  input  logic [1:0]                  gain_step,
  output logic [2*NUM_WEIGHTS*28-1:0] weights,
  output logic [31:0]                 updates0,
  output logic [31:0]                 updates1,
  output logic [31:0]                 gain_steps0,
  output logic [31:0]                 gain_steps1,
  output logic [31:0]                 update_latency,
  output logic                        rsqrt_zero,
  output logic                        init_busy
);

  localparam int N = NUM_WEIGHTS;
  localparam int ENTRIES = N * (N + 1) / 2;
  localparam int LAST_SLOT = ENTRIES + 2;
  localparam int TAPS = N + 18;
  localparam int RESIDUAL_DEADLINE = LAST_SLOT + 20;
  localparam int UPDATE_END = LAST_SLOT + N + 27;
  localparam int INIT_WRITE = 16;
  localparam int INIT_END = ENTRIES + 16;
  localparam int SIGMA_READY = 16;
  localparam int CAPS_READY = ENTRIES + 6;

  localparam logic [1:0] TAG_ALPHA = 2'd0;
  localparam logic [1:0] TAG_COLUMN = 2'd1;
  localparam logic [1:0] TAG_LAST = 2'd2;
  localparam logic [1:0] TAG_NOISE = 2'd3;

  typedef enum logic [1:0] {
    JOB_INIT,
    JOB_UPDATE,
    JOB_NOISE
  } job_t;

  typedef enum logic [1:0] {
    NOISE_CAPS,
    NOISE_START,
    NOISE_STEP,
    NOISE_DRAIN
  } noise_phase_t;

  typedef enum logic [2:0] {
    SQUARE_COLUMN,
    SQUARE_CAP,
    SQUARE_FIRST,
    SQUARE_DIAG,
    SQUARE_VECTOR
  } square_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] row;
    logic       first;
    logic       last;
    logic       last_column;
  } read_tag_t;

  typedef struct packed {
    logic       column;
    logic       read_a;
    logic       read_b;
    logic       cap_a;
    logic       cap_b;
    logic       sigma;
    logic       vector;
  } square_pick_t;

  typedef struct packed {
    logic       valid;
    square_t    kind;
    logic       first;
    logic       last;
    logic       last_column;
  } square_tag_t;

  typedef struct packed {
    logic       valid;
    logic       element;
    logic       diag;
    logic       update_k;
    logic       critical;
    logic       early;
    logic       start;
    logic       first;
    logic [3:0] row;
    logic [5:0] entry;
  } slot_tag_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] row;
    logic [5:0] entry;
    logic       update_k;
    logic       last_column;
    logic       critical;
  } rotate_tag_t;

  function automatic logic [5:0] column_base(input logic [3:0] column);
    column_base = 6'((7'(column) * (7'(column) + 7'd1)) >> 1);
  endfunction

  function automatic logic [13:0] round_weight(input logic signed [23:0] value);
    logic signed [14:0] rounded;
    rounded = 15'((25'(value) + 25'sd512) >>> 10);
    round_weight = (rounded > 15'sd8191) ? 14'sd8191 : 14'(rounded);
  endfunction

  function automatic logic signed [23:0] saturate_weight(input logic signed [39:0] sum);
    if (sum[39:31] == {9{sum[39]}})
      saturate_weight = sum[31:8];
    else
      saturate_weight = {sum[39], {23{!sum[39]}}};
  endfunction

  // Job control

  logic        busy;
  job_t        job;
  logic        branch;
  logic [10:0] cycle;
  logic [1:0]  init_pending;
  logic [1:0]  noise_pending;
  logic [1:0]  bank;
  logic [1:0]  weights_new;
  logic [1:0][3:0] update_count;
  logic        turn;
  logic        matched;
  logic        committed;
  logic [1:0]  update_tag;
  logic [1:0]  adapt_last;
  logic [1:0]  adapt_rise;
  logic [1:0]  adapt_fall;
  logic [1:0]  eligible;
  logic [1:0]  commit_ok;
  logic        start;
  logic        start_init;
  logic        start_noise;
  logic        start_update;
  logic        start_branch;
  // Keep the residual match as a net of its own, because the gain-step change of a metal-only respin taps it
  (* keep *) logic match;
  logic        cancel;
  logic        finish;
  logic        job_end;
  logic        noise_done;
  logic        current_bank;
  logic        running_update;
  logic        running_noise;
  logic        running_init;
  logic        read_bank;
  logic        read_bank_next;
  logic        root_from_square;
  logic [1:0]  adopt;

  // Detect adaptation enable edges
  // The copy resets high, so that an enable held through a core reset is not taken
  // as a rise and its branch is not initialized twice.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      adapt_last <= 2'b11;
    else
      adapt_last <= adapt_en;

  assign adapt_rise = adapt_en & ~adapt_last;
  assign adapt_fall = ~adapt_en & adapt_last;
  assign eligible = adapt_en & adapt_last;

  // Pick the next job: initialization, process noise, then an update
  always_comb begin
    start_init = 1'b0;
    start_noise = 1'b0;
    start_update = 1'b0;
    start_branch = 1'b0;
    if (!busy) begin
      if (init_pending != 2'b00) begin
        start_init = 1'b1;
        start_branch = !init_pending[0];
      end else if (noise_pending != 2'b00) begin
        start_noise = 1'b1;
        start_branch = !noise_pending[0];
      end else if (est_start && eligible != 2'b00) begin
        start_update = 1'b1;
        start_branch = eligible[turn] ? turn : !turn;
      end
    end
  end

  assign start = start_init | start_noise | start_update;
  assign running_update = busy && job == JOB_UPDATE;
  assign running_noise = busy && job == JOB_NOISE;
  assign running_init = busy && job == JOB_INIT;
  assign current_bank = bank[branch];

  // Commit gate per branch
  assign commit_ok[0] = adapt_en[0] & res_cancelled;
  assign commit_ok[1] = adapt_en[1] & res_cancelled;

  // Decide the update at its own residual
  assign match = running_update && !matched && res_strobe && res_tag == update_tag;

  assign cancel = busy && (adapt_rise[branch]
                           || (running_update && !committed && adapt_fall[branch])
                           || (match && !commit_ok[branch])
                           || (running_update && !matched && !match && cycle == 11'(RESIDUAL_DEADLINE)));

  assign finish = busy && !cancel && ((job == JOB_INIT && cycle == 11'(INIT_END))
                                      || (job == JOB_UPDATE && cycle == 11'(UPDATE_END))
                                      || (job == JOB_NOISE && noise_done));

  assign job_end = cancel | finish;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      job <= JOB_INIT;
      branch <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      busy <= 1'b1;
      if (start_init)
        job <= JOB_INIT;
      else if (start_noise)
        job <= JOB_NOISE;
      else
        job <= JOB_UPDATE;
      branch <= start_branch;
      cycle <= '0;
    end else if (job_end) begin
      busy <= 1'b0;
    end else if (busy) begin
      cycle <= cycle + 11'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      matched <= 1'b0;
      committed <= 1'b0;
    end else if (start) begin
      matched <= 1'b0;
      committed <= 1'b0;
    end else if (match) begin
      matched <= 1'b1;
      committed <= commit_ok[branch];
    end

  // Branch state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      init_pending <= 2'b11;
      noise_pending <= 2'b00;
      bank <= 2'b00;
      weights_new <= 2'b00;
      turn <= 1'b0;
      update_count[0] <= 4'd0;
      update_count[1] <= 4'd0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (adapt_rise[r])
          init_pending[r] <= 1'b1;
        else if (start_init && start_branch == 1'(r))
          init_pending[r] <= 1'b0;
        if ((start_init || start_noise) && start_branch == 1'(r))
          noise_pending[r] <= 1'b0;
        else if (finish && job == JOB_UPDATE && branch == 1'(r) && update_count[r] == 4'd15)
          noise_pending[r] <= 1'b1;
        if (finish && job == JOB_UPDATE && branch == 1'(r))
          bank[r] <= !bank[r];
        else if (finish && job == JOB_INIT && branch == 1'(r))
          bank[r] <= 1'b0;
        if (start_init && start_branch == 1'(r))
          update_count[r] <= 4'd0;
        else if (finish && job == JOB_UPDATE && branch == 1'(r))
          update_count[r] <= update_count[r] + 4'd1;
        if (finish && job != JOB_NOISE && branch == 1'(r))
          weights_new[r] <= 1'b1;
        else if (adopt[r] || (start_init && start_branch == 1'(r)))
          weights_new[r] <= 1'b0;
      end
      if (finish && job == JOB_UPDATE)
        turn <= !branch;
    end

  assign init_busy = (init_pending != 2'b00) || running_init;

  // Follow the current bank one cycle ahead
  // These copies of bank[branch] and of the noise job drive the read data and root input selects,
  // which would otherwise wait for the decode of branch, bank and job.
  always_comb
    if (start)
      read_bank_next = bank[start_branch];
    else if (finish && job == JOB_UPDATE)
      read_bank_next = !current_bank;
    else if (finish && job == JOB_INIT)
      read_bank_next = 1'b0;
    else
      read_bank_next = current_bank;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_bank <= 1'b0;
      root_from_square <= 1'b0;
    end else begin
      read_bank <= read_bank_next;
      root_from_square <= start ? start_noise : !job_end && running_noise;
    end

  // Estimate capture

  logic               capture_clk;
  logic [N-1:0][31:0] basis_held;
  logic [31:0]        meas_var;
  logic               innov_clk;
  logic signed [17:0] innov_i;
  logic signed [17:0] innov_q;

  assign meas_var = start_branch ? meas_var1 : meas_var0;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (start_update),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int k = 0; k < N; k++)
      basis_held[k] <= basis[32*k +: 32];
    update_tag <= est_tag;
  end

  clock_gate u_innov_gate (
    .clk     (clk),
    .enable  (match),
    .scan_en (scan_en),
    .gclk    (innov_clk)
  );

  always_ff @(posedge innov_clk) begin
    innov_i <= branch ? innov_i1 : innov_i0;
    innov_q <= branch ? innov_q1 : innov_q0;
  end

  // Datapath clocks

  logic pipe_clk;
  logic delay_clk;

  clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (running_update),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  // Factor banks

  logic        read_request;
  logic [5:0]  read_entry;
  logic        write_request;
  logic [5:0]  write_entry;
  logic [31:0] write_data;
  logic        write_bank;
  logic [1:0]  port_cs;
  logic [1:0]  port_we;
  logic [1:0]  next_cs;
  logic [1:0]  next_we;
  logic [1:0][7:0]  port_addr;
  logic [1:0][31:0] port_wdata;
  logic [1:0]  port_clk;
  logic [1:0][31:0] bank_rdata;
  logic [31:0] rdata;

  always_comb
    for (int b = 0; b < 2; b++) begin
      next_we[b] = !job_end && write_request && write_bank == 1'(b);
      next_cs[b] = next_we[b] || (!job_end && read_request && current_bank == 1'(b));
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_cs <= 2'b00;
      port_we <= 2'b00;
    end else begin
      port_cs <= next_cs;
      port_we <= next_we;
    end

  for (genvar b = 0; b < 2; b++) begin : g_port
    clock_gate u_port_gate (
      .clk     (clk),
      .enable  (next_cs[b]),
      .scan_en (scan_en),
      .gclk    (port_clk[b])
    );

    always_ff @(posedge port_clk[b]) begin
      port_addr[b] <= {branch, 1'b0, next_we[b] ? write_entry : read_entry};
      port_wdata[b] <= write_data;
    end
  end

  sram_256x32 u_factor_a (
    .clk   (clk),
    .cs    (port_cs[0]),
    .we    (port_we[0]),
    .addr  (port_addr[0]),
    .wdata (port_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x32 u_factor_b (
    .clk   (clk),
    .cs    (port_cs[1]),
    .we    (port_we[1]),
    .addr  (port_addr[1]),
    .wdata (port_wdata[1]),
    .rdata (bank_rdata[1])
  );

  assign rdata = bank_rdata[read_bank];

  // Update column reads
  // Gaps after columns 1 and 2 keep four cycles between the gain updates of one row.

  logic       column_active;
  logic [3:0] column_row;
  logic [3:0] column_col;
  logic [1:0] column_gap;
  logic [5:0] column_entry;
  logic       column_read;
  read_tag_t [4:0] read_tag;
  read_tag_t  read_next;

  assign column_read = column_active && column_gap == 2'd0;

  always_comb begin
    read_next.valid = column_read;
    read_next.row = column_row;
    read_next.first = column_row == 4'd0;
    read_next.last = column_row == column_col;
    read_next.last_column = column_col == 4'(N - 1);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_active <= 1'b0;
      column_row <= '0;
      column_col <= '0;
      column_gap <= '0;
      column_entry <= '0;
    end else if (job_end) begin
      column_active <= 1'b0;
    end else if (start_update) begin
      column_active <= 1'b1;
      column_row <= '0;
      column_col <= '0;
      column_gap <= '0;
      column_entry <= '0;
    end else if (column_gap != 2'd0) begin
      column_gap <= column_gap - 2'd1;
    end else if (column_active) begin
      column_entry <= column_entry + 6'd1;
      if (column_row == column_col) begin
        column_row <= '0;
        column_col <= column_col + 4'd1;
        column_gap <= (column_col == 4'd0) ? 2'd2 : (column_col == 4'd1) ? 2'd1 : 2'd0;
        if (column_col == 4'(N - 1))
          column_active <= 1'b0;
      end else begin
        column_row <= column_row + 4'd1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_tag <= '0;
    end else if (job_end) begin
      read_tag <= '0;
    end else begin
      read_tag <= {read_tag[3:0], read_next};
    end

  // Column sums and weight steps

  logic               pick_clk;
  logic [31:0]        basis_pick;
  logic               weight_pick;
  logic               x_clk;
  rotate_tag_t [3:0]  rotate_tag;
  logic               weight_issue;
  logic               weight_issue_next;
  logic               y_pick_a;
  logic               y_pick_b;
  logic               weight_stage [2];
  logic signed [15:0] x_r;
  logic signed [16:0] x_sum;
  logic signed [16:0] x_diff;
  logic signed [19:0] y_r;
  logic signed [19:0] y_i;
  logic signed [36:0] cmul_shared;
  logic signed [36:0] cmul_real;
  logic signed [36:0] cmul_imag;
  logic               base_clk;
  logic signed [35:0] acc_base_i;
  logic signed [35:0] acc_base_q;
  logic               acc_clk;
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [35:0] acc_next_i;
  logic signed [35:0] acc_next_q;
  logic signed [15:0] en_i;
  logic signed [16:0] en_sum;
  logic signed [16:0] en_diff;
  logic signed [19:0] last_k_i;
  logic signed [19:0] last_k_q;

  // Select h two cycles ahead
  clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (read_tag[0].valid),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk)
    basis_pick <= basis_held[read_tag[0].row];

  // Register x as h or the normalized error
  // Column reads and weight steps never overlap, and en is written at least two cycles before the
  // first weight step, so x can be loaded one cycle ahead of its multiply.
  assign weight_pick = rotate_tag[2].valid && rotate_tag[2].last_column;

  clock_gate u_x_gate (
    .clk     (clk),
    .enable  (read_tag[1].valid || weight_pick),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_r <= weight_pick ? en_i : basis_pick[15:0];
    x_sum <= weight_pick ? en_sum : 17'(signed'(basis_pick[15:0])) + 17'(signed'(basis_pick[31:16]));
    x_diff <= weight_pick ? en_diff : 17'(signed'(basis_pick[31:16])) - 17'(signed'(basis_pick[15:0]));
  end

  // Pick the y operand one cycle ahead
  assign weight_issue_next = !job_end && weight_pick;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      weight_issue <= 1'b0;
      y_pick_a <= 1'b1;
      y_pick_b <= 1'b0;
    end else begin
      weight_issue <= weight_issue_next;
      y_pick_a <= !weight_issue_next && !read_bank_next;
      y_pick_b <= !weight_issue_next && read_bank_next;
    end

  assign y_r = ({20{weight_issue}} & last_k_i)
             | ({20{y_pick_a}} & 20'(signed'(bank_rdata[0][15:0])))
             | ({20{y_pick_b}} & 20'(signed'(bank_rdata[1][15:0])));

  assign y_i = ({20{weight_issue}} & last_k_q)
             | ({20{y_pick_a}} & 20'(signed'(bank_rdata[0][31:16])))
             | ({20{y_pick_b}} & 20'(signed'(bank_rdata[1][31:16])));

  pimc_kalman_cmul u_cmul (
    .clk       (pipe_clk),
    .x_r       (x_r),
    .x_sum     (x_sum),
    .x_diff    (x_diff),
    .y_r       (y_r),
    .y_i       (y_i),
    .shared    (cmul_shared),
    .real_part (cmul_real),
    .imag_part (cmul_imag)
  );

  // Accumulate the column sum
  // The base of the next step is the rounding constant after the last entry of a column and the
  // running sum otherwise, so it is stored with each step instead of being picked in front of the adder.
  assign acc_next_i = acc_base_i + 36'(cmul_shared) - 36'(cmul_real);
  assign acc_next_q = acc_base_q + 36'(cmul_shared) + 36'(cmul_imag);

  clock_gate u_base_gate (
    .clk     (clk),
    .enable  (start_update || read_tag[4].valid),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    acc_base_i <= (start_update || read_tag[4].last) ? 36'sd128 : acc_next_i;
    acc_base_q <= (start_update || read_tag[4].last) ? 36'sd128 : acc_next_q;
  end

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (read_tag[4].valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= acc_next_i;
    acc_q <= acc_next_q;
  end

  // Queue column sums
  logic               phi_pop;
  logic [1:0]         phi_write;
  logic [1:0]         phi_read;
  logic [3:0]         phi_clk;
  logic [3:0][28:0]   phi_queue_i;
  logic [3:0][28:0]   phi_queue_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phi_write <= 2'd0;
      phi_read <= 2'd0;
    end else if (start_update) begin
      phi_write <= 2'd0;
      phi_read <= 2'd0;
    end else begin
      if (read_tag[4].valid && read_tag[4].last)
        phi_write <= phi_write + 2'd1;
      if (phi_pop)
        phi_read <= phi_read + 2'd1;
    end

  for (genvar slot = 0; slot < 4; slot++) begin : g_phi
    clock_gate u_phi_gate (
      .clk     (clk),
      .enable  (read_tag[4].valid && read_tag[4].last && phi_write == 2'(slot)),
      .scan_en (scan_en),
      .gclk    (phi_clk[slot])
    );

    always_ff @(posedge phi_clk[slot]) begin
      phi_queue_i[slot] <= 29'(acc_next_i >>> 8);
      phi_queue_q[slot] <= 29'(acc_next_q >>> 8);
    end
  end

  // Process noise sequence

  logic          cap_active;
  logic [3:0]    cap_row;
  logic [3:0]    cap_col;
  logic [5:0]    cap_entry;
  logic [5:0]    cap_diag;
  read_tag_t [2:0] cap_tag;
  read_tag_t     cap_next;
  noise_phase_t  noise_phase;
  logic [4:0]    noise_count;
  logic [3:0]    noise_axis;
  logic [3:0]    noise_col;
  logic [5:0]    noise_base;
  logic          noise_first;
  logic [N-1:0]  caps;
  logic [N-1:0]  axis_open;
  logic          axis_found;
  logic [3:0]    axis_next;
  logic [3:0]    slot_index;
  slot_tag_t     slot;
  slot_tag_t [2:0] slot_tag;
  logic          slot_read;
  logic [5:0]    slot_read_entry;

  // Read row by row for the row sums
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cap_active <= 1'b0;
      cap_row <= '0;
      cap_col <= '0;
      cap_entry <= '0;
      cap_diag <= '0;
    end else if (job_end) begin
      cap_active <= 1'b0;
    end else if (start_noise) begin
      cap_active <= 1'b1;
      cap_row <= '0;
      cap_col <= '0;
      cap_entry <= '0;
      cap_diag <= '0;
    end else if (cap_active) begin
      if (cap_col == 4'(N - 1)) begin
        if (cap_row == 4'(N - 1))
          cap_active <= 1'b0;
        cap_row <= cap_row + 4'd1;
        cap_col <= cap_row + 4'd1;
        cap_entry <= cap_diag + 6'(cap_row) + 6'd2;
        cap_diag <= cap_diag + 6'(cap_row) + 6'd2;
      end else begin
        cap_col <= cap_col + 4'd1;
        cap_entry <= cap_entry + 6'(cap_col) + 6'd1;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cap_tag <= '0;
    end else if (job_end) begin
      cap_tag <= '0;
    end else begin
      cap_tag <= {cap_tag[1:0], cap_next};
    end

  always_comb begin
    cap_next.valid = cap_active;
    cap_next.row = cap_row;
    cap_next.first = cap_col == cap_row;
    cap_next.last = cap_col == 4'(N - 1);
    cap_next.last_column = 1'b0;
  end

  // Find the next axis that takes process noise
  always_comb begin
    axis_open = ~caps;
    if (noise_phase == NOISE_STEP)
      for (int a = 0; a < N; a++)
        if (4'(a) <= noise_axis)
          axis_open[a] = 1'b0;
    axis_found = 1'b0;
    axis_next = '0;
    for (int a = N - 1; a >= 0; a--)
      if (axis_open[a]) begin
        axis_found = 1'b1;
        axis_next = 4'(a);
      end
  end

  // Step through axes and columns
  // A column takes a 20-cycle window and column 1 a single cycle, so every duration is fixed.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      noise_phase <= NOISE_CAPS;
      noise_count <= '0;
      noise_axis <= '0;
      noise_col <= '0;
      noise_base <= '0;
      noise_first <= 1'b0;
    end else if (start_noise || job_end) begin
      noise_phase <= NOISE_CAPS;
      noise_count <= '0;
    end else if (running_noise) begin
      case (noise_phase)
        NOISE_CAPS:
          if (cycle == 11'(CAPS_READY) && axis_found) begin
            noise_phase <= NOISE_START;
            noise_axis <= axis_next;
          end
        NOISE_START:
          if (noise_count == 5'd15) begin
            noise_phase <= NOISE_STEP;
            noise_count <= '0;
            noise_col <= noise_axis;
            noise_base <= column_base(noise_axis);
            noise_first <= 1'b1;
          end else begin
            noise_count <= noise_count + 5'd1;
          end
        NOISE_STEP:
          if (noise_col == 4'd0) begin
            noise_count <= '0;
            if (axis_found) begin
              noise_phase <= NOISE_START;
              noise_axis <= axis_next;
            end else begin
              noise_phase <= NOISE_DRAIN;
            end
          end else if (noise_count == 5'd19) begin
            noise_count <= '0;
            noise_col <= noise_col - 4'd1;
            noise_base <= noise_base - 6'(noise_col);
            noise_first <= 1'b0;
          end else begin
            noise_count <= noise_count + 5'd1;
          end
        NOISE_DRAIN:
          noise_count <= noise_count + 5'd1;
        default:
          noise_count <= '0;
      endcase
    end

  assign noise_done = (noise_phase == NOISE_CAPS && cycle == 11'(CAPS_READY) && !axis_found)
                      || (noise_phase == NOISE_DRAIN && noise_count == 5'd7);

  // Issue window slots, entry j-1 first
  // Reads are issued on even window cycles and writes on odd ones, so the shared port never collides.
  assign slot_index = noise_count[4:1];

  always_comb begin
    slot = '0;
    slot_read = 1'b0;
    slot_read_entry = '0;
    slot.first = noise_first;
    if (running_noise && noise_phase == NOISE_START && noise_count == 5'd0) begin
      slot.valid = 1'b1;
      slot.start = 1'b1;
      slot_read = 1'b1;
      slot_read_entry = column_base(noise_axis) + 6'(noise_axis);
    end
    if (running_noise && noise_phase == NOISE_STEP) begin
      if (noise_col == 4'd0) begin
        slot.valid = 1'b1;
        slot.element = 1'b1;
        slot.diag = 1'b1;
      end else if (!noise_count[0] && slot_index <= noise_col) begin
        slot.valid = 1'b1;
        slot.element = 1'b1;
        slot_read = 1'b1;
        if (slot_index == 4'd0) begin
          slot.row = noise_col - 4'd1;
          slot.update_k = 1'b1;
          slot.critical = 1'b1;
        end else if (slot_index == 4'd1) begin
          slot.row = noise_col;
          slot.diag = 1'b1;
          slot.early = 1'b1;
        end else begin
          slot.row = noise_col - slot_index;
          slot.update_k = 1'b1;
        end
        slot_read_entry = slot.early ? noise_base - 6'd1 : noise_base + 6'(slot.row);
      end
      slot.entry = noise_base + 6'(slot.row);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_tag <= '0;
    end else if (job_end) begin
      slot_tag <= '0;
    end else begin
      slot_tag <= {slot_tag[1:0], slot};
    end

  // Square roots of p0 and q

  logic [15:0] root;
  logic [14:0] diag_start;
  logic        sigma_clk;
  logic [14:0] sigma;
  logic [1:0]  p0_clk;
  logic [1:0][31:0] p0_held;

  pimc_isqrt u_isqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (start_init | start_noise),
    .radicand (start_init ? p0 : start_branch ? proc_var1 : proc_var0),
    .root     (root)
  );

  assign diag_start = (root > 16'd32767) ? 15'd32767 : 15'(root);

  clock_gate u_sigma_gate (
    .clk     (clk),
    .enable  (running_noise && cycle == 11'(SIGMA_READY)),
    .scan_en (scan_en),
    .gclk    (sigma_clk)
  );

  always_ff @(posedge sigma_clk)
    sigma <= (root > 16'd8191) ? 15'd32767 : {root[12:0], 2'b00};

  for (genvar r = 0; r < 2; r++) begin : g_p0
    clock_gate u_p0_gate (
      .clk     (clk),
      .enable  (start_init && start_branch == 1'(r)),
      .scan_en (scan_en),
      .gclk    (p0_clk[r])
    );

    always_ff @(posedge p0_clk[r])
      p0_held[r] <= p0;
  end

  // Squarer pair

  square_tag_t        square_next;
  square_tag_t        square_issue;
  square_pick_t       pick_next;
  square_pick_t       pick;
  read_tag_t          cap_ahead;
  slot_tag_t          slot_ahead;
  rotate_tag_t        rotate_ahead;
  logic signed [28:0] square_first;
  logic signed [28:0] square_second;
  logic [40:0]        square_addend;
  logic [57:0]        square_sum;
  logic               diag_sq_clk;
  logic [30:0]        diag_square;
  logic               diag_clk;
  logic [31:0]        diag;
  logic               vector_clk;
  logic signed [19:0] vector_i;
  logic signed [19:0] vector_q;

  // Choose the next square and its operands one cycle ahead
  // Column sums come first, then row sums, then the diagonal of a rotation step and its vector.
  assign cap_ahead = job_end ? '0 : cap_tag[1];
  assign slot_ahead = job_end ? '0 : slot_tag[1];
  assign rotate_ahead = job_end ? '0 : rotate_tag[2];

  always_comb begin
    square_next = '0;
    pick_next = '0;
    if (read_tag[4].valid && read_tag[4].last && !job_end) begin
      square_next.valid = 1'b1;
      square_next.kind = SQUARE_COLUMN;
      square_next.last_column = read_tag[4].last_column;
      pick_next.column = 1'b1;
    end else if (cap_ahead.valid) begin
      square_next.valid = 1'b1;
      square_next.kind = SQUARE_CAP;
      square_next.first = cap_ahead.first;
      square_next.last = cap_ahead.last;
      pick_next.read_a = !read_bank_next;
      pick_next.read_b = read_bank_next;
      pick_next.cap_a = !read_bank_next;
      pick_next.cap_b = read_bank_next;
    end else if (slot_ahead.valid && slot_ahead.start) begin
      square_next.valid = 1'b1;
      square_next.kind = SQUARE_FIRST;
      pick_next.read_a = !read_bank_next;
      pick_next.read_b = read_bank_next;
      pick_next.sigma = 1'b1;
    end else if (slot_ahead.valid && slot_ahead.early) begin
      square_next.valid = 1'b1;
      square_next.kind = SQUARE_DIAG;
      pick_next.read_a = !read_bank_next;
      pick_next.read_b = read_bank_next;
    end else if (rotate_ahead.valid && rotate_ahead.critical) begin
      square_next.valid = 1'b1;
      square_next.kind = SQUARE_VECTOR;
      pick_next.vector = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      square_issue <= '0;
    else
      square_issue <= square_next;

  always_ff @(posedge clk)
    pick <= pick_next;

  assign square_first = ({29{pick.column}} & 29'(acc_i >>> 8))
                      | ({29{pick.read_a}} & 29'(signed'(bank_rdata[0][15:0])))
                      | ({29{pick.read_b}} & 29'(signed'(bank_rdata[1][15:0])))
                      | ({29{pick.vector}} & 29'(last_k_i));

  assign square_second = ({29{pick.column}} & 29'(acc_q >>> 8))
                       | ({29{pick.cap_a}} & 29'(signed'(bank_rdata[0][31:16])))
                       | ({29{pick.cap_b}} & 29'(signed'(bank_rdata[1][31:16])))
                       | ({29{pick.sigma}} & 29'(sigma))
                       | ({29{pick.vector}} & 29'(last_k_q));

  square_tag_t        square_stage;
  square_tag_t        square_out;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      square_stage <= '0;
      square_out <= '0;
    end else begin
      square_stage <= square_issue;
      square_out <= square_stage;
      if (job_end) begin
        square_stage.valid <= 1'b0;
        square_out.valid <= 1'b0;
      end
    end

  assign square_addend = (square_stage.kind == SQUARE_COLUMN) ? 41'd131072
                       : (square_stage.kind == SQUARE_VECTOR) ? 41'(diag_square)
                       : 41'd0;

  pimc_kalman_square u_square (
    .clk    (pipe_clk),
    .first  (square_first),
    .second (square_second),
    .addend (square_addend),
    .sum    (square_sum)
  );

  clock_gate u_diag_sq_gate (
    .clk     (clk),
    .enable  (square_out.valid && square_out.kind == SQUARE_DIAG),
    .scan_en (scan_en),
    .gclk    (diag_sq_clk)
  );

  always_ff @(posedge diag_sq_clk)
    diag_square <= square_sum[30:0];

  // Hold the step's diagonal and vector element
  clock_gate u_diag_gate (
    .clk     (clk),
    .enable  (slot_tag[2].valid && (slot_tag[2].start || slot_tag[2].early)),
    .scan_en (scan_en),
    .gclk    (diag_clk)
  );

  always_ff @(posedge diag_clk)
    diag <= rdata;

  clock_gate u_vector_gate (
    .clk     (clk),
    .enable  ((slot_tag[2].valid && slot_tag[2].start) || (rotate_tag[3].valid && rotate_tag[3].critical)),
    .scan_en (scan_en),
    .gclk    (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_i <= (slot_tag[2].valid && slot_tag[2].start) ? 20'(sigma) : last_k_i;
    vector_q <= (slot_tag[2].valid && slot_tag[2].start) ? 20'sd0 : last_k_q;
  end

  // Residual variance and row sums

  logic        alpha_clk;
  logic [39:0] alpha;
  logic [40:0] alpha_sum;
  logic        alpha_ready;
  logic        alpha_last;
  logic        cap_ready;
  logic        caps_clk;

  assign alpha_sum = (square_out.kind == SQUARE_COLUMN) ? 41'(alpha) + 41'(square_sum[57:18])
                   : (square_out.first ? 41'd0 : 41'(alpha)) + 41'(square_sum[40:0]);

  clock_gate u_alpha_gate (
    .clk     (clk),
    .enable  (start_update || (square_out.valid && (square_out.kind == SQUARE_COLUMN || square_out.kind == SQUARE_CAP))),
    .scan_en (scan_en),
    .gclk    (alpha_clk)
  );

  always_ff @(posedge alpha_clk)
    if (start_update)
      alpha <= (meas_var < 32'd16) ? 40'd16 : 40'(meas_var);
    else
      alpha <= alpha_sum[40] ? 40'hFF_FFFF_FFFF : alpha_sum[39:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      alpha_ready <= 1'b0;
      alpha_last <= 1'b0;
      cap_ready <= 1'b0;
    end else begin
      alpha_ready <= square_out.valid && square_out.kind == SQUARE_COLUMN && !job_end;
      alpha_last <= square_out.last_column;
      cap_ready <= square_out.valid && square_out.kind == SQUARE_CAP && square_out.last && !job_end;
    end

  // Shift in one cap flag per row, row 1 first
  clock_gate u_caps_gate (
    .clk     (clk),
    .enable  (cap_ready),
    .scan_en (scan_en),
    .gclk    (caps_clk)
  );

  always_ff @(posedge caps_clk)
    caps <= {alpha >= 40'(p0_held[branch]), caps[N-1:1]};

  // Reciprocal square root and coefficients

  logic        root_in_valid;
  logic [1:0]  root_in_tag;
  logic        root_valid;
  logic [1:0]  root_tag;
  logic        root_next_valid;
  logic [1:0]  root_next_tag;
  logic [16:0] root_mant;
  logic [4:0]  root_shift;
  logic [17:0] root_norm;
  logic        column_ready;
  logic        column_next;
  logic [17:0] c;
  logic signed [19:0] d_i;
  logic signed [20:0] d_sum;
  logic signed [20:0] d_diff;

  always_comb begin
    root_in_valid = 1'b0;
    root_in_tag = TAG_NOISE;
    if (running_update && cycle == 11'd0) begin
      root_in_valid = 1'b1;
      root_in_tag = TAG_ALPHA;
    end else if (alpha_ready) begin
      root_in_valid = 1'b1;
      root_in_tag = alpha_last ? TAG_LAST : TAG_COLUMN;
    end else if (square_out.valid && (square_out.kind == SQUARE_FIRST || square_out.kind == SQUARE_VECTOR)) begin
      root_in_valid = 1'b1;
    end
  end

  pimc_rsqrt u_rsqrt (
    .clk            (clk),
    .data_clk       (pipe_clk),
    .rst_n          (rst_n),
    .flush          (job_end),
    .in_valid       (root_in_valid),
    .in_tag         (root_in_tag),
    .in_from_square (root_from_square),
    .in_square      (square_sum[39:0]),
    .in_alpha       (alpha),
    .out_valid      (root_valid),
    .out_tag        (root_tag),
    .next_valid     (root_next_valid),
    .next_tag       (root_next_tag),
    .out_mant       (root_mant),
    .out_shift      (root_shift),
    .out_norm       (root_norm),
    .zero           (rsqrt_zero)
  );

  pimc_kalman_scale u_scale (
    .clk             (clk),
    .data_clk        (pipe_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (job_end),
    .root_valid      (root_valid),
    .root_tag        (root_tag),
    .root_next_valid (root_next_valid),
    .root_next_tag   (root_next_tag),
    .root_mant       (root_mant),
    .root_shift      (root_shift),
    .root_norm       (root_norm),
    .phi_i           (signed'(phi_queue_i[phi_read])),
    .phi_q           (signed'(phi_queue_q[phi_read])),
    .vector_i        (vector_i),
    .vector_q        (vector_q),
    .innov_i         (innov_i),
    .innov_q         (innov_q),
    .diag            (diag[15:0]),
    .phi_pop         (phi_pop),
    .column_ready    (column_ready),
    .column_next     (column_next),
    .c               (c),
    .d_i             (d_i),
    .d_sum           (d_sum),
    .d_diff          (d_diff),
    .en_i            (en_i),
    .en_sum          (en_sum),
    .en_diff         (en_diff)
  );

  // Rotations

  logic               rotate_active;
  logic [3:0]         rotate_row;
  logic [3:0]         rotate_col;
  logic [3:0]         rotate_next_col;
  logic               active_next;
  logic [3:0]         row_next;
  logic [3:0]         col_next;
  logic [3:0]         next_col_next;
  logic [3:0]         row_step;
  logic [3:0]         col_step;
  logic [3:0]         next_col_step;
  logic [5:0]         rotate_entry;
  logic               rotate_update;
  logic               update_issue;
  logic [3:0]         update_row;
  logic [3:0]         update_col;
  logic               update_diag;
  logic [TAPS-1:0][31:0] delay_line;
  logic [31:0]        delay_tap;
  rotate_tag_t        rotate_issue;
  logic               rotate_diag;
  logic [31:0]        rotate_u;
  logic signed [19:0] rotate_k_i;
  logic signed [19:0] rotate_k_q;
  logic [N-1:0]       gain_clk;
  logic [N-1:0][19:0] gain_i;
  logic [N-1:0][19:0] gain_q;
  logic signed [15:0] u_new_i;
  logic signed [15:0] u_new_q;
  logic signed [19:0] k_new_i;
  logic signed [19:0] k_new_q;
  logic               result_clk;
  logic [31:0]        u_new;

  // Delay factor entries
  // An entry of column j leaves at tap j + 18, the cycle its c and d are out.
  always_ff @(posedge delay_clk) begin
    delay_line[0] <= rdata;
    for (int k = 1; k < TAPS; k++)
      delay_line[k] <= delay_line[k-1];
  end

  // Sequence the column rotations
  always_comb begin
    active_next = rotate_active;
    row_next = rotate_row;
    col_next = rotate_col;
    next_col_next = rotate_next_col;
    if (job_end || start_update) begin
      active_next = 1'b0;
      next_col_next = '0;
    end else if (column_ready) begin
      col_next = rotate_next_col;
      next_col_next = rotate_next_col + 4'd1;
      row_next = 4'd1;
      active_next = rotate_next_col != 4'd0;
    end else if (rotate_active) begin
      row_next = rotate_row + 4'd1;
      if (rotate_row == rotate_col)
        active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rotate_active <= 1'b0;
      rotate_row <= '0;
      rotate_col <= '0;
      rotate_next_col <= '0;
    end else begin
      rotate_active <= active_next;
      rotate_row <= row_next;
      rotate_col <= col_next;
      rotate_next_col <= next_col_next;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rotate_entry <= '0;
    else if (job_end || start_update)
      rotate_entry <= '0;
    else if (update_issue)
      rotate_entry <= rotate_entry + 6'd1;

  // Register the row and column of the next issue
  // They select a delay tap and a gain out of wide multiplexers, so they come from registers rather
  // than from the column strobe of the coefficient unit. A job end is left out, because no rotation
  // issues in the cycle after it.
  assign row_step = column_ready ? 4'd1 : rotate_active ? rotate_row + 4'd1 : rotate_row;
  assign col_step = column_ready ? rotate_next_col : rotate_col;
  assign next_col_step = column_ready ? rotate_next_col + 4'd1 : rotate_next_col;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rotate_update <= 1'b0;
      update_row <= '0;
      update_col <= '0;
      update_diag <= 1'b1;
    end else begin
      rotate_update <= start ? start_update : !job_end && running_update;
      update_row <= column_next ? 4'd0 : row_step;
      update_col <= column_next ? next_col_step : col_step;
      update_diag <= column_next ? next_col_step == 4'd0 : row_step == col_step;
    end

  assign update_issue = column_ready | rotate_active;
  assign delay_tap = delay_line[5'(update_col) + 5'd18];

  always_comb begin
    rotate_issue = '0;
    rotate_diag = 1'b0;
    rotate_u = rdata;
    rotate_k_i = 20'sd0;
    rotate_k_q = 20'sd0;
    if (rotate_update) begin
      rotate_issue.valid = update_issue;
      rotate_issue.row = update_row;
      rotate_issue.entry = rotate_entry;
      rotate_issue.update_k = 1'b1;
      rotate_issue.last_column = update_col == 4'(N - 1);
      rotate_diag = update_diag;
      rotate_u = delay_tap;
      rotate_k_i = rotate_diag ? 20'sd0 : signed'(gain_i[update_row]);
      rotate_k_q = rotate_diag ? 20'sd0 : signed'(gain_q[update_row]);
    end else begin
      rotate_issue.valid = slot_tag[2].valid && slot_tag[2].element;
      rotate_issue.row = slot_tag[2].row;
      rotate_issue.entry = slot_tag[2].entry;
      rotate_issue.update_k = slot_tag[2].update_k;
      rotate_issue.critical = slot_tag[2].critical;
      rotate_diag = slot_tag[2].diag;
      rotate_u = slot_tag[2].diag ? diag : rdata;
      rotate_k_i = slot_tag[2].first ? (slot_tag[2].diag ? 20'(sigma) : 20'sd0) : signed'(gain_i[slot_tag[2].row]);
      rotate_k_q = slot_tag[2].first ? 20'sd0 : signed'(gain_q[slot_tag[2].row]);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rotate_tag <= '0;
    end else if (job_end) begin
      rotate_tag <= '0;
    end else begin
      rotate_tag <= {rotate_tag[2:0], rotate_issue};
    end

  pimc_kalman_rotate u_rotate (
    .clk     (pipe_clk),
    .u_i     (rotate_u[15:0]),
    .u_q     (rotate_u[31:16]),
    .k_i     (rotate_k_i),
    .k_q     (rotate_k_q),
    .diag    (rotate_diag),
    .c       (c),
    .d_i     (d_i),
    .d_sum   (d_sum),
    .d_diff  (d_diff),
    .u_new_i (u_new_i),
    .u_new_q (u_new_q),
    .k_new_i (k_new_i),
    .k_new_q (k_new_q)
  );

  // Keep gain or process vector
  for (genvar row = 0; row < N; row++) begin : g_gain
    clock_gate u_gain_gate (
      .clk     (clk),
      .enable  (rotate_tag[2].valid && rotate_tag[2].update_k && rotate_tag[2].row == 4'(row)),
      .scan_en (scan_en),
      .gclk    (gain_clk[row])
    );

    always_ff @(posedge gain_clk[row]) begin
      gain_i[row] <= k_new_i;
      gain_q[row] <= k_new_q;
    end
  end

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (rotate_tag[2].valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    u_new <= {u_new_q, u_new_i};
    last_k_i <= k_new_i;
    last_k_q <= k_new_q;
  end

  // Factor writes

  logic       init_write;
  logic [5:0] init_entry;
  logic [5:0] init_diag;
  logic [3:0] init_gap;

  assign init_write = running_init && cycle >= 11'(INIT_WRITE) && cycle < 11'(INIT_WRITE + ENTRIES);
  assign init_entry = 6'(cycle - 11'(INIT_WRITE));

  // Track the next diagonal entry: 0, 2, 5, 9, ...
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      init_diag <= '0;
      init_gap <= '0;
    end else if (start_init) begin
      init_diag <= 6'd0;
      init_gap <= 4'd2;
    end else if (init_write && init_entry == init_diag) begin
      init_diag <= init_diag + 6'(init_gap);
      init_gap <= init_gap + 4'd1;
    end

  assign read_request = column_read || cap_active || slot_read;
  assign read_entry = column_read ? column_entry : cap_active ? cap_entry : slot_read_entry;
  assign write_request = rotate_tag[3].valid || init_write;
  assign write_entry = rotate_tag[3].valid ? rotate_tag[3].entry : init_entry;
  assign write_data = rotate_tag[3].valid ? u_new
                    : (init_entry == init_diag) ? {17'd0, diag_start} : 32'd0;
  assign write_bank = running_update ? !current_bank : running_init ? 1'b0 : current_bank;

  // Weights

  logic [1:0]         weight_clk;
  logic [1:0][N-1:0][23:0] weight_i;
  logic [1:0][N-1:0][23:0] weight_q;
  logic signed [23:0] head_i;
  logic signed [23:0] head_q;
  logic signed [39:0] weight_sum_i;
  logic signed [39:0] weight_sum_q;
  logic signed [23:0] weight_next_i;
  logic signed [23:0] weight_next_q;
  logic               weight_write;
  logic               init_clear;
  logic [1:0]         shift_weight;
  logic [1:0]         broadcast_clk;
  logic [1:0][N-1:0][27:0] broadcast;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      weight_stage[0] <= 1'b0;
      weight_stage[1] <= 1'b0;
    end else begin
      weight_stage[0] <= weight_issue && !job_end;
      weight_stage[1] <= weight_stage[0] && !job_end;
    end

  // Load the head weight one cycle ahead
  // The head of the running branch has a register of its own, loaded with the weight that is at the
  // head after this cycle's shift, so that no branch select sits in front of the weight sum.
  always_ff @(posedge clk) begin
    if (start ? start_branch : branch) begin
      head_i <= shift_weight[1] ? weight_i[1][1] : weight_i[1][0];
      head_q <= shift_weight[1] ? weight_q[1][1] : weight_q[1][0];
    end else begin
      head_i <= shift_weight[0] ? weight_i[0][1] : weight_i[0][0];
      head_q <= shift_weight[0] ? weight_q[0][1] : weight_q[0][0];
    end
  end


  // Add the rounded step to the head weight
  // The head is added at 2^8 in the same sum as the products, so that one carry chain forms w + rnd(k * en, 8).
  assign weight_sum_i = (40'(head_i) <<< 8) + 40'(cmul_shared) - 40'(cmul_real) + 40'sd128;
  assign weight_sum_q = (40'(head_q) <<< 8) + 40'(cmul_shared) + 40'(cmul_imag) + 40'sd128;
  assign weight_next_i = saturate_weight(weight_sum_i);
  assign weight_next_q = saturate_weight(weight_sum_q);
  assign weight_write = weight_stage[1];
  assign init_clear = running_init && cycle < 11'(N);

  for (genvar r = 0; r < 2; r++) begin : g_weight
    assign shift_weight[r] = (weight_write || init_clear) && branch == 1'(r);

    clock_gate u_weight_gate (
      .clk     (clk),
      .enable  (shift_weight[r]),
      .scan_en (scan_en),
      .gclk    (weight_clk[r])
    );

    // Rotate weights through the head
    always_ff @(posedge weight_clk[r]) begin
      for (int k = 0; k < N - 1; k++) begin
        weight_i[r][k] <= weight_i[r][k+1];
        weight_q[r][k] <= weight_q[r][k+1];
      end
      weight_i[r][N-1] <= init_clear ? 24'sd0 : weight_next_i;
      weight_q[r][N-1] <= init_clear ? 24'sd0 : weight_next_q;
    end

    // Adopt new weights at an estimate start
    assign adopt[r] = est_start && weights_new[r];

    clock_gate u_broadcast_gate (
      .clk     (clk),
      .enable  (adopt[r]),
      .scan_en (scan_en),
      .gclk    (broadcast_clk[r])
    );

    always_ff @(posedge broadcast_clk[r] or negedge rst_n)
      if (!rst_n) begin
        for (int k = 0; k < N; k++)
          broadcast[r][k] <= 28'd0;
      end else begin
        for (int k = 0; k < N; k++)
          broadcast[r][k] <= {round_weight(signed'(weight_q[r][k])), round_weight(signed'(weight_i[r][k]))};
      end

    for (genvar k = 0; k < N; k++) begin : g_bus
      assign weights[28*(r*N+k) +: 28] = broadcast[r][k];
    end
  end

  // Counters

  logic [1:0]  updates_clk;
  logic [1:0]  gain_steps_clk;
  logic [1:0][31:0] updates;
  logic [1:0][31:0] gain_steps;
  logic        latency_active;
  logic        latency_branch;
  logic [15:0] latency_count;
  logic [15:0] latency_max;
  logic        latency_clk;
  logic        latency_max_clk;
  logic        latency_done;

  for (genvar r = 0; r < 2; r++) begin : g_count
    clock_gate u_updates_gate (
      .clk     (clk),
      .enable  (finish && job == JOB_UPDATE && branch == 1'(r)),
      .scan_en (scan_en),
      .gclk    (updates_clk[r])
    );

    always_ff @(posedge updates_clk[r] or negedge rst_n)
      if (!rst_n)
        updates[r] <= 32'd0;
      else
        updates[r] <= updates[r] + 32'd1;

    clock_gate u_gain_steps_gate (
      .clk     (clk),
      .enable  (res_strobe && gain_step[r]),
      .scan_en (scan_en),
      .gclk    (gain_steps_clk[r])
    );

    always_ff @(posedge gain_steps_clk[r] or negedge rst_n)
      if (!rst_n)
        gain_steps[r] <= 32'd0;
      else
        gain_steps[r] <= gain_steps[r] + 32'd1;
  end

  assign updates0 = updates[0];
  assign updates1 = updates[1];
  assign gain_steps0 = gain_steps[0];
  assign gain_steps1 = gain_steps[1];

  // Measure residual to adoption
  assign latency_done = latency_active && adopt[latency_branch];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      latency_active <= 1'b0;
      latency_branch <= 1'b0;
    end else if (match && commit_ok[branch]) begin
      latency_active <= 1'b1;
      latency_branch <= branch;
    end else if (latency_done || (cancel && committed) || (start_init && start_branch == latency_branch)) begin
      latency_active <= 1'b0;
    end

  clock_gate u_latency_gate (
    .clk     (clk),
    .enable  (latency_active || match),
    .scan_en (scan_en),
    .gclk    (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n)
    if (!rst_n)
      latency_count <= 16'd0;
    else if (match)
      latency_count <= 16'd1;
    else if (latency_count != 16'hFFFF)
      latency_count <= latency_count + 16'd1;

  clock_gate u_latency_max_gate (
    .clk     (clk),
    .enable  (latency_done && latency_count > latency_max),
    .scan_en (scan_en),
    .gclk    (latency_max_clk)
  );

  always_ff @(posedge latency_max_clk or negedge rst_n)
    if (!rst_n)
      latency_max <= 16'd0;
    else
      latency_max <= latency_count;

  assign update_latency = {16'd0, latency_max};

  // Check what the early selects rely on
  assert property (@(posedge clk) disable iff (!rst_n) read_bank == current_bank);
  assert property (@(posedge clk) disable iff (!rst_n) !(read_tag[1].valid && weight_pick));

endmodule
