#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ============================================================================
#
# Usage: scripts/scan_shift.sh NETLIST CHAIN_FILE [WORK_DIR]
#
# NETLIST is a netlist of carnlough_trk after scan stitching, CHAIN_FILE the
# chain order written with it. SIMULATION_COMMAND, where it is set, is a
# four-state simulator's command that builds and runs scan_shift_tb at once
# from a file list given after it as "-f FILE", with the kit's cell models
# (the tool make include sets it). Otherwise SIMULATOR chooses verilator (the
# default) or icarus; VERILATOR and ICARUS name the commands, so that a
# wrapper can stand in for either.

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAIN_FILE [WORK_DIR]" >&2
  exit 2
fi

netlist=$(realpath "$1")
chain_file=$(realpath "$2")
work=$(realpath -m "${3:-build/scan_shift}")
repo=$(cd "$(dirname "$0")/.." && pwd)
simulator=${SIMULATOR:-verilator}
if [ -n "${SIMULATION_COMMAND:-}" ]; then
  simulator=command
fi
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=$repo/tests/scan/sram_shift_model.sv

for file in "$netlist" "$chain_file" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$liberty" \
            "$sram" "$repo/tests/scan/clock_gate_model.sv" "$repo/tests/scan/scan_shift_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL, missing $file" >&2
    exit 1
  fi
done
mkdir -p "$work"

# Chain table for the testbench
grep -v '^#' "$chain_file" | sort -t "$(printf '\t')" -k1,1n -k2,2n | awk -F'\t' '
  $3 == "flop" {
    chain = $1 + 0
    slot = length_of[chain]++
    name = $4
    gsub(/\\/, "", name)
    names[chain, slot] = name
    if (chain + 1 > chains) chains = chain + 1
  }
  END {
    longest = 0
    for (chain = 0; chain < chains; chain++)
      if (length_of[chain] > longest) longest = length_of[chain]
    bits = 1
    while (2 ^ bits < longest) bits++
    printf "localparam CHAIN_COUNT = %d;\n", chains
    printf "localparam MAX_LENGTH = %d;\n", longest
    printf "localparam CODE_BITS = %d;\n", bits
    printf "function automatic integer chain_length(input integer chain);\n"
    printf "  case (chain)\n"
    for (chain = 0; chain < chains; chain++)
      printf "    %d: chain_length = %d;\n", chain, length_of[chain]
    printf "    default: chain_length = 0;\n"
    printf "  endcase\n"
    printf "endfunction\n"
    printf "wire [CHAIN_COUNT * MAX_LENGTH - 1:0] probe;\n"
    for (chain = 0; chain < chains; chain++)
      for (slot = 0; slot < length_of[chain]; slot++)
        printf "assign probe[%d] = dut.\\%s .Q;\n", chain * longest + slot, names[chain, slot]
  }' > "$work/scan_chains.svh"

chains=$(sed -n 's/^localparam CHAIN_COUNT = \([0-9]*\);/\1/p' "$work/scan_chains.svh")
if [ "$chains" != 8 ]; then
  echo "scan_shift: FAIL, the chain file holds ${chains:-no} chains, expected 8" >&2
  exit 1
fi

# Build
# Verilator takes cell models written from the Liberty view, whose registers
# update as nonblocking assignments. The kit's Verilog models do not serve
# there: Verilator drops their unit delay, and a register behind a clock
# buffer can then take its neighbour's new value in the same edge. Icarus
# keeps the delay and runs the kit's models, about a hundred times slower.
# The four-state command keeps it too, and runs the kit's models in seconds.
case $simulator in
  verilator)
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
      > "$work/cells.log" 2>&1 || {
      tail -20 "$work/cells.log" >&2
      echo "scan_shift: FAIL, no cell models from $liberty" >&2
      exit 1
    }
    TMPDIR=/tmp ${VERILATOR:-verilator} --binary --timing -j 4 \
      --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
      --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift +incdir+"$work" \
      "$work/cells.v" "$repo/tests/scan/clock_gate_model.sv" "$sram" \
      "$netlist" "$repo/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 || {
      tail -20 "$work/build.log" >&2
      echo "scan_shift: FAIL, the simulator did not build" >&2
      exit 1
    }
    run=("$work/obj/scan_shift" +verilator+rand+reset+2)
    ;;
  command)
    printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY=#1 "+incdir+$work" \
      -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      "$sram" "$netlist" "$repo/tests/scan/scan_shift_tb.sv" > "$work/files.f"
    run=($SIMULATION_COMMAND -f "$work/files.f")
    ;;
  icarus)
    ${ICARUS:-iverilog} -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -I "$work" \
      -o "$work/scan_shift.vvp" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
      "$netlist" "$repo/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 || {
      grep -v 'timescale' "$work/build.log" | tail -20 >&2
      echo "scan_shift: FAIL, the simulator did not build" >&2
      exit 1
    }
    run=(vvp -n "$work/scan_shift.vvp")
    ;;
  *)
    echo "scan_shift: FAIL, unknown simulator $simulator" >&2
    exit 1
    ;;
esac

# Run, naming the register of each mismatch from the chain file
"${run[@]}" > "$work/run.log" 2>&1 || true
if ! grep -q '^scan_shift: chain' "$work/run.log"; then
  grep -v -E '^ +[0-9]+ (Reading|Writing) ' "$work/run.log" | tail -20 >&2 || true
  echo "scan_shift: FAIL, the simulation did not run to its end" >&2
  exit 1
fi
grep -v '^#' "$chain_file" | awk -F'\t' '
  FNR == NR {
    if ($3 == "flop") {
      name = $4
      gsub(/\\/, "", name)
      names[$1, count[$1]++] = name
    }
    next
  }
  /^scan_shift: mismatch chain [0-9]+ register/ {
    split($0, word, " ")
    $0 = $0 " (" names[word[4], word[6]] ")"
  }
  /^scan_shift:/ { print }
' - "$work/run.log"
grep -q '^scan_shift: PASS' "$work/run.log"
