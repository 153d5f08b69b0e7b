#!/usr/bin/env bash
# ============================================================================
# bad_sdc.sh : hand-off SDC check on planted faults
# ============================================================================

# Each copy of the good shift SDC, and each copy of the netlist below, carries
# one fault, and the check must fail on it with the matching message. The
# good files must pass first.

set -u

for name in SDC_FILE WORK_DIR CHECK_SCRIPT; do
  if [ -z "${!name:-}" ]; then
    echo "bad sdc: $name is not set"
    exit 1
  fi
done
mkdir -p "$WORK_DIR"

# Faults
# hold_fast: the scan_in hold budget resolved at the fast corner, which
#   moves the worst hold at ss by about 2.3 ns
# unmatched: a port that the block does not have
# open_outputs: scan_out left without output delays
sed -E 's/^(set_input_delay +-clock scan_clk -min )[0-9.]+( +\[get_ports \{scan_in\[\*\]\}\])/\11.3370\2/' \
  "$SDC_FILE" > "$WORK_DIR/hold_fast.sdc"
sed 's/^  err_tready$/  err_ready/' "$SDC_FILE" > "$WORK_DIR/unmatched.sdc"
sed '/^set_output_delay .*scan_out/d' "$SDC_FILE" > "$WORK_DIR/open_outputs.sdc"

# Netlist faults, each a copy of the hand-off netlist with two cells added
# spare_tied: a spare register whose clock a tie cell holds, which passes
# spare_live: a spare register clocked from a logic net
# tied_register: a register outside the spare groups on a tie cell
prefix=$(printf 'print-%%:\n\t@echo $($*)\n' | make --no-print-directory -s -f flow/config.mk -f - print-SPARE_PREFIX)
logic_net=$(sed -n '/^ *sky130_fd_sc_hd__nand2_[0-9]* /,/;/ s/.*\.Y(\([^)]*\)).*/\1/p' "$NETLIST" | head -1)
if [ -z "$prefix" ] || [ -z "$logic_net" ]; then
  echo "bad sdc: no spare prefix in flow/config.mk or no NAND2 output in $NETLIST"
  exit 1
fi
add_register() {
  awk -v cells="$2" '{ lines[NR] = $0; if ($0 ~ /^endmodule/) last = NR }
                     END { for (i = 1; i <= NR; i++) { if (i == last) print cells; print lines[i] } }' \
    "$NETLIST" > "$WORK_DIR/$1.v"
}
add_register spare_tied " wire ${prefix}planted_lo;
 sky130_fd_sc_hd__conb_1 ${prefix}planted_tie (.LO(${prefix}planted_lo));
 sky130_fd_sc_hd__dfxtp_1 ${prefix}planted_dff (.CLK(${prefix}planted_lo), .D(${prefix}planted_lo));"
add_register spare_live " wire ${prefix}planted_lo;
 sky130_fd_sc_hd__conb_1 ${prefix}planted_tie (.LO(${prefix}planted_lo));
 sky130_fd_sc_hd__dfxtp_1 ${prefix}planted_dff (.CLK($logic_net), .D(${prefix}planted_lo));"
add_register tied_register " wire planted_lo;
 sky130_fd_sc_hd__conb_1 planted_tie (.LO(planted_lo));
 sky130_fd_sc_hd__dfxtp_1 planted_dff (.CLK(planted_lo), .D(planted_lo));"

failures=0

run_check() {
  SDC_FILE="$1" NETLIST="${3:-$NETLIST}" sta -no_init -no_splash -exit "$CHECK_SCRIPT" > "$2" 2>&1
}

if ! run_check "$SDC_FILE" "$WORK_DIR/good.log"; then
  echo "bad sdc: the good file fails"
  grep '^sdc check' "$WORK_DIR/good.log"
  exit 1
fi
echo "bad sdc: good file passes"

for fault in hold_fast:'FAIL hold' unmatched:'FAIL constraints' open_outputs:'FAIL [0-9]+ unconstrained endpoints'; do
  name=${fault%%:*}
  expected=${fault#*:}
  if cmp -s "$SDC_FILE" "$WORK_DIR/$name.sdc"; then
    echo "bad sdc: $name: the fault was not planted"
    failures=$((failures + 1))
    continue
  fi
  if run_check "$WORK_DIR/$name.sdc" "$WORK_DIR/$name.log"; then
    echo "bad sdc: $name: the check passed"
    failures=$((failures + 1))
  elif grep -Eq "$expected" "$WORK_DIR/$name.log"; then
    echo "bad sdc: $name: failed as expected: $(grep -Em1 "$expected" "$WORK_DIR/$name.log")"
  else
    echo "bad sdc: $name: failed, but not with '$expected'"
    grep '^sdc check' "$WORK_DIR/$name.log"
    failures=$((failures + 1))
  fi
done

if run_check "$SDC_FILE" "$WORK_DIR/spare_tied.log" "$WORK_DIR/spare_tied.v" \
   && grep -q "spare register pins" "$WORK_DIR/spare_tied.log"; then
  echo "bad sdc: spare_tied: passes: $(grep -m1 'spare register pins' "$WORK_DIR/spare_tied.log")"
else
  echo "bad sdc: spare_tied: a spare register with a tied clock was not accepted"
  grep '^sdc check' "$WORK_DIR/spare_tied.log"
  failures=$((failures + 1))
fi

for name in spare_live tied_register; do
  if run_check "$SDC_FILE" "$WORK_DIR/$name.log" "$WORK_DIR/$name.v"; then
    echo "bad sdc: $name: the check passed"
    failures=$((failures + 1))
  elif grep -q "FAIL 1 unclocked register pins" "$WORK_DIR/$name.log"; then
    echo "bad sdc: $name: failed as expected: $(grep -A1 'FAIL 1 unclocked' "$WORK_DIR/$name.log" | tr -s ' \n' ' ')"
  else
    echo "bad sdc: $name: failed, but not with 'FAIL 1 unclocked register pins'"
    grep '^sdc check' "$WORK_DIR/$name.log"
    failures=$((failures + 1))
  fi
done

if [ $failures -gt 0 ]; then
  echo "bad sdc: $failures faults not caught"
  exit 1
fi
echo "bad sdc: every fault caught"
