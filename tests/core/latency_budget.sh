#!/usr/bin/env bash
# ============================================================================
# latency_budget.sh : the latency checks must fail under lowered budgets
# ============================================================================
#
# Usage: tests/core/latency_budget.sh [WORK_DIR]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-/var/cache/carnlough/verif/core_budget}")
failures=0

# expect NAME PLUSARGS PATTERN: the latency case must fail with the pattern
expect() {
  local name=$1 plusargs=$2 pattern=$3
  if BUILD_DIR="$work/$name" PLUSARGS="$plusargs" "$root/tests/core/run.sh" latency > "$work/$name.log" 2>&1; then
    echo "latency_budget: FAIL, the latency case passed with $plusargs"
    failures=$((failures + 1))
  elif grep -Eq "$pattern" "$work/$name/logs/latency.log"; then
    echo "latency_budget: pass, $plusargs: $(grep -E "$pattern" "$work/$name/logs/latency.log" | head -1)"
  else
    echo "latency_budget: FAIL, the latency case failed with $plusargs but without '$pattern'"
    tail -5 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

mkdir -p "$work"
expect decision +decision_budget=9 '^BENCH FAIL latency: decision latency [0-9]+ cycles, budget 9$'
expect loop     +loop_budget=7     '^BENCH FAIL latency: carrier loop latency [0-9]+ cycles, budget 7$'

if [ "$failures" -gt 0 ]; then
  echo "latency_budget: FAIL, $failures lowered budget(s) not caught"
  exit 1
fi
echo "latency_budget: PASS, both latency checks fail past their budget"
