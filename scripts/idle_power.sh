#!/usr/bin/env bash
# Idle standard-cell power against the workload's, on the netlists of both levels
#   scripts/idle_power.sh TOP_NETLIST PART_NETLIST [TOP_SPEF PART_SPEF]
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks/idle_power}
limit_pct=15

fail() {
  echo "FAIL idle_power: $*"
  exit 1
}

[ $# -eq 2 ] || [ $# -eq 4 ] || fail "usage: scripts/idle_power.sh TOP_NETLIST PART_NETLIST [TOP_SPEF PART_SPEF]"
top_netlist=$1
part_netlist=$2
top_spef=${3:-}
part_spef=${4:-}
for file in "$@"; do
  [ -s "$file" ] || fail "missing $file"
done
view="netlists $top_netlist + $part_netlist"
if [ -n "$top_spef" ]; then
  parasitics="with $top_spef + $part_spef"
else
  parasitics="without parasitics"
fi

mkdir -p "$out"
rm -rf "$out/runs" "$out"/*.saif "$out"/*.tcl "$out"/*.rpt "$out"/*.log "$out/idle_power.txt"
mkdir -p "$out/runs"

# partition pins
# A top netlist from another build of the partition would leave pins open
# in simulation without an error, so the two port lists are compared first.
python3 - "$top_netlist" "$part_netlist" <<'EOF' || fail "partition ports do not match on $view"
import re, sys
top, part = (open(path).read() for path in sys.argv[1:])
header = re.search(r'\bmodule\s+ifu_predictor\s*\(([^;]*)\);', part)
instance = re.search(r'\bifu_predictor\s+u_predictor\s*\((.*?)\);', top, re.S)
if not header or not instance:
    sys.exit('no module ifu_predictor in the partition netlist or no u_predictor in the top netlist')
ports = set(re.findall(r'\w+', header.group(1)))
pins = set(re.findall(r'\.(\w+)\s*\(', instance.group(1)))
if ports != pins:
    sys.exit(f'only in the partition: {sorted(ports - pins)}, only on u_predictor: {sorted(pins - ports)}')
print(f'u_predictor: {len(pins)} ports match')
EOF

# typical corner
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    liberty="$liberty $libdir/asap7sc7p5t_$group"
  done
done
register_files="$libdir/fakeregfile_64x64.lib $libdir/fakeregfile_128x64.lib"
for file in $liberty $register_files; do
  [ -f "$file" ] || fail "missing $file"
done

# Cell models from the Liberty functions, because Verilator cannot run the
# kit's sequential primitives. Liberty gives the clock gates no function, so
# they are written here as a latch and an AND.
cells=$out/asap7_cells.v
commands=""
for file in $liberty; do
  commands="$commands read_liberty -ignore_miss_func -ignore_miss_dir $file;"
done
yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $cells" > /dev/null 2>&1 \
  || fail "no cell models from Liberty (log $out/cells.log)"
gates=$(zcat -f $liberty | sed -n 's/^\s*cell\s*(\s*"\?\(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\)"\?\s*).*/\1/p')
[ -n "$gates" ] || fail "no clock gate cells in the Liberty files"
for gate in $gates; do
  cat >> "$cells" <<EOF
module $gate (GCLK, ENA, SE, CLK);
  input ENA, SE, CLK;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
for vt in R L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" >> "$cells" \
    || fail "missing the kit's empty cell models"
done

# build
# Underscore names must be traced, because most cells are named _NNN_.
timeout 3600 verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -j 3 \
  --top-module idle_power_tb --Mdir "$out/obj" -o idle_power_sim \
  "$top_netlist" "$part_netlist" tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv "$cells" \
  tb/ifu_model.sv tb/ifu_programs.sv tb/ifu_tb.sv tests/idle_power_tb.sv > "$out/build.log" 2>&1 \
  || { grep '%Error' "$out/build.log" | head -10; fail "Verilator error on $view (log $out/build.log)"; }

# four runs, three at a time, each stopping at one window edge
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
  || fail "no clock period in design.json"
stops="workload_start workload_end idle_start idle_end"
for stop in $stops; do
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
  ( timeout 1800 "$out/obj/idle_power_sim" +verilator+seed+1 +test=workload +period_ns=$period_ns \
      +stop=$stop +saif="$out/runs/$stop.saif" > "$out/runs/$stop.log" 2>&1
    echo $? > "$out/runs/$stop.code" ) &
done
wait
for stop in $stops; do
  log=$out/runs/$stop.log
  if [ "$(cat "$out/runs/$stop.code" 2>/dev/null)" != 0 ] || ! grep -q "^IDLE_POWER DONE $stop\$" "$log" \
     || grep -qE 'IDLE_POWER FAIL|^ERROR|BENCH FAIL' "$log" || [ ! -s "$out/runs/$stop.saif" ]; then
    grep -E 'IDLE_POWER FAIL|^ERROR|BENCH FAIL|%Error' "$log" | head -5
    fail "run to $stop failed on $view (log $log)"
  fi
done
figure() {
  sed -n "s/^FIGURE $2 //p" "$1"
}
workload_cycles=$(( $(figure "$out/runs/workload_end.log" stop_cycles) - $(figure "$out/runs/workload_start.log" stop_cycles) ))
workload_bundles=$(( $(figure "$out/runs/workload_end.log" stop_bundles) - $(figure "$out/runs/workload_start.log" stop_bundles) ))
idle_cycles=$(( $(figure "$out/runs/idle_end.log" stop_cycles) - $(figure "$out/runs/idle_start.log" stop_cycles) ))
idle_bundles=$(( $(figure "$out/runs/idle_end.log" stop_bundles) - $(figure "$out/runs/idle_start.log" stop_bundles) ))

# window activity
# Each window is the difference of the runs that stop at its edges. A
# negative count or a changed line shows that the runs went apart.
scope=idle_power_tb/bench/dut
for window in workload idle; do
  python3 - "$out/runs/${window}_start.saif" "$out/runs/${window}_end.saif" "$out/$window.saif" \
    "$out/$window.activity.tcl" $scope > "$out/$window.saif.log" 2>&1 <<'EOF' \
    || { cat "$out/$window.saif.log"; fail "no $window activity from $view"; }
import re, sys

start_path, end_path, out_path, extra_path, scope = sys.argv[1:]
NET = re.compile(r'^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$')
DURATION = re.compile(r'^\(DURATION (\d+)\)$')
TIMESCALE = re.compile(r'^\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)$')
INSTANCE = re.compile(r'^\s*\(INSTANCE (\S+)$')
ESCAPED = re.compile(r'\\(.)')
UNITS = {'s': 1.0, 'ms': 1e-3, 'us': 1e-6, 'ns': 1e-9, 'ps': 1e-12, 'fs': 1e-15}
top = scope.split('/')[0]

def sta_name(name):
    return ESCAPED.sub(r'\1', name).replace('/', '\\/')

nets = 0
extra = 0
duration = None
timescale = None
depth = 0
stack = []
with open(start_path) as start, open(end_path) as end, open(out_path, 'w') as out, open(extra_path, 'w') as tcl:
    for number, (early, late) in enumerate(zip(start, end), 1):
        early = early.rstrip('\n')
        late = late.rstrip('\n')
        writing = not any(skip for _, _, skip in stack)

        # nets, as the difference of the two runs
        a = NET.match(early)
        b = NET.match(late)
        if a and b and a.group(1) == b.group(1):
            values = [int(y) - int(x) for x, y in zip(a.groups()[1:], b.groups()[1:])]
            if duration is None or min(values) < 0 or sum(values[:4]) != duration:
                sys.exit(f'{end_path}:{number}: {b.group(1)} does not follow {start_path}')
            t0, t1, tz, tx, tb, tc = values
            if writing and '/' not in b.group(1):
                out.write(f'{late[:late.index("(")]}({b.group(1)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) '
                          f'(TC {tc}))\n')
                nets += 1
            elif stack and '/' in stack[-1][0]:
                # cells whose flat names hold the divider go to Tcl, in transitions a second
                path = '/'.join(name for name, _, _ in stack)
                if path.startswith(scope + '/'):
                    instance = '/'.join(sta_name(name) for name, _, _ in stack[len(scope.split('/')):])
                    tcl.write(f'set_pin_activity {{{instance}}} {{{sta_name(b.group(1))}}} '
                              f'{tc / (duration * timescale):.6g} {t1 / duration:.6g}\n')
                    extra += 1
            continue

        # header
        a = DURATION.match(early)
        b = DURATION.match(late)
        if a and b:
            duration = int(b.group(1)) - int(a.group(1))
            if duration <= 0:
                sys.exit(f'{end_path} ends before {start_path}')
            out.write(f'(DURATION {duration})\n')
            continue
        if early != late or a or b:
            sys.exit(f'{end_path}:{number}: line differs in form from {start_path}')
        match = TIMESCALE.match(late)
        if match:
            timescale = int(match.group(1)) * UNITS[match.group(2)]

        # Packages come out as further top instances, which OpenSTA cannot
        # read, and OpenSTA's SAIF reader takes no divider inside a name.
        match = INSTANCE.match(late)
        if match:
            name = match.group(1)
            stack.append((name, depth, (depth == 1 and name != top) or '/' in name))
            writing = not any(skip for _, _, skip in stack)
        if writing:
            out.write(late + '\n')
        bare = re.sub(r'\\.', '', late)
        depth += bare.count('(') - bare.count(')')
        while stack and depth <= stack[-1][1]:
            stack.pop()
    if start.readline() or end.readline():
        sys.exit(f'{start_path} and {end_path} differ in length')
if duration is None or timescale is None or nets == 0 or depth != 0:
    sys.exit(f'no duration, no time scale, no nets or unbalanced parentheses in {end_path}')
print(f'DURATION {duration}')
print(f'NETS {nets}')
print(f'SET_BY_TCL {extra}')
EOF
done
workload_ps=$(sed -n 's/^DURATION //p' "$out/workload.saif.log")
idle_ps=$(sed -n 's/^DURATION //p' "$out/idle.saif.log")
[ -n "$workload_ps" ] && [ "$workload_ps" = "$idle_ps" ] \
  || fail "windows differ in length: workload ${workload_ps:-?} ps, idle ${idle_ps:-?} ps"

# power
IDLE_LIBERTY="$liberty $register_files" IDLE_TOP_NETLIST=$top_netlist IDLE_PART_NETLIST=$part_netlist \
  IDLE_TOP_SPEF=$top_spef IDLE_PART_SPEF=$part_spef IDLE_OUT=$out IDLE_SCOPE=$scope \
  timeout 3600 sta -exit -no_splash -threads 1 scripts/idle_power.tcl > "$out/power.log" 2>&1
code=$?
if [ $code -ne 0 ]; then
  grep -E '^Error|^\[ERROR' "$out/power.log" | head -5
  fail "power analysis failed on $view (exit $code, log $out/power.log)"
fi
for name in workload_top_mw workload_partition_mw idle_top_mw idle_partition_mw \
            workload_register_files_mw idle_register_files_mw workload_annotated_pct idle_annotated_pct; do
  [ -n "$(figure "$out/power.log" $name)" ] || fail "no $name in $out/power.log"
done

# result
python3 - "$out/power.log" "$out/idle_power.txt" "$limit_pct" "$view" "$parasitics" \
  "$workload_cycles" "$workload_bundles" "$idle_cycles" "$idle_bundles" <<'EOF'
import re, sys
log, result, limit, view, parasitics, workload_cycles, workload_bundles, idle_cycles, idle_bundles = sys.argv[1:]
figures = dict(re.findall(r'^FIGURE (\S+) (\S+)$', open(log).read(), re.M))
power = {w: {level: float(figures[f'{w}_{level}_mw']) for level in ('top', 'partition', 'register_files')}
         for w in ('workload', 'idle')}
for w in power:
    power[w]['total'] = power[w]['top'] + power[w]['partition']
ratio = {level: 100.0 * power['idle'][level] / power['workload'][level] for level in ('top', 'partition', 'total')}
verdict = 'PASS' if ratio['total'] <= float(limit) else 'FAIL'
lines = [
    f'Idle standard-cell power, typical corner, {view} {parasitics}',
    f'Workload window: {workload_cycles} clk cycles, {workload_bundles} bundles. '
    f'Stalled window: {idle_cycles} clk cycles, {idle_bundles} bundles.',
    f'Pins with simulated activity: {figures["workload_annotated_pct"]}% and {figures["idle_annotated_pct"]}%.',
    '',
    f'{"Cells":<36} {"Workload mW":>12} {"Stalled mW":>12} {"Ratio %":>8}',
    f'{"ifu standard cells":<36} {power["workload"]["top"]:12.3f} {power["idle"]["top"]:12.3f} {ratio["top"]:8.1f}',
    f'{"ifu_predictor standard cells":<36} {power["workload"]["partition"]:12.3f} {power["idle"]["partition"]:12.3f} '
    f'{ratio["partition"]:8.1f}',
    f'{"Both levels":<36} {power["workload"]["total"]:12.3f} {power["idle"]["total"]:12.3f} {ratio["total"]:8.1f}',
    f'{"Register files (not counted)":<36} {power["workload"]["register_files"]:12.3f} '
    f'{power["idle"]["register_files"]:12.3f}',
    '',
    f'{verdict}: stalled power is {ratio["total"]:.1f}% of the workload\'s, limit {limit}%',
]
open(result, 'w').write('\n'.join(lines) + '\n')
print('\n'.join(lines))
print(f'FIGURE idle_power_workload_mw {power["workload"]["total"]:.3f}')
print(f'FIGURE idle_power_idle_mw {power["idle"]["total"]:.3f}')
print(f'FIGURE idle_power_ratio_pct {ratio["total"]:.2f}')
sys.exit(0 if verdict == 'PASS' else 3)
EOF
code=$?
[ $code -eq 0 ] && { echo "PASS idle_power: $view $parasitics"; exit 0; }
[ $code -eq 3 ] && fail "stalled power over ${limit_pct}% of the workload's on $view $parasitics"
fail "no result from $out/power.log"
