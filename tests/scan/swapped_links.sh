#!/usr/bin/env bash
# ============================================================================
# swapped_links.sh : the shift simulation must fail on swapped chain links
# ============================================================================
#
# Usage: tests/scan/swapped_links.sh NETLIST CHAIN_FILE [WORK_DIR]

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAIN_FILE [WORK_DIR]" >&2
  exit 2
fi

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${3:-build/scan_swapped}")
mkdir -p "$work"

tclsh "$repo/tests/scan/swap_chain_links.tcl" "$1" "$2" "$work/swapped.v"

if "$repo/scripts/scan_shift.sh" "$work/swapped.v" "$2" "$work"; then
  echo "swapped_links: FAIL, the shift simulation passed a netlist with swapped links"
  exit 1
fi
if ! grep -q '^scan_shift: mismatch' "$work/run.log"; then
  echo "swapped_links: FAIL, the shift simulation stopped without reporting a mismatch"
  exit 1
fi
echo "swapped_links: PASS, the swapped links were found"
