# ============================================================================
# carrier_flags.sby : changed carrier loop banks reach no valid decision
# ============================================================================

# Unbounded proofs by abc pdr. Each *_always task claims the queue entry
# unflagged in every cycle, which the loads in reset break, and must fail.

# Registers behind a clock gate load on their gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
m7
m7_always
m110
m110_always
m116
m116_always
m105
m105_always

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
m7: read_slang -D FORMAL -D M7 trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_flags.sv --top carrier_flags
m7_always: read_slang -D FORMAL -D M7 -D ALWAYS trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_flags.sv --top carrier_flags
m110: read_slang -D FORMAL -D M110 trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_flags.sv --top carrier_flags
m110_always: read_slang -D FORMAL -D M110 -D ALWAYS trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_flags.sv --top carrier_flags
m116: read_slang -D FORMAL -D M116 trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_flags.sv --top carrier_flags
m116_always: read_slang -D FORMAL -D M116 -D ALWAYS trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_flags.sv --top carrier_flags
m105: read_slang -D FORMAL -D M105 trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_flags.sv --top carrier_flags
m105_always: read_slang -D FORMAL -D M105 -D ALWAYS trk_pkg.sv trk_tables_pkg.sv gate_model.sv clock_gate.sv mult_2stage.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv carrier_flags.sv --top carrier_flags
prep -top carrier_flags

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
carrier_flags.sv
