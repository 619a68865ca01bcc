// AXI4-Lite slave and settings

module pimc_axi (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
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
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic [2:0]  status_flags,
  input  logic        init_busy,
  input  logic [15:0] spacing,
  input  logic [31:0] gain_steps0,
  input  logic [31:0] gain_steps1,
  input  logic [31:0] updates0,
  input  logic [31:0] updates1,
  input  logic [31:0] update_latency,
  input  logic [31:0] rx_count,
  output logic        cancel_en,
  output logic [1:0]  adapt_en,
  output logic [8:0]  delay_d,
  output logic [3:0]  delay_s,
  output logic [31:0] nco_step,
  output logic [31:0] p0,
  output logic [31:0] meas_var0,
  output logic [31:0] meas_var1,
  output logic [31:0] proc_var0,
  output logic [31:0] proc_var1,
  output logic        axi_phase,
  output logic [2:0]  status_clear,
  output logic        spacing_clear,
  output logic        delay_command
);

  localparam logic [31:0] ID_VALUE = 32'h5049_4D43;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_DELAY = 10'h002;
  localparam logic [9:0] WORD_NCO_STEP = 10'h003;
  localparam logic [9:0] WORD_P0 = 10'h004;
  localparam logic [9:0] WORD_MEAS_VAR0 = 10'h005;
  localparam logic [9:0] WORD_MEAS_VAR1 = 10'h006;
  localparam logic [9:0] WORD_PROC_VAR0 = 10'h007;
  localparam logic [9:0] WORD_PROC_VAR1 = 10'h008;
  localparam logic [9:0] WORD_STATUS = 10'h010;
  localparam logic [9:0] WORD_SPACING = 10'h011;
  localparam logic [9:0] WORD_GAIN_STEP0 = 10'h012;
  localparam logic [9:0] WORD_GAIN_STEP1 = 10'h013;
  localparam logic [9:0] WORD_UPDATES0 = 10'h014;
  localparam logic [9:0] WORD_UPDATES1 = 10'h015;
  localparam logic [9:0] WORD_UPDATE_LAT = 10'h016;
  localparam logic [9:0] WORD_RX_COUNT = 10'h017;

  logic        address_held;
  logic [9:0]  address_word;
  logic        data_held;
  logic [31:0] data_value;
  logic [3:0]  data_strobe;
  logic        address_take;
  logic        data_take;
  logic        write_now;
  logic [9:0]  write_word;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic        write_core;
  logic        read_take;
  logic [9:0]  read_word;
  logic        read_core;
  logic [31:0] read_value;
  logic [31:0] delay_merged;
  logic [8:0]  delay_held;
  logic        settings_clk;

  // Merge a write into a setting byte by byte
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? value[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  // Status words live in the core domain and answer SLVERR while the core is in reset
  function automatic logic core_word(input logic [9:0] word);
    return (word >= WORD_STATUS) && (word <= WORD_RX_COUNT);
  endfunction

  // Phase of axi_clk for the core domain
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // Write address and data may arrive in either order; one write at a time
  assign s_axi_awready = rst_n & ~address_held & ~s_axi_bvalid;
  assign s_axi_wready = rst_n & ~data_held & ~s_axi_bvalid;
  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take = s_axi_wvalid & s_axi_wready;
  assign write_now = (address_held | address_take) & (data_held | data_take);
  assign write_word = address_held ? address_word : s_axi_awaddr[11:2];
  assign write_value = data_held ? data_value : s_axi_wdata;
  assign write_strobe = data_held ? data_strobe : s_axi_wstrb;
  assign write_core = core_word(write_word) & ~core_ready;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      address_held <= (address_held | address_take) & ~write_now;
      data_held <= (data_held | data_take) & ~write_now;
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_core ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      address_word <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      data_value <= s_axi_wdata;
      data_strobe <= s_axi_wstrb;
    end
  end

  // Hold D to 5 .. 500 after the byte merge
  assign delay_merged = merge({12'd0, delay_s, 7'd0, delay_d}, write_value, write_strobe);
  assign delay_held = (delay_merged[15:0] < 16'd5) ? 9'd5 : (delay_merged[15:0] > 16'd500) ? 9'd500 : delay_merged[8:0];

  // Settings; the gate stays open during reset so that the clear also acts in
  // simulation when the reset has no falling edge
  clock_gate u_settings_gate (
    .clk     (axi_clk),
    .enable  (write_now | ~rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_en <= 1'b0;
      adapt_en <= '0;
      delay_d <= 9'd5;
      delay_s <= '0;
      nco_step <= '0;
      p0 <= 32'h0100_0000;
      meas_var0 <= 32'h0001_0000;
      meas_var1 <= 32'h0001_0000;
      proc_var0 <= 32'h0000_0100;
      proc_var1 <= 32'h0000_0100;
    end else begin
      case (write_word)
        WORD_CONTROL: begin
          if (write_strobe[0]) begin
            cancel_en <= write_value[0];
            adapt_en <= write_value[2:1];
          end
        end
        WORD_DELAY: begin
          delay_d <= delay_held;
          delay_s <= delay_merged[19:16];
        end
        WORD_NCO_STEP: nco_step <= merge(nco_step, write_value, write_strobe);
        WORD_P0: p0 <= merge(p0, write_value, write_strobe);
        WORD_MEAS_VAR0: meas_var0 <= merge(meas_var0, write_value, write_strobe);
        WORD_MEAS_VAR1: meas_var1 <= merge(meas_var1, write_value, write_strobe);
        WORD_PROC_VAR0: proc_var0 <= merge(proc_var0, write_value, write_strobe);
        WORD_PROC_VAR1: proc_var1 <= merge(proc_var1, write_value, write_strobe);
        default: begin
        end
      endcase
    end
  end

  // Commands to the core, held for one axi_clk cycle
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear <= '0;
      spacing_clear <= 1'b0;
      delay_command <= 1'b0;
    end else begin
      status_clear <= '0;
      spacing_clear <= 1'b0;
      delay_command <= 1'b0;
      if (write_now && !write_core) begin
        if (write_word == WORD_STATUS && write_strobe[0]) begin
          status_clear <= write_value[2:0];
        end
        if (write_word == WORD_SPACING) begin
          spacing_clear <= 1'b1;
        end
        if (write_word == WORD_DELAY) begin
          delay_command <= 1'b1;
        end
      end
    end
  end

  // Read: sample the register at the address handshake and hold until taken
  assign s_axi_arready = rst_n & ~s_axi_rvalid;
  assign read_take = s_axi_arvalid & s_axi_arready;
  assign read_word = s_axi_araddr[11:2];
  assign read_core = core_word(read_word) & ~core_ready;

  always_comb begin
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {29'd0, adapt_en, cancel_en};
      WORD_DELAY: read_value = {12'd0, delay_s, 7'd0, delay_d};
      WORD_NCO_STEP: read_value = nco_step;
      WORD_P0: read_value = p0;
      WORD_MEAS_VAR0: read_value = meas_var0;
      WORD_MEAS_VAR1: read_value = meas_var1;
      WORD_PROC_VAR0: read_value = proc_var0;
      WORD_PROC_VAR1: read_value = proc_var1;
      WORD_STATUS: read_value = {23'd0, init_busy, 5'd0, status_flags};
      WORD_SPACING: read_value = {16'd0, spacing};
      WORD_GAIN_STEP0: read_value = gain_steps0;
      WORD_GAIN_STEP1: read_value = gain_steps1;
      WORD_UPDATES0: read_value = updates0;
      WORD_UPDATES1: read_value = updates1;
      WORD_UPDATE_LAT: read_value = update_latency;
      WORD_RX_COUNT: read_value = rx_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else if (read_take) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_core ? SLVERR : OKAY;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      s_axi_rdata <= read_core ? 32'd0 : read_value;
    end
  end

endmodule
