#!/usr/bin/env bash
# ============================================================================
# bad_model.sh : shift model check on a functional model
# ============================================================================

# A model written from the functional SDC has no scan arcs against scan_clk,
# so the shift checks of model_check.tcl must fail on it.

set -u

for name in MODEL WORK_DIR CHECK_SCRIPT; do
  if [ -z "${!name:-}" ]; then
    echo "bad model: $name is not set"
    exit 1
  fi
done
mkdir -p "$WORK_DIR"

log=$WORK_DIR/func_as_shift.log
if WRAPPER=$WORK_DIR/func_as_shift.v LOAD=0.010 OUTPUT_PIN='scan_out[0]' \
   SCAN_CLOCK=scan_clk SCAN_INPUTS=scan_in SCAN_OUTPUTS=scan_out \
   sta -no_init -no_splash -exit "$CHECK_SCRIPT" > "$log" 2>&1; then
  echo "bad model: the shift checks passed on $(basename "$MODEL")"
  exit 1
fi
if ! grep -q "scan arcs missing against scan_clk" "$log"; then
  echo "bad model: failed, but not on the scan arcs"
  tail -5 "$log"
  exit 1
fi
echo "bad model: failed as expected: $(grep -m1 'scan arcs missing' "$log")"
