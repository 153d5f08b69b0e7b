#!/usr/bin/env bash
# ============================================================================
# run_top.sh : builds and runs every top-level testbench run
# ============================================================================
#
# Usage: tests/run_top.sh [run ...]
#   run        a case or a sequence of the testbench (idle_cfg, idle_both), or
#              two of them joined by a comma (stream,error_stream), which one
#              run takes in turn
#   BUILD_DIR  build folder (default /var/cache/carnlough/verif/top)
#   SEEDS      random start states to try per run (default "1")
#   JOBS       runs in parallel (default 4)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-/var/cache/carnlough/verif/top}
seeds=${SEEDS:-1}
jobs=${JOBS:-4}
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
sram_model=$pdk/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
cells="-v $pdk/sky130_fd_sc_hd/verilog/primitives.v -v $pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
export TMPDIR=/tmp

all_runs="workload qpsk_level,zero_idle 8psk_4sps,zero_offered 32apsk_3sps,zero_waiting skew1000,idle_both
skew_write,zero_taken,stream,error_stream limits,idle_cfg reset_core reset_cfg,reset_rx,reset_counts,overlap
reset_min,error_resets apsk16_fade,apsk16_weak,apsk32_fade slip_skew1000,slip_skew0"
runs=${*:-$all_runs}

# Build
mkdir -p "$build/logs"
cd "$root"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
       -j "$jobs" -DFUNCTIONAL -DUNIT_DELAY= -Irtl --top-module carnlough_trk_tb -Mdir "$build/obj" -o carnlough_trk_tb \
       tb/carnlough_trk_tb.sv tests/resets/overlap_probe.sv rtl/*.sv "$sram_model" $cells > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "build failed"
  exit 1
fi

# Runs
run_one() {
  local name=$1 seed=$2 log="$build/logs/$1.seed$2.log" extra="" start end status
  # the core reset run also streams samples on scan_clk, as in the design's run list
  [ "$name" = reset_core ] && extra=+scan_clock
  [[ $name == *,* ]] && extra="+then=$(echo "${name#*,}" | tr , :)"
  start=$(date +%s.%N)
  # the SRAM model reports every access; keep those lines out of the log
  timeout 600 "$build/obj/carnlough_trk_tb" +test="${name%%,*}" $extra +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +period_ns=13.3333 2>&1 | grep -v -E '^ +[0-9]+ (Reading|Writing) ' > "$log"
  end=$(date +%s.%N)
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    status=PASS
  else
    status=FAIL
  fi
  printf "%-6s %-24s seed %-3s %6.2f s  %s\n" "$status" "$name" "$seed" "$(echo "$end - $start" | bc)" \
    "$(grep -E 'BENCH FAIL|FIGURE' "$log" | head -2 | tr '\n' ' ')"
}
export -f run_one
export build

for name in $runs; do
  for seed in $seeds; do
    echo "$name $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$0" "$1"' > "$build/logs/summary.txt"

sort -k2 "$build/logs/summary.txt"
failures=$(grep -c '^FAIL' "$build/logs/summary.txt")
echo "$(grep -c '^PASS' "$build/logs/summary.txt") passed, $failures failed"
[ "$failures" -eq 0 ]
