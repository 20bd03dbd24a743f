#!/usr/bin/env bash
# Four-state reset check in Icarus
#   scripts/four_state.sh [--rtl DIR]                  RTL of design.json (from DIR if given)
#   scripts/four_state.sh TOP_NETLIST [PART_NETLIST]   netlists of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks/four_state}
mkdir -p "$out"

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

rtl_dir=rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=${2:?--rtl needs a directory}
  shift 2
fi

# design files
if [ $# -eq 0 ]; then
  view="rtl ($rtl_dir)"
  design=$(python3 -c "
import json, sys
for name in json.load(open('design.json'))['files']:
    print(name.replace('rtl/', sys.argv[1] + '/', 1))
" "$rtl_dir") || fail "cannot read design.json"
else
  top_netlist=$1
  part_netlist=${2:-build/ifu_predictor/results/asap7/ifu_predictor/base/1_2_yosys.v}
  view="netlists $top_netlist + $part_netlist"
  design="$top_netlist $part_netlist"
fi
for file in $design; do
  [ -f "$file" ] || fail "missing $file"
done

# Cell models for every threshold voltage. The kit ships RVT models only, so
# run-time copies are renamed for LVT and SLVT; the function is the same.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$out/asap7_cells.v
: > "$cells"
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v; do
    [ -f "$file" ] || fail "missing $file"
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" >> "$cells"
  done
done

# build
# Icarus says "sorry" about specify paths and always_* sensitivity; neither
# changes a zero-delay result, so only errors stop the run.
iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
  $design tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv "$cells" \
  tests/four_state_tb.sv > "$out/build.log" 2>&1 \
  || { grep -v sorry "$out/build.log" | head -20; fail "iverilog error on $view"; }

# Inputs held at 0, then random known values from two seeds.
status=0
summary=""
for run in "zero" "random +seed=1" "random +seed=2"; do
  name=${run// /_}
  name=${name//[+=]/}
  args=""
  [ "${run%% *}" = random ] && args="+random ${run#random }"
  timeout 1800 vvp -n "$out/sim.vvp" $args > "$out/$name.log" 2>&1
  code=$?
  cycles=$(sed -n 's/^FIGURE four_state_cycles //p' "$out/$name.log")
  falls=$(sed -n 's/^FIGURE four_state_reset_falls //p' "$out/$name.log")
  if [ $code -ne 0 ] || ! grep -q '^FOUR_STATE PASS$' "$out/$name.log" \
     || grep -q 'FOUR_STATE FAIL' "$out/$name.log" || [ -z "$cycles" ]; then
    grep 'FOUR_STATE FAIL' "$out/$name.log" | head -5
    echo "run $name failed (exit $code), log $out/$name.log"
    status=1
  fi
  summary="$summary $name:${cycles:-?}cycles/${falls:-?}falls"
done

if [ $status -ne 0 ]; then
  fail "$view, unknown control output or late reset drop ($summary )"
fi
echo "PASS four_state: $view, control outputs known in every cycle from the first clk edge after both resets, reset drop immediate ($summary )"
