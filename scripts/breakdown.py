#!/usr/bin/env python3
"""Power and hold breakdown of both levels at the workload.

    scripts/breakdown.py --instances IDLE_OUT/instances.tsv \
        --flat FLAT_OUT --tree-top TOP_LIST --tree-partition PARTITION_LIST \
        [--out FILE]

instances.tsv comes from scripts/power_classes.tcl (run by the idle power
check on the final netlists and parasitics, at the typical corner with the
workload window's simulated activity). FLAT_OUT holds flat timing's
MODE_FF.hold_cells.tsv, the hold slack through each hold-repair cell at FF
on the routed wires of both levels. The two lists name the hold-repair cells
of each level's tree-stage database (scripts/list_hold_cells.tcl).

Any missing input, unparsed line or empty class stops the script with FAIL.
"""
import argparse
import collections
import csv
import os
import sys

LEVELS = ('top', 'partition')
KINDS = ('clock_tree', 'registers', 'combinational', 'hold_repair')
MODES = ('func_pred_on', 'func_pred_off', 'scan_shift')


def fail(message):
    print(f'FAIL breakdown: {message}')
    sys.exit(1)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f'missing {path}')
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter='\t')
        need = {'instance', 'level', 'cell', 'vt', 'kind', 'path_class', 'area_um2', 'internal_w',
                'switching_w', 'leakage_w', 'total_w', 'clock_pin_w'}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            fail(f'{path} lacks columns {sorted(need - set(reader.fieldnames or []))}')
        for number, row in enumerate(reader, 2):
            try:
                for key in ('internal_w', 'switching_w', 'leakage_w', 'total_w'):
                    row[key] = float(row[key])
                row['area_um2'] = float(row['area_um2']) if row['area_um2'] != '-' else None
                row['clock_pin_w'] = float(row['clock_pin_w']) if row['clock_pin_w'] != '-' else None
            except ValueError:
                fail(f'{path}:{number}: unparsed line')
            if row['level'] not in LEVELS or row['kind'] not in KINDS + ('macro',):
                fail(f'{path}:{number}: unknown level or kind')
            if row['kind'] == 'registers' and row['clock_pin_w'] is None:
                fail(f'{path}:{number}: register without its clock-pin share')
            rows.append(row)
    if not rows:
        fail(f'{path} is empty')
    return rows


def read_flat(folder):
    slack = {}
    for mode in MODES:
        path = os.path.join(folder, f'{mode}_FF.hold_cells.tsv')
        if not os.path.isfile(path):
            fail(f'missing {path}')
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 2:
                    fail(f'{path}:{number}: unparsed line')
                name, value = fields
                if value == '-':
                    continue
                try:
                    value = float(value)
                except ValueError:
                    fail(f'{path}:{number}: unparsed slack')
                slack[name] = min(slack.get(name, value), value)
    return slack


def read_list(path, prefix):
    if not os.path.isfile(path):
        fail(f'missing {path}')
    names = [prefix + line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f'{path} names no cell')
    return names


def mw(value):
    return f'{value * 1e3:.3f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True)
    parser.add_argument('--flat', required=True)
    parser.add_argument('--tree-top', required=True)
    parser.add_argument('--tree-partition', required=True)
    parser.add_argument('--out')
    args = parser.parse_args()

    rows = read_instances(args.instances)
    slack = read_flat(args.flat)
    tree = {'top': read_list(args.tree_top, ''), 'partition': read_list(args.tree_partition, 'u_predictor/')}
    lines = []
    say = lines.append

    # power by class
    say('Standard-cell power at the workload (typical corner, simulated workload window), mW')
    say(f'{"class":34s}' + ''.join(f'{level:>12s}' for level in LEVELS) + f'{"both":>12s}')
    sums = collections.defaultdict(float)
    counts = collections.defaultdict(int)
    areas = collections.defaultdict(float)
    for row in rows:
        if row['kind'] == 'macro':
            continue
        level = row['level']
        kind = row['kind']
        counts[(level, kind)] += 1
        areas[(level, kind)] += row['area_um2'] or 0.0
        if kind == 'registers':
            sums[(level, 'register_clock_pins')] += row['clock_pin_w']
            sums[(level, 'registers_other')] += row['total_w'] - row['clock_pin_w']
        else:
            sums[(level, kind)] += row['total_w']
        sums[(level, 'total')] += row['total_w']
    labels = [('clock_tree', 'clock tree: buffers, gates, loads'),
              ('register_clock_pins', 'clock tree: register clock pins'),
              ('registers_other', 'registers: data, outputs, leakage'),
              ('combinational', 'combinational logic'),
              ('hold_repair', 'hold-repair cells'),
              ('total', 'all standard cells')]
    for key, label in labels:
        values = [sums[(level, key)] for level in LEVELS]
        say(f'{label:34s}' + ''.join(f'{mw(v):>12s}' for v in values) + f'{mw(sum(values)):>12s}')
    say('')
    say('Cells and area by class')
    say(f'{"class":20s}' + ''.join(f'{level + " cells":>16s}{level + " um2":>16s}' for level in LEVELS))
    for kind in KINDS:
        say(f'{kind:20s}' + ''.join(f'{counts[(level, kind)]:>16d}{areas[(level, kind)]:>16.1f}' for level in LEVELS))
    say(f'{"all":20s}' + ''.join(
        f'{sum(counts[(level, k)] for k in KINDS):>16d}{sum(areas[(level, k)] for k in KINDS):>16.1f}'
        for level in LEVELS))
    say('')

    # leakage by threshold voltage
    say('Leakage at the typical corner by threshold voltage, uW (cells, share of the level\'s cells)')
    leak = collections.defaultdict(float)
    vt_cells = collections.defaultdict(int)
    for row in rows:
        if row['kind'] == 'macro':
            continue
        leak[(row['level'], row['vt'])] += row['leakage_w']
        vt_cells[(row['level'], row['vt'])] += 1
    for level in LEVELS:
        total_cells = sum(n for (lv, _), n in vt_cells.items() if lv == level)
        parts = []
        for vt in ('RVT', 'LVT', 'SLVT', 'other'):
            if vt_cells[(level, vt)]:
                parts.append(f'{vt} {leak[(level, vt)] * 1e6:.2f} ({vt_cells[(level, vt)]}, '
                             f'{100.0 * vt_cells[(level, vt)] / total_cells:.1f}%)')
        total = sum(v for (lv, _), v in leak.items() if lv == level)
        say(f'{level:10s} ' + ', '.join(parts) + f'; all {total * 1e6:.2f}')
    say('')

    # hold-repair cells by path
    say('Hold-repair cells by the path they serve (from > to): cells, area um2, power uW')
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        if row['kind'] != 'hold_repair':
            continue
        entry = classes[(row['level'], row['path_class'])]
        entry[0] += 1
        entry[1] += row['area_um2'] or 0.0
        entry[2] += row['total_w']
    for level in LEVELS:
        total = [0, 0.0, 0.0]
        for (lv, path_class), (n, area, power) in sorted(classes.items()):
            if lv != level:
                continue
            say(f'{level:10s} {path_class:32s} {n:6d} {area:10.1f} {power * 1e6:10.1f}')
            total = [total[0] + n, total[1] + area, total[2] + power]
        say(f'{level:10s} {"all":32s} {total[0]:6d} {total[1]:10.1f} {total[2] * 1e6:10.1f}')
    masters = collections.Counter((row['level'], row['cell']) for row in rows if row['kind'] == 'hold_repair')
    say('cells used: ' + ', '.join(f'{level} {cell} {n}' for (level, cell), n in sorted(masters.items())))
    say('')

    # tree-stage repairs after routing
    say('Hold slack at FF after routing (flat, worst of the three modes) through the cells that the tree stage inserted, ps')
    present = {row['instance'] for row in rows if row['kind'] == 'hold_repair'}
    for level in LEVELS:
        names = tree[level]
        kept = [name for name in names if name in present]
        values = sorted(slack[name] for name in kept if name in slack)
        if not values:
            fail(f'no timed hold slack through the {level} tree-stage cells')
        at = lambda q: values[int(q * (len(values) - 1))]
        say(f'{level:10s} {len(names)} inserted, {len(kept)} in the final netlist, {len(values)} timed: '
            f'min {values[0]:.1f}, 1% {at(0.01):.1f}, 5% {at(0.05):.1f}, median {at(0.5):.1f}; '
            f'under 5: {sum(v < 5 for v in values)}, under 10: {sum(v < 10 for v in values)}, '
            f'under 15: {sum(v < 15 for v in values)}')

    text = '\n'.join(lines) + '\n'
    if args.out:
        with open(args.out, 'w') as stream:
            stream.write(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
