#!/usr/bin/env bash
# ============================================================================
# run_datapath.sh : builds and runs the data-path unit testbenches
# ============================================================================
#
# Usage: tests/unit/run_datapath.sh [bench ...]
# Build folders go under $DATAPATH_BUILD (default /tmp/datapath_build).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${DATAPATH_BUILD:-/tmp/datapath_build}
jobs=${DATAPATH_JOBS:-2}
sram_model=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
export TMPDIR=/tmp

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(matched_filter_tb delay_line_tb decision_queue_tb diff_align_tb correlator_tb
           normalizer_tb err_stream_tb trk_core_tb)
fi

for tool in verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run_datapath.sh: $tool not found" >&2
    exit 1
  fi
done
if [ ! -f "$sram_model" ]; then
  echo "run_datapath.sh: SRAM model $sram_model not found" >&2
  exit 1
fi
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "run_datapath.sh: cell model $file not found" >&2
    exit 1
  fi
done

# Cell models for the clock gates, then packages, then modules by name from rtl/
sources=(-DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
for file in "$root"/rtl/*_pkg.sv; do
  sources+=("$file")
done
sources+=(-y "$root/rtl" +libext+.sv -v "$sram_model")

run_bench() {
  local bench=$1
  local folder=$build/$bench
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" --Mdir "$folder/obj" -o "$bench" \
       "${sources[@]}" "$root/tests/unit/$bench.sv" > "$folder/build.log" 2>&1; then
    echo "FAIL $bench (build, see $folder/build.log)"
    return 1
  fi

  # The SRAM model reports every access, so the log is kept out of the summary
  if ! timeout 120 "$folder/obj/$bench" > "$folder/run.log" 2>&1; then
    grep -E 'FAIL|Fatal|Error' "$folder/run.log" | head -n 20
    echo "FAIL $bench (see $folder/run.log)"
    return 1
  fi
  if ! grep -q "^$bench: " "$folder/run.log"; then
    echo "FAIL $bench (no summary line)"
    return 1
  fi
  grep "^$bench: " "$folder/run.log"
  echo "PASS $bench"
}

mkdir -p "$build"
pids=()
for bench in "${benches[@]}"; do
  if [ -f "$root/tests/unit/$bench.sv" ]; then
    run_bench "$bench" > "$build/$bench.out" 2>&1 &
    pids+=($!)
  else
    echo "FAIL $bench (no such bench)" > "$build/$bench.out"
    pids+=(0)
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
done

passed=0
failed=0
for index in "${!benches[@]}"; do
  if [ "${pids[$index]}" != 0 ] && wait "${pids[$index]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  cat "$build/${benches[$index]}.out"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
