// ============================================================================
// carrier_gates.sv : carrier loop gate mutants read only stale-free banks
// ============================================================================

// carrier_recovery with every input free. Each mutant changes when one bank
// of registers without reset loads, and 'stale' is set while the bank may
// differ from the RTL's:
//
// derotator  derotator_clock_enable stuck at 1. The products also load
//            without sym_valid or in_reset, which the RTL does not.
// fold       slicer fold_clock_enable without in_reset. The RTL also loads
//            the fold stage in reset, which the mutant does not.
// decision   decision_clock_enable without in_reset. The RTL also loads the
//            phase detector products and the scaled point in reset.
//
// A load that both designs make clears 'stale'. The property is that the
// stage behind the bank never takes it behind a valid bit while 'stale' is
// set. That stage also loads in reset, and the RESET_READS tasks count those
// loads too and must fail: what they take is never read behind a valid bit.
module carrier_gates (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               sym_valid,
  input  logic signed [15:0] sym_i,
  input  logic signed [15:0] sym_q,
  input  logic        [9:0]  sym_mu,
  input  logic        [15:0] sym_base,
  input  logic        [1:0]  modulation,
  input  logic        [4:0]  gain_kp,
  input  logic        [4:0]  gain_ki,
  input  logic        [15:0] amp_init,
  input  logic        [3:0]  amp_shift
);
  logic active;
  logic in_reset;

  // Domain state for the clock gates, as in trk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= 1'b0;
    else active <= 1'b1;
  end

  assign in_reset = !active;

  carrier_recovery u_carrier (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .sym_valid, .sym_i, .sym_q, .sym_mu, .sym_base,
    .modulation, .gain_kp, .gain_ki, .amp_init, .amp_shift,
    .dec_valid (), .dec_base (), .dec_mu (), .dec_cos (), .dec_sin (), .dec_q_i (), .dec_q_q (), .dec_m2 (),
    .probe_dec_valid (), .probe_dec_base ()
  );

  // Loads of the bank in each design, and the stage that reads it
  logic rtl_load;
  logic mutant_load;
  logic valid_read;

`ifdef DEROTATOR
  assign rtl_load    = sym_valid || in_reset;
  assign mutant_load = 1'b1;
  assign valid_read  = u_carrier.rotated_valid;
`elsif FOLD
  assign rtl_load    = u_carrier.entry_valid || in_reset;
  assign mutant_load = u_carrier.entry_valid;
  assign valid_read  = u_carrier.fold_valid;
`else
  assign rtl_load    = u_carrier.decision_valid || in_reset;
  assign mutant_load = u_carrier.decision_valid;
  assign valid_read  = u_carrier.detector_valid;
`endif

  // The bank has no reset, so a difference outlives a reset of the domain
  logic stale = 1'b0;

  always_ff @(posedge clk) begin
    if (rtl_load && mutant_load) stale <= 1'b0;
    else if (rtl_load || mutant_load) stale <= 1'b1;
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
