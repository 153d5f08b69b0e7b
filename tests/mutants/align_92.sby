# ============================================================================
# align_92.sby : mutant 92 changes out_e_q only behind a low out_valid
# ============================================================================

# Both copies start from zeros and share every input, so the optimizer merges
# all but the mutant's partial products and what they feed. The helpers make
# the property inductive in one step: k-induction over 2 steps. The always
# task runs as a bounded check over 24 steps and must fail.

# Registers behind a clock gate load on their gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
proof
always

[options]
multiclock on
proof: mode prove
proof: depth 2
always: mode bmc
always: depth 24

[engines]
smtbmc yices

[script]
proof: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv mult_2stage_m92.sv farrow_interp.sv diff_align.sv diff_align_m92.sv align_92.sv --top align_92
always: read_slang -D FORMAL -D ALWAYS trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv mult_2stage_m92.sv farrow_interp.sv diff_align.sv diff_align_m92.sv align_92.sv --top align_92
prep -top align_92
setundef -init -zero
opt -full

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
mult_2stage.sv
mult_2stage_m92.sv
farrow_interp.sv
diff_align.sv
diff_align_m92.sv
align_92.sv
