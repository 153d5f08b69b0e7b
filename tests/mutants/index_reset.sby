# ============================================================================
# index_reset.sby : the sample index needs no reset outside reset
# ============================================================================

# The always task claims equal indexes in reset as well, and must fail.

# Registers behind a clock gate load on its gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
proof
always

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang -D FORMAL trk_pkg.sv gate_model.sv clock_gate.sv fir_channel.sv matched_filter.sv matched_filter_unreset.sv index_reset.sv --top index_reset
always: read_slang -D FORMAL -D ALWAYS trk_pkg.sv gate_model.sv clock_gate.sv fir_channel.sv matched_filter.sv matched_filter_unreset.sv index_reset.sv --top index_reset
prep -top index_reset

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
fir_channel.sv
matched_filter.sv
matched_filter_unreset.sv
index_reset.sv
