#!/usr/bin/env bash
# ============================================================================
# swapped_lanes.sh : the floorplan check must fail on swapped lane pins
# ============================================================================
#
# Usage: DEF=placed.def LEF_FILES="..." tests/floorplan/swapped_lanes.sh [WORK_DIR]

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-build/floorplan_swapped}")
mkdir -p "$work"

tclsh "$repo/tests/floorplan/swap_lane_pins.tcl" "${DEF:?DEF is not set}" "$work/swapped.def"

if DEF="$work/swapped.def" openroad -exit -no_init -no_splash "$repo/scripts/check_floorplan.tcl" \
     > "$work/check.log" 2>&1; then
  grep '^check_floorplan:' "$work/check.log"
  echo "swapped_lanes: FAIL, the floorplan check passed a DEF with swapped lane pins"
  exit 1
fi
grep '^check_floorplan: FAIL' "$work/check.log"
if ! grep -q '^check_floorplan: FAIL lanes: rx_d' "$work/check.log"; then
  echo "swapped_lanes: FAIL, the floorplan check did not name the swapped lanes"
  exit 1
fi
echo "swapped_lanes: PASS, the swapped lane pins were found"
