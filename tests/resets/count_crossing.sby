# ============================================================================
# count_crossing.sby : rx event counts read across an rx reset
# ============================================================================

# The proof runs the design's 16-bit event counter, and the narrow task the
# same logic at 4 bits. The immediate task runs a 4-bit structure that
# clears the Gray count in one step, and the flag_only task clears the
# design's count with the reset, beside the flag. Both must fail.

[tasks]
proof
narrow
flag_only
immediate

[options]
mode prove

[engines]
abc pdr

[script]
proof: read_slang -D FORMAL event_counter.sv count_flagged.sv count_crossing.sv --top count_crossing -G WIDTH=16
narrow: read_slang -D FORMAL -D NARROW count_flagged.sv count_crossing.sv --top count_crossing -G WIDTH=4
flag_only: read_slang -D FORMAL -D FLAG_ONLY event_counter.sv count_flagged.sv count_crossing.sv --top count_crossing -G WIDTH=16
immediate: read_slang -D FORMAL count_immediate.sv count_crossing.sv --top count_crossing
prep -top count_crossing

[files]
event_counter.sv
count_flagged.sv
count_immediate.sv
count_crossing.sv
