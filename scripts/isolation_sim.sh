#!/usr/bin/env bash
# Isolation simulation in Icarus: predictor outputs forced unknown, clamps on
#   scripts/isolation_sim.sh [--rtl DIR]                  top RTL (from DIR if given), partition netlist
#   scripts/isolation_sim.sh TOP_NETLIST [PART_NETLIST]   netlists of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks/isolation}
mkdir -p "$out"

fail() {
  echo "FAIL isolation: $*"
  exit 1
}

rtl_dir=rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=${2:?--rtl needs a directory}
  shift 2
fi

# design files
# Icarus cannot force an RTL output variable that a continuous assignment
# drives, so the top's RTL runs with the partition's netlist.
part_default=build/ifu_predictor/results/asap7/ifu_predictor/base/1_2_yosys.v
if [ $# -eq 0 ]; then
  part_netlist=${PART_NETLIST:-$part_default}
  view="rtl ($rtl_dir) + $part_netlist"
  design=$(python3 -c "
import json, sys
for name in json.load(open('design.json'))['files']:
    if name != 'rtl/ifu_predictor.sv':
        print(name.replace('rtl/', sys.argv[1] + '/', 1))
" "$rtl_dir") || fail "cannot read design.json"
  design="$design $part_netlist"
else
  top_netlist=$1
  part_netlist=${2:-$part_default}
  view="netlists $top_netlist + $part_netlist"
  design="$top_netlist $part_netlist"
fi
partition_source=$part_netlist
for file in $design; do
  [ -f "$file" ] || fail "missing $file"
done

# forces and probes on every output of u_predictor
python3 - "$partition_source" "$out" <<'EOF' || fail "cannot read the outputs of ifu_predictor"
import re, sys
source, out = sys.argv[1:]
text = open(source).read()
body = re.search(r'\bmodule\s+ifu_predictor\b(.*?)\bendmodule\b', text, re.S)
if not body:
    sys.exit("no module ifu_predictor in " + source)
names = re.findall(r'\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]+\]\s*)?([A-Za-z_]\w*)', body.group(1))
if not names:
    sys.exit("ifu_predictor has no outputs")
with open(out + '/isolation_forces.svh', 'w') as forces, open(out + '/isolation_probes.svh', 'w') as probes:
    for name in names:
        forces.write(f"force dut.u_predictor.{name} = 'x;\n")
        probes.write(f'if (!$isunknown(dut.u_predictor.{name})) fail("u_predictor.{name} is not unknown");\n')
print(f"{len(names)} outputs of u_predictor forced: {' '.join(names)}")
EOF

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

# build and run
iverilog -g2012 -I "$out" -o "$out/sim.vvp" -s isolation_tb \
  $design tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv "$cells" \
  tests/isolation_tb.sv > "$out/build.log" 2>&1 \
  || { grep -v sorry "$out/build.log" | head -20; fail "iverilog error on $view"; }

timeout 3600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
code=$?
cycles=$(sed -n 's/^FIGURE isolation_cycles //p' "$out/sim.log")
bundles=$(sed -n 's/^FIGURE isolation_bundles //p' "$out/sim.log")
if [ $code -ne 0 ] || ! grep -q '^ISOLATION PASS$' "$out/sim.log" \
   || grep -q 'ISOLATION FAIL' "$out/sim.log" || [ -z "$cycles" ]; then
  grep 'ISOLATION FAIL' "$out/sim.log" | head -5
  fail "$view, ${cycles:-?} cycles, ${bundles:-?} bundles (exit $code, log $out/sim.log)"
fi
echo "PASS isolation: $view, $cycles cycles with every output known, $bundles bundles issued in order"
