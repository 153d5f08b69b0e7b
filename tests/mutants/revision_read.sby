# ============================================================================
# revision_read.sby : the tie cell model gives INFO.REVISION
# ============================================================================

# The other task claims revision 1 and must fail.

[tasks]
proof
other

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang -D FORMAL -D REVISION=2 trk_pkg.sv gate_model.sv clock_gate.sv sync_bit.sv gray_sync.sv revision_ties.sv cfg_regs.sv revision_read.sv --top revision_read
other: read_slang -D FORMAL -D REVISION=1 trk_pkg.sv gate_model.sv clock_gate.sv sync_bit.sv gray_sync.sv revision_ties.sv cfg_regs.sv revision_read.sv --top revision_read
prep -top revision_read

[files]
trk_pkg.sv
gate_model.sv
clock_gate.sv
sync_bit.sv
gray_sync.sv
revision_ties.sv
cfg_regs.sv
revision_read.sv
