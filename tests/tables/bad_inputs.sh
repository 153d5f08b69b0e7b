#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh : the table generators must fail on planted faults
# ============================================================================
#
# Usage: LEF_FILES="..." LIB_FILES="..." DEF=final.def CHAIN_FILE=scan_chains.tsv \
#        CAPTURE_LOG=capture_report.ss.log WINDOW=1.3 tests/tables/bad_inputs.sh [WORK_DIR]

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-build/tables/bad_inputs}")
: "${LEF_FILES:?}" "${LIB_FILES:?}" "${DEF:?}" "${CHAIN_FILE:?}" "${CAPTURE_LOG:?}" "${WINDOW:?}"
for file in "$DEF" "$CHAIN_FILE" "$CAPTURE_LOG"; do
  if [ ! -s "$file" ]; then
    echo "bad_inputs: FAIL, missing $file"
    exit 1
  fi
done
mkdir -p "$work"
export TMPDIR=${TMPDIR:-/tmp}

failures=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print a
# line that matches the pattern
expect() {
  local name=$1 pattern=$2 log="$work/$1.log"
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "bad_inputs: FAIL, $name passed"
    failures=$((failures + 1))
  elif grep -Eq "$pattern" "$log"; then
    echo "bad_inputs: pass, $name failed as expected: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "bad_inputs: FAIL, $name failed without '$pattern'"
    tail -5 "$log"
    failures=$((failures + 1))
  fi
}

# Constraints with clocks and no port delays
SDC_FILE="$repo/tests/tables/clocks_only.sdc" SDC_SCAN_FREE=1 WORK_DIR="$work/pins" TABLE="$work/pin_order.rst" \
expect pin_table '^pin_table: FAIL s_axil_.* has no clock' \
  openroad -exit -no_init -no_splash -threads 4 "$repo/scripts/pin_table.tcl"

# Two neighbouring registers of chain 0 swapped in the chain file
awk -F'\t' 'BEGIN { OFS = "\t" }
  $1 == "0" && $2 == "5" { held = $0; next }
  $1 == "0" && $2 == "6" { split(held, first, "\t"); print first[1], "6", first[3], first[4], first[5], first[6], first[7];
                           $2 = "5"; print; next }
  { print }' "$CHAIN_FILE" > "$work/swapped_chains.tsv"
CHAIN_FILE="$work/swapped_chains.tsv" TABLE="$work/scan_chains.rst" \
expect chain_table '^chain_table: FAIL chain 0 differs from .* at position 5' \
  openroad -exit -no_init -no_splash -threads 4 "$repo/scripts/chain_table.tcl"

# A capture report that stopped before its verdict
head -n -2 "$CAPTURE_LOG" > "$work/cut_capture.log"
expect capture_doc '^capture_doc: FAIL .* has no verdict' \
  tclsh "$repo/scripts/capture_doc.tcl" "$work/capture_report.rst" "bad input" 0000000 "$WINDOW" \
  "ss=$work/cut_capture.log"

if [ "$failures" -gt 0 ]; then
  echo "bad_inputs: FAIL, $failures planted fault(s) not found"
  exit 1
fi
echo "bad_inputs: PASS, every planted fault was found"
