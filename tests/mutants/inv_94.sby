# ============================================================================
# inv_94.sby : mutant 94 changes no output of the correlator and normalizer
# ============================================================================

# The wide task lets INT_LEN fall below 10, where the mutant does change the
# result, and must fail. The induction task holds the clock to a change in
# every step (clock_alternation.sv), so its 96 steps are 48 core cycles.

# Registers behind a clock gate load on its gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
pdr
induction
wide

[options]
multiclock on
pdr: mode prove
induction: mode prove
induction: depth 96
wide: mode prove

[engines]
pdr: abc pdr
induction: smtbmc z3
wide: abc pdr

[script]
pdr: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv correlator.sv normalizer.sv inv_94.sv --top inv_94
induction: read_verilog -sv -formal clock_alternation.sv
induction: read_slang -D FORMAL -D CLOCK_ALTERNATION trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv correlator.sv normalizer.sv inv_94.sv --top inv_94
wide: read_slang -D FORMAL -D INT_LEN_WIDE trk_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv correlator.sv normalizer.sv inv_94.sv --top inv_94
prep -top inv_94

[files]
clock_alternation.sv
trk_pkg.sv
gate_model.sv
clock_gate.sv
mult_2stage.sv
correlator.sv
normalizer.sv
inv_94.sv
