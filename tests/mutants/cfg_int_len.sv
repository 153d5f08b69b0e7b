// ============================================================================
// cfg_int_len.sv : register file keeps INT_LEN within 10 to 20
// ============================================================================

// The register file with every input free: from its reset on, INT_LEN holds
// a value within 10 .. 20, the assumption of core_invariants.sby.
module cfg_int_len_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        scan_en,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready,
  input  logic        status_filled,
  input  logic        status_zero_power,
  input  logic        status_offered,
  input  logic        status_waiting,
  input  logic [31:0] samples,
  input  logic [15:0] overruns,
  input  logic [15:0] align_drops,
  input  logic        result_held,
  input  logic [19:0] result_i,
  input  logic [19:0] result_q,
  input  logic [15:0] framing_errors_gray,
  input  logic [15:0] overflows_gray,
  input  logic        counts_cleared
);
  logic [4:0] cfg_int_len;

  cfg_regs u_cfg (.*, .s_axil_awready (), .s_axil_wready (), .s_axil_bresp (), .s_axil_bvalid (),
    .s_axil_arready (), .s_axil_rdata (), .s_axil_rresp (), .s_axil_rvalid (), .cfg_enable (),
    .cfg_modulation (), .cfg_skew (), .cfg_int_len (cfg_int_len), .cfg_timing_step (), .cfg_timing_kp (),
    .cfg_timing_ki (), .cfg_carrier_kp (), .cfg_carrier_ki (), .cfg_amp_init (), .cfg_amp_shift (),
    .cfg_coef (), .cfg_restart ());

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assert (cfg_int_len >= 5'd`INT_LEN_LOW && cfg_int_len <= 5'd20);
  end
endmodule
