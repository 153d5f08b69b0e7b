# ============================================================================
# align_flags.sby : aligner passes on head fields only behind a valid
# ============================================================================

# Unbounded proof by abc pdr. The leak task flags the head fields in every
# cycle and must fail.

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
proof: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv farrow_interp.sv diff_align.sv align_flags.sv --top align_flags
leak: read_slang -D FORMAL -D LEAK trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv farrow_interp.sv diff_align.sv align_flags.sv --top align_flags
prep -top align_flags

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
mult_2stage.sv
farrow_interp.sv
diff_align.sv
align_flags.sv
