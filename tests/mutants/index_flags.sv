// ============================================================================
// index_flags.sv : sample index without reset reaches no valid tag
// ============================================================================

// The matched filter and its copy without the index reset (made by run.sh)
// on the same free inputs, and the two units that read the index, timing
// recovery and the delay line, on the RTL's outputs. The clear is the
// receiver disable, as trk_core makes it. The index flag is set while the
// two indexes differ. Each flag below is set while its tag register may
// differ between the designs: it shadows the tag on the tag's own gated
// clock and takes the flag of what the tag loads. The index reaches only
// these tags and the macro addresses, and no control register reads them.
//
// The property is that the indexes differ only while out_valid is 0, and
// that the symbol base and window base are flagged only behind their valid
// bits. Both chip selects of the macros follow write_valid, so a deselected
// macro neither writes nor reads at an address that differs.
// carrier_flags.sby and queue_fields.sby take the two bases on from there.
// The ALWAYS task also claims both bases unflagged behind a low valid, which
// a reset in mid-traffic or the copy's free start value breaks, and must
// fail.
module index_flags (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cfg_enable,
  input  logic                                 fill_clear,
  input  logic                                 in_valid,
  input  logic        [39:0]                   in_sample,
  input  logic        [trk_pkg::MF_TAPS*12-1:0] coef,
  input  logic        [26:0]                   step_nominal,
  input  logic        [4:0]                    gain_kp,
  input  logic        [4:0]                    gain_ki,
  input  logic        [9:0]                    skew
);
  logic               active;
  logic               in_reset;
  logic               core_enable;
  logic               clear;
  logic               mf_valid;
  logic        [15:0] rtl_index;
  logic        [15:0] unreset_index;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [23:0] diff_i;
  logic signed [23:0] diff_q;
  logic               sym_valid;
  logic               window_valid;

  // Domain state and receiver enable, as in trk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      core_enable <= 1'b0;
    end else begin
      active      <= 1'b1;
      core_enable <= cfg_enable;
    end
  end

  assign in_reset = !active;
  assign clear    = !core_enable;

  matched_filter u_rtl (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .in_valid, .in_sample, .coef,
    .out_valid (mf_valid), .out_index (rtl_index), .sum_i, .sum_q, .diff_i, .diff_q
  );

  matched_filter_unreset u_unreset (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .in_valid, .in_sample, .coef,
    .out_valid (), .out_index (unreset_index), .sum_i (), .sum_q (), .diff_i (), .diff_q ()
  );

  timing_recovery u_timing (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .in_valid (mf_valid), .in_index (rtl_index),
    .in_i (sum_i), .in_q (sum_q), .step_nominal, .gain_kp, .gain_ki,
    .sym_valid, .sym_i (), .sym_q (), .sym_mu (), .sym_base ()
  );

  delay_line u_delay (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear (fill_clear), .scan_mode (1'b0), .skew,
    .write_valid (mf_valid), .write_index (rtl_index), .write_i (diff_i), .write_q (diff_q),
    .window_valid, .window_base (), .x_prev_i (), .x_base_i (), .x_next_i (), .x_next2_i (), .x_prev_q (),
    .x_base_q (), .x_next_q (), .x_next2_q (), .filled ()
  );

  logic index_flag;
  assign index_flag = rtl_index != unreset_index;

  // Tag flags, zero at the start as the tags are
  logic [2:0] base_flag = '0;
  logic       pending_flag = 1'b0;
  logic       window_flag = 1'b0;

  // Symbol base in timing recovery
  always_ff @(posedge u_timing.sample_clk) base_flag[0] <= index_flag;
  always_ff @(posedge u_timing.context1_clk) base_flag[1] <= base_flag[0];
  always_ff @(posedge u_timing.context2_clk) base_flag[2] <= base_flag[1];

  // Window base in the delay line
  always_ff @(posedge u_delay.pending_clk) pending_flag <= index_flag;
  always_ff @(posedge u_delay.base_clk) window_flag <= pending_flag;

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assert (!(index_flag && mf_valid));
`ifdef ALWAYS
    assert (!base_flag[2] && !window_flag);
`else
    assert (!(base_flag[2] && sym_valid));
    assert (!(window_flag && window_valid));
`endif
  end
endmodule
