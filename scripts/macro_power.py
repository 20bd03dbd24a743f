#!/usr/bin/env python3
"""Register-file load counted by sign-off's power check, against the specification's peak load.

    scripts/macro_power.py TOP_INSTANCES PARTITION_INSTANCES [--out FILE]

Reads sign-off's power/instances.tsv of both levels and lists each register
file with the power that the report gives it. Each 64x64 must count at least
2.0 mW and each 128x64 at least 3.0 mW (the specification's peak load), and
there must be five 64x64 in the top and four 128x64 in the partition. Any
other count, a missing column or an unparsed figure fails.
"""
import argparse
import csv
import sys

PEAK_MW = {"fakeregfile_64x64": 2.0, "fakeregfile_128x64": 3.0}
EXPECTED = {("ifu", "fakeregfile_64x64"): 5, ("ifu_predictor", "fakeregfile_128x64"): 4}


def read(path, level):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise SystemExit(f"FAIL macro_power: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            if row["cell"] in PEAK_MW:
                try:
                    watts = float(row["total_w"])
                except ValueError:
                    raise SystemExit(f"FAIL macro_power: unparsed power in {path}: {row}")
                rows.append((level, row["instance"], row["cell"], watts * 1e3))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("--out")
    args = parser.parse_args()
    rows = read(args.top, "ifu") + read(args.partition, "ifu_predictor")
    lines = [f"{'level':<14} {'instance':<42} {'cell':<20} {'mW':>7} {'peak mW':>8}"]
    failures = []
    for level, instance, cell, mw in rows:
        lines.append(f"{level:<14} {instance:<42} {cell:<20} {mw:7.3f} {PEAK_MW[cell]:8.1f}")
        if mw < PEAK_MW[cell]:
            failures.append(f"{instance} counts {mw:.3f} mW, below {PEAK_MW[cell]} mW")
    for (level, cell), count in EXPECTED.items():
        found = sum(1 for row in rows if row[0] == level and row[2] == cell)
        if found != count:
            failures.append(f"{level} has {found} {cell}, expected {count}")
    others = [row for row in rows if (row[0], row[2]) not in EXPECTED]
    for level, instance, cell, _ in others:
        failures.append(f"{cell} {instance} in {level} is not in the plan")
    total = sum(row[3] for row in rows)
    lines.append(f"total {total:.2f} mW for {len(rows)} register files, "
                 f"{sum(PEAK_MW[row[2]] for row in rows):.1f} mW at the specification's peak load")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text + "\n")
    if failures:
        for failure in failures:
            print(f"FAIL macro_power: {failure}")
        sys.exit(1)
    print("PASS macro_power: every register file counts at least its peak-load power")


if __name__ == "__main__":
    main()
