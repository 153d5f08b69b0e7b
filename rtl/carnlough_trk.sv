// ============================================================================
// carnlough_trk.sv : Carnlough-TRK tracking receiver top level
// ============================================================================

module carnlough_trk (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_rx_n,
  input  logic        rx_fclk,
  input  logic [19:0] rx_d,
  input  logic        rx_v,
  input  logic [7:0]  s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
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
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [39:0] err_tdata,
  output logic        err_tvalid,
  input  logic        err_tready,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_clk;
  logic cfg_clk;
  logic rx_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n;
  logic core_hold;

  logic        capture_valid;
  logic [39:0] capture_word;
  logic        capture_framing_error;
  logic [15:0] framing_errors_gray;
  logic [15:0] overflows_gray;
  logic        counts_cleared;
  logic        fifo_valid;
  logic [40:0] fifo_word;

  logic                                  cfg_enable;
  logic [1:0]                            cfg_modulation;
  logic [9:0]                            cfg_skew;
  logic [4:0]                            cfg_int_len;
  logic [26:0]                           cfg_timing_step;
  logic [4:0]                            cfg_timing_kp;
  logic [4:0]                            cfg_timing_ki;
  logic [4:0]                            cfg_carrier_kp;
  logic [4:0]                            cfg_carrier_ki;
  logic [15:0]                           cfg_amp_init;
  logic [3:0]                            cfg_amp_shift;
  logic [trk_pkg::MF_TAPS*12-1:0]        cfg_coef;
  logic                                  cfg_restart;

  logic        core_err_tvalid;
  logic        core_err_tready;
  logic        status_filled;
  logic        status_zero_power;
  logic        status_offered;
  logic        status_waiting;
  logic [31:0] samples;
  logic [15:0] overruns;
  logic [15:0] align_drops;
  logic        result_held;
  logic [19:0] result_i;
  logic [19:0] result_q;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .sel      (scan_mode),
    .clk_out  (core_clk)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func (clk_cfg),
    .clk_test (scan_clk),
    .sel      (scan_mode),
    .clk_out  (cfg_clk)
  );

  clock_mux u_rx_clock_mux (
    .clk_func (rx_fclk),
    .clk_test (scan_clk),
    .sel      (scan_mode),
    .clk_out  (rx_clk)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_port_n (rst_core_n),
    .scan_mode  (scan_mode),
    .hold       (core_hold),
    .rst_n      (core_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_port_n (rst_cfg_n),
    .scan_mode  (scan_mode),
    .hold       (1'b0),
    .rst_n      (cfg_rst_n)
  );

  reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_port_n (rst_rx_n),
    .scan_mode  (scan_mode),
    .hold       (1'b0),
    .rst_n      (rx_rst_n)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  rx_capture u_capture (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .scan_mode     (scan_mode),
    .rx_d          (rx_d),
    .rx_v          (rx_v),
    .word_valid    (capture_valid),
    .word          (capture_word),
    .framing_error (capture_framing_error)
  );

  rx_fifo u_fifo (
    .write_clk           (rx_clk),
    .write_rst_n         (rx_rst_n),
    .in_valid            (capture_valid),
    .in_word             (capture_word),
    .in_framing_error    (capture_framing_error),
    .framing_errors_gray (framing_errors_gray),
    .overflows_gray      (overflows_gray),
    .counts_cleared      (counts_cleared),
    .read_clk            (core_clk),
    .read_rst_n          (core_rst_n),
    .read_hold           (core_hold),
    .out_valid           (fifo_valid),
    .out_word            (fifo_word),
    .rst_rx_port_n       (rst_rx_n),
    .rst_core_port_n     (rst_core_n),
    .scan_mode           (scan_mode)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  // The stream handshake follows the port level as well as the synchronised
  // reset, so no beat is offered or taken once rst_core_n is low.
  assign err_tvalid      = core_err_tvalid & rst_core_n;
  assign core_err_tready = err_tready & rst_core_n;

  trk_core u_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .in_valid          (fifo_valid),
    .in_word           (fifo_word),
    .cfg_enable        (cfg_enable),
    .cfg_modulation    (cfg_modulation),
    .cfg_skew          (cfg_skew),
    .cfg_int_len       (cfg_int_len),
    .cfg_timing_step   (cfg_timing_step),
    .cfg_timing_kp     (cfg_timing_kp),
    .cfg_timing_ki     (cfg_timing_ki),
    .cfg_carrier_kp    (cfg_carrier_kp),
    .cfg_carrier_ki    (cfg_carrier_ki),
    .cfg_amp_init      (cfg_amp_init),
    .cfg_amp_shift     (cfg_amp_shift),
    .cfg_coef          (cfg_coef),
    .cfg_restart       (cfg_restart),
    .err_tdata         (err_tdata),
    .err_tvalid        (core_err_tvalid),
    .err_tready        (core_err_tready),
    .status_filled     (status_filled),
    .status_zero_power (status_zero_power),
    .status_offered    (status_offered),
    .status_waiting    (status_waiting),
    .samples           (samples),
    .overruns          (overruns),
    .align_drops       (align_drops),
    .result_held       (result_held),
    .result_i          (result_i),
    .result_q          (result_q),
    .probe_sym_valid   (),
    .probe_sym_base    (),
    .probe_dec_valid   (),
    .probe_dec_base    (),
    .probe_queue_valid (),
    .probe_queue_base  (),
    .probe_queue_cos   (),
    .probe_queue_sin   ()
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  cfg_regs u_cfg (
    .clk                 (cfg_clk),
    .rst_n               (cfg_rst_n),
    .rst_port_n          (rst_cfg_n),
    .scan_en             (scan_en),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .cfg_enable          (cfg_enable),
    .cfg_modulation      (cfg_modulation),
    .cfg_skew            (cfg_skew),
    .cfg_int_len         (cfg_int_len),
    .cfg_timing_step     (cfg_timing_step),
    .cfg_timing_kp       (cfg_timing_kp),
    .cfg_timing_ki       (cfg_timing_ki),
    .cfg_carrier_kp      (cfg_carrier_kp),
    .cfg_carrier_ki      (cfg_carrier_ki),
    .cfg_amp_init        (cfg_amp_init),
    .cfg_amp_shift       (cfg_amp_shift),
    .cfg_coef            (cfg_coef),
    .cfg_restart         (cfg_restart),
    .status_filled       (status_filled),
    .status_zero_power   (status_zero_power),
    .status_offered      (status_offered),
    .status_waiting      (status_waiting),
    .samples             (samples),
    .overruns            (overruns),
    .align_drops         (align_drops),
    .result_held         (result_held),
    .result_i            (result_i),
    .result_q            (result_q),
    .framing_errors_gray (framing_errors_gray),
    .overflows_gray      (overflows_gray),
    .counts_cleared      (counts_cleared)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, which replaces this tie
  assign scan_out = 8'h00;

endmodule
