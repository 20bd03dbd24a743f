#!/usr/bin/env python3
# Compare two GDS files: header, structures, instances and a layer XOR

import argparse
import collections
import itertools
import struct
import sys
import time

import klayout.db as db

BGNLIB = 0x01
LIBNAME = 0x02
UNITS = 0x03
ENDLIB = 0x04
BGNSTR = 0x05
RECORD_NAMES = {
    0x06: "STRNAME", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY",
    0x11: "ENDEL", 0x12: "SNAME", 0x16: "TEXTTYPE", 0x19: "STRING", 0x1A: "STRANS",
    0x1B: "MAG", 0x1C: "ANGLE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE",
}


def read_records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        yield kind >> 8, data[position + 4:position + length]
        position += length
        if kind >> 8 == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def gds_date(payload):
    fields = struct.unpack(">6h", payload[:12])
    return "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*fields)


def gds_real(raw):
    sign = -1 if raw[0] & 0x80 else 1
    mantissa = int.from_bytes(raw[1:8], "big") / 2 ** 56
    return sign * mantissa * 16.0 ** ((raw[0] & 0x7F) - 64)


def describe(label, path, header, records, structures):
    name = header.get(LIBNAME, b"").rstrip(b"\0").decode()
    user, meter = gds_real(header[UNITS][:8]), gds_real(header[UNITS][8:16])
    print(f"header {label}: {path}")
    print(f"  library {name}, modified {gds_date(header[BGNLIB])}, "
          f"{records} records, {structures} structures, units {user:g} {meter:g}")


def compare_records(path_a, path_b):
    headers = ({}, {})
    records = [0, 0]
    structures = [0, 0]
    dates = 0
    first = None
    differing = collections.Counter()
    missing = object()
    for pair in itertools.zip_longest(read_records(path_a), read_records(path_b), fillvalue=missing):
        for side, record in enumerate(pair):
            if record is missing:
                continue
            kind, payload = record
            records[side] += 1
            structures[side] += kind == BGNSTR
            if kind in (BGNLIB, LIBNAME, UNITS) and kind not in headers[side]:
                headers[side][kind] = payload
        if missing in pair or pair[0] == pair[1]:
            continue

        # BGNLIB and BGNSTR carry the time the file was written
        if pair[0][0] == pair[1][0] and pair[0][0] in (BGNLIB, BGNSTR):
            dates += 1
            continue
        if first is None:
            first = (records[0], pair[0][0], pair[1][0])
        differing[RECORD_NAMES.get(pair[0][0], pair[0][0])] += 1

    describe("a", path_a, headers[0], records[0], structures[0])
    describe("b", path_b, headers[1], records[1], structures[1])
    print(f"records: {dates} date records differ")
    if first is None and records[0] == records[1]:
        print("records: every other record is identical")
        return True
    if first is not None:
        print(f"records: first other difference at record {first[0]} "
              f"({RECORD_NAMES.get(first[1], first[1])} against {RECORD_NAMES.get(first[2], first[2])})")
    if records[0] == records[1]:
        listing = ", ".join(f"{name} {count}" for name, count in differing.most_common(8))
        print(f"records: differing records by type in a: {listing}")
    return False


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return tops[0]


def instance_key(instance):
    array = ""
    if instance.is_regular_array():
        array = f" {instance.na}x{instance.nb} {instance.a} {instance.b}"
    return str(instance.trans) + array


def compare_cells(layout_a, layout_b):
    names_a = {cell.name for cell in layout_a.each_cell()}
    names_b = {cell.name for cell in layout_b.each_cell()}
    only_a = sorted(names_a - names_b)
    only_b = sorted(names_b - names_a)
    print(f"structures: {len(names_a)} and {len(names_b)}, {len(only_a)} only in a, {len(only_b)} only in b")
    for name in only_a[:10]:
        print(f"  only in a: {name}")
    for name in only_b[:10]:
        print(f"  only in b: {name}")

    # a cell that is referenced but never defined has no shapes to compare
    for label, layout in (("a", layout_a), ("b", layout_b)):
        ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
        if ghosts:
            print(f"  referenced without a structure in {label}: {' '.join(ghosts)}")

    instances = 0
    changed_cells = 0
    swaps = collections.Counter()
    unpaired = 0
    for name in sorted(names_a & names_b):
        cell_a = layout_a.cell(name)
        cell_b = layout_b.cell(name)
        placed_a = collections.Counter((instance_key(i), i.cell.name) for i in cell_a.each_inst())
        placed_b = collections.Counter((instance_key(i), i.cell.name) for i in cell_b.each_inst())
        instances += sum(placed_a.values())
        if placed_a == placed_b:
            continue
        changed_cells += 1

        # the same placement under another master is counted as a swap
        lost = placed_a - placed_b
        gained = placed_b - placed_a
        gained_at = collections.defaultdict(list)
        for (where, master), count in gained.items():
            gained_at[where].extend([master] * count)
        for (where, master), count in lost.items():
            for _ in range(count):
                if gained_at[where]:
                    swaps[(master, gained_at[where].pop())] += 1
                else:
                    unpaired += 1
        unpaired += sum(len(masters) for masters in gained_at.values())

    print(f"instances: {instances} in a, {changed_cells} structures with changed instances, "
          f"{sum(swaps.values())} master swaps, {unpaired} unpaired")
    for (old, new), count in swaps.most_common(12):
        print(f"  {count:6d}  {old} -> {new}")
    return not only_a and not only_b and changed_cells == 0


def compare_texts(layout_a, top_a, layout_b, top_b):
    def collect(layout, top):
        texts = collections.Counter()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = top.begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.STexts
            while not shapes.at_end():
                text = shapes.shape().text.transformed(shapes.trans())
                texts[(info.layer, info.datatype, text.string, text.x, text.y)] += 1
                shapes.next()
        return texts

    texts_a = collect(layout_a, top_a)
    texts_b = collect(layout_b, top_b)
    differing = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    print(f"texts: {sum(texts_a.values())} and {sum(texts_b.values())}, {differing} differ")
    return differing == 0


def xor_layers(layout_a, top_a, layout_b, top_b, threads, samples):
    store = db.DeepShapeStore()
    store.threads = threads

    layers = {}
    for label, layout in (("a", layout_a), ("b", layout_b)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[label] = index

    dbu = layout_a.dbu
    total = 0
    print(f"xor: {len(layers)} layers, deep mode, {threads} threads")
    print(f"  {'layer':>8}  {'shapes a':>10}  {'shapes b':>10}  {'xor':>8}  {'area um2':>10}  extent")
    for (layer, datatype), indexes in sorted(layers.items()):
        start = time.time()
        region_a = db.Region(top_a.begin_shapes_rec(indexes["a"]), store) if "a" in indexes else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(indexes["b"]), store) if "b" in indexes else db.Region()
        difference = region_a ^ region_b
        count = difference.count()
        total += count

        extent = "-"
        if count:
            box = difference.bbox()
            extent = f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f} {box.top * dbu:.3f})"
        print(f"  {layer:>5}/{datatype:<2}  {region_a.count():>10}  {region_b.count():>10}  {count:>8}  "
              f"{difference.area() * dbu * dbu:>10.4f}  {extent}  {time.time() - start:.0f} s")

        for polygon in itertools.islice(difference.each(), samples):
            box = polygon.bbox()
            print(f"            at ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
                  f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f} um")

    print(f"xor: {total} differing polygons in all")
    return total == 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--samples", type=int, default=5, help="differing shapes to list per layer")
    arguments = parser.parse_args()

    try:
        same_records = compare_records(arguments.gds_a, arguments.gds_b)

        layout_a = db.Layout()
        layout_a.read(arguments.gds_a)
        layout_b = db.Layout()
        layout_b.read(arguments.gds_b)
        top_a = top_cell(layout_a, arguments.gds_a)
        top_b = top_cell(layout_b, arguments.gds_b)
        if layout_a.dbu != layout_b.dbu:
            raise ValueError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
        print(f"top cells: {top_a.name} and {top_b.name}, dbu {layout_a.dbu:g} um")

        same_cells = compare_cells(layout_a, layout_b)
        same_texts = compare_texts(layout_a, top_a, layout_b, top_b)
        same_shapes = xor_layers(layout_a, top_a, layout_b, top_b, arguments.threads, arguments.samples)
    except Exception as error:
        # a crash must never read as a difference, which exits with 1
        print(f"FAIL could not compare: {type(error).__name__}: {error}")
        return 2

    if same_cells and same_texts and same_shapes:
        note = "" if same_records else ", though the record streams differ"
        print(f"SAME layout{note}")
        return 0
    print("DIFFERENT layout")
    return 1


if __name__ == "__main__":
    sys.exit(main())
