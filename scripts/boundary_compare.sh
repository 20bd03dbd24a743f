#!/usr/bin/env bash
# Boundary paths timed through the Liberty views and flat, at SS and FF; the
# top's views are read as a library of the slowest paths and, with -min, one
# of the fastest
#   scripts/boundary_compare.sh PARTITION_VIEWS TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF [TOP_VIEWS]
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${COMPARE_OUT:-build/checks/boundary_compare}
mkdir -p "$out"

fail() {
  echo "FAIL boundary_compare: $*"
  exit 1
}

[ $# -eq 5 ] || [ $# -eq 6 ] || fail "give PARTITION_VIEWS TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF [TOP_VIEWS]"
partition_views=$1
top_views=${6:-}
needed=("${@:2:4}" constraints/ifu.sdc "$partition_views/ifu_predictor_slow.lib" "$partition_views/ifu_predictor_fast.lib")
if [ -n "$top_views" ]; then
  needed+=("$top_views/ifu_slow.lib" "$top_views/ifu_fast.lib" "$top_views/ifu_slow_min.lib" "$top_views/ifu_fast_min.lib")
fi
for file in "${needed[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
export FLOW_HOME BOUNDARY_OUT=$out
export BOUNDARY_TOP_NETLIST=$2 BOUNDARY_TOP_SPEF=$3 BOUNDARY_PARTITION_NETLIST=$4 BOUNDARY_PARTITION_SPEF=$5
export BOUNDARY_SDC=constraints/ifu.sdc SIGNOFF_MODE=${SIGNOFF_MODE:-func_pred_on}

corner_libs() {
  make -s -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/ifu/config.mk" "print-$1" | sed -n "s/^$1: //p"
}
slow_libs=$(corner_libs WC_NLDM_LIB_FILES)
fast_libs=$(corner_libs BC_NLDM_LIB_FILES)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || fail "no corner libraries from the platform"

run() {
  local libs=$slow_libs
  [ "$2" = fast ] && libs=$fast_libs
  BOUNDARY_ROLE=$1 BOUNDARY_CORNER=$2 BOUNDARY_LIBS=$libs \
    BOUNDARY_PARTITION_LIB=$partition_views/ifu_predictor_$2.lib BOUNDARY_TOP_LIB=$top_views/ifu_$2.lib \
    BOUNDARY_TOP_MIN_LIB=$top_views/ifu_$2_min.lib \
    timeout 3600 sta -no_splash -threads 1 -exit scripts/boundary_compare.tcl > "$out/session_$1_$2.log" 2>&1
}

# four sessions at once, one thread each
sessions() {
  local pids=() status=0
  for role in "$@"; do
    run "$role" slow &
    pids+=($!)
    run "$role" fast &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  for role in "$@"; do
    for corner in slow fast; do
      log=$out/session_${role}_$corner.log
      grep -h '^boundary_compare\|^FAIL' "$log" || { grep -h '^Error' "$log" | tail -1; status=1; }
    done
  done
  [ $status -eq 0 ] || fail "a session failed, see $out/session_*.log"
}

rm -f "$out"/*.result "$out"/*.reference "$out"/*.txt "$out"/session_*.log
sessions view flat
BOUNDARY_ROLE=compare BOUNDARY_LEVEL=ifu_predictor sta -no_splash -exit scripts/boundary_compare.tcl \
  || fail "comparison of the partition failed"

if [ -n "$top_views" ]; then
  sessions top_view top_flat
  BOUNDARY_ROLE=compare BOUNDARY_LEVEL=ifu sta -no_splash -exit scripts/boundary_compare.tcl \
    || fail "comparison of the top failed"
fi
