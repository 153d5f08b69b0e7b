#!/usr/bin/env bash
# ============================================================================
# bad_rtl.sh : top bench checks on broken RTL copies
# ============================================================================
#
# Usage: BUILD_DIR=FOLDER tests/scan_mode/bad_rtl.sh

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:?give BUILD_DIR, a folder outside the checkout}/scan_mode_bad_rtl
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
sram_model=$pdk/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
cells="-v $pdk/sky130_fd_sc_hd/verilog/primitives.v -v $pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
export TMPDIR=/tmp

# Core synchroniser whose bypass passes 0
held_in_reset='
module reset_sync_held (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n
);
  logic stage1;
  logic stage2;
  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1;
  end
  assign rst_n = scan_mode ? 1'"'"'b0 : stage2;
endmodule
'

# Copy name, file, edit, then each bench run with the line that it must print
cases=(
  "intact|||reset_core +scan_clock=BENCH PASS;stream=BENCH PASS"
  "core_held_in_reset|carnlough_trk.sv|s/reset_sync u_core_reset_sync/reset_sync_held u_core_reset_sync/; \$_ .= \$ENV{HELD_IN_RESET}|reset_cfg=register 0x2c reads 0x00000003, expected 0x00000009;reset_core +scan_clock=after the scan_clk stream of"
  "core_not_bypassed|carnlough_trk.sv|s/(u_core_reset_sync \([^;]*?\.scan_mode  \()scan_mode/\${1}1'b0/s|reset_core=register 0x2c reads 0x00000009, expected 0x00000003"
  "cfg_not_bypassed|carnlough_trk.sv|s/(u_cfg_reset_sync \([^;]*?\.scan_mode  \()scan_mode/\${1}1'b0/s|reset_cfg=register 0x10 reads 0x01234567, expected 0x01000000;reset_core +scan_clock=taken at scan_clk edge 1, expected 2"
  "rx_not_bypassed|carnlough_trk.sv|s/(u_rx_reset_sync \([^;]*?\.scan_mode  \()scan_mode/\${1}1'b0/s|reset_rx=register 0x20 reads 0x00000005, expected 0x00000000"
  "core_clock_not_switched|carnlough_trk.sv|s/(u_core_clock_mux \([^;]*?\.sel      \()scan_mode/\${1}1'b0/s|reset_core=register 0x2c reads 0x00000000, expected 0x00000003"
  "cfg_clock_not_switched|carnlough_trk.sv|s/(u_cfg_clock_mux \([^;]*?\.sel      \()scan_mode/\${1}1'b0/s|reset_rx=register 0x10 reads 0x07654321, expected 0x01234567"
  "rx_clock_not_switched|carnlough_trk.sv|s/(u_rx_clock_mux \([^;]*?\.sel      \()scan_mode/\${1}1'b0/s|reset_core=register 0x20 reads 0x00000015, expected 0x00000005"
  "lane0_selected_in_test_mode|delay_line.sv|s/\.scan_mode     \(scan_mode\)/.scan_mode     (scan_mode \&\& lane != 0)/|reset_core +scan_clock=words sent on scan_clk changed a later result"
  "empty_queue_compared|decision_queue.sv|s/window_valid \&\& head_valid;/window_valid;/|stream=read 22 of 0x30 at cfg edge 32399: 0x00000006, expected 0x00000000"
)

files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name file edit runs <<< "$entry"
  copy=$build/$name
  rm -rf "$copy.new"
  mkdir -p "$copy.new"
  cp -r "$root/rtl" "$root/tb" "$copy.new/"

  # Broken copy
  if [ -n "$file" ]; then
    HELD_IN_RESET=$held_in_reset perl -0777 -pi -e "$edit" "$copy.new/rtl/$file"
    if cmp -s "$root/rtl/$file" "$copy.new/rtl/$file"; then
      echo "FAIL  $name: the edit changed nothing"
      failures=$((failures + 1))
      continue
    fi
  fi

  # A build of the same sources is kept
  if [ -x "$copy/obj/bench" ] && diff -rq "$copy/rtl" "$copy.new/rtl" > /dev/null \
     && diff -rq "$copy/tb" "$copy.new/tb" > /dev/null; then
    rm -rf "$copy.new"
  else
    rm -rf "$copy"
    mv "$copy.new" "$copy"
    if ! (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
            --x-assign unique -j 4 -DFUNCTIONAL -DUNIT_DELAY= -I"$copy/rtl" --top-module carnlough_trk_tb \
            -Mdir "$copy/obj" -o bench "$copy/tb/carnlough_trk_tb.sv" ${files//rtl\//$copy/rtl/} \
            "$sram_model" $cells) > "$copy/build.log" 2>&1; then
      echo "FAIL  $name: build failed, see $copy/build.log"
      failures=$((failures + 1))
      continue
    fi
  fi

  # Runs, from the checkout for the case files
  IFS=';' read -r -a run_list <<< "$runs"
  for item in "${run_list[@]}"; do
    run=${item%%=*}
    expected=${item#*=}
    read -r test extra <<< "$run"
    line=$(cd "$root" && timeout 120 "$copy/obj/bench" +test="$test" $extra +verilator+rand+reset+2 \
             +verilator+seed+1 +period_ns=13.3333 2>&1 | grep -E '^BENCH' | head -1)
    if [[ "$line" == *"$expected"* ]]; then
      echo "PASS  $name, $run: $line"
    else
      echo "FAIL  $name, $run: expected '$expected', got '$line'"
      failures=$((failures + 1))
    fi
  done
done

[ "$failures" -eq 0 ]
