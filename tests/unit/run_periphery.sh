#!/usr/bin/env bash
# ============================================================================
# run_periphery.sh : lint and unit testbenches of the periphery
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
export TMPDIR=/tmp

build=${BUILD_DIR:-$(mktemp -d /tmp/periphery.XXXXXX)}
mkdir -p "$build"

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (log in $build)"
    failed=$((failed + 1))
  fi
}

for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

cell_models=(-DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
front_end=(
  "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/rx_capture.sv" "$rtl/event_counter.sv"
  "$rtl/gray_sync.sv" "$rtl/rx_fifo.sv"
)
periphery=("$rtl/trk_pkg.sv" "$rtl/clock_mux.sv" "$rtl/clock_gate.sv" "${front_end[@]}" "$rtl/revision_ties.sv" "$rtl/cfg_regs.sv")

# ============================================================================
# Lint
# ============================================================================

for unit in clock_mux clock_gate sync_bit reset_sync rx_capture event_counter gray_sync rx_fifo cfg_regs; do
  verilator --lint-only -Wall "$here/periphery.vlt" "${cell_models[@]}" "${periphery[@]}" \
    --top-module "$unit" > "$build/lint_$unit.log" 2>&1
  record "lint $unit" $?
done

# ============================================================================
# Testbenches
# ============================================================================

# build NAME FILES...
# Registers start from random values, so each bench also shows that its
# resets bring the design out of any power-up state.
build_bench() {
  local name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --x-initial unique --x-assign unique \
    -Mdir "$build/$name" --top-module "$name" "$@" "$here/$name.sv" > "$build/$name.build.log" 2>&1
}

# run NAME LABEL ARGS...
run_bench() {
  local name=$1
  local label=$2
  shift 2
  "$build/$name/V$name" +verilator+rand+reset+2 "$@" > "$build/$label.log" 2>&1
  local status=$?
  grep -E "^$name:" "$build/$label.log"
  if [ $status -eq 0 ] && ! grep -qE "^$name: .* 0 errors" "$build/$label.log"; then
    status=1
  fi
  record "$label" $status
}

if build_bench rx_fifo_tb "${front_end[@]}"; then
  for seed in 1 2 3 4; do
    run_bench rx_fifo_tb "rx_fifo_tb seed $seed" "+seed=$seed" "+verilator+seed+$seed"
  done
else
  record "build rx_fifo_tb" 1
fi

if build_bench event_counter_tb "${front_end[@]}"; then
  run_bench event_counter_tb event_counter_tb
else
  record "build event_counter_tb" 1
fi

if build_bench cfg_regs_tb "${cell_models[@]}" "${periphery[@]}"; then
  run_bench cfg_regs_tb cfg_regs_tb
else
  record "build cfg_regs_tb" 1
fi

if build_bench wrappers_tb "${cell_models[@]}" "${periphery[@]}"; then
  run_bench wrappers_tb wrappers_tb
else
  record "build wrappers_tb" 1
fi

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi

# A build folder of its own is removed once everything has passed
if [ -z "${BUILD_DIR:-}" ]; then
  rm -rf "$build"
fi
