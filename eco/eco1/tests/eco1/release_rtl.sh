#!/usr/bin/env bash
# ============================================================================
# release_rtl.sh : revision 1 runs fail on release and broken RTL
# ============================================================================
#
# Usage: tests/eco1/release_rtl.sh ECO_SOURCE WORK_DIR
#   ECO_SOURCE  patched copy, whose model, testbench and cases are used
#   WORK_DIR    build folder

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
source=$(realpath "${1:?no patched copy given}")
work=$(realpath -m "${2:?no build folder given}")

# Three bad inputs: the release RTL, the release RTL with INFO.REVISION set
# to 1, which still has no error registers, and the patched RTL with the
# newest result taken from the stream's output register, one edge late
make_tree() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp -r "$source/tb" "$source/tests" "$source/model" "$work/$1/"
  cp -r "$2" "$work/$1/rtl"
}

failures=0

make_tree release "$repo/rtl"
make_tree revision "$repo/rtl"
make_tree late "$source/rtl"
info="{16'h0000, 8'(trk_pkg::LAG)"
if grep -qF "$info" "$work/revision/rtl/cfg_regs.sv"; then
  sed -i "s/$info/{16'h0001, 8'(trk_pkg::LAG)/" "$work/revision/rtl/cfg_regs.sv"
else
  echo "release_rtl: FAIL, the release INFO value is not in cfg_regs.sv"
  failures=$((failures + 1))
fi

newest="assign result_i = error_i;"
if grep -qF "$newest" "$work/late/rtl/trk_core.sv"; then
  sed -i "s/$newest/assign result_i = err_tdata[19:0];/" "$work/late/rtl/trk_core.sv"
else
  echo "release_rtl: FAIL, the newest result's I is not in the patched trk_core.sv"
  failures=$((failures + 1))
fi

# The error cases run as the second case of a run, as in the design's run
# list. The last run checks that a first case which fails is not hidden.
# Only the reads of ERROR_I next to a completion tell the late copy apart,
# and only the stream's record of the results checks those.
runs="8psk_4sps reset_core stream,error_stream reset_min,error_resets 8psk_4sps,error_stream"
for tree in release revision late; do
  [ "$tree" = late ] && runs="stream,error_stream"
  (cd "$work/$tree" && BUILD_DIR="$work/$tree/build" JOBS=4 tests/run_top.sh $runs > "$work/$tree.log" 2>&1)
done

# expect TREE RUN PATTERN: the run must fail with a message that matches
expect() {
  local line
  line=$(grep -E "^(PASS|FAIL) +$2 " "$work/$1/build/logs/summary.txt" 2>/dev/null)
  if [ -z "$line" ]; then
    echo "release_rtl: FAIL, $2 did not run on the $1 RTL"
    failures=$((failures + 1))
  elif [[ $line == PASS* ]]; then
    echo "release_rtl: FAIL, $2 passed on the $1 RTL"
    failures=$((failures + 1))
  elif grep -Eq "$3" <<< "$line"; then
    echo "release_rtl: pass, $2 failed on the $1 RTL: $(grep -Eo 'BENCH FAIL.*' <<< "$line")"
  else
    echo "release_rtl: FAIL, $2 failed on the $1 RTL without '$3': $line"
    failures=$((failures + 1))
  fi
}

expect release  8psk_4sps              '8psk_4sps: read [0-9]+ of 0x34 .*expected 0x0001'
expect release  reset_core             'test mode: INFO reads'
expect release  stream,error_stream    'error_stream: read [0-9]+ of 0x34 .*expected 0x0001'
expect release  reset_min,error_resets 'error_resets: read [0-9]+ of 0x34 .*expected 0x0001'
expect release  8psk_4sps,error_stream '8psk_4sps: read [0-9]+ of 0x34 .*expected 0x0001'
expect revision stream,error_stream    'error_stream: read [0-9]+ of 0x38 .*expected 0x[0-9a-f]{8}'
expect revision reset_min,error_resets 'error_resets: read [0-9]+ of 0x38 .*expected 0x[0-9a-f]{8}'
expect late     stream,error_stream    'error_stream: read [0-9]+ of 0x38 .*\(result [0-9]+, ERROR_I one edge after'

if [ "$failures" -gt 0 ]; then
  echo "release_rtl: FAIL, $failures bad input(s) not found"
  exit 1
fi
echo "release_rtl: PASS, every run failed on the bad RTL as expected"
