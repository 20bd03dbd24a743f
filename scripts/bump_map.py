#!/usr/bin/env python3
"""Bump map check of ifu against the partition's placed outline."""

import argparse
import csv
import os
import subprocess
import sys

PITCH = 50.0
# Pads are 16 um square, as the flow's IR sources and floorplan checks take them.
PAD = 16.0
RAILS = ("VDD", "VSS", "VDD_PRED")
TOLERANCE = 0.001
STAGES = ("6_final", "5_route", "4_cts", "3_place", "2_floorplan")


def fail(message):
    print(f"FAIL bump_map: {message}")
    sys.exit(1)


def newest_odb(results):
    for stage in STAGES:
        path = os.path.join(results, stage + ".odb")
        if os.path.exists(path):
            return path
    fail(f"no placed database in {results}")


def read_outline(odb, scratch):
    """Die and u_predictor boxes in um, from openroad."""
    os.makedirs(scratch, exist_ok=True)
    script = os.path.join(scratch, "outline.tcl")
    with open(script, "w") as stream:
        stream.write(
            "set block [ord::get_db_block]\n"
            "proc um {box} {\n"
            "  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
            " [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]\n"
            "}\n"
            "puts \"DIE [um [$block getDieArea]]\"\n"
            "set inst [$block findInst u_predictor]\n"
            "if {$inst ne \"NULL\" && [$inst isPlaced]} {\n"
            "  puts \"PARTITION [um [$inst getBBox]]\"\n"
            "}\n"
        )
    try:
        result = subprocess.run(
            ["openroad", "-exit", "-no_splash", "-threads", "1", "-db", odb, script],
            capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not run: {error}")
    boxes = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ("DIE", "PARTITION") and len(words) == 5:
            boxes[words[0]] = tuple(float(word) for word in words[1:])
    if result.returncode != 0 or "DIE" not in boxes:
        fail(f"openroad could not read {odb}: {result.stderr.strip()[-300:]}")
    if "PARTITION" not in boxes:
        fail(f"u_predictor is not placed in {odb}")
    return boxes["DIE"], boxes["PARTITION"]


def read_sites(path):
    sites = []
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["site", "x_um", "y_um", "rail"]:
        fail(f"{path} does not start with site,x_um,y_um,rail")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4:
            fail(f"{path} line {number} has {len(row)} fields")
        name, x, y, rail = (field.strip() for field in row)
        try:
            sites.append((name, float(x), float(y), rail))
        except ValueError:
            fail(f"{path} line {number} has a bad coordinate")
    if not sites:
        fail(f"{path} has no sites")
    return sites


def spacing_ok(values):
    return all(abs(b - a - PITCH) <= TOLERANCE for a, b in zip(values, values[1:]))


def distinct(values):
    result = []
    for value in sorted(values):
        if not result or value - result[-1] > TOLERANCE:
            result.append(value)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", default="flow/ifu/bumps.csv")
    parser.add_argument("--odb", help="top database (default: newest stage in build/ifu)")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    odb = args.odb or newest_odb("build/ifu/results/asap7/ifu/base")
    if not os.path.exists(odb):
        fail(f"missing {odb}")
    sites = read_sites(args.csv)
    die, partition = read_outline(odb, "build/checks/bumps")

    faults = []
    half = PAD / 2

    def inside(box, x, y):
        return (x - half >= box[0] - TOLERANCE and x + half <= box[2] + TOLERANCE
                and y - half >= box[1] - TOLERANCE and y + half <= box[3] + TOLERANCE)

    def overlaps(box, x, y):
        return x + half > box[0] and x - half < box[2] and y + half > box[1] and y - half < box[3]

    # rails and names
    names = [site[0] for site in sites]
    if len(set(names)) != len(names):
        faults.append("repeated site names")
    for name, x, y, rail in sites:
        if rail not in RAILS:
            faults.append(f"{name} has rail '{rail}'")
        if not inside(die, x, y):
            faults.append(f"{name} pad leaves the die")

    # full array at the pitch
    columns = distinct(site[1] for site in sites)
    rows = distinct(site[2] for site in sites)
    if not spacing_ok(columns) or not spacing_ok(rows):
        faults.append(f"pitch is not {PITCH:g} um (x {columns}, y {rows})")
    grid = {}
    for name, x, y, rail in sites:
        column = min(range(len(columns)), key=lambda i: abs(columns[i] - x))
        row = min(range(len(rows)), key=lambda i: abs(rows[i] - y))
        if (column, row) in grid:
            faults.append(f"{name} shares a site with {grid[(column, row)][0]}")
        grid[(column, row)] = (name, x, y, rail)
    if len(grid) != len(columns) * len(rows):
        faults.append(f"{len(grid)} sites fill {len(columns)} x {len(rows)} positions")

    # partition
    inner = {key for key, site in grid.items() if inside(partition, site[1], site[2])}
    pred = [key for key, site in grid.items() if site[3] == "VDD_PRED"]
    if len(pred) != 2:
        faults.append(f"{len(pred)} VDD_PRED sites, exactly 2 required")
    for key in pred:
        if key not in inner:
            faults.append(f"{grid[key][0]} (VDD_PRED) pad is not inside the partition")
    for key, site in grid.items():
        if site[3] == "VDD" and overlaps(partition, site[1], site[2]):
            faults.append(f"{site[0]} (VDD) pad lies over the partition")

    # Sites one pitch from an inner site, outside the partition, return its
    # current and must be VSS.
    beside = set()
    for column, row in inner:
        for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            key = (column + step[0], row + step[1])
            if key in grid and key not in inner:
                beside.add(key)
    for key in sorted(beside):
        if grid[key][3] != "VSS":
            faults.append(f"{grid[key][0]} beside the partition is {grid[key][3]}")

    # map, north row first; * marks a pad inside the partition
    print(f"bump map of {args.csv}, partition {partition[0]:g} {partition[1]:g} "
          f"{partition[2]:g} {partition[3]:g} um from {odb}, {PAD:g} um pads")
    print("  y_um     " + "".join(f"x {x:<13.3f}" for x in columns))
    for row in reversed(range(len(rows))):
        cells = []
        for column in range(len(columns)):
            site = grid.get((column, row))
            text = "-" if site is None else f"{site[0]} {site[3]}"
            if (column, row) in inner:
                text += " *"
            cells.append(f"{text:<15}")
        print(f"  {rows[row]:<8.3f} " + "".join(cells))

    counts = ", ".join(f"{sum(1 for s in sites if s[3] == rail)} {rail}" for rail in RAILS)
    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail(f"{len(faults)} faults; {counts}")
    print(f"PASS bump_map: {len(sites)} sites at {PITCH:g} um pitch ({counts}), "
          f"both VDD_PRED pads inside the partition, {len(beside)} sites beside it all VSS")


if __name__ == "__main__":
    main()
