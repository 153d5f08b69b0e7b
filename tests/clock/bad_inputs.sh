#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh : the clock reports must fail on planted faults
# ============================================================================
#
# Usage: DEF=cts.def LEF_FILES="..." LIB_FILES="..." SDC_FILE=func.sdc \
#        SDC_GRADE=80 RC_FILE=setRC.tcl tests/clock/bad_inputs.sh [WORK_DIR]

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-build/clock_bad_inputs}")
mkdir -p "$work"
: "${DEF:?DEF is not set}" "${LEF_FILES:?}" "${LIB_FILES:?}" "${SDC_FILE:?}" "${RC_FILE:?}"
: "${SDC_GRADE:?SDC_GRADE is not set; it names the speed grade of the SDC}"
export SDC_GRADE SDC_SCAN_FREE=0 TMPDIR=${TMPDIR:-/tmp}

BAD_DIR="$work" openroad -exit -no_init -no_splash "$repo/tests/clock/make_bad_inputs.tcl" \
  > "$work/make_bad_inputs.log" 2>&1 || { tail -20 "$work/make_bad_inputs.log"; exit 1; }
grep '^make_bad_inputs:' "$work/make_bad_inputs.log"

failures=0

# expect SCRIPT LAYOUT SDC PATTERN: the report must exit non-zero and print
# a failure that matches the pattern
expect() {
  local script=$1 layout=$2 sdc=$3 pattern=$4 log
  log="$work/$script.$(basename "$layout" .def).log"
  if DEF="$layout" SDC_FILE="$sdc" openroad -exit -no_init -no_splash "$repo/scripts/$script.tcl" > "$log" 2>&1; then
    echo "bad_inputs: FAIL, $script passed $(basename "$layout") with $(basename "$sdc")"
    failures=$((failures + 1))
  elif grep -Eq "$pattern" "$log"; then
    echo "bad_inputs: pass, $script failed as expected: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "bad_inputs: FAIL, $script failed on $(basename "$layout") without '$pattern'"
    tail -5 "$log"
    failures=$((failures + 1))
  fi
}

expect clock_report   "$work/late_branch.def" "$SDC_FILE"            '^clk_core .* FAIL$'
expect capture_report "$work/bare_lane.def"   "$SDC_FILE"            '^rx_d\[5\] .*FAIL \(.*skew below'
expect clock_slew     "$DEF"                  "$work/tight_slew.sdc" '^clock_slew: FAIL'
for script in clock_report capture_report clock_slew; do
  expect $script "$work/truncated.def" "$SDC_FILE" "^$script: FAIL reading the layout"
done

if [ "$failures" -gt 0 ]; then
  echo "bad_inputs: FAIL, $failures planted fault(s) not found"
  exit 1
fi
echo "bad_inputs: PASS, every planted fault was found"
