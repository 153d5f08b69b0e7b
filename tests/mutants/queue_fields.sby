# ============================================================================
# queue_fields.sby : the decision queue passes on only valid decision fields
# ============================================================================

# k-induction over 4 steps on smtbmc yices. The free task lets the decision
# fields and window bases differ behind a high valid as well and must fail.

# Registers behind a clock gate load on their gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
proof
free

[options]
mode prove
multiclock on
depth 4

[engines]
smtbmc yices

[script]
proof: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv decision_queue.sv queue_fields.sv --top queue_fields
free: read_slang -D FORMAL -D FREE trk_pkg.sv gate_model.sv clock_gate.sv decision_queue.sv queue_fields.sv --top queue_fields
prep -top queue_fields

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
decision_queue.sv
queue_fields.sv
