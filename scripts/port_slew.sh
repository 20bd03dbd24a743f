#!/usr/bin/env bash
# Slew at the top's output ports and the partition's input pins, against a
# share of the slew limit, at SS and FF and in sign-off's extraction
#   scripts/port_slew.sh ODB SS_SPEF FF_SPEF PARTITION_VIEWS [SHARE]
# SHARE is the percentage of the 320 ps limit that no such pin may pass
# (90 by default). A pin under 100 ps is not listed.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks/port_slew}
mkdir -p "$out"

fail() {
  echo "FAIL port_slew: $*"
  exit 1
}

[ $# -eq 4 ] || [ $# -eq 5 ] || fail "give ODB SS_SPEF FF_SPEF PARTITION_VIEWS [SHARE]"
odb=$1
views=$4
for file in "$odb" "$2" "$3" "$views/ifu_predictor_slow.lib" "$views/ifu_predictor_fast.lib" constraints/ifu.sdc; do
  [ -f "$file" ] || fail "missing $file"
done

corner_libs() {
  make -s -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/ifu/config.mk" "print-$1" | sed -n "s/^$1: //p"
}
platform=$(corner_libs PLATFORM_DIR)
slow_libs=$(corner_libs WC_NLDM_LIB_FILES)
fast_libs=$(corner_libs BC_NLDM_LIB_FILES)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] && [ -d "$platform" ] || fail "no corner libraries from the platform"
macros="$platform/lib/NLDM/fakeregfile_64x64.lib"

status=0
for corner in SS:slow:$2 FF:fast:$3; do
  IFS=: read -r label name spef <<< "$corner"
  libs=$slow_libs
  [ "$name" = fast ] && libs=$fast_libs
  PORT_SLEW_LIBS="$libs $macros $views/ifu_predictor_$name.lib" PORT_SLEW_ODB=$odb PORT_SLEW_SPEF=$spef \
    PORT_SLEW_SDC=constraints/ifu.sdc PORT_SLEW_CORNER=$label PORT_SLEW_LIMIT=320 PORT_SLEW_SHARE=${5:-90} \
    PORT_SLEW_OUT=$out/$label.txt SIGNOFF_MODE=func_pred_on \
    timeout 1800 openroad -exit -no_splash -threads 2 scripts/port_slew.tcl > "$out/$label.log" 2>&1
  code=$?
  grep -h '^port_slew \|^over \|^FAIL' "$out/$label.log" || { tail -2 "$out/$label.log"; status=1; }
  [ $code -eq 0 ] || status=1
done
[ $status -eq 0 ] || fail "see $out"
echo "PASS port_slew: every output port and partition input within ${5:-90}% of the slew limit at SS and FF"
