// ============================================================================
// align_gate.sv : difference derotator gate mutant reads no stale stage
// ============================================================================

// diff_align with every input free. The mutant holds the enable of the
// partial product stage of u_dq_cos at 1, so that stage also loads without
// valid[3] or in_reset, and 'stale' is set while it may differ from the
// RTL's. A load that both designs make clears it. The property is that the
// sum stage never takes the partial products behind valid[4] while 'stale'
// is set. The sum stage also loads in reset, and the RESET_READS task counts
// those loads too and must fail.
module align_gate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               fire,
  input  logic               mark,
  input  logic        [9:0]  mu,
  input  logic signed [13:0] cos_value,
  input  logic signed [13:0] sin_value,
  input  logic signed [16:0] q_i,
  input  logic signed [16:0] q_q,
  input  logic        [30:0] m2,
  input  logic signed [23:0] x_prev_i,
  input  logic signed [23:0] x_base_i,
  input  logic signed [23:0] x_next_i,
  input  logic signed [23:0] x_next2_i,
  input  logic signed [23:0] x_prev_q,
  input  logic signed [23:0] x_base_q,
  input  logic signed [23:0] x_next_q,
  input  logic signed [23:0] x_next2_q
);
  logic active;
  logic in_reset;

  // Domain state for the clock gates, as in trk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= 1'b0;
    else active <= 1'b1;
  end

  assign in_reset = !active;

  diff_align u_align (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .fire, .mark, .mu, .cos_value, .sin_value, .q_i, .q_q, .m2,
    .x_prev_i, .x_base_i, .x_next_i, .x_next2_i, .x_prev_q, .x_base_q, .x_next_q, .x_next2_q,
    .out_valid (), .out_e_i (), .out_e_q (), .out_q_i (), .out_q_q (), .out_m2 ()
  );

  logic rtl_load;
  logic valid_read;

  assign rtl_load   = u_align.valid[3] || in_reset;
  assign valid_read = u_align.valid[4];

  // The stage has no reset, so a difference outlives a reset of the domain
  logic stale = 1'b0;

  always_ff @(posedge clk) begin
    stale <= !rtl_load;
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
`ifdef RESET_READS
    if (started) assert (!(stale && (valid_read || in_reset)));
`else
    if (started) assert (!(stale && valid_read));
`endif
  end
endmodule
