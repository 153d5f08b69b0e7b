# ============================================================================
# core_invariants.sby : mutants 110 and 94 change no output of trk_core
# ============================================================================

# The unflushed task runs a copy of carrier_recovery whose decision valid is
# not cleared with the queue, and must fail.

# Registers behind a clock gate load on its gated clock, so the proofs run
# with multiclock on. gate_check.sby shows that the gate model then acts as
# a register enable.

[tasks]
proof
unflushed

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
proof: read_slang -D FORMAL trk_pkg.sv trk_tables_pkg.sv clock_mux.sv gate_model.sv clock_gate.sv sync_bit.sv reset_sync.sv gray_sync.sv event_counter.sv rx_capture.sv rx_fifo.sv mult_2stage.sv fir_channel.sv matched_filter.sv farrow_interp.sv gardner_detector.sv timing_control.sv timing_recovery.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery.sv sram_1024x8.sv delay_line.sv decision_queue.sv diff_align.sv correlator.sv normalizer.sv err_stream.sv trk_core.sv macro_stub.sv core_invariants.sv --top core_invariants
unflushed: read_slang -D FORMAL -D SKIP_94 trk_pkg.sv trk_tables_pkg.sv clock_mux.sv gate_model.sv clock_gate.sv sync_bit.sv reset_sync.sv gray_sync.sv event_counter.sv rx_capture.sv rx_fifo.sv mult_2stage.sv fir_channel.sv matched_filter.sv farrow_interp.sv gardner_detector.sv timing_control.sv timing_recovery.sv sincos_table.sv slicer.sv amp_tracker.sv carrier_recovery_unflushed.sv sram_1024x8.sv delay_line.sv decision_queue.sv diff_align.sv correlator.sv normalizer.sv err_stream.sv trk_core.sv macro_stub.sv core_invariants.sv --top core_invariants
prep -top core_invariants

[files]
trk_pkg.sv
trk_tables_pkg.sv
clock_mux.sv
gate_model.sv
clock_gate.sv
sync_bit.sv
reset_sync.sv
gray_sync.sv
event_counter.sv
rx_capture.sv
rx_fifo.sv
mult_2stage.sv
fir_channel.sv
matched_filter.sv
farrow_interp.sv
gardner_detector.sv
timing_control.sv
timing_recovery.sv
sincos_table.sv
slicer.sv
amp_tracker.sv
carrier_recovery.sv
carrier_recovery_unflushed.sv
sram_1024x8.sv
delay_line.sv
decision_queue.sv
diff_align.sv
correlator.sv
normalizer.sv
err_stream.sv
trk_core.sv
macro_stub.sv
core_invariants.sv
