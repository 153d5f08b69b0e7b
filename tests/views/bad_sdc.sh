#!/usr/bin/env bash
# ============================================================================
# bad_sdc.sh : hand-off SDC check on planted faults
# ============================================================================

# Each copy of the good shift SDC carries one fault, and the check must fail
# on it with the matching message. The good file must pass first.

set -u

for name in SDC_FILE WORK_DIR CHECK_SCRIPT; do
  if [ -z "${!name:-}" ]; then
    echo "bad sdc: $name is not set"
    exit 1
  fi
done
mkdir -p "$WORK_DIR"

# Faults
# hold_fast: the scan_in hold budget resolved at the fast corner, which
#   moves the worst hold at ss by about 2.3 ns
# unmatched: a port that the block does not have
# open_outputs: scan_out left without output delays
sed -E 's/^(set_input_delay +-clock scan_clk -min )[0-9.]+( +\[get_ports \{scan_in\[\*\]\}\])/\11.3370\2/' \
  "$SDC_FILE" > "$WORK_DIR/hold_fast.sdc"
sed 's/^  err_tready$/  err_ready/' "$SDC_FILE" > "$WORK_DIR/unmatched.sdc"
sed '/^set_output_delay .*scan_out/d' "$SDC_FILE" > "$WORK_DIR/open_outputs.sdc"

failures=0

run_check() {
  SDC_FILE="$1" sta -no_init -no_splash -exit "$CHECK_SCRIPT" > "$2" 2>&1
}

if ! run_check "$SDC_FILE" "$WORK_DIR/good.log"; then
  echo "bad sdc: the good file fails"
  grep '^sdc check' "$WORK_DIR/good.log"
  exit 1
fi
echo "bad sdc: good file passes"

for fault in hold_fast:'FAIL hold' unmatched:'FAIL constraints' open_outputs:'FAIL [0-9]+ unconstrained endpoints'; do
  name=${fault%%:*}
  expected=${fault#*:}
  if cmp -s "$SDC_FILE" "$WORK_DIR/$name.sdc"; then
    echo "bad sdc: $name: the fault was not planted"
    failures=$((failures + 1))
    continue
  fi
  if run_check "$WORK_DIR/$name.sdc" "$WORK_DIR/$name.log"; then
    echo "bad sdc: $name: the check passed"
    failures=$((failures + 1))
  elif grep -Eq "$expected" "$WORK_DIR/$name.log"; then
    echo "bad sdc: $name: failed as expected: $(grep -Em1 "$expected" "$WORK_DIR/$name.log")"
  else
    echo "bad sdc: $name: failed, but not with '$expected'"
    grep '^sdc check' "$WORK_DIR/$name.log"
    failures=$((failures + 1))
  fi
done

if [ $failures -gt 0 ]; then
  echo "bad sdc: $failures faults not caught"
  exit 1
fi
echo "bad sdc: every fault caught"
