#!/usr/bin/env python3
"""Trace sign-off's static IR drop through its own resistor network."""

import argparse
import collections
import csv
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
SUPPLY = 0.7
TERM_OHMS = 1e-3
HORIZONTAL = {"M1", "M2", "M4", "M6", "M8"}
BUCKET = 5.0
PAD = 16.0

# write_pg_spice stops with "map::at" when it reaches the sinks, after every
# resistor is written, so the sinks are added here from the same powers.
DECK_TCL = r"""
namespace eval ::so {}
@SETTINGS@
read_db @ODB@
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::so::net]
dict for {layer ohms} $::so::ohms { [$tech findLayer $layer] setResistance $ohms }
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name] }
}

# special wires and blocks
set stream [open @SHAPES@ w]
puts $stream "kind,name,layer,x0,y0,x1,y1,cuts"
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      set cuts 0
      set layer ""
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
          set layer [[$shape getTechLayer] getName]
        }
      }
      puts $stream "via,[$via getName],$layer,[$box xMin],[$box yMin],[$box xMax],[$box yMax],$cuts"
    } else {
      puts $stream "wire,,[[$box getTechLayer] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax],0"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    puts $stream "block,$name,[[$inst getMaster] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax],0"
  }
}
close $stream

# sources as sign-off places them
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net signoff_source] }
set pin [odb::dbBPin_create $port]
foreach source $::so::sources { odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1] }
$pin setPlacementStatus FIRM

if {[catch {write_pg_spice -net $::so::net @DECK@} message]} { puts "write_pg_spice: $message" }
"""


def fail(message):
    print(f"FAIL ir_trace: {message}")
    sys.exit(1)


def tcl_words(text):
    return re.findall(r'"((?:[^"\\]|\\.)*)"', text)


def clean(name):
    return name.replace("\\", "")


class Settings:
    def __init__(self, path):
        text = path.read_text()
        self.lines = [line for line in text.splitlines()
                      if re.match(r"set ::so::(net|volts|watts|ohms|sources) ", line)]
        found = {re.match(r"set ::so::(\w+)", line).group(1): line for line in self.lines}
        if set(found) != {"net", "volts", "watts", "ohms", "sources"}:
            fail(f"{path}: settings missing, found {sorted(found)}")
        words = tcl_words(found["watts"])
        self.watts = {clean(name): float(value) for name, value in zip(words[0::2], words[1::2])}
        words = tcl_words(found["ohms"])
        self.ohms = {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}
        self.volts = float(tcl_words(found["volts"])[0])
        self.sources = []
        for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"\d+" ?){4})\]\]', found["sources"]):
            self.sources.append((layer, [int(value) for value in tcl_words(box)]))
        if not self.sources:
            fail(f"{path}: no sources")


def write_deck(net, ir, odb, out, openroad):
    deck = out / f"{net}.sp"
    shapes = out / f"{net}.shapes.csv"
    inputs = [ir / f"{net}.tcl", odb]
    if deck.exists() and shapes.exists() and all(deck.stat().st_mtime > path.stat().st_mtime for path in inputs):
        return deck, shapes
    settings = Settings(ir / f"{net}.tcl")
    script = (DECK_TCL.replace("@SETTINGS@", "\n".join(settings.lines))
              .replace("@ODB@", str(odb)).replace("@SHAPES@", str(shapes))
              .replace("@DECK@", str(deck)))
    path = out / f"{net}.deck.tcl"
    path.write_text(script)
    log = out / f"{net}.deck.log"
    with open(log, "w") as stream:
        subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(path)],
                       stdout=stream, stderr=subprocess.STDOUT, check=False)
    if not deck.exists() or "* Sinks" not in deck.read_text()[-200000:]:
        deck.unlink(missing_ok=True)
        fail(f"openroad wrote no complete resistor network for {net}, see {log}")
    return deck, shapes


class Network:
    def __init__(self, deck):
        index = {}
        first, second, ohms = [], [], []
        with open(deck) as stream:
            for line in stream:
                if line[0] != "R":
                    continue
                _, node0, node1, value = line.split()
                first.append(index.setdefault(node0, len(index)))
                second.append(index.setdefault(node1, len(index)))
                ohms.append(float(value[2:]))
        if not ohms:
            fail(f"{deck}: no resistors")
        self.names = np.array(list(index))
        self.index = index
        self.a = np.array(first)
        self.b = np.array(second)
        self.r = np.array(ohms)
        parts = [name.split("_") for name in self.names]
        self.layer = np.array([part[1] for part in parts])
        self.xy = np.array([[int(part[2]), int(part[3])] for part in parts]) / 1000.0
        self.term = np.array([name.startswith("ITermNode") for name in self.names])
        self.size = len(self.names)
        self.terminals = {(int(part[2]), int(part[3])): number
                          for number, part in enumerate(parts) if part[0] == "ITermNode"}

    def kind(self):
        first, second = self.layer[self.a], self.layer[self.b]
        low = np.where(first < second, first, second)
        high = np.where(first < second, second, first)
        return np.where(first == second, first, np.char.add(np.char.add(low, "-"), high))


def sinks(network, settings, voltage_csv):
    current = np.zeros(network.size)
    placed = {}
    with open(voltage_csv) as stream:
        for row in csv.DictReader(stream):
            name = clean(row["Instance"])
            key = (round(float(row["X location"]) * 1000), round(float(row["Y location"]) * 1000))
            node = network.terminals.get(key)
            if node is None:
                fail(f"{voltage_csv}: no terminal node for {name} at {key}")
            placed[name] = node
    missing = [name for name in settings.watts if name not in placed]
    if missing:
        fail(f"{len(missing)} powered instances not in {voltage_csv}, first {missing[0]}")
    for name, watts in settings.watts.items():
        current[placed[name]] += watts / SUPPLY
    return current, placed


def sources(network, settings):
    fixed = np.zeros(network.size, bool)
    for layer, (x0, y0, x1, y1) in settings.sources:
        fixed |= ((network.layer == layer)
                  & (network.xy[:, 0] >= x0 / 1000) & (network.xy[:, 0] <= x1 / 1000)
                  & (network.xy[:, 1] >= y0 / 1000) & (network.xy[:, 1] <= y1 / 1000))
    if not fixed.any():
        fail("no node lies in a source box")
    return fixed


def solve(network, fixed, loads, tolerance=1e-11, limit=60000):
    """Node voltages for each column of loads (A drawn at a node), sources at 0 V."""
    # merge terminal ties
    parent = np.arange(network.size)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    short = network.r <= TERM_OHMS
    for node0, node1 in zip(network.a[short], network.b[short]):
        root0, root1 = root(node0), root(node1)
        if root0 != root1:
            parent[max(root0, root1)] = min(root0, root1)
    roots = np.array([root(node) for node in range(network.size)])
    _, merged = np.unique(roots, return_inverse=True)
    count = merged.max() + 1

    keep = ~short
    first, second = merged[network.a[keep]], merged[network.b[keep]]
    conductance = 1.0 / network.r[keep]
    grounded = np.bincount(merged, fixed.astype(float), count) > 0
    free = ~grounded
    unknowns = int(free.sum())
    number = np.full(count, unknowns)
    number[free] = np.arange(unknowns)

    # rows of the free nodes, grounded neighbours pointing at a zero entry
    rows = np.concatenate([first, second])
    columns = np.concatenate([second, first])
    weights = np.concatenate([conductance, conductance])
    take = free[rows]
    rows, columns, weights = number[rows[take]], number[columns[take]], weights[take]
    diagonal = np.bincount(rows, weights, unknowns)
    if (diagonal == 0).any():
        fail("a node of the network has no resistor")

    def apply(vector):
        padded = np.vstack([vector, np.zeros((1, vector.shape[1]))])
        return diagonal[:, None] * vector - np.stack(
            [np.bincount(rows, weights * padded[columns, column], unknowns) for column in range(vector.shape[1])],
            axis=1)

    load = np.stack([np.bincount(merged, column, count)[free] for column in loads.T], axis=1)
    rhs = -load
    solution = np.zeros_like(rhs)
    residual = rhs.copy()
    inverse = 1.0 / diagonal[:, None]
    step = inverse * residual
    direction = step.copy()
    product = (residual * step).sum(0)
    norm = np.linalg.norm(rhs, axis=0)
    going = np.ones(rhs.shape[1], bool)
    for iteration in range(limit):
        mapped = apply(direction[:, going])
        alpha = product[going] / (direction[:, going] * mapped).sum(0)
        solution[:, going] += alpha * direction[:, going]
        residual[:, going] -= alpha * mapped
        going &= np.linalg.norm(residual, axis=0) > tolerance * norm
        if not going.any():
            break
        step = inverse * residual[:, going]
        updated = (residual[:, going] * step).sum(0)
        direction[:, going] = step + (updated / product[going]) * direction[:, going]
        product[going] = updated
    else:
        fail(f"solver stopped at {limit} iterations")
    voltage = np.zeros((count, loads.shape[1]))
    voltage[free] = solution
    return voltage[merged], iteration + 1


def compare(network, currents, voltage, net, ir, rail):
    """Resistor currents and instance voltages against sign-off's files."""
    edges = {}
    for number, pair in enumerate(zip(network.a, network.b)):
        edges.setdefault(pair, number)
    ours, theirs = [], []
    with open(ir / f"{net}.current.csv") as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            node0 = network.index.get(f"Node_{row[0]}_{round(float(row[1]) * 1000)}_{round(float(row[2]) * 1000)}")
            node1 = network.index.get(f"Node_{row[3]}_{round(float(row[4]) * 1000)}_{round(float(row[5]) * 1000)}")
            number = edges.get((node0, node1), edges.get((node1, node0)))
            if number is None:
                fail(f"{net}.current.csv: resistor {row[:6]} is not in the network")
            ours.append(abs(currents[number]))
            theirs.append(float(row[6]))
    ours, theirs = np.array(ours), np.array(theirs)
    large = theirs > 1e-6
    error = np.abs(ours[large] - theirs[large]) / theirs[large]
    drops = []
    with open(ir / f"{net}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            key = (round(float(row["X location"]) * 1000), round(float(row["Y location"]) * 1000))
            drops.append((abs(float(row["Voltage"]) - rail), abs(voltage[network.terminals[key]])))
    drops = np.array(drops)
    return {
        "resistors": len(theirs),
        "median_error": float(np.median(error)),
        "p99_error": float(np.percentile(error, 99)),
        "instances": len(drops),
        "worst_theirs": float(drops[:, 0].max()),
        "worst_ours": float(drops[:, 1].max()),
        "instance_error": float(np.abs(drops[:, 0] - drops[:, 1]).max()),
    }


class Shapes:
    def __init__(self, path):
        self.wires, self.vias, self.blocks = [], [], []
        self.buckets = collections.defaultdict(list)
        with open(path) as stream:
            for row in csv.DictReader(stream):
                box = tuple(int(row[key]) / 1000 for key in ("x0", "y0", "x1", "y1"))
                if row["kind"] == "wire":
                    self.wires.append((row["layer"], box))
                elif row["kind"] == "via":
                    self.vias.append((row["layer"], row["name"], box, int(row["cuts"])))
                else:
                    self.blocks.append((row["name"], row["layer"], box))
        for number, (layer, box) in enumerate(self.wires):
            for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    self.buckets[(layer, column, row)].append(number)
        for number, (cut, name, box, cuts) in enumerate(self.vias):
            self.buckets[(cut, int(box[0] // BUCKET), int(box[1] // BUCKET))].append(number)

    def label(self, layer, x, y, via):
        def inside(box, grow=0.0):
            return box[0] - grow <= x <= box[2] + grow and box[1] - grow <= y <= box[3] + grow

        column, row = int(x // BUCKET), int(y // BUCKET)
        if via:
            for near in ((column, row), (column - 1, row), (column, row - 1), (column - 1, row - 1)):
                for number in self.buckets.get((via,) + near, []):
                    cut, name, box, cuts = self.vias[number]
                    if inside(box, 0.2):
                        return f"{via} {name} ({cuts} cuts) at ({box[0]:.2f}, {box[1]:.2f})"
        else:
            best = None
            for number in self.buckets.get((layer, column, row), []):
                wire_layer, box = self.wires[number]
                if inside(box, 0.001):
                    length = max(box[2] - box[0], box[3] - box[1])
                    if best is None or length > best[0]:
                        best = (length, box)
            if best:
                box = best[1]
                width = min(box[2] - box[0], box[3] - box[1])
                if layer in HORIZONTAL:
                    return f"{layer} strap y {(box[1] + box[3]) / 2:.3f}, {width:.3f} wide, x {box[0]:.2f}-{box[2]:.2f}"
                return f"{layer} strap x {(box[0] + box[2]) / 2:.3f}, {width:.3f} wide, y {box[1]:.2f}-{box[3]:.2f}"
        for name, master, box in self.blocks:
            if inside(box):
                return f"{layer} pin of {name}" if not via else f"{via} in {name}"
        return f"{via or layer} at ({x:.2f}, {y:.2f})"


VIA_LAYER = {f"M{n}-M{n + 1}": f"V{n}" for n in range(1, 9)}


def via_name(kind):
    return VIA_LAYER.get(kind, kind) if "-" in kind else ""


def widest_path(network, voltage, currents, start, fixed, towards_lower):
    """Walk from start along the resistor that carries the most current."""
    ends = np.concatenate([network.a, network.b])
    others = np.concatenate([network.b, network.a])
    numbers = np.concatenate([np.arange(len(network.r))] * 2)
    order = np.argsort(ends, kind="stable")
    ends, others, numbers = ends[order], others[order], numbers[order]
    starts = np.searchsorted(ends, np.arange(network.size + 1))
    path, node, seen = [], start, set()
    while not fixed[node] and node not in seen:
        seen.add(node)
        span = slice(starts[node], starts[node + 1])
        neighbours, edges = others[span], numbers[span]
        fall = voltage[node] - voltage[neighbours]
        flow = np.abs(currents[edges]) * np.where(fall > 0 if towards_lower else fall < 0, 1, -1)
        flow[network.r[edges] <= TERM_OHMS] = -1
        if network.term[node]:
            carried = [np.abs(currents[numbers[starts[other]:starts[other + 1]]]).sum() for other in neighbours]
            pick = int(np.argmax(carried))
        else:
            pick = int(np.argmax(flow))
        path.append((node, int(neighbours[pick]), int(edges[pick])))
        node = int(neighbours[pick])
    return path


def segments(network, voltage, currents, path):
    """Merge a path into straight runs on one layer and single via hops."""
    merged = []
    for node0, node1, edge in path:
        if network.r[edge] <= TERM_OHMS:
            continue
        layer0, layer1 = network.layer[node0], network.layer[node1]
        kind = layer0 if layer0 == layer1 else f"{min(layer0, layer1)}-{max(layer0, layer1)}"
        drop = abs(voltage[node0] - voltage[node1])
        current = abs(currents[edge])
        if merged and merged[-1]["kind"] == kind and "-" not in kind:
            merged[-1].update(end=node1, drop=merged[-1]["drop"] + drop,
                              low=min(merged[-1]["low"], current), high=max(merged[-1]["high"], current))
        else:
            merged.append(dict(kind=kind, start=node0, end=node1, drop=drop, low=current, high=current))
    return merged


def contributors(network, currents, unit_currents, shapes, count=10):
    """Each resistor's share of the worst node's drop, by reciprocity, grouped by shape."""
    share = network.r * currents * unit_currents
    kinds = network.kind()
    by_layer = collections.Counter()
    for kind in np.unique(kinds):
        by_layer[kind] = float(share[kinds == kind].sum())
    groups = collections.defaultdict(lambda: [0.0, [], 0.0])
    for edge in np.argsort(-np.abs(share))[:4000]:
        kind = kinds[edge]
        node0, node1 = network.a[edge], network.b[edge]
        x, y = (network.xy[node0] + network.xy[node1]) / 2
        label = shapes.label(network.layer[node0] if "-" not in kind else None, x, y, via_name(kind))
        groups[label][0] += share[edge]
        groups[label][1].append((x, y, share[edge]))
        groups[label][2] = max(groups[label][2], abs(currents[edge]))
    ranked = sorted(groups.items(), key=lambda item: -item[1][0])[:count]
    return share, by_layer, ranked


def site_of_sources(network, fixed, bumps, rail):
    sites = [(row["site"], float(row["x_um"]), float(row["y_um"]))
             for row in csv.DictReader(open(bumps)) if row["rail"] == rail]
    centres = np.array([[x, y] for _, x, y in sites])
    distance = np.abs(network.xy[:, None, :] - centres[None, :, :]).max(2)
    site = np.full(network.size, -1)
    site[fixed] = distance[fixed].argmin(1)

    # a source more than half a pad and a strap from every site means the map is not sign-off's
    stray = distance[fixed].min(1) > PAD / 2 + 2.0
    if stray.any():
        x, y = network.xy[np.flatnonzero(fixed)[np.argmax(stray)]]
        fail(f"{bumps}: no {rail} site over the source at ({x:.3f}, {y:.3f})")
    return [name for name, _, _ in sites], site


def trace_to_sites(network, voltage, currents, fixed, site, site_count, pins, pin_current):
    """Proportional tracing of the pins' current through the solved flow."""
    active = network.r > TERM_OHMS
    high = np.where(voltage[network.a] >= voltage[network.b], network.a, network.b)[active]
    low = np.where(voltage[network.a] >= voltage[network.b], network.b, network.a)[active]
    flow = np.abs(currents[active])
    inflow = np.bincount(low, flow, network.size)
    outflow = np.bincount(high, flow, network.size)
    ascending = np.argsort(voltage)

    # share of each node's current that ends at each site
    share = np.zeros((network.size, site_count))
    share[fixed, site[fixed]] = 1.0
    order = np.argsort(high, kind="stable")
    starts = np.searchsorted(high[order], np.arange(network.size + 1))
    down, down_flow = low[order], flow[order]
    for node in ascending:
        if fixed[node] or starts[node] == starts[node + 1]:
            continue
        span = slice(starts[node], starts[node + 1])
        total = down_flow[span].sum()
        if total > 0:
            share[node] = down_flow[span] @ share[down[span]] / total

    # share of each node's current that came from the pins
    origin = np.zeros(network.size)
    order = np.argsort(low, kind="stable")
    starts = np.searchsorted(low[order], np.arange(network.size + 1))
    up, up_flow = high[order], flow[order]
    injected = dict(zip(pins, pin_current))
    for node in ascending[::-1]:
        span = slice(starts[node], starts[node + 1])
        arriving = up_flow[span] @ origin[up[span]] + injected.get(node, 0.0)
        through = max(inflow[node] + injected.get(node, 0.0), outflow[node])
        if through > 0:
            origin[node] = min(1.0, arriving / through)

    carried = flow * origin[high]
    per_site = carried[:, None] * share[low]
    return share, per_site, active


def report_rail(net, args, out, lines):
    settings = Settings(args.ir / f"{net}.tcl")
    deck, shapes_path = write_deck(net, args.ir, args.odb, out, args.openroad)
    network = Network(deck)
    shapes = Shapes(shapes_path)
    load, placed = sinks(network, settings, args.ir / f"{net}.voltage.csv")
    fixed = sources(network, settings)

    # NET.tcl gives the supply for power and ground nets alike, and ground sits at 0 V.
    with open(args.ir / f"{net}.voltage.csv") as stream:
        rows = list(csv.DictReader(stream))
    rail = settings.volts if np.median([float(row["Voltage"]) for row in rows]) > settings.volts / 2 else 0.0
    worst_row = max(rows, key=lambda row: abs(float(row["Voltage"]) - rail))
    worst_name = clean(worst_row["Instance"])
    worst = placed[worst_name]

    # full load, a unit load at the worst node, the partition alone
    columns = [load, np.zeros(network.size)]
    columns[1][worst] = 1.0
    partition = placed.get(args.partition) if net == "VSS" else None
    if partition is not None:
        alone = np.zeros(network.size)
        alone[partition] = load[partition]
        columns.append(alone)
    cache = out / f"{net}.solution.npz"
    inputs = [deck, args.ir / f"{net}.tcl", args.ir / f"{net}.voltage.csv"]
    loaded = [int(np.flatnonzero(column)[0]) if column.any() else -1 for column in columns[1:]]
    stored = np.load(cache) if cache.exists() else None
    if (stored is not None and all(cache.stat().st_mtime > path.stat().st_mtime for path in inputs)
            and "loaded" in stored.files and list(stored["loaded"]) == loaded):
        solved, iterations = stored["solved"], int(stored["iterations"])
    else:
        solved, iterations = solve(network, fixed, np.stack(columns, axis=1))
        np.savez(cache, solved=solved, iterations=iterations, loaded=loaded)
    drop = -solved[:, 0]
    voltage = rail - drop if rail else drop
    branch = (solved[network.a] - solved[network.b]) / network.r[:, None]
    branch[network.r <= TERM_OHMS] = 0.0
    currents, unit = branch[:, 0], branch[:, 1]
    check = compare(network, currents, drop, net, args.ir, rail)

    def mv(volts):
        return f"{volts * 1e3:.3f}"

    def where(node):
        return f"{network.layer[node]} ({network.xy[node][0]:.3f}, {network.xy[node][1]:.3f})"

    lines.append(f"{net}")
    lines.append("=" * len(net))
    lines.append(f"network: {network.size} nodes, {len(network.r)} resistors, "
                 f"{int(fixed.sum())} source nodes, {load.sum() * 1e3:.2f} mA drawn, "
                 f"solved in {iterations} iterations")
    lines.append(f"check against sign-off: {check['resistors']} resistors matched, current error "
                 f"median {check['median_error'] * 100:.3f}% and 99th percentile "
                 f"{check['p99_error'] * 100:.3f}% (resistors over 1 uA), {check['instances']} instances "
                 f"within {check['instance_error'] * 1e6:.1f} uV, worst {mv(check['worst_ours'])} mV "
                 f"against {mv(check['worst_theirs'])} mV")
    if abs(check["worst_ours"] - check["worst_theirs"]) > 0.01 * check["worst_theirs"] or check["median_error"] > 0.01:
        fail(f"{net}: the rebuilt network does not reproduce sign-off's solution")
    lines.append(f"worst instance: {worst_name} at {where(worst)}, {mv(drop[worst])} mV "
                 f"({drop[worst] / SUPPLY * 100:.2f}%)")
    lines.append("")

    # widest path
    path = widest_path(network, voltage, currents, worst, fixed, towards_lower=(rail == 0))
    lines.append("Path of largest current from the worst node to a source")
    lines.append(f"{'from':>30} {'to':>30} {'length um':>10} {'mA':>14} {'mV':>7} {'total':>7}")
    total = 0.0
    by_kind = collections.Counter()
    for run in segments(network, voltage, currents, path):
        total += run["drop"]
        by_kind[run["kind"]] += run["drop"]
        length = np.abs(network.xy[run["end"]] - network.xy[run["start"]]).sum()
        amps = (f"{run['low'] * 1e3:.2f}-{run['high'] * 1e3:.2f}" if run["high"] > run["low"] * 1.05
                else f"{run['high'] * 1e3:.2f}")
        lines.append(f"{where(run['start']):>30} {where(run['end']):>30} {length:10.2f} {amps:>14} "
                     f"{run['drop'] * 1e3:7.3f} {total * 1e3:7.3f}")
    lines.append("by layer along the path: " + ", ".join(
        f"{via_name(kind) or kind} {value * 1e3:.2f}" for kind, value in by_kind.most_common()))
    lines.append("")

    share, by_layer, ranked = contributors(network, currents, unit, shapes)
    lines.append(f"Share of the worst node's drop by layer (reciprocity, sums to {share.sum() * 1e3:.3f} mV)")
    for kind, value in by_layer.most_common():
        if abs(value) >= 5e-6:
            lines.append(f"  {via_name(kind) or kind:4} {value * 1e3:7.3f} mV  {value / share.sum() * 100:5.1f}%")
    lines.append("")
    lines.append("Top ten contributors")
    for label, (value, points, peak) in ranked:
        points = np.array(points)
        points = points[points[:, 2] >= 0.05 * points[:, 2].max()]
        extent = (f"x {points[:, 0].min():.2f}-{points[:, 0].max():.2f}, "
                  f"y {points[:, 1].min():.2f}-{points[:, 1].max():.2f}")
        lines.append(f"  {value * 1e3:6.3f} mV  {label}  (part used {extent}, up to {peak * 1e3:.2f} mA)")
    lines.append("")

    if partition is not None:
        report_partition(network, solved, currents, branch, fixed, partition, load, args, share, lines)
    return dict(net=net, worst=worst_name, drop=float(drop[worst]), check=check)


def report_partition(network, solved, currents, branch, fixed, partition, load, args, share, lines):
    tied = np.concatenate([network.b[network.a == partition], network.a[network.b == partition]])
    pins = sorted(set(int(node) for node in tied), key=lambda node: network.xy[node][1])
    voltage = solved[:, 0]
    alone = solved[:, 2]
    active = network.r > TERM_OHMS

    # current leaving each pin node
    pin_current, directions = [], []
    for pin in pins:
        out = collections.Counter()
        for edge in np.where(active & ((network.a == pin) | (network.b == pin)))[0]:
            other = network.b[edge] if network.a[edge] == pin else network.a[edge]
            leaving = currents[edge] if network.a[edge] == pin else -currents[edge]
            leaving = -leaving
            if network.layer[other] != network.layer[pin]:
                out["via"] += leaving
            elif network.xy[other][0] > network.xy[pin][0]:
                out["east"] += leaving
            elif network.xy[other][0] < network.xy[pin][0]:
                out["west"] += leaving
            else:
                out["north or south"] += leaving
        pin_current.append(sum(out.values()))
        directions.append(out)
    total = sum(pin_current)
    names, site = site_of_sources(network, fixed, args.bumps, "VSS")
    site_share, per_site, kept = trace_to_sites(network, -voltage, currents, fixed, site, len(names),
                                                pins, pin_current)

    lines.append(f"Partition {args.partition}: {load[partition] * 1e3:.2f} mA at {len(pins)} pin nodes, "
                 f"{-voltage[partition] * 1e3:.3f} mV at its pins, of which {-alone[partition] * 1e3:.3f} mV "
                 f"from its own current")
    lines.append(f"{'pin node':>26} {'mA':>7} {'east':>7} {'west':>7} {'other':>7}  " + " ".join(f"{name:>6}" for name in names))
    for pin, amps, out in zip(pins, pin_current, directions):
        other = sum(value for key, value in out.items() if key not in ("east", "west"))
        lines.append(f"{network.layer[pin]} ({network.xy[pin][0]:.3f}, {network.xy[pin][1]:.3f}) "
                     f"{amps * 1e3:7.2f} {out['east'] * 1e3:7.2f} {out['west'] * 1e3:7.2f} {other * 1e3:7.2f}  "
                     + " ".join(f"{amps * value * 1e3:6.2f}" for value in site_share[pin]))
    sites = np.array(pin_current) @ site_share[pins]
    lines.append(f"{'total':>26} {total * 1e3:7.2f} {sum(out['east'] for out in directions) * 1e3:7.2f} "
                 f"{sum(out['west'] for out in directions) * 1e3:7.2f} {'':7}  "
                 + " ".join(f"{value * 1e3:6.2f}" for value in sites))
    lines.append("share of the partition's current: " + ", ".join(
        f"{name} {value / total * 100:.1f}%" for name, value in zip(names, sites)))
    lines.append("")

    # layers along the way to each site
    kinds = network.kind()[kept]
    fall = np.abs(voltage[network.a] - voltage[network.b])[kept]
    length = np.abs(network.xy[network.a] - network.xy[network.b]).sum(1)[kept]
    lines.append("Mean drop and distance by layer on the way to each site (mV, um)")
    for number, name in enumerate(names):
        if sites[number] < 0.01 * total:
            continue
        parts = []
        for kind in np.unique(kinds):
            chosen = kinds == kind
            value = per_site[chosen, number] @ fall[chosen] / sites[number]
            if value >= 5e-5:
                distance = per_site[chosen, number] @ length[chosen] / sites[number]
                parts.append(f"{via_name(kind) or kind} {value * 1e3:.2f} ({distance:.0f})")
        lines.append(f"  {name}: " + ", ".join(parts))
    lines.append("")

    # inside and outside the outline
    block = [box for name, master, box in Shapes(args.out / "VSS.shapes.csv").blocks if name == args.partition][0]
    middle = (network.xy[network.a] + network.xy[network.b]) / 2
    inside = ((middle[:, 0] >= block[0]) & (middle[:, 0] <= block[2])
              & (middle[:, 1] >= block[1]) & (middle[:, 1] <= block[3]))
    south = ~inside & (middle[:, 1] < block[1]) & (middle[:, 0] <= block[2])
    east = ~inside & ~south
    every = network.kind()
    lines.append("Share of the pin's drop by region and layer (mV)")
    for label, chosen in (("inside the partition's outline", inside), ("south of it", south), ("east of it", east)):
        layers = collections.Counter()
        for kind in np.unique(every[chosen]):
            layers[kind] = share[chosen & (every == kind)].sum()
        lines.append(f"  {label}: {share[chosen].sum() * 1e3:.2f} (" + ", ".join(
            f"{via_name(kind) or kind} {value * 1e3:.2f}" for kind, value in layers.most_common() if value >= 5e-5) + ")")
    lines.append("")


def report_grid(net, args, out, lines, centre, span=6.0):
    """Special wires and vias of a rail around a point."""
    shapes = Shapes(out / f"{net}.shapes.csv")
    x, y = centre
    window = (x - span, y - span, x + span, y + span)

    def meets(box):
        return box[2] >= window[0] and box[0] <= window[2] and box[3] >= window[1] and box[1] <= window[3]

    lines.append(f"{net} grid within {span:g} um of ({x:.3f}, {y:.3f})")
    for name, master, box in shapes.blocks:
        if meets(box):
            lines.append(f"  block {name} ({master}) x {box[0]:.3f}-{box[2]:.3f}, y {box[1]:.3f}-{box[3]:.3f}")
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        for wire_layer, box in shapes.wires:
            if wire_layer == layer and meets(box):
                lines.append(f"  {layer} x {box[0]:.3f}-{box[2]:.3f}, y {box[1]:.3f}-{box[3]:.3f}")
    stacks = collections.defaultdict(list)
    for cut, name, box, cuts in shapes.vias:
        if meets(box) and cut != "V1":
            stacks[(cut, name, cuts)].append(box)
    for (cut, name, cuts), boxes in sorted(stacks.items()):
        columns = sorted({round((box[0] + box[2]) / 2, 3) for box in boxes})
        lines.append(f"  {cut} {name}, {cuts} cuts: {len(boxes)} at x " + ", ".join(f"{value:.3f}" for value in columns))
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", type=Path, default=ROOT / "build/signoff/ifu/ir")
    parser.add_argument("--odb", type=Path, default=ROOT / "build/signoff/ifu/layout/final.odb")
    parser.add_argument("--bumps", type=Path, default=ROOT / "flow/ifu/bumps.csv")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ir_trace")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--partition", default="u_predictor")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    lines = []
    results = []
    for net in args.nets:
        results.append(report_rail(net, args, args.out, lines))
        with open(args.ir / f"{net}.voltage.csv") as stream:
            for row in csv.DictReader(stream):
                if clean(row["Instance"]) == results[-1]["worst"]:
                    centre = (float(row["X location"]), float(row["Y location"]))
        report_grid(net, args, args.out, lines, centre)

    report = args.out / "ir_trace.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for result in results:
        print(f"ir_trace {result['net']}: worst {result['worst']} {result['drop'] * 1e3:.3f} mV, "
              f"sign-off {result['check']['worst_theirs'] * 1e3:.3f} mV")
    print(f"report in {report}")


if __name__ == "__main__":
    main()
