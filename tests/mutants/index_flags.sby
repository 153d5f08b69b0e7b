# ============================================================================
# index_flags.sby : sample index without reset reaches no valid tag
# ============================================================================

# Unbounded proof by abc pdr. The always task claims both bases unflagged in
# every cycle and must fail, as a bounded check over 16 steps on smtbmc
# yices, because the pdr counterexample of this model cannot be turned into
# a trace.

# Registers behind a clock gate load on their gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
proof
always

[options]
proof: mode prove
always: mode bmc
always: depth 16
multiclock on

[engines]
proof: abc pdr
always: smtbmc yices

[script]
proof: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv fir_channel.sv matched_filter.sv matched_filter_unreset.sv farrow_interp.sv gardner_detector.sv timing_control.sv timing_recovery.sv sram_1024x8.sv delay_line.sv macro_stub.sv index_flags.sv --top index_flags
always: read_slang -D FORMAL -D ALWAYS trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv fir_channel.sv matched_filter.sv matched_filter_unreset.sv farrow_interp.sv gardner_detector.sv timing_control.sv timing_recovery.sv sram_1024x8.sv delay_line.sv macro_stub.sv index_flags.sv --top index_flags
prep -top index_flags

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
mult_2stage.sv
fir_channel.sv
matched_filter.sv
matched_filter_unreset.sv
farrow_interp.sv
gardner_detector.sv
timing_control.sv
timing_recovery.sv
sram_1024x8.sv
delay_line.sv
macro_stub.sv
index_flags.sv
