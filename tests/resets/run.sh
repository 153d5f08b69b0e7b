#!/usr/bin/env bash
# ============================================================================
# run.sh : reset tree check and the event count crossing proofs
# ============================================================================
#
# Usage: tests/resets/run.sh [WORK_DIR]

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-build/resets}")
rm -rf "$work"
mkdir -p "$work/src" "$work/bad_rtl"
export TMPDIR=/tmp

for tool in yosys sby python3; do
  command -v $tool > /dev/null || { echo "reset checks: FAIL, $tool is missing"; exit 1; }
done

failures=0

# ----------------------------------------------------------------------------
# Reset tree in operation
# ----------------------------------------------------------------------------

# tree NAME RTL_DIR RESULT: the elaborated design of RTL_DIR, with scan_mode
# and scan_en at 0, must end with RESULT (PASS or FAIL)
tree() {
  local name=$1 rtl=$2 wanted=$3 files result
  files=$(cd "$repo" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  files=${files//rtl\//$rtl/}
  cat > "$work/$name.ys" <<SCRIPT
read_slang -D FORMAL $files $repo/tests/mutants/gate_model.sv $repo/tests/mutants/macro_stub.sv $repo/tests/resets/clock_mux_cell.sv --top carnlough_trk
hierarchy -top carnlough_trk
proc
flatten
connect -set scan_mode 1'b0
connect -set scan_en 1'b0
opt -full
opt_clean
write_json $work/$name.json
SCRIPT
  if ! yosys -q -l "$work/$name.yosys.log" -s "$work/$name.ys" > /dev/null 2>&1; then
    echo "reset checks: FAIL, elaboration of $name failed, see $work/$name.yosys.log"
    failures=$((failures + 1))
    return
  fi
  python3 "$repo/tests/resets/reset_tree.py" "$work/$name.json" > "$work/$name.log" 2>&1
  result=$(tail -1 "$work/$name.log" | grep -o 'PASS\|FAIL')
  if [ "$result" = "$wanted" ]; then
    echo "reset checks: pass, reset tree of $name ended $result as it must"
  else
    echo "reset checks: FAIL, reset tree of $name ended ${result:-without a result}, wanted $wanted"
    failures=$((failures + 1))
  fi
  grep -v ': PASS$\|: FAIL' "$work/$name.log" | head -6
}

tree design "$repo/rtl" PASS

# Bad input: the pointers cleared from the reset ports in every mode, as in
# release 3.0
cp "$repo"/rtl/*.sv "$work/bad_rtl/"
sed -i 's/^  assign pointer_rst_n = .*;$/  assign pointer_rst_n = rst_rx_port_n | rst_core_port_n;/' "$work/bad_rtl/rx_fifo.sv"
if [ "$(diff "$repo/rtl/rx_fifo.sv" "$work/bad_rtl/rx_fifo.sv" | grep -c '^>')" = 1 ]; then
  tree port_clear "$work/bad_rtl" FAIL
else
  echo "reset checks: FAIL, the port clear could not be planted in rx_fifo.sv"
  failures=$((failures + 1))
fi

# ----------------------------------------------------------------------------
# Event count crossing
# ----------------------------------------------------------------------------

cp "$repo"/rtl/event_counter.sv "$repo"/tests/resets/count_*.sv "$repo"/tests/resets/count_crossing.sby "$work/src/"

# expect TASK RESULT: the task must end with RESULT (PASS or FAIL)
expect() {
  local task=$1 wanted=$2 result
  (cd "$work/src" && timeout 1200 sby -f -d "$work/count_crossing_$task" count_crossing.sby "$task") \
    > "$work/count_crossing_$task.log" 2>&1
  result=$(grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)' "$work/count_crossing_$task.log" | tail -1 | cut -c7-)
  if [ "$result" = "$wanted" ]; then
    echo "reset checks: pass, count_crossing.sby $task ended $result as it must"
  else
    echo "reset checks: FAIL, count_crossing.sby $task ended ${result:-without a result}, wanted $wanted"
    failures=$((failures + 1))
  fi
}

expect narrow    PASS
expect flag_only FAIL
expect immediate FAIL

if [ "$failures" -gt 0 ]; then
  echo "reset checks: FAIL, $failures check(s) did not end as they must"
  exit 1
fi
echo "reset checks: PASS"
