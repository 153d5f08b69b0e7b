#!/usr/bin/env bash
# ============================================================================
# flow_parasitics.sh : flow's extraction in place of the sign-off run's
# ============================================================================
#
# Usage: tests/faults/flow_parasitics.sh OUTPUT_DIR
#
# The clock and capture scripts read the layout and parasitics of the
# sign-off run's folder, which the sign-off command leaves out of its copies
# of the project. OUTPUT_DIR takes their place, with the flow's parasitics
# for both corners, the routed DEF and a database written from it.

set -euo pipefail

cd "$(dirname "$0")/../.."
output=${1:?usage: tests/faults/flow_parasitics.sh OUTPUT_DIR}
results=build/flow/results/sky130hd/carnlough_trk/base
lefs="${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
lefs+=" ${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
lefs+=" build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

for file in $results/6_final.spef build/carnlough_trk.def $lefs; do
  if [ ! -s "$file" ]; then
    echo "flow_parasitics: missing $file" >&2
    exit 1
  fi
done
mkdir -p "$output/parasitics" "$output/layout"

# Parasitics
for corner in ss_100C_1v60 ff_n40C_1v95; do
  ln -sfn "$(realpath $results/6_final.spef)" "$output/parasitics/$corner.spef"
done

# Layout
ln -sfn "$(realpath build/carnlough_trk.def)" "$output/layout/final.def"
LEF_FILES="$lefs" DEF=build/carnlough_trk.def DATABASE="$output/layout/final.odb" \
  openroad -exit -no_init -no_splash tests/faults/write_database.tcl > "$output/layout/write.log" 2>&1 \
  || { tail -20 "$output/layout/write.log" >&2; exit 1; }
echo "flow_parasitics: $output holds the flow's parasitics and the routed database"
