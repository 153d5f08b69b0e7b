# ============================================================================
# corr_flags.sby : correlator takes aligned samples only behind a valid
# ============================================================================

# Unbounded proof by abc pdr, for every int_len. The leak task flags the
# samples in every cycle and must fail.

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
proof: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv correlator.sv corr_flags.sv --top corr_flags
leak: read_slang -D FORMAL -D LEAK trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv correlator.sv corr_flags.sv --top corr_flags
prep -top corr_flags

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
mult_2stage.sv
correlator.sv
corr_flags.sv
