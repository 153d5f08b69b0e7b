// ============================================================================
// index_reset.sv : sample index without reset against the RTL
// ============================================================================

// The matched filter and a copy of it whose sample index has no reset
// (matched_filter_unreset, made by run.sh), side by side on the same free
// inputs. The clear is the receiver disable, as trk_core makes it, which the
// reset clears. The property is that both indexes are equal whenever
// in_reset is low, because the copy's index is cleared at the reset's last
// edge. The ALWAYS task claims equality in reset as well, which a reset in
// mid-traffic breaks, and must fail.
module index_reset (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cfg_enable,
  input  logic                                 in_valid,
  input  logic        [39:0]                   in_sample,
  input  logic        [trk_pkg::MF_TAPS*12-1:0] coef
);
  logic        active;
  logic        in_reset;
  logic        core_enable;
  logic        clear;
  logic [15:0] rtl_index;
  logic [15:0] unreset_index;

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
    .out_valid (), .out_index (rtl_index), .sum_i (), .sum_q (), .diff_i (), .diff_q ()
  );

  matched_filter_unreset u_unreset (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .in_valid, .in_sample, .coef,
    .out_valid (), .out_index (unreset_index), .sum_i (), .sum_q (), .diff_i (), .diff_q ()
  );

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
`ifdef ALWAYS
    if (started) assert (rtl_index == unreset_index);
`else
    if (started && !in_reset) assert (rtl_index == unreset_index);
`endif
  end
endmodule
