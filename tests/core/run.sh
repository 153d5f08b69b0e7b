#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the trk_core testbench on every core case
# ============================================================================
#
# Usage: tests/core/run.sh [case ...]
#   BUILD_DIR  build folder (default /var/cache/carnlough/verif/core)
#   JOBS       runs in parallel (default 4)
#   PLUSARGS   more plusargs for every run

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/carnlough/verif/core}
jobs=${JOBS:-4}
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
sram_model=$pdk/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
cells="-v $pdk/sky130_fd_sc_hd/verilog/primitives.v -v $pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
export TMPDIR=/tmp

all_cases="latency sustain_2sps_skew0 sustain_2sps_skew1000 sustain_3sps_skew0 sustain_3sps_skew1000 sustain_4sps
changes ppm_plus ppm_minus"
cases=${*:-$all_cases}

# Build
mkdir -p "$build/logs"
cd "$root"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
       -j 4 -DFUNCTIONAL -DUNIT_DELAY= -Irtl --top-module core_tb -Mdir "$build/obj" -o core_tb \
       rtl/trk_pkg.sv tests/core/core_tb.sv rtl/*.sv "$sram_model" $cells > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "build failed"
  exit 1
fi

# Runs
run_one() {
  local name=$1 log="$build/logs/$1.log" start end status
  start=$(date +%s.%N)
  # the SRAM model reports every access; keep those lines out of the log
  timeout 1200 "$build/obj/core_tb" +test="$name" +verilator+rand+reset+2 +verilator+seed+7 $plusargs 2>&1 \
    | grep -v -E '^ +[0-9]+ (Reading|Writing) ' > "$log"
  end=$(date +%s.%N)
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    status=PASS
  else
    status=FAIL
  fi
  printf "%-6s %-24s %7.1f s  %s\n" "$status" "$name" "$(echo "$end - $start" | bc)" \
    "$(grep -E 'BENCH FAIL|FIGURE' "$log" | tr '\n' ' ')"
}
export -f run_one
export build
export plusargs=${PLUSARGS:-}

for name in $cases; do
  echo "$name"
done | xargs -P "$jobs" -n 1 bash -c 'run_one "$0"' > "$build/logs/summary.txt"

sort -k2 "$build/logs/summary.txt"
failures=$(grep -c '^FAIL' "$build/logs/summary.txt")
echo "$(grep -c '^PASS' "$build/logs/summary.txt") passed, $failures failed"
[ "$failures" -eq 0 ]
