# ============================================================================
# align_gate.sby : the u_dq_cos gate mutant changes no valid stage
# ============================================================================

# The part_reset task also counts the sum stage's loads in reset, which do
# take a stale stage, and must fail.

# Registers behind a clock gate load on its gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
part
part_reset

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
part: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv farrow_interp.sv diff_align.sv align_gate.sv --top align_gate
part_reset: read_slang -D FORMAL -D RESET_READS trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv farrow_interp.sv diff_align.sv align_gate.sv --top align_gate
prep -top align_gate

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
mult_2stage.sv
farrow_interp.sv
diff_align.sv
align_gate.sv
