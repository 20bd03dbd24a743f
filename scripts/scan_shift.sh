#!/usr/bin/env bash
# Scan shift simulation of both levels in Icarus
#   scripts/scan_shift.sh [TOP_ODB PART_ODB]          placed databases (newest stitched by default)
#   scripts/scan_shift.sh --netlists TOP_V PART_V     netlists written earlier
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${CHECKS_OUT:-build/checks/scan}
mkdir -p "$out"

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

newest() {
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$1/$stage.odb" ]; then
      echo "$1/$stage.odb"
      return
    fi
  done
}

# netlists
if [ "${1:-}" = "--netlists" ]; then
  top_netlist=${2:?--netlists needs the top and partition netlists}
  part_netlist=${3:?--netlists needs the top and partition netlists}
  view="netlists $top_netlist + $part_netlist"
else
  top_odb=${1:-$(newest build/ifu/results/asap7/ifu/base)}
  part_odb=${2:-$(newest build/ifu_predictor/results/asap7/ifu_predictor/base)}
  [ -n "$top_odb" ] || fail "no placed top database"
  [ -n "$part_odb" ] || fail "no placed partition database"
  view="databases $top_odb + $part_odb"

  # Taps, fill and decap have no function, so they are left out.
  cat > "$out/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF
  top_netlist=$out/ifu.v
  part_netlist=$out/ifu_predictor.v
  rm -f "$top_netlist" "$part_netlist"
  for level in top part; do
    odb_var=${level}_odb
    netlist_var=${level}_netlist
    [ -f "${!odb_var}" ] || fail "missing ${!odb_var}"
    SCAN_ODB=${!odb_var} SCAN_NETLIST=${!netlist_var} timeout 600 \
      openroad -exit -no_splash -threads 2 "$out/write_netlist.tcl" > "$out/write_$level.log" 2>&1
    [ -s "${!netlist_var}" ] || { tail -5 "$out/write_$level.log"; fail "no netlist from ${!odb_var}"; }
  done
fi
for file in "$top_netlist" "$part_netlist"; do
  [ -f "$file" ] || fail "missing $file"
done

# chain trace
# Each chain is followed from scan_in[n] through the SI and QN pins to
# scan_out[n], across the partition pins and the clamp. The lengths and
# polarities go to the testbench, so it never trusts a fixed number.
python3 - "$top_netlist" "$part_netlist" "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out" \
  > "$out/trace.log" 2>&1 <<'EOF'
import glob, re, sys

top_path, part_path, stdcell, out = sys.argv[1:]

# clock of each chain, by the specification
CHAIN_CLOCK = {0: 'clk', 1: 'clk', 2: 'clk', 3: 'clk', 4: 'clk', 5: 'ring_clk', 6: 'clk', 7: 'clk'}
PARTITION = 'u_predictor'

# The CTRL bits PRED_ISO (0) and PRED_STATUS_ISO (1) and both stages of
# their synchronizers, by their RTL names.
CLAMP_ENABLE = re.compile(r'^u_ring\.(ctrl_q|u_control_sync\.first_stage|u_control_sync\.q)\[[01]\]')
FIRST_STAGE = re.compile(r'(^|\.)first_stage\b')

faults = []

# cell pin directions
outputs = {}
for path in glob.glob(stdcell + '/asap7sc7p5t_*.v'):
    for name, body in re.findall(r'\bmodule\s+(\w+)\s*\((.*?)endmodule', open(path).read(), re.S):
        pins = set()
        for decl in re.findall(r'\boutput\s+([^;]*);', body):
            pins.update(p.strip() for p in decl.split(','))
        outputs[re.sub(r'_ASAP7_75t_R$', '', name)] = pins
for path in glob.glob('tb/models/fakeregfile_*.sv'):
    text = open(path).read()
    name = re.search(r'\bmodule\s+(\w+)', text).group(1)
    outputs[name] = set(re.findall(r'\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)', text))

def cell_key(cell):
    return re.sub(r'_ASAP7_75t_(R|L|SL)$', '', cell)

# netlist reader for the flat structural Verilog of write_verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

def name_of(token):
    return token[1:] if token.startswith('\\') else token

def read_netlist(path):
    tokens = TOKEN.findall(open(path).read())
    modules = {}
    i = 0
    while i < len(tokens):
        if tokens[i] != 'module':
            i += 1
            continue
        module = {'name': tokens[i + 1], 'ports': {}, 'widths': {}, 'insts': [], 'assigns': []}
        i = tokens.index(';', i) + 1
        while tokens[i] != 'endmodule':
            word = tokens[i]
            end = tokens.index(';', i)
            statement = tokens[i:end]
            i = end + 1
            if word in ('input', 'output', 'inout', 'wire'):
                width = 1
                rest = statement[1:]
                if rest and rest[0] == '[':
                    width = abs(int(rest[1]) - int(rest[3])) + 1
                    rest = rest[5:]
                for item in rest:
                    if item != ',':
                        module['widths'][name_of(item)] = width
                        if word != 'wire':
                            module['ports'][name_of(item)] = word
            elif word == 'assign':
                module['assigns'].append((name_of(statement[1]), name_of(statement[3])))
            else:
                inst = {'cell': word, 'name': name_of(statement[1]), 'pins': {}}
                j = 3
                while j < len(statement):
                    if statement[j] == '.':
                        pin = statement[j + 1]
                        depth = 0
                        bits = []
                        j += 3
                        while statement[j] != ')' or depth > 0:
                            t = statement[j]
                            if t == '{':
                                depth += 1
                            elif t == '}':
                                depth -= 1
                            elif t not in (',', '('):
                                bits.append(name_of(t))
                            j += 1
                        inst['pins'][pin] = bits
                    j += 1
                module['insts'].append(inst)
        modules[module['name']] = module
        i += 1
    return modules

top_modules = read_netlist(top_path)
part_modules = read_netlist(part_path)
if 'ifu' not in top_modules or 'ifu_predictor' not in part_modules:
    sys.exit('FAULT netlists do not hold modules ifu and ifu_predictor')
top = top_modules['ifu']
part = part_modules['ifu_predictor']
outputs['ifu_predictor'] = {p for p, d in part['ports'].items() if d == 'output'}

# one flat graph, partition names under u_predictor.
parent = {}

def find(net):
    parent.setdefault(net, net)
    while parent[net] != net:
        parent[net] = parent[parent[net]]
        net = parent[net]
    return net

def union(a, b):
    parent[find(a)] = find(b)

def expand(module, prefix, bits):
    nets = []
    for bit in bits:
        if module['widths'].get(bit, 1) > 1:
            nets += [prefix + f'{bit}[{k}]' for k in reversed(range(module['widths'][bit]))]
        else:
            nets.append(prefix + bit)
    return nets

insts = {}
partition_inst = None
for module, prefix in ((top, ''), (part, PARTITION + '.')):
    for lhs, rhs in module['assigns']:
        union(prefix + lhs, prefix + rhs)
    for inst in module['insts']:
        name = prefix + inst['name']
        pins = {}
        for pin, bits in inst['pins'].items():
            nets = expand(module, prefix, bits)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for k, net in enumerate(reversed(nets)):
                    pins[f'{pin}[{k}]'] = net
        if inst['cell'] == 'ifu_predictor':
            partition_inst = name
            for pin, net in pins.items():
                union(net, PARTITION + '.' + pin)
            continue
        insts[name] = {'cell': inst['cell'], 'pins': pins}
if partition_inst != PARTITION:
    faults.append(f'no instance {PARTITION} of ifu_predictor in the top netlist')

loads = {}
drivers = {}
for name, inst in insts.items():
    out_pins = outputs.get(cell_key(inst['cell']), set())
    for pin, net in inst['pins'].items():
        net = find(net)
        inst['pins'][pin] = net
        if pin.split('[')[0] in out_pins:
            drivers.setdefault(net, []).append((name, pin))
        else:
            loads.setdefault(net, []).append((name, pin))
for port, direction in top['ports'].items():
    for k in range(top['widths'][port]):
        bit = port if top['widths'][port] == 1 else f'{port}[{k}]'
        if direction == 'input':
            drivers.setdefault(find(bit), []).append(('port', bit))
        else:
            loads.setdefault(find(bit), []).append(('port', bit))

def kind(cell):
    base = re.sub(r'x\w+$', '', cell_key(cell))
    if re.match(r'^(BUF|HB)', base):
        return 'buffer'
    if base.startswith('INV'):
        return 'inverter'
    if base.startswith('SDF'):
        return 'scan'
    if re.match(r'^(DFF|DHL|DLL|ICG|TIE)', base) or cell_key(cell) == cell or cell_key(cell) not in outputs:
        return 'other'
    if re.match(r'^X(N)?OR', base):
        return 'binate'
    if re.match(r'^(NAND|NOR)', base) or base.endswith('I'):
        return 'inverting'
    return 'gate'

def output_net(name):
    inst = insts[name]
    for pin, net in inst['pins'].items():
        if pin in outputs.get(cell_key(inst['cell']), set()):
            return net
    return None

# The stages one hop from a net: SI pins and scan_out ports reached through
# buffers and inverters, with the parity and the cells on the way. One
# layer of other gates (the clamp) is crossed only where nothing else leads on.
def reach(net, depth=1):
    found = []
    seen = set()
    frontier = [(net, 0, [])]
    gates = []
    while frontier:
        net, parity, cells = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == 'port':
                if pin.startswith('scan_out['):
                    found.append(('port', pin, parity, cells))
                continue
            k = kind(insts[name]['cell'])
            if k == 'scan' and pin == 'SI':
                found.append(('flop', name, parity, cells))
            elif k in ('buffer', 'inverter'):
                following = output_net(name)
                if following:
                    frontier.append((following, parity ^ (k == 'inverter'), cells + [name]))
            elif k in ('gate', 'inverting', 'binate'):
                gates.append((name, parity, cells))
    if found or depth == 0:
        return found
    for name, parity, cells in gates:
        following = output_net(name)
        if not following:
            continue
        for stage in reach(following, depth - 1):
            k = kind(insts[name]['cell'])
            if k == 'binate':
                faults.append(f'chain passes {name} ({insts[name]["cell"]}), polarity unknown')
            found.append((stage[0], stage[1], stage[2] ^ parity ^ (k == 'inverting'), cells + [name] + stage[3]))
    return found

# The root of a clock or scan enable pin, through buffers, inverters and
# the clock pins of gates
def root(net):
    parity = 0
    for _ in range(200):
        source = drivers.get(net, [])
        if len(source) != 1:
            return None, parity
        name, pin = source[0]
        if name == 'port':
            return pin, parity
        k = kind(insts[name]['cell'])
        cell = cell_key(insts[name]['cell'])
        if cell.startswith('ICG'):
            net = insts[name]['pins']['CLK']
        elif k in ('buffer', 'inverter'):
            net = insts[name]['pins']['A']
            parity ^= k == 'inverter'
        else:
            return name, parity
    return None, parity

scan_flops = [n for n, inst in insts.items() if kind(inst['cell']) == 'scan']
owner = {}
chains = {}
for chain in range(8):
    start = f'scan_in[{chain}]'
    net = find(start)
    parity = 0
    members = []
    counts = {'inverters': 0, 'buffers': 0, 'gates': 0}
    end = None
    while True:
        stages = reach(net)
        if len(stages) != 1:
            where = members[-1] if members else start
            if stages:
                faults.append(f'chain {chain} forks after {where} to ' + ', '.join(s[1] for s in stages[:3]))
            else:
                faults.append(f'chain {chain} breaks after {where} ({len(members)} flops)')
            break
        what, name, hop_parity, cells = stages[0]
        parity ^= hop_parity
        for cell in cells:
            k = kind(insts[cell]['cell'])
            counts['inverters' if k == 'inverter' else 'buffers' if k == 'buffer' else 'gates'] += 1
        if what == 'port':
            end = name
            if name != f'scan_out[{chain}]':
                faults.append(f'chain {chain} ends at {name}')
            break
        if name in owner:
            faults.append(f'chain {chain} runs into {name} of chain {owner[name]} again')
            break
        owner[name] = chain
        members.append(name)
        parity ^= 1
        net = insts[name]['pins']['QN']
    chains[chain] = {'members': members, 'parity': parity, 'complete': end == f'scan_out[{chain}]', **counts}

# every scan flop on one chain, of that chain's clock, with SE on scan_en
unchained = [n for n in scan_flops if n not in owner]
if unchained:
    faults.append(f'{len(unchained)} scan flops on no chain, for example {", ".join(unchained[:3])}')
for chain, data in chains.items():
    clocks = {}
    for name in data['members']:
        clock, parity = root(insts[name]['pins']['CLK'])
        clock = clock if parity == 0 else f'inverted {clock}'
        clocks.setdefault(clock, []).append(name)
        enable, parity = root(insts[name]['pins']['SE'])
        if enable != 'scan_en' or parity:
            faults.append(f'chain {chain}: SE of {name} comes from {"inverted " if parity else ""}{enable}')
    data['clocks'] = {c: len(m) for c, m in clocks.items()}
    for clock, members in clocks.items():
        if clock != CHAIN_CLOCK[chain]:
            faults.append(f'chain {chain} ({CHAIN_CLOCK[chain]}): {len(members)} flops clocked by {clock}, '
                          f'for example {members[0]}')

# flops that must stay off the chains, with the reset synchronizers found
# from the RTL instances of ifu_reset_sync
reset_sync_names = set()
for path in glob.glob('rtl/*.sv'):
    reset_sync_names.update(re.findall(r'^\s*ifu_reset_sync\s+(\w+)\s*\(', open(path).read(), re.M))
RESET_SYNC = re.compile(r'(^|\.)(' + '|'.join(sorted(reset_sync_names) or ['$^']) + r')\.')
all_flops = [n for n, inst in insts.items() if re.match(r'^(SDF|DFF)', cell_key(inst['cell']))]
groups = {
    'reset synchronizer': [n for n in all_flops if RESET_SYNC.search(n)],
    'synchronizer first stage': [n for n in all_flops if FIRST_STAGE.search(n)],
    'clamp enable': [n for n in all_flops if CLAMP_ENABLE.search(n)],
}
for group, members in groups.items():
    on_chain = [n for n in members if n in owner]
    print(f'KEPT_OFF {group}: {len(members)} flops, {len(on_chain)} on chains')
    if not members:
        faults.append(f'no {group} flop found by name, so the exclusion is unchecked')
    for name in on_chain:
        faults.append(f'{group} {name} is on chain {owner[name]}')

# report and the testbench's expectations
for chain, data in chains.items():
    inside = sum(1 for n in data['members'] if n.startswith(PARTITION + '.'))
    clocks = ', '.join(f'{c} {k}' for c, k in data['clocks'].items()) or 'none'
    print(f'CHAIN {chain} {CHAIN_CLOCK[chain]} length {len(data["members"])} '
          f'({inside} in {PARTITION}) inverters {data["inverters"]} buffers {data["buffers"]} '
          f'gates {data["gates"]} output {"inverted" if data["parity"] else "true"} clocks {clocks}'
          f'{"" if data["complete"] else " BROKEN"}')
domains = {}
for chain, data in chains.items():
    domains[CHAIN_CLOCK[chain] + (' partition' if chain >= 6 else '')] = \
        domains.get(CHAIN_CLOCK[chain] + (' partition' if chain >= 6 else ''), 0) + len(data['members'])
for domain, count in domains.items():
    print(f'DOMAIN {domain} {count} flops')
print(f'SCAN_FLOPS {len(scan_flops)} on chains {len(owner)}')

with open(out + '/chains.txt', 'w') as listing:
    for chain, data in chains.items():
        listing.write(''.join(f'{chain} {k} {name}\n' for k, name in enumerate(data['members'])))

with open(out + '/scan_chains.svh', 'w') as header:
    header.write('// written by scripts/scan_shift.sh from the netlists\n')
    # Icarus has no unpacked array parameters, so the figures come as functions.
    for function, key in (('chain_length', 'length'), ('chain_invert', 'parity')):
        header.write(f'function automatic int {function}(input int chain);\n  case (chain)\n')
        for c in range(8):
            value = chains[c]['parity'] if key == 'parity' else \
                len(chains[c]['members']) if chains[c]['complete'] else -1
            header.write(f'    {c}: return {value};\n')
        header.write('    default: return -1;\n  endcase\nendfunction\n')
    longest = max([len(d['members']) for d in chains.values() if d['complete']] + [1])
    header.write(f"localparam int LONGEST = {longest};\n")

for fault in faults:
    print('FAULT ' + fault)
sys.exit(1 if faults else 0)
EOF
trace_status=$?
cat "$out/trace.log"
grep -q '^SCAN_FLOPS' "$out/trace.log" || fail "chain trace did not run on $view"
[ -f "$out/scan_chains.svh" ] || fail "no chain figures from $view"

# Cell models for every threshold voltage. The kit ships RVT models only, so
# run-time copies are renamed for LVT and SLVT; the function is the same.
# The flops get 50 ps from clock to output because the models have no delay
# and the clock tree's buffers would otherwise let a flop take its
# neighbour's new value at the same edge.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$out/asap7_cells.v
: > "$cells"
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v; do
    [ -f "$file" ] || fail "missing $file"
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' "$file" >> "$cells"
  done
done
grep -q 'buf #0.05 (QN' "$cells" || fail "flop models not delayed, cell model format changed"

# build and run
iverilog -g2012 -I "$out" -o "$out/sim.vvp" -s scan_shift_tb \
  "$top_netlist" "$part_netlist" tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv "$cells" \
  tests/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { grep -v sorry "$out/build.log" | head -20; fail "iverilog error on $view"; }

timeout 3600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
code=$?
grep -E '^(SCAN|FIGURE)' "$out/sim.log"
faults=$(grep -c '^FAULT' "$out/trace.log")
if grep -q '^SCAN PASS$' "$out/sim.log"; then
  shift_result="every chain shifts"
else
  shift_result="$(grep -c '^SCAN FAIL .*chain' "$out/sim.log") chains fail to shift"
fi
if [ $trace_status -ne 0 ] || [ $code -ne 0 ] || ! grep -q '^SCAN PASS$' "$out/sim.log" \
   || grep -q 'SCAN FAIL' "$out/sim.log"; then
  fail "$view, $faults netlist faults, $shift_result (simulation exit $code, logs $out/trace.log $out/sim.log)"
fi
lengths=$(sed -n 's/^CHAIN \([0-9]\) \S* length \([0-9]*\).*/\1:\2/p' "$out/trace.log" | tr '\n' ' ')
echo "PASS scan_shift: $view, every chain returns its pattern after its traced length and polarity (chain:flops $lengths)"
