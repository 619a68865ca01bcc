// Basis window and pairing

module pimc_window #(
  parameter int NUM_WEIGHTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      tx_accept,
  input  logic                      tx_overrun,
  input  logic                      rx_accept,
  input  logic                      rx_overrun,
  input  logic                      cancel_en,
  input  logic [8:0]                delay_d,
  input  logic [3:0]                delay_s,
  input  logic                      delay_written,
  input  logic                      write_request,
  input  logic [127:0]              write_data,
  output logic [NUM_WEIGHTS*32-1:0] basis,
  output logic                      rx_cancelled
);

  // Taps per term, self terms first
  function automatic int taps(input int term);
    return NUM_WEIGHTS / 4 + ((term < NUM_WEIGHTS % 4) ? 1 : 0);
  endfunction

  function automatic int first_weight(input int term);
    int total;
    total = 0;
    for (int t = 0; t < term; t++) begin
      total += taps(t);
    end
    return total;
  endfunction

  localparam int TAP_MAX = taps(0);
  localparam int HEAD_MAX = TAP_MAX;
  localparam logic [3:0] BLOCK_CYCLES = 4'd12;

  typedef struct packed {
    logic       valid;
    logic       fill;
    logic [1:0] position;
    logic       zero;
  } read_tag_t;

  logic [31:0]                   tx_count;
  logic [31:0]                   written_count;
  logic                          writing;
  logic [31:0]                   first_index;
  logic [15:1]                   history;
  logic [15:0]                   accepted;
  logic                          advance;
  logic [15:2][3:0]              recent_count;
  logic [3:0]                    older_count;
  logic                          same_cycle;
  logic [26:0]                   count_high_less;
  logic [31:0]                   count_next;
  logic [5:0]                    load_low;
  logic [5:0]                    step_low;
  logic signed [31:0]            align;
  logic signed [31:0]            align_step;
  logic signed [31:0]            align_load;
  logic signed [31:0]            align_step_load;
  logic signed [31:0]            lead_count_align;
  logic signed [31:0]            lead_count_step;
  logic signed [31:0]            lead_first_align;
  logic signed [31:0]            lead_first_step;
  logic signed [31:0]            lead_load;
  logic signed [31:0]            lead;
  logic                          lead_stale;
  logic                          cancel_seen;
  logic                          rise;
  logic                          pending;
  logic                          pending_now;
  logic [3:0]                    block_count;
  logic                          blocked;
  logic                          pairing;

  logic [8:0]                    delay_local;
  logic [3:0]                    delay_s_local;
  logic                          delay_changed;
  logic                          delay_event;
  logic signed [31:0]            base;
  logic signed [31:0]            pair_from_align;
  logic signed [31:0]            pair_from_step;
  logic signed [31:0]            base_pair;
  logic signed [31:0]            base_next;
  logic [8:0]                    normal_request_address;
  logic                          normal_judge;
  logic                          normal_zero;
  logic                          normal_waiting;
  logic [8:0]                    normal_address;
  logic signed [31:0]            normal_first_age;
  logic signed [31:0]            normal_written_age;
  logic signed [31:0]            normal_accepted_age;

  logic [HEAD_MAX:0]             head_valid;
  logic [HEAD_MAX:0]             head_nonzero;
  logic [HEAD_MAX:0]             head_busy;
  logic                          fill_want;
  logic [1:0]                    fill_position;
  logic signed [10:0]            fill_offset;
  logic signed [31:0]            fill_lead;
  logic                          fill_zero;
  logic [8:0]                    fill_address;

  logic                          grant_write;
  logic                          grant_fill;
  logic                          grant_normal;
  logic                          sram_cs;
  logic                          sram_we;
  logic [8:0]                    sram_address;
  read_tag_t                     tag_new;
  read_tag_t                     flight_1;
  read_tag_t                     flight_2;
  read_tag_t                     flight_3;
  logic                          land_fill;
  logic                          land_normal;
  logic [2:0]                    land_position;

  logic [3:0][31:0]              read_data;
  logic [3:0][31:0]              land_data;
  logic [3:0][HEAD_MAX:0][31:0]  head_data;
  logic [3:0][31:0]              next_data;
  logic [3:0][TAP_MAX-1:0][31:0] tap_data;
  logic [3:0][TAP_MAX-1:0][31:0] shadow_word;

  logic                          count_clk;
  logic                          written_clk;
  logic                          align_clk;
  logic                          lead_clk;
  logic                          first_clk;
  logic                          delay_clk;
  logic                          base_clk;
  logic                          head_clk;
  logic                          next_clk;
  logic                          tap_clk;

  // Move a tag with the alignment and drop it when its position leaves the shadow
  function automatic read_tag_t shift_tag(input read_tag_t tag, input logic move, input logic kill_fill, input logic force_zero);
    read_tag_t result;
    result = tag;
    if (move && tag.fill) begin
      result.position = tag.position + 2'd1;
      result.valid = tag.valid & (tag.position != 2'(HEAD_MAX));
    end
    if (kill_fill && tag.fill) begin
      result.valid = 1'b0;
    end
    if (force_zero) begin
      result.zero = 1'b1;
    end
    return result;
  endfunction

  // Count accepted and written TX samples. Gates that guard reset flops stay
  // open during reset, so that the clear also acts in simulation when the
  // reset has no falling edge.
  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (tx_accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_count <= '0;
    end else begin
      tx_count <= tx_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= write_request;
    end
  end

  clock_gate u_written_gate (
    .clk     (clk),
    .enable  (writing | ~rst_n),
    .scan_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
    end else begin
      written_count <= written_count + 32'd1;
    end
  end

  // Keep local copies of D and S. A change without a DELAY write comes from
  // the AXI reset, and it must align the window again as a write does, because
  // the alignment holds the S offset of the last write. No pairing or fill
  // uses D in the two cycles after either event, so the copy is never late.
  assign delay_changed = (delay_local != delay_d) | (delay_s_local != delay_s);
  assign delay_event = delay_written | delay_changed;

  clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (delay_changed | ~rst_n),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_local <= delay_d;
    delay_s_local <= delay_s;
  end

  // Keep the last 15 cycles of TX acceptances for the spacing S
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[14:1], tx_accept};
    end
  end

  assign accepted = {history, tx_accept};
  assign advance = accepted[delay_s];

  // Count the samples accepted less than S cycles ago for every S, so that
  // a DELAY write only selects the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_count <= '0;
    end else begin
      recent_count[2] <= {3'd0, tx_accept};
      for (int j = 3; j < 16; j++) begin
        recent_count[j] <= recent_count[j-1] + {3'd0, tx_accept};
      end
    end
  end

  assign older_count = (delay_s < 4'd2) ? 4'd0 : recent_count[delay_s];

  // Newest TX index at least S cycles old, and the same plus one. The count
  // is subtracted from the low 5 bits only, and the borrow selects the high
  // bits. The accept of this cycle counts only for S = 0 and selects last.
  assign same_cycle = (delay_s == 4'd0) & tx_accept;
  assign count_high_less = tx_count[31:5] - 27'd1;
  assign count_next = tx_count + 32'd1;
  assign load_low = {1'b0, tx_count[4:0]} + {2'b11, ~older_count};
  assign step_low = {1'b0, tx_count[4:0]} - {2'b00, older_count};
  assign align_load = same_cycle ? $signed(tx_count) : $signed({load_low[5] ? count_high_less : tx_count[31:5], load_low[4:0]});
  assign align_step_load = same_cycle ? $signed(count_next) : $signed({step_low[5] ? count_high_less : tx_count[31:5], step_low[4:0]});

  // Alignment, as of the previous cycle, and the same plus one
  clock_gate u_align_gate (
    .clk     (clk),
    .enable  (advance | delay_event | ~rst_n),
    .scan_en (scan_en),
    .gclk    (align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      align <= -32'sd1;
      align_step <= '0;
    end else if (delay_event) begin
      align <= align_load;
      align_step <= align_step_load;
    end else begin
      align <= align_step;
      align_step <= align_step + 32'sd1;
    end
  end

  // Distance of the alignment above the first valid entry; rebuilt a cycle after a DELAY write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_stale <= 1'b0;
    end else begin
      lead_stale <= delay_event;
    end
  end

  clock_gate u_lead_gate (
    .clk     (clk),
    .enable  (rise | lead_stale | advance | ~rst_n),
    .scan_en (scan_en),
    .gclk    (lead_clk)
  );

  // Subtract both origins from both alignments, so that the late rise and
  // advance only select. The selection is written as and-or, because
  // synthesis would move a multiplexer ahead of subtractors that share an
  // input.
  assign lead_count_align = align - $signed(tx_count);
  assign lead_count_step = align_step - $signed(tx_count);
  assign lead_first_align = align - $signed(first_index);
  assign lead_first_step = align_step - $signed(first_index);
  assign lead_load = ({32{rise & ~advance}} & lead_count_align)
                   | ({32{rise & advance}} & lead_count_step)
                   | ({32{~rise & ~advance}} & lead_first_align)
                   | ({32{~rise & advance}} & lead_first_step);

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= -32'sd1;
    end else if (rise || lead_stale) begin
      lead <= lead_load;
    end else begin
      lead <= lead + 32'sd1;
    end
  end

  // Pairing events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_seen <= 1'b0;
    end else begin
      cancel_seen <= cancel_en;
    end
  end

  assign rise = cancel_en & ~cancel_seen;
  assign pending_now = pending | tx_overrun | rx_overrun | rise | delay_event;
  assign blocked = delay_event | (block_count != 4'd0);
  assign pairing = rx_accept & pending_now & ~blocked;
  assign rx_cancelled = cancel_en & ~pending_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
      block_count <= '0;
    end else begin
      pending <= pending_now & ~pairing;
      if (delay_event) begin
        block_count <= BLOCK_CYCLES - 4'd1;
      end else if (block_count != 4'd0) begin
        block_count <= block_count - 4'd1;
      end
    end
  end

  // Entries accepted before the latest rise read as zero
  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (rise | ~rst_n),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_index <= '0;
    end else begin
      first_index <= tx_count;
    end
  end


  // Tap-0 index of the sample accepted now, selected as in the lead
  assign pair_from_align = align - $signed({23'd0, delay_local});
  assign pair_from_step = align_step - $signed({23'd0, delay_local});
  assign base_pair = ({32{~advance}} & pair_from_align) | ({32{advance}} & pair_from_step);
  assign base_next = pairing ? base_pair : (base + 32'sd1);
  assign normal_request_address = pairing ? (base_pair[8:0] + 9'd2) : (base[8:0] + 9'd3);

  clock_gate u_base_gate (
    .clk     (clk),
    .enable  (rx_accept),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= base_next;
  end

  // Judge the tap-0 read of the sample after next one cycle after its request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_judge <= 1'b0;
    end else begin
      normal_judge <= rx_accept;
    end
  end

  assign normal_first_age = base - $signed(first_index);
  assign normal_written_age = $signed(written_count) - base;
  assign normal_accepted_age = $signed(tx_count) - base;

  always_ff @(posedge clk) begin
    if (normal_judge) begin
      normal_zero <= (normal_first_age < -32'sd2) | (normal_written_age < 32'sd3) | (normal_accepted_age > 32'sd514);
    end
  end

  // Choose the lowest shadow position that needs a read
  always_comb begin
    head_busy = '0;
    if (flight_1.valid && flight_1.fill) begin
      head_busy[flight_1.position] = 1'b1;
    end
    if (flight_2.valid && flight_2.fill) begin
      head_busy[flight_2.position] = 1'b1;
    end
    if (flight_3.valid && flight_3.fill) begin
      head_busy[flight_3.position] = 1'b1;
    end
    fill_want = 1'b0;
    fill_position = '0;
    for (int j = HEAD_MAX; j >= 0; j--) begin
      if (!head_valid[j] && !head_busy[j]) begin
        fill_want = 1'b1;
        fill_position = 2'(j);
      end
    end
  end

  assign fill_offset = 11'sd2 - $signed({2'd0, delay_local}) - $signed({9'd0, fill_position});
  assign fill_lead = lead + 32'(fill_offset);
  assign fill_zero = fill_lead[31];
  assign fill_address = align[8:0] - delay_local + 9'd2 - {7'd0, fill_position};

  // Arbitrate the single port: write, then shadow fill, then tap-0 read
  assign grant_write = write_request;
  assign grant_fill = ~grant_write & fill_want & ~delay_event & ~lead_stale;
  assign grant_normal = ~grant_write & ~grant_fill & (rx_accept | normal_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_waiting <= 1'b0;
    end else begin
      normal_waiting <= (rx_accept | normal_waiting) & ~grant_normal;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_accept) begin
      normal_address <= normal_request_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_cs <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_cs <= grant_write | grant_fill | grant_normal;
      sram_we <= grant_write;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_write) begin
      sram_address <= written_count[8:0];
    end else if (grant_fill) begin
      sram_address <= fill_address;
    end else if (rx_accept) begin
      sram_address <= normal_request_address;
    end else begin
      sram_address <= normal_address;
    end
  end

  // Follow each read to its data
  always_comb begin
    tag_new.valid = grant_fill | grant_normal;
    tag_new.fill = grant_fill;
    tag_new.position = fill_position;
    tag_new.zero = grant_fill & fill_zero;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_1 <= '0;
      flight_2 <= '0;
      flight_3 <= '0;
    end else begin
      flight_1 <= shift_tag(tag_new, advance, delay_event, rise);
      flight_2 <= shift_tag(flight_1, advance, delay_event, rise);
      flight_3 <= shift_tag(flight_2, advance, delay_event, rise);
    end
  end

  assign land_fill = flight_3.valid & flight_3.fill;
  assign land_normal = flight_3.valid & ~flight_3.fill;
  assign land_position = {1'b0, flight_3.position} + {2'b00, advance};

  // Window banks
  for (genvar t = 0; t < 4; t++) begin : g_bank
    sram_512x32 u_bank (
      .clk   (clk),
      .cs    (sram_cs),
      .we    (sram_we),
      .addr  (sram_address),
      .wdata (write_data[32*t +: 32]),
      .rdata (read_data[t])
    );

    assign land_data[t] = (flight_3.zero || (land_normal && normal_zero)) ? 32'd0 : read_data[t];
  end

  // Shadow flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '1;
      head_nonzero <= '0;
    end else begin
      if (advance) begin
        head_valid <= {head_valid[HEAD_MAX-1:0], 1'b0};
        head_nonzero <= {head_nonzero[HEAD_MAX-1:0], 1'b0};
      end
      for (int j = 0; j <= HEAD_MAX; j++) begin
        if (land_fill && land_position == 3'(j)) begin
          head_valid[j] <= 1'b1;
          head_nonzero[j] <= ~flight_3.zero;
        end
      end
      if (rise) begin
        head_nonzero <= '0;
      end
      if (delay_event) begin
        head_valid <= '0;
      end
    end
  end

  // Shadow data, one position deeper than the taps
  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (advance | land_fill),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j <= HEAD_MAX; j++) begin
        if (j <= taps(t)) begin
          if (land_fill && land_position == 3'(j)) begin
            head_data[t][j] <= land_data[t];
          end else if (advance && j > 0) begin
            head_data[t][j] <= head_data[t][j-1];
          end
        end
      end
    end
  end

  // Tap-0 entry of the next sample
  clock_gate u_next_gate (
    .clk     (clk),
    .enable  (land_normal),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= land_data;
  end

  // Shadow words for a pairing now, taken from a read that lands in this cycle;
  // every shadow entry is older than a rise in the same cycle
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < TAP_MAX; k++) begin
        shadow_word[t][k] = '0;
        for (int j = 0; j <= HEAD_MAX; j++) begin
          if (j == k + 1 - int'(advance)) begin
            if (rise) begin
              shadow_word[t][k] = '0;
            end else if (land_fill && flight_3.position == 2'(j)) begin
              shadow_word[t][k] = land_data[t];
            end else if (head_nonzero[j]) begin
              shadow_word[t][k] = head_data[t][j];
            end
          end
        end
      end
    end
  end

  // Load the taps at each accepted RX sample
  clock_gate u_tap_gate (
    .clk     (clk),
    .enable  (rx_accept),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < TAP_MAX; k++) begin
        if (k < taps(t)) begin
          if (pending_now) begin
            tap_data[t][k] <= shadow_word[t][k];
          end else if (k == 0) begin
            tap_data[t][k] <= land_normal ? land_data[t] : next_data[t];
          end else begin
            tap_data[t][k] <= tap_data[t][k-1];
          end
        end
      end
    end
  end

  // Basis bus in weight order
  for (genvar t = 0; t < 4; t++) begin : g_term
    for (genvar k = 0; k < taps(t); k++) begin : g_tap
      assign basis[32*(first_weight(t)+k) +: 32] = tap_data[t][k];
    end
  end

endmodule
