# ============================================================================
# inv_94.sby : mutant 94 changes no output of the correlator and normalizer
# ============================================================================

# The wide task lets INT_LEN fall below 10, where the mutant does change the
# result, and must fail.

[tasks]
pdr
induction
wide

[options]
pdr: mode prove
induction: mode prove
induction: depth 48
wide: mode prove

[engines]
pdr: abc pdr
induction: smtbmc z3
wide: abc pdr

[script]
pdr: read_slang -D FORMAL trk_pkg.sv mult_2stage.sv correlator.sv normalizer.sv inv_94.sv --top inv_94
induction: read_slang -D FORMAL trk_pkg.sv mult_2stage.sv correlator.sv normalizer.sv inv_94.sv --top inv_94
wide: read_slang -D FORMAL -D INT_LEN_WIDE trk_pkg.sv mult_2stage.sv correlator.sv normalizer.sv inv_94.sv --top inv_94
prep -top inv_94

[files]
trk_pkg.sv
mult_2stage.sv
correlator.sv
normalizer.sv
inv_94.sv
