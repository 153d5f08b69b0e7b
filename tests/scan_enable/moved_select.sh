#!/usr/bin/env bash
# ============================================================================
# moved_select.sh : the scan select check must fail on a moved select
# ============================================================================
#
# Usage: DEF=final.def LEF_FILES="..." tests/scan_enable/moved_select.sh [WORK_DIR]

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-build/scan_enable_bad}")
mkdir -p "$work"
: "${DEF:?DEF is not set}" "${LEF_FILES:?LEF_FILES is not set}"

BAD_DEF="$work/moved_select.def" openroad -exit -no_init -no_splash "$repo/tests/scan_enable/move_select.tcl" \
  > "$work/move_select.log" 2>&1 || { tail -20 "$work/move_select.log"; exit 1; }
grep '^move_select:' "$work/move_select.log"

if DEF="$work/moved_select.def" openroad -exit -no_init -no_splash "$repo/scripts/scan_enable_check.tcl" \
     > "$work/check.log" 2>&1; then
  grep '^scan_enable_check:' "$work/check.log"
  echo "moved_select: FAIL, the check passed a select on a logic net"
  exit 1
fi
grep '^scan_enable_check: FAIL' "$work/check.log" | head -3
if ! grep -q '^scan_enable_check: FAIL .*/SCE comes from cell ' "$work/check.log"; then
  echo "moved_select: FAIL, the check did not name the moved select"
  exit 1
fi
echo "moved_select: PASS, the moved select was found"
