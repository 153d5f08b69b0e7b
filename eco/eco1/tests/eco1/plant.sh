#!/usr/bin/env bash
# ============================================================================
# plant.sh : one fault planted in a copy of ECO 1
# ============================================================================
#
# Usage: tests/eco1/plant.sh FAULT

set -euo pipefail

cd "$(dirname "$0")/../.."
fault=${1:?usage: tests/eco1/plant.sh FAULT}

# Only a copy of the project with a build of its own is planted
if [ -L build ] || [ ! -d build ]; then
  echo "plant: build is a link or missing; plant only in a copy of the project with its build" >&2
  exit 1
fi

source_copy=build/eco1/src
results=build/eco1/flow/results/sky130hd/carnlough_trk/eco1
work=build/faults/plant_eco1
mkdir -p "$work"

# The file is replaced, never written through, in case it is a link
replace() {
  mv -f "$1" "$2"
  echo "plant: $2 replaced"
}

case $fault in
  live_q)
    # ERROR_Q returns the newest Q instead of the Q of the last ERROR_I read
    sed 's/INDEX_ERROR_Q: *read_value = {{12{error_q_read\[19\]}}, error_q_read};/INDEX_ERROR_Q:        read_value = {{12{newest_q[19]}}, newest_q};/' \
      "$source_copy/rtl/cfg_regs.sv" > "$work/cfg_regs.sv"
    if cmp -s "$source_copy/rtl/cfg_regs.sv" "$work/cfg_regs.sv"; then
      echo "plant: no ERROR_Q read in $source_copy/rtl/cfg_regs.sv" >&2
      exit 1
    fi
    replace "$work/cfg_regs.sv" "$source_copy/rtl/cfg_regs.sv"
    ;;
  moved_select)
    # One scan select of the ECO layout moved onto a logic net
    lefs="${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
    lefs+=" ${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
    lefs+=" build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
    DEF=$results/6_final.def BAD_DEF="$work/moved_select.def" LEF_FILES="$lefs" \
      openroad -exit -no_init -no_splash tests/scan_enable/move_select.tcl > "$work/move_select.log" 2>&1 \
      || { tail -20 "$work/move_select.log" >&2; exit 1; }
    grep '^move_select:' "$work/move_select.log"
    replace "$work/moved_select.def" "$results/6_final.def"
    ;;
  *)
    echo "plant: unknown fault $fault, expected live_q or moved_select" >&2
    exit 2
    ;;
esac
