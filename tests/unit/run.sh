#!/usr/bin/env bash
# ============================================================================
# run.sh : lint and unit testbenches of the timing and carrier loops
# ============================================================================
#
# Usage: tests/unit/run.sh [bench ...]
# Build folders go under $UNIT_BUILD (default /tmp/unit_build).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-/tmp/unit_build}
jobs=${UNIT_JOBS:-4}
export TMPDIR=/tmp

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 1
  fi
done

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(farrow_interp_tb sincos_table_tb slicer_tb carrier_recovery_tb timing_recovery_tb)
fi

# Packages first, modules by name from rtl/
sources=()
for file in "$root"/rtl/*_pkg.sv; do
  sources+=("$file")
done
sources+=(-y "$root/rtl" +libext+.sv)

# Kit cell models behind the clock gate wrapper
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_models=(-DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")

mkdir -p "$build"
passed=0
failed=0

# Generated tables up to date
if python3 "$root/scripts/gen_tables.py" --check; then
  echo "PASS tables"
  passed=$((passed + 1))
else
  echo "FAIL tables"
  failed=$((failed + 1))
fi

# Lint of the loop units, all warnings on
lint() {
  local name=$1
  shift
  if verilator --lint-only -Wall "$root/tests/unit/periphery.vlt" "${cell_models[@]}" "$root/rtl/clock_gate.sv" \
       "$@" > "$build/lint_$name.log" 2>&1; then
    echo "PASS lint $name"
    passed=$((passed + 1))
  else
    grep '%' "$build/lint_$name.log" | head -n 10
    echo "FAIL lint $name"
    failed=$((failed + 1))
  fi
}

lint carrier_recovery --top-module carrier_recovery "$root/rtl/trk_tables_pkg.sv" \
  "$root/rtl/mult_2stage.sv" "$root/rtl/sincos_table.sv" "$root/rtl/slicer.sv" \
  "$root/rtl/amp_tracker.sv" "$root/rtl/carrier_recovery.sv"
lint timing_recovery --top-module timing_recovery "$root/rtl/mult_2stage.sv" \
  "$root/rtl/farrow_interp.sv" "$root/rtl/timing_control.sv" "$root/rtl/gardner_detector.sv" \
  "$root/rtl/timing_recovery.sv"
lint farrow_interp_24 --top-module farrow_interp -GWIDTH=24 "$root/rtl/farrow_interp.sv"

run_bench() {
  local bench=$1
  local folder=$build/$bench
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" --Mdir "$folder/obj" -o "$bench" "${cell_models[@]}" \
       "${sources[@]}" "$root/tests/unit/$bench.sv" > "$folder/build.log" 2>&1; then
    echo "FAIL $bench (build, see $folder/build.log)"
    return 1
  fi
  if ! timeout 120 "$folder/obj/$bench" > "$folder/run.log" 2>&1; then
    grep -E 'ERROR|Fatal|Error' "$folder/run.log" | head -n 20
    echo "FAIL $bench (see $folder/run.log)"
    return 1
  fi
  if ! grep -q "^$bench: " "$folder/run.log"; then
    echo "FAIL $bench (no summary line)"
    return 1
  fi
  grep -v '^- ' "$folder/run.log"
  echo "PASS $bench"
  return 0
}

# Up to $jobs benches at once
pids=()
names=()
for bench in "${benches[@]}"; do
  if [ ! -f "$root/tests/unit/$bench.sv" ]; then
    echo "FAIL $bench (no such bench)"
    failed=$((failed + 1))
    continue
  fi
  run_bench "$bench" > "$build/$bench.out" 2>&1 &
  pids+=($!)
  names+=("$bench")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
done

for index in "${!pids[@]}"; do
  if wait "${pids[$index]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  cat "$build/${names[$index]}.out"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
