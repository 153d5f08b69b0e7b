# ============================================================================
# carrier_gates.sby : three carrier loop gate mutants change no valid stage
# ============================================================================

# Each *_reset task also counts the loads in reset, which do take a stale
# bank, and must fail.

# Registers behind a clock gate load on its gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
derotator
derotator_reset
fold
fold_reset
decision
decision_reset

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
derotator: read_slang -D FORMAL -D DEROTATOR trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_gates.sv --top carrier_gates
derotator_reset: read_slang -D FORMAL -D DEROTATOR -D RESET_READS trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_gates.sv --top carrier_gates
fold: read_slang -D FORMAL -D FOLD trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_gates.sv --top carrier_gates
fold_reset: read_slang -D FORMAL -D FOLD -D RESET_READS trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_gates.sv --top carrier_gates
decision: read_slang -D FORMAL trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_gates.sv --top carrier_gates
decision_reset: read_slang -D FORMAL -D RESET_READS trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_gates.sv --top carrier_gates
prep -top carrier_gates

[files]
trk_pkg.sv
trk_tables_pkg.sv
gate_model.sv
clock_gate.sv
mult_2stage.sv
sincos_table.sv
slicer.sv
amp_tracker.sv
carrier_recovery.sv
carrier_gates.sv
