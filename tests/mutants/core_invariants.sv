// ============================================================================
// core_invariants.sv : trk_core invariants behind mutants 110 and 94
// ============================================================================

// trk_core with every input free, except that the register file's INT_LEN
// stays within 10 .. 20 (proved of cfg_regs in cfg_int_len.sby). Two
// invariants, one for each mutant that survives the bench:
//
// 110  decision_queue.cleared stuck at 0. 'incoming = dec_valid && !cleared'
//      equals dec_valid, and so the mutant equals the RTL, exactly when
//      cleared and dec_valid are never 1 together.
//
// 94   correlator '!clear' stuck at 1 in the load of result_i, result_q and
//      result_power. The mutant makes an extra load in a cycle with
//      sum_valid, done and clear. 'stale' is set by such a load and cleared
//      by the next load that both designs make, so the mutant equals the RTL
//      when the normalizer reads none of the three registers while 'stale'
//      is set. The normalizer reads them when it starts and in its HIGH,
//      CHECK and DIVIDE phases.
module core_invariants (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_mode,
  input  logic                                 in_valid,
  input  logic        [40:0]                   in_word,
  input  logic                                 cfg_enable,
  input  logic        [1:0]                    cfg_modulation,
  input  logic        [9:0]                    cfg_skew,
  input  logic        [4:0]                    cfg_int_len,
  input  logic        [26:0]                   cfg_timing_step,
  input  logic        [4:0]                    cfg_timing_kp,
  input  logic        [4:0]                    cfg_timing_ki,
  input  logic        [4:0]                    cfg_carrier_kp,
  input  logic        [4:0]                    cfg_carrier_ki,
  input  logic        [15:0]                   cfg_amp_init,
  input  logic        [3:0]                    cfg_amp_shift,
  input  logic        [trk_pkg::MF_TAPS*12-1:0] cfg_coef,
  input  logic                                 cfg_restart,
  input  logic                                 err_tready
);

  trk_core u_core (
    .clk, .rst_n, .scan_mode, .scan_en (1'b0), .in_valid, .in_word, .cfg_enable, .cfg_modulation, .cfg_skew, .cfg_int_len,
    .cfg_timing_step, .cfg_timing_kp, .cfg_timing_ki, .cfg_carrier_kp, .cfg_carrier_ki, .cfg_amp_init,
    .cfg_amp_shift, .cfg_coef, .cfg_restart, .err_tready,
    .err_tdata (), .err_tvalid (), .status_filled (), .status_zero_power (), .status_offered (),
    .status_waiting (), .samples (), .overruns (), .align_drops (), .result_held (), .result_i (), .result_q (),
    .probe_sym_valid (), .probe_sym_base (),
    .probe_dec_valid (), .probe_dec_base (), .probe_queue_valid (), .probe_queue_base (), .probe_queue_cos (),
    .probe_queue_sin ()
  );

  // 110
  logic entry_after_clear;
  assign entry_after_clear = u_core.u_decision_queue.cleared && u_core.u_decision_queue.dec_valid;

  // 94
  logic load_both;
  logic load_mutant_only;
  logic result_read;
  logic stale;

  assign load_both        = u_core.u_correlator.sum_valid && u_core.u_correlator.done && !u_core.u_correlator.clear;
  assign load_mutant_only = u_core.u_correlator.sum_valid && u_core.u_correlator.done && u_core.u_correlator.clear;
  assign result_read      = (u_core.u_normalizer.phase == 3'd0 && u_core.u_normalizer.start)
                            || u_core.u_normalizer.phase == 3'd1 || u_core.u_normalizer.phase == 3'd2
                            || u_core.u_normalizer.phase == 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stale <= 1'b0;
    else if (load_mutant_only) stale <= 1'b1;
    else if (load_both) stale <= 1'b0;
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    assume (cfg_int_len >= 5'd10 && cfg_int_len <= 5'd20);
    if (!started) assume (!rst_n);
    if (started) begin
`ifndef SKIP_110
      assert (!entry_after_clear);
`endif
`ifndef SKIP_94
      assert (!(stale && result_read));
`endif
    end
  end

endmodule
