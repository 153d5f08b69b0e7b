# ============================================================================
# corr_92.sby : mutant 92 reaches no sum or result of the correlator
# ============================================================================

# The leak task flags e_q in every cycle and must fail.

# Registers behind a clock gate load on their gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
proof
leak

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv correlator.sv corr_92.sv --top corr_92
leak: read_slang -D FORMAL -D LEAK trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv correlator.sv corr_92.sv --top corr_92
prep -top corr_92

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
mult_2stage.sv
correlator.sv
corr_92.sv
