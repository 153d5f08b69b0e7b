# ============================================================================
# cfg_int_len.sby : the register file keeps INT_LEN within 10 to 20
# ============================================================================

# The tighter task claims a lower bound of 11, which the reset value breaks,
# and must fail.

# Registers behind a clock gate load on its gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
proof
tighter

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang -D FORMAL -D INT_LEN_LOW=10 trk_pkg.sv gate_model.sv clock_gate.sv sync_bit.sv gray_sync.sv revision_ties.sv cfg_regs.sv cfg_int_len.sv --top cfg_int_len_check
tighter: read_slang -D FORMAL -D INT_LEN_LOW=11 trk_pkg.sv gate_model.sv clock_gate.sv sync_bit.sv gray_sync.sv revision_ties.sv cfg_regs.sv cfg_int_len.sv --top cfg_int_len_check
prep -top cfg_int_len_check

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
sync_bit.sv
gray_sync.sv
revision_ties.sv
cfg_regs.sv
cfg_int_len.sv
