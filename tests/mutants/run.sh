#!/usr/bin/env bash
# ============================================================================
# run.sh : proofs that the surviving mutants change no output
# ============================================================================
#
# Usage: tests/mutants/run.sh [WORK_DIR]

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-build/mutants}")
rm -rf "$work"
mkdir -p "$work/src"
export TMPDIR=${TMPDIR:-/tmp}

command -v sby > /dev/null || { echo "mutant proofs: FAIL, sby is missing"; exit 1; }
cp "$repo"/rtl/*.sv "$repo"/tests/mutants/*.sv "$repo"/tests/mutants/*.sby "$work/src/"

# Copy of the carrier loop whose decision valid is not cleared with the queue.
# Only the clear branch changes: the reset branch above it keeps its zero.
awk '/end else if \(clear\) begin/ { in_clear = 1; print; next }
     in_clear && /^ *end/ { in_clear = 0 }
     in_clear && /dec_valid +<= 1.b0;/ { sub(/1.b0/, "detector_valid") }
     { print }' "$repo/rtl/carrier_recovery.sv" > "$work/src/carrier_recovery_unflushed.sv"
edited=$(diff "$repo/rtl/carrier_recovery.sv" "$work/src/carrier_recovery_unflushed.sv" | grep -c '^>')
if [ "$edited" -ne 1 ]; then
  echo "mutant proofs: FAIL, the unflushed copy of the carrier loop changes $edited lines, not 1"
  exit 1
fi

# Copy of the matched filter whose sample index has no reset
awk '/^module matched_filter \(/ { sub(/matched_filter/, "matched_filter_unreset") }
     /always_ff @\(posedge index_clk or negedge rst_n\)/ { sub(/ or negedge rst_n/, ""); unreset = 1 }
     unreset && /if \(!rst_n\) begin/ { next }
     unreset && /out_index <= .0;/ && !dropped { dropped = 1; next }
     unreset && /end else if \(clear\) begin/ { sub(/end else if/, "if"); unreset = 0 }
     { print }' "$repo/rtl/matched_filter.sv" > "$work/src/matched_filter_unreset.sv"
edited=$(diff "$repo/rtl/matched_filter.sv" "$work/src/matched_filter_unreset.sv" | grep -c '^[<>]')
if [ "$edited" -ne 8 ]; then
  echo "mutant proofs: FAIL, the unreset copy of the matched filter changes $edited lines, not 8"
  exit 1
fi

# copy SOURCE OUTPUT EDITS SED_ARGS...: a renamed or mutated copy that must
# differ from its source in exactly EDITS lines
copy() {
  local source=$1 output=$2 edits=$3 changed
  shift 3
  sed "$@" "$repo/rtl/$source" > "$work/src/$output"
  changed=$(diff "$repo/rtl/$source" "$work/src/$output" | grep -c '^>')
  if [ "$changed" -ne "$edits" ]; then
    echo "mutant proofs: FAIL, $output changes $changed lines of $source, not $edits"
    exit 1
  fi
}

# Mutant 92's copy of the aligner, whose u_dq_cos clocks its partial
# products in every cycle
copy mult_2stage.sv mult_2stage_m92.sv 2 -e 's/^module mult_2stage #(/module mult_2stage_m92 #(/' \
  -e "s/assign part_clock_enable = part_load | in_reset;/assign part_clock_enable = 1'b1;/"
copy diff_align.sv diff_align_m92.sv 2 -e 's/^module diff_align (/module diff_align_m92 (/' \
  -e 's/^  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_dq_cos (/  mult_2stage_m92 #(.A_WIDTH(24), .B_WIDTH(14)) u_dq_cos (/'

# expect FILE TASK RESULT: the task must end with RESULT (PASS or FAIL)
failures=0
expect() {
  local file=$1 task=$2 wanted=$3 status=0 result
  (cd "$work/src" && timeout 1200 sby -f -d "$work/${file%.sby}_$task" "$file" "$task") \
    > "$work/${file%.sby}_$task.log" 2>&1 || status=$?
  result=$(grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)' "$work/${file%.sby}_$task.log" | tail -1 | cut -c7-)
  # The pdr engine's counterexample of the unflushed copy cannot be turned
  # into a trace, which ends the task in ERROR after the engine found the
  # failure. The engine's own verdict counts then, and nothing else does.
  if [ "$result" = ERROR ] && grep -q 'summary: engine_0 (abc pdr) returned FAIL$' "$work/${file%.sby}_$task.log"; then
    result=FAIL
  fi
  if [ "$result" = "$wanted" ]; then
    echo "mutant proofs: pass, $file $task ended $result as it must"
  else
    echo "mutant proofs: FAIL, $file $task ended ${result:-without a result} (exit $status), wanted $wanted"
    failures=$((failures + 1))
  fi
}

expect gate_check.sby      proof           PASS
expect gate_check.sby      inverted        FAIL
expect cfg_int_len.sby     proof           PASS
expect cfg_int_len.sby     tighter         FAIL
expect revision_read.sby   proof           PASS
expect revision_read.sby   other           FAIL
expect core_invariants.sby proof           PASS
expect core_invariants.sby unflushed       FAIL
expect inv_94.sby          pdr             PASS
expect inv_94.sby          induction       PASS
expect inv_94.sby          wide            FAIL
expect carrier_gates.sby   derotator       PASS
expect carrier_gates.sby   derotator_reset FAIL
expect carrier_gates.sby   fold            PASS
expect carrier_gates.sby   fold_reset      FAIL
expect carrier_gates.sby   decision        PASS
expect carrier_gates.sby   decision_reset  FAIL
expect align_gate.sby      part            PASS
expect align_gate.sby      part_reset      FAIL
expect index_reset.sby     proof           PASS
expect index_reset.sby     always          FAIL
expect align_92.sby        proof           PASS
expect align_92.sby        always          FAIL
expect corr_92.sby         proof           PASS
expect corr_92.sby         leak            FAIL

# Mutants 7, 110, 116 and 105, from the changed unit to the correlator sums
expect index_flags.sby     proof           PASS
expect index_flags.sby     always          FAIL
expect carrier_flags.sby   m7              PASS
expect carrier_flags.sby   m7_always       FAIL
expect carrier_flags.sby   m110            PASS
expect carrier_flags.sby   m110_always     FAIL
expect carrier_flags.sby   m116            PASS
expect carrier_flags.sby   m116_always     FAIL
expect carrier_flags.sby   m105            PASS
expect carrier_flags.sby   m105_always     FAIL
expect queue_fields.sby    proof           PASS
expect queue_fields.sby    free            FAIL
expect align_flags.sby     proof           PASS
expect align_flags.sby     leak            FAIL
expect corr_flags.sby      proof           PASS
expect corr_flags.sby      leak            FAIL

if [ "$failures" -gt 0 ]; then
  echo "mutant proofs: FAIL, $failures task(s) did not end as they must"
  exit 1
fi
echo "mutant proofs: PASS, every proof holds and every broken variant fails"
