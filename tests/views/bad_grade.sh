#!/usr/bin/env bash
# ============================================================================
# bad_grade.sh : hand-off SDC check on bounds and periods
# ============================================================================

# The good functional SDC of a grade must pass. A copy whose rx_fclk to
# clk_core bound is CROSSING_BOUND, a copy without the crossing bounds, and
# the other grade's functional SDC must each fail with the matching message.

set -u

for name in SDC_FILE OTHER_SDC CROSSING_BOUND WORK_DIR CHECK_SCRIPT; do
  if [ -z "${!name:-}" ]; then
    echo "bad grade: $name is not set"
    exit 1
  fi
done
mkdir -p "$WORK_DIR"

# Faults
# crossing: the Gray-pointer bound from rx_fclk to clk_core over the
#   shorter period of the two clocks
# unbounded: every bound between clocks left out
# other_grade: the other grade's constraints checked against this grade
sed -E "s/^(set_max_delay +)[0-9.]+( +-ignore_clock_latency +-from +\[get_clocks rx_fclk\] +-to +\[get_clocks clk_core\])/\1$CROSSING_BOUND\2/" \
  "$SDC_FILE" > "$WORK_DIR/crossing.sdc"
sed '/^set_max_delay .*-from \[get_clocks .*-to \[get_clocks /d' "$SDC_FILE" > "$WORK_DIR/unbounded.sdc"
cp "$OTHER_SDC" "$WORK_DIR/other_grade.sdc"

failures=0

run_check() {
  SDC_FILE="$1" sta -no_init -no_splash -exit "$CHECK_SCRIPT" > "$2" 2>&1
}

if ! run_check "$SDC_FILE" "$WORK_DIR/good.log"; then
  echo "bad grade: the good file fails"
  grep '^sdc check' "$WORK_DIR/good.log"
  exit 1
fi
echo "bad grade: good file passes: $(grep -m1 'crossing rx_fclk to clk_core' "$WORK_DIR/good.log")"

for fault in crossing:'FAIL crossing rx_fclk to clk_core' unbounded:'FAIL no crossing bound' \
             other_grade:'FAIL clock clk_core: period'; do
  name=${fault%%:*}
  expected=${fault#*:}
  if cmp -s "$SDC_FILE" "$WORK_DIR/$name.sdc"; then
    echo "bad grade: $name: the fault was not planted"
    failures=$((failures + 1))
    continue
  fi
  if run_check "$WORK_DIR/$name.sdc" "$WORK_DIR/$name.log"; then
    echo "bad grade: $name: the check passed"
    failures=$((failures + 1))
  elif grep -Eq "$expected" "$WORK_DIR/$name.log"; then
    echo "bad grade: $name: failed as expected: $(grep -Em1 "$expected" "$WORK_DIR/$name.log")"
  else
    echo "bad grade: $name: failed, but not with '$expected'"
    grep '^sdc check' "$WORK_DIR/$name.log"
    failures=$((failures + 1))
  fi
done

if [ $failures -gt 0 ]; then
  echo "bad grade: $failures faults not caught"
  exit 1
fi
echo "bad grade: every fault caught"
