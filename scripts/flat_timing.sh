#!/usr/bin/env bash
# Flat timing of ifu and ifu_predictor in OpenSTA, every mode at SS and FF
#   scripts/flat_timing.sh TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks/flat_timing}
mkdir -p "$out"

fail() {
  echo "FAIL flat_timing: $*"
  exit 1
}

[ $# -eq 4 ] || fail "give TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF"
for file in "$@" constraints/ifu.sdc; do
  [ -f "$file" ] || fail "missing $file"
done
export FLOW_HOME
export FLAT_TOP_NETLIST=$1 FLAT_TOP_SPEF=$2 FLAT_PARTITION_NETLIST=$3 FLAT_PARTITION_SPEF=$4
export FLAT_SDC=constraints/ifu.sdc FLAT_OUT=$out

# Cell libraries of each corner, in the platform's list for the project's
# threshold voltages
corner_libs() {
  make -s -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/ifu/config.mk" "print-$1" | sed -n "s/^$1: //p"
}
slow_libs=$(corner_libs WC_NLDM_LIB_FILES)
fast_libs=$(corner_libs BC_NLDM_LIB_FILES)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || fail "no corner libraries from the platform"

# One session for each mode and corner, two at a time on one thread each
run() {
  SIGNOFF_MODE=$1 FLAT_CORNER=$2 FLAT_LIBS=$3 \
    timeout 1800 sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$out/$1_$2.log" 2>&1
}

# session outcome
report() {
  local log=$out/$1_$2.log
  grep -h '^flat_timing \|^FAIL' "$log" || grep -h '^Error' "$log" | tail -1
  [ "$3" -eq 0 ] || fail "$1 $2 session ended with exit $3 (log $log)"
}

modes="func_pred_on func_pred_off scan_shift"
rm -f "$out"/*.result "$out"/*.rpt "$out"/*.log
for mode in $modes; do
  run "$mode" slow "$slow_libs" &
  slow_pid=$!
  run "$mode" fast "$fast_libs"
  fast_code=$?
  wait $slow_pid
  slow_code=$?
  report "$mode" slow $slow_code
  report "$mode" fast $fast_code
done

# table of all sessions
number='^-?[0-9]+\.[0-9]+$'
table=$out/flat_timing.txt
printf "%-14s %-6s %9s %9s %10s %10s  %s\n" mode corner setup_ns hold_ns bnd_setup bnd_hold "worst setup path | worst hold path" > "$table"
failed=0
sessions=0
for mode in $modes; do
  for label in SS FF; do
    result=$out/${mode}_$label.result
    [ -f "$result" ] || fail "no result from $mode $label"
    [ "$(wc -l < "$result")" -eq 1 ] || fail "$result does not hold exactly one line"
    IFS=$'\t' read -r got_mode got_corner setup setup_from setup_to hold hold_from hold_to boundary_setup boundary_hold rest < "$result"
    [ "$got_mode $got_corner" = "$mode $label" ] || fail "$result is for $got_mode $got_corner"
    [ -z "${rest:-}" ] || fail "unparsed fields in $result"
    for value in "$setup" "$hold" "$boundary_setup" "$boundary_hold"; do
      [[ $value =~ $number ]] || fail "unparsed slack '$value' in $result"
    done
    printf "%-14s %-6s %9s %9s %10s %10s  %s -> %s | %s -> %s\n" "$mode" "$label" "$setup" "$hold" \
      "$boundary_setup" "$boundary_hold" "$setup_from" "$setup_to" "$hold_from" "$hold_to" >> "$table"
    for value in "$setup" "$hold"; do
      [[ $value == -* ]] && failed=$((failed + 1))
    done
    sessions=$((sessions + 1))
  done
done

cat "$table"
summary="$sessions sessions with $FLAT_TOP_NETLIST and $FLAT_PARTITION_NETLIST, table $table"
[ $failed -eq 0 ] || fail "$failed negative slacks, $summary"
echo "PASS flat_timing: every setup and hold slack positive, $summary"
