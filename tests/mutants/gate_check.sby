# ============================================================================
# gate_check.sby : the clock gate model acts as a register enable
# ============================================================================

# The inverted task compares against the opposite enable and must fail.

[tasks]
proof
inverted

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang -D FORMAL gate_model.sv clock_gate.sv gate_check.sv --top gate_check
inverted: read_slang -D FORMAL -D INVERTED gate_model.sv clock_gate.sv gate_check.sv --top gate_check
prep -top gate_check

[files]
gate_model.sv
clock_gate.sv
gate_check.sv
