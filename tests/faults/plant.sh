#!/usr/bin/env bash
# ============================================================================
# plant.sh : one fault planted in a copy of the project
# ============================================================================
#
# Usage: tests/faults/plant.sh FAULT
#
# Each fault is the bad input of one of the project's own tests, put where
# the check reads its good input.

set -euo pipefail

cd "$(dirname "$0")/../.."
fault=${1:?usage: tests/faults/plant.sh FAULT}

# A build folder that is a link leads to a real build, which a plant would
# damage, so only a copy with a build of its own is planted.
if [ -L build ] || [ ! -d build ]; then
  echo "plant: build is a link or missing; plant only in a copy of the project with its build" >&2
  exit 1
fi

results=build/flow/results/sky130hd/carnlough_trk/base
work=build/faults/plant
lefs="${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
lefs+=" ${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
lefs+=" build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
mkdir -p "$work"

# Bad layouts and SDC of the clock report tests
clock_inputs() {
  DEF=build/carnlough_trk.def LEF_FILES="$lefs" SDC_FILE=flow/sdc/carnlough_trk_func.sdc BAD_DIR="$work" \
    openroad -exit -no_init -no_splash tests/clock/make_bad_inputs.tcl > "$work/make_bad_inputs.log" 2>&1 \
    || { tail -20 "$work/make_bad_inputs.log" >&2; exit 1; }
  grep '^make_bad_inputs:' "$work/make_bad_inputs.log"
}

# The file is replaced, never written through, in case it is a link
replace() {
  mv -f "$1" "$2"
  echo "plant: $2 replaced"
}

# swap_cells DEF OUTPUT "INSTANCE FROM TO ...": each instance of the DEF
# takes another master, and each must be found exactly once with its old one
swap_cells() {
  awk -v swaps="$3" '
    BEGIN {
      count = split(swaps, word, " ")
      for (first = 1; first < count; first += 3) {
        from[word[first]] = word[first + 1]
        to[word[first]] = word[first + 2]
      }
    }
    $1 == "-" && ($2 in from) && $3 == from[$2] {
      sub(" " from[$2] " ", " " to[$2] " ")
      found[$2]++
    }
    { print }
    END {
      for (name in from) {
        if (found[name] == 1) {
          printf "plant: %s %s -> %s\n", name, from[name], to[name] > "/dev/stderr"
        } else {
          printf "plant: %s %s found %d times, not once\n", name, from[name], found[name] > "/dev/stderr"
          failed = 1
        }
      }
      exit failed
    }' "$1" > "$2"
}

# add_wire DEF OUTPUT NET ROUTE: one more routed shape on a net of the DEF
add_wire() {
  awk -v net="$3" -v route="$4" '
    /^NETS / { nets = 1 }
    nets && $1 == "-" { current = $2 }
    nets && current == net && /;[ \t]*$/ { sub(/;[ \t]*$/, ""); print; print "      NEW " route " ;"; added++; current = ""; next }
    { print }
    END {
      if (added != 1) { printf "plant: net %s found %d times, not once\n", net, added > "/dev/stderr"; exit 1 }
      printf "plant: %s takes %s\n", net, route > "/dev/stderr"
    }' "$1" > "$2"
}

case $fault in
  late_branch)
    clock_inputs
    replace "$work/late_branch.def" build/carnlough_trk.def
    ;;
  bare_lane)
    clock_inputs
    replace "$work/bare_lane.def" build/carnlough_trk.def
    ;;
  tight_slew)
    clock_inputs
    limit=$(grep '^set_max_transition' "$work/tight_slew.sdc")
    cp flow/sdc/carnlough_trk_func.sdc "$work/func.sdc"
    echo "$limit" >> "$work/func.sdc"
    replace "$work/func.sdc" flow/sdc/carnlough_trk_func.sdc
    echo "plant: $limit"
    ;;
  tight_hold)
    uncertainty=$(grep '^set_clock_uncertainty' tests/capture/tight_hold.sdc)
    cp flow/sdc/carnlough_trk_shift.sdc "$work/shift.sdc"
    echo "$uncertainty" >> "$work/shift.sdc"
    replace "$work/shift.sdc" flow/sdc/carnlough_trk_shift.sdc
    echo "plant: $uncertainty"
    ;;
  swapped_lanes)
    tclsh tests/floorplan/swap_lane_pins.tcl build/carnlough_trk.def "$work/swapped.def"
    replace "$work/swapped.def" build/carnlough_trk.def
    ;;
  outline)
    # The die of the layout settings grows 10 um to the east
    awk '/^export DIE_AREA *=/ { split($0, word, "="); split(word[2], edge, " ")
                                 $0 = sprintf("export DIE_AREA  = %s %s %.3f %s", edge[1], edge[2], edge[3] + 10, edge[4]) }
         { print }' flow/config.mk > "$work/config.mk"
    grep '^export DIE_AREA' "$work/config.mk"
    if cmp -s flow/config.mk "$work/config.mk"; then
      echo "plant: no DIE_AREA in flow/config.mk" >&2
      exit 1
    fi
    replace "$work/config.mk" flow/config.mk
    ;;
  swapped_links)
    make --no-print-directory build/sim/6_final.v SCAN_DB=$results/6_final.odb
    tclsh tests/scan/swap_chain_links.tcl build/sim/6_final.v $results/scan_chains.tsv "$work/swapped.v"
    replace "$work/swapped.v" build/sim/6_final.v
    ;;
  lost_reset)
    tclsh tests/fourstate/drop_reset.tcl netlist build/synth/carnlough_trk.v u_cfg.bvalid "$work/lost_reset.v"
    replace "$work/lost_reset.v" build/synth/carnlough_trk.v
    ;;
  changed_gate)
    make --no-print-directory build/equivalence/in/netlist.v
    tclsh tests/equivalence/change_gate.tcl build/equivalence/in/netlist.v "$work/changed.v"
    replace "$work/changed.v" build/equivalence/in/netlist.v
    ;;
  moved_select)
    DEF=build/carnlough_trk.def BAD_DEF="$work/moved_select.def" LEF_FILES="$lefs" \
      openroad -exit -no_init -no_splash tests/scan_enable/move_select.tcl > "$work/move_select.log" 2>&1 \
      || { tail -20 "$work/move_select.log" >&2; exit 1; }
    grep '^move_select:' "$work/move_select.log"
    replace "$work/moved_select.def" build/carnlough_trk.def
    ;;
  live_q)
    # ERROR_Q returns the newest Q instead of the Q of the last ERROR_I read
    sed 's/INDEX_ERROR_Q: *read_value = {{12{error_q_read\[19\]}}, error_q_read};/INDEX_ERROR_Q:        read_value = {{12{newest_q[19]}}, newest_q};/' \
      rtl/cfg_regs.sv > "$work/cfg_regs.sv"
    if cmp -s rtl/cfg_regs.sv "$work/cfg_regs.sv"; then
      echo "plant: no ERROR_Q read in rtl/cfg_regs.sv" >&2
      exit 1
    fi
    replace "$work/cfg_regs.sv" rtl/cfg_regs.sv
    ;;
  sums_clear)
    # The correlator's sums gate opens on a summed product alone, not on a clear
    sed 's/assign sums_clock_enable = clear || sum_valid || in_reset;/assign sums_clock_enable = sum_valid || in_reset;/' \
      rtl/correlator.sv > "$work/correlator.sv"
    if cmp -s rtl/correlator.sv "$work/correlator.sv"; then
      echo "plant: no sums clock enable in rtl/correlator.sv" >&2
      exit 1
    fi
    replace "$work/correlator.sv" rtl/correlator.sv
    ;;
  idle_write)
    # The AMP_CTRL load of the settings bank drops its write handshake term,
    # so the open gate at the first edge after reset takes the idle lines
    awk '/always_ff @\(posedge settings_clk / { settings = 1 }
         settings && /end else if \(write_accept\) begin/ {
           sub(/write_accept/, "write_accept || write_index == INDEX_AMP_CTRL"); settings = 0 }
         { print }' rtl/cfg_regs.sv > "$work/cfg_regs.sv"
    edited=$(diff rtl/cfg_regs.sv "$work/cfg_regs.sv" | grep -c '^>' || true)
    if [ "$edited" -ne 1 ]; then
      echo "plant: the settings write of rtl/cfg_regs.sv changed in $edited lines, not 1" >&2
      exit 1
    fi
    replace "$work/cfg_regs.sv" rtl/cfg_regs.sv
    ;;
  folded_revision)
    # The revision tie cells removed, each reader on a tie cell of another name
    FAULT=folded DEF=build/carnlough_trk.def BAD_DEF="$work/folded_revision.def" LEF_FILES="$lefs" \
      openroad -exit -no_init -no_splash tests/ci/fold_revision.tcl > "$work/fold_revision.log" 2>&1 \
      || { tail -20 "$work/fold_revision.log" >&2; exit 1; }
    grep '^fold_revision:' "$work/fold_revision.log" | tail -2
    replace "$work/folded_revision.def" build/carnlough_trk.def
    ;;
  missing_spare_group)
    FAULT=missing_group DEF=build/carnlough_trk.def BAD_DEF="$work/missing_group.def" LEF_FILES="$lefs" \
      openroad -exit -no_init -no_splash tests/ci/spare_faults.tcl > "$work/spare_faults.log" 2>&1 \
      || { tail -20 "$work/spare_faults.log" >&2; exit 1; }
    grep '^spare_faults:' "$work/spare_faults.log"
    replace "$work/missing_group.def" build/carnlough_trk.def
    ;;
  zero_offered)
    # The stream's input valid without the zero-power term, as before
    # revision 2, so that a result without sum power is offered on the stream
    sed 's/assign offered_valid = error_valid \&\& !status_zero_power;/assign offered_valid = error_valid;/' \
      rtl/trk_core.sv > "$work/trk_core.sv"
    if cmp -s rtl/trk_core.sv "$work/trk_core.sv"; then
      echo "plant: no offered valid in rtl/trk_core.sv" >&2
      exit 1
    fi
    replace "$work/trk_core.sv" rtl/trk_core.sv
    ;;
  slow_product)
    # Two cells of the path from core_coef[36] to u_sum_i.products[3][19] of
    # the matched filter take slow cells of their footprint and pins, in the
    # DEF that sign-off times: a delay buffer for rebuffer17032 and the weakest
    # inverter for _17157_. At sign-off the path keeps 0.482 ns of setup
    # slack at ss at grade 75 and misses by 0.335 ns at grade 80.
    swap_cells $results/6_final.def "$work/swapped.def" \
      "rebuffer17032 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__clkdlybuf4s50_2
       u_core.u_matched_filter._17157_ sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__clkinv_1"
    # The router reached the buffer's A pin 0.2 um from the delay buffer's,
    # which the extraction would leave open, so a li1 stub joins the two.
    add_wire "$work/swapped.def" "$work/slow_product.def" net20511 "li1 ( 881700 871590 ) ( 882050 * )"
    rm "$work/swapped.def"
    replace "$work/slow_product.def" $results/6_final.def
    ;;
  *)
    echo "plant: unknown fault $fault, expected late_branch, bare_lane, tight_slew, tight_hold," \
         "swapped_lanes, outline, swapped_links, lost_reset, changed_gate, moved_select, live_q, sums_clear," \
         "idle_write, folded_revision, missing_spare_group, zero_offered or slow_product" >&2
    exit 2
    ;;
esac
