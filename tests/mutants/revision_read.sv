// ============================================================================
// revision_read.sv : INFO read returns the tie cells' revision
// ============================================================================

// The register file with every input free. After every read handshake on
// INFO, the read data carries REVISION in bits 23:16, which only the tie
// cell model can give, since the revision has no other source.
module revision_read (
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
  logic [31:0] s_axil_rdata;

  cfg_regs u_cfg (.*, .s_axil_awready (), .s_axil_wready (), .s_axil_bresp (), .s_axil_bvalid (),
    .s_axil_arready (), .s_axil_rdata (s_axil_rdata), .s_axil_rresp (), .s_axil_rvalid (), .cfg_enable (),
    .cfg_modulation (), .cfg_skew (), .cfg_int_len (), .cfg_timing_step (), .cfg_timing_kp (),
    .cfg_timing_ki (), .cfg_carrier_kp (), .cfg_carrier_ki (), .cfg_amp_init (), .cfg_amp_shift (),
    .cfg_coef (), .cfg_restart ());

  logic info_read = 1'b0;
  always_ff @(posedge clk) info_read <= u_cfg.read_accept && s_axil_araddr[7:2] == 6'h0D;

  always_comb begin
    if (info_read) assert (s_axil_rdata[23:16] == 8'd`REVISION);
  end
endmodule
