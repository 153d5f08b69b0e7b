// ============================================================================
// cfg_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Configuration
  output logic                            cfg_enable,
  output logic [1:0]                      cfg_modulation,
  output logic [9:0]                      cfg_skew,
  output logic [4:0]                      cfg_int_len,
  output logic [26:0]                     cfg_timing_step,
  output logic [4:0]                      cfg_timing_kp,
  output logic [4:0]                      cfg_timing_ki,
  output logic [4:0]                      cfg_carrier_kp,
  output logic [4:0]                      cfg_carrier_ki,
  output logic [15:0]                     cfg_amp_init,
  output logic [3:0]                      cfg_amp_shift,
  output logic [trk_pkg::MF_TAPS*12-1:0]  cfg_coef,
  output logic                            cfg_restart,

  // Status and counters, clk_core
  input  logic        status_filled,
  input  logic        status_zero_power,
  input  logic        status_offered,
  input  logic        status_waiting,
  input  logic [31:0] samples,
  input  logic [15:0] overruns,
  input  logic [15:0] align_drops,

  // Newest result, clk_core
  input  logic        result_held,
  input  logic [19:0] result_i,
  input  logic [19:0] result_q,

  // Event counts in Gray code and their cleared flag, rx_fclk
  input  logic [15:0] framing_errors_gray,
  input  logic [15:0] overflows_gray,
  input  logic        counts_cleared
);

  localparam int TAPS = trk_pkg::MF_TAPS;

  // Word indices (byte offset / 4)
  localparam logic [5:0] INDEX_CTRL           = 6'h00;
  localparam logic [5:0] INDEX_STATUS         = 6'h01;
  localparam logic [5:0] INDEX_SKEW           = 6'h02;
  localparam logic [5:0] INDEX_INT_LEN        = 6'h03;
  localparam logic [5:0] INDEX_TIMING_STEP    = 6'h04;
  localparam logic [5:0] INDEX_TIMING_GAIN    = 6'h05;
  localparam logic [5:0] INDEX_CARRIER_GAIN   = 6'h06;
  localparam logic [5:0] INDEX_AMP_CTRL       = 6'h07;
  localparam logic [5:0] INDEX_FRAMING_ERRORS = 6'h08;
  localparam logic [5:0] INDEX_OVERFLOWS      = 6'h09;
  localparam logic [5:0] INDEX_OVERRUNS       = 6'h0A;
  localparam logic [5:0] INDEX_SAMPLES        = 6'h0B;
  localparam logic [5:0] INDEX_ALIGN_DROPS    = 6'h0C;
  localparam logic [5:0] INDEX_INFO           = 6'h0D;
  localparam logic [5:0] INDEX_ERROR_I        = 6'h0E;
  localparam logic [5:0] INDEX_ERROR_Q        = 6'h0F;
  localparam logic [5:0] INDEX_COEF0          = 6'h10;

  // Reset values
  localparam logic [4:0]  RESET_INT_LEN     = 5'd10;
  localparam logic [26:0] RESET_TIMING_STEP = 27'h1000000;
  localparam logic [4:0]  RESET_TIMING_KP   = 5'h0A;
  localparam logic [4:0]  RESET_TIMING_KI   = 5'h12;
  localparam logic [4:0]  RESET_CARRIER_KP  = 5'h08;
  localparam logic [4:0]  RESET_CARRIER_KI  = 5'h0E;
  localparam logic [15:0] RESET_AMP_INIT    = 16'h2000;
  localparam logic [3:0]  RESET_AMP_SHIFT   = 4'h6;

  localparam logic [7:0] REVISION = 8'd2;

  logic        active;
  logic        port_ready;
  logic        write_accept;
  logic        read_accept;
  logic        bvalid;
  logic        rvalid;
  logic [5:0]  write_index;
  logic [5:0]  read_index;
  logic [5:0]  coef_offset;
  logic        coef_hit;
  logic        coef_write;
  logic        coef_clock_enable;
  logic        coef_clk;
  logic        settings_write;
  logic        settings_clock_enable;
  logic        settings_clk;
  logic        error_i_read;
  logic        error_q_clock_enable;
  logic        error_q_clk;
  logic        restart_hit;

  logic [2:0]  merged_ctrl;
  logic [31:0] merged_skew;
  logic [31:0] merged_int_len;
  logic [26:0] merged_timing_step;
  logic [4:0]  merged_timing_kp;
  logic [4:0]  merged_timing_ki;
  logic [4:0]  merged_carrier_kp;
  logic [4:0]  merged_carrier_ki;
  logic [19:0] merged_amp_ctrl;
  logic [31:0] write_mask;

  logic [11:0] coef [TAPS];
  logic [15:0] framing_errors;
  logic [15:0] overflows;
  logic        cleared_meta;
  logic        cleared_synced;
  logic [31:0] read_value;
  logic [7:0]  revision;
  logic [19:0] newest_i;
  logic [19:0] newest_q;
  logic [19:0] error_q_read;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Ready and valid outputs follow the port level as well as the synchronised
  // reset, so no transfer completes in the two cycles before the reset
  // reaches the registers. The readies rise one edge after the reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  assign port_ready = active & rst_port_n;

  // Write: address and data together, one response outstanding
  assign write_accept   = port_ready & s_axil_awvalid & s_axil_wvalid & ~bvalid;
  assign s_axil_awready = write_accept;
  assign s_axil_wready  = write_accept;
  assign s_axil_bvalid  = bvalid & rst_port_n;
  assign s_axil_bresp   = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
    end else if (write_accept) begin
      bvalid <= 1'b1;
    end else if (s_axil_bvalid && s_axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  // Read: one data beat outstanding
  assign s_axil_arready = port_ready & ~rvalid;
  assign read_accept    = s_axil_arvalid & s_axil_arready;
  assign s_axil_rvalid  = rvalid & rst_port_n;
  assign s_axil_rresp   = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else if (read_accept) begin
      rvalid <= 1'b1;
    end else if (s_axil_rvalid && s_axil_rready) begin
      rvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  assign write_index = s_axil_awaddr[7:2];
  assign coef_offset = write_index - INDEX_COEF0;
  assign coef_hit    = write_index >= INDEX_COEF0 && coef_offset < 6'(TAPS);
  assign coef_write  = write_accept & coef_hit;

  // Byte lanes
  assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  // Written value of each register, unstrobed bytes from its current value
  assign merged_ctrl         = (s_axil_wdata[2:0] & write_mask[2:0]) | ({cfg_modulation, cfg_enable} & ~write_mask[2:0]);
  assign merged_skew         = (s_axil_wdata & write_mask) | ({22'd0, cfg_skew} & ~write_mask);
  assign merged_int_len      = (s_axil_wdata & write_mask) | ({27'd0, cfg_int_len} & ~write_mask);
  assign merged_timing_step  = (s_axil_wdata[26:0] & write_mask[26:0]) | (cfg_timing_step & ~write_mask[26:0]);
  assign merged_timing_kp    = (s_axil_wdata[4:0] & write_mask[4:0]) | (cfg_timing_kp & ~write_mask[4:0]);
  assign merged_timing_ki    = (s_axil_wdata[12:8] & write_mask[12:8]) | (cfg_timing_ki & ~write_mask[12:8]);
  assign merged_carrier_kp   = (s_axil_wdata[4:0] & write_mask[4:0]) | (cfg_carrier_kp & ~write_mask[4:0]);
  assign merged_carrier_ki   = (s_axil_wdata[12:8] & write_mask[12:8]) | (cfg_carrier_ki & ~write_mask[12:8]);
  assign merged_amp_ctrl     = (s_axil_wdata[19:0] & write_mask[19:0]) | ({cfg_amp_shift, cfg_amp_init} & ~write_mask[19:0]);

  // Settings clock
  // The settings are words 0x00 to 0x1C, so the top three index bits select
  // them. Like the coefficient gate, this gate also opens during reset.
  assign settings_write        = write_accept & (write_index[5:3] == 3'd0);
  assign settings_clock_enable = settings_write | ~active;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_modulation  <= 2'd0;
      cfg_skew        <= 10'd0;
      cfg_int_len     <= RESET_INT_LEN;
      cfg_timing_step <= RESET_TIMING_STEP;
      cfg_timing_kp   <= RESET_TIMING_KP;
      cfg_timing_ki   <= RESET_TIMING_KI;
      cfg_carrier_kp  <= RESET_CARRIER_KP;
      cfg_carrier_ki  <= RESET_CARRIER_KI;
      cfg_amp_init    <= RESET_AMP_INIT;
      cfg_amp_shift   <= RESET_AMP_SHIFT;
    end else if (write_accept) begin
      case (write_index)
        INDEX_CTRL: begin
          cfg_enable     <= merged_ctrl[0];
          cfg_modulation <= merged_ctrl[2:1];
        end
        INDEX_SKEW: begin
          if (merged_skew > 32'(trk_pkg::SKEW_MAX)) begin
            cfg_skew <= 10'(trk_pkg::SKEW_MAX);
          end else begin
            cfg_skew <= merged_skew[9:0];
          end
        end
        INDEX_INT_LEN: begin
          if (merged_int_len < 32'(trk_pkg::INT_LEN_MIN)) begin
            cfg_int_len <= 5'(trk_pkg::INT_LEN_MIN);
          end else if (merged_int_len > 32'(trk_pkg::INT_LEN_MAX)) begin
            cfg_int_len <= 5'(trk_pkg::INT_LEN_MAX);
          end else begin
            cfg_int_len <= merged_int_len[4:0];
          end
        end
        INDEX_TIMING_STEP: begin
          cfg_timing_step <= merged_timing_step;
        end
        INDEX_TIMING_GAIN: begin
          cfg_timing_kp <= merged_timing_kp;
          cfg_timing_ki <= merged_timing_ki;
        end
        INDEX_CARRIER_GAIN: begin
          cfg_carrier_kp <= merged_carrier_kp;
          cfg_carrier_ki <= merged_carrier_ki;
        end
        INDEX_AMP_CTRL: begin
          cfg_amp_init  <= merged_amp_ctrl[15:0];
          cfg_amp_shift <= merged_amp_ctrl[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Coefficient clock
  // The gate opens for a coefficient write, and also during reset so that the
  // coefficient registers see clock edges there like every other register. A
  // two-state simulation that starts with the reset already low still clears
  // them then.
  assign coef_clock_enable = coef_write | ~active;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (coef_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_coef
    logic [11:0] merged_coef;

    assign merged_coef = (s_axil_wdata[11:0] & write_mask[11:0]) | (coef[k] & ~write_mask[11:0]);

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef[k] <= 12'd0;
      end else if (coef_write && coef_offset == 6'(k)) begin
        coef[k] <= merged_coef;
      end
    end

    assign cfg_coef[12*k+11:12*k] = coef[k];
  end

  // Restart after a write that changes the integration setting
  assign restart_hit = write_index == INDEX_CTRL || write_index == INDEX_SKEW || write_index == INDEX_INT_LEN || coef_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_restart <= 1'b0;
    end else begin
      cfg_restart <= write_accept & restart_hit;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // rx counts, read as 0 while the rx domain flags them cleared
  // None of these registers has a reset, so a configuration reset alone
  // leaves the counts readable from its first cycle.
  gray_sync #(.WIDTH(16)) u_framing_sync (
    .clk     (clk),
    .gray_in (framing_errors_gray),
    .binary  (framing_errors)
  );

  gray_sync #(.WIDTH(16)) u_overflow_sync (
    .clk     (clk),
    .gray_in (overflows_gray),
    .binary  (overflows)
  );

  always_ff @(posedge clk) begin
    cleared_meta   <= counts_cleared;
    cleared_synced <= cleared_meta;
  end

  assign read_index = s_axil_araddr[7:2];

  // Newest result, 0 until the first one after a core reset
  assign newest_i = result_held ? result_i : 20'd0;
  assign newest_q = result_held ? result_q : 20'd0;

  // Q of the result that the last ERROR_I read returned
  assign error_i_read         = read_accept & (read_index == INDEX_ERROR_I);
  assign error_q_clock_enable = error_i_read | ~active;

  clock_gate u_error_q_gate (
    .clk         (clk),
    .enable      (error_q_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (error_q_clk)
  );

  always_ff @(posedge error_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q_read <= 20'd0;
    end else if (error_i_read) begin
      error_q_read <= newest_q;
    end
  end

  // Revision of the register map, changeable in metal
  revision_ties #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (read_index)
      INDEX_CTRL:           read_value = {29'd0, cfg_modulation, cfg_enable};
      INDEX_STATUS:         read_value = {28'd0, status_waiting, status_offered, status_zero_power, status_filled};
      INDEX_SKEW:           read_value = {22'd0, cfg_skew};
      INDEX_INT_LEN:        read_value = {27'd0, cfg_int_len};
      INDEX_TIMING_STEP:    read_value = {5'd0, cfg_timing_step};
      INDEX_TIMING_GAIN:    read_value = {19'd0, cfg_timing_ki, 3'd0, cfg_timing_kp};
      INDEX_CARRIER_GAIN:   read_value = {19'd0, cfg_carrier_ki, 3'd0, cfg_carrier_kp};
      INDEX_AMP_CTRL:       read_value = {12'd0, cfg_amp_shift, cfg_amp_init};
      INDEX_FRAMING_ERRORS: read_value = {16'd0, cleared_synced ? 16'd0 : framing_errors};
      INDEX_OVERFLOWS:      read_value = {16'd0, cleared_synced ? 16'd0 : overflows};
      INDEX_OVERRUNS:       read_value = {16'd0, overruns};
      INDEX_SAMPLES:        read_value = samples;
      INDEX_ALIGN_DROPS:    read_value = {16'd0, align_drops};
      INDEX_INFO:           read_value = {8'h00, revision, 8'(trk_pkg::LAG), 8'(trk_pkg::MF_TAPS)};
      INDEX_ERROR_I:        read_value = {{12{newest_i[19]}}, newest_i};
      INDEX_ERROR_Q:        read_value = {{12{error_q_read[19]}}, error_q_read};
      default: begin
        for (int k = 0; k < TAPS; k++) begin
          if (read_index == INDEX_COEF0 + 6'(k)) begin
            read_value = {20'd0, coef[k]};
          end
        end
      end
    endcase
  end

  // Read data, the value before the handshake edge
  always_ff @(posedge clk) begin
    if (read_accept) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
