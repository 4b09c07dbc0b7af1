#!/usr/bin/env python3
# Map of the spare cell groups

import argparse
import re
import subprocess
import sys

# Region colours, in the order in which the placement stage makes the groups
COLOURS = {"spread": "#d62728", "detector": "#1f77b4", "demodulator": "#2ca02c",
           "sequencer": "#9467bd", "registers": "#ff7f0e",
           "lane0": "#8c564b", "lane1": "#8c564b", "lane2": "#8c564b", "lane3": "#8c564b"}


def fail(message):
    print(f"Spare map: {message}")
    print("Spare map: FAIL")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                macro = re.match(r"\s*MACRO (\S+)", line) or re.match(r"SITE\s+(\S+)\s*$", line)
                if macro:
                    name = macro.group(1)
                size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if size and name:
                    sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    core_rows = []
    macros = []
    spares = {}
    pockets = {}
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) / units for value in found.groups()]
            found = re.match(r"\s*- (lane\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                pockets[found.group(1)] = [int(value) / units for value in found.groups()[1:]]
            found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
            if found:
                site, x, y, count, step = found.groups()
                x, y = int(x) / units, int(y) / units
                core_rows.append((x, y, x + int(count) * int(step) / units, y + sizes[site][1]))
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                x, y = int(x) / units, int(y) / units
                if master.startswith("RM_IHPSG13"):
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, x + width, y + height))
                group = re.match(r"spare_(\d+)_\d+_", name)
                if group:
                    box = spares.setdefault(int(group.group(1)), [x, y, x, y])
                    width, height = sizes[master]
                    box[0], box[1] = min(box[0], x), min(box[1], y)
                    box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    if not macros or not spares:
        fail(f"{path} has no macros or no spare cells")
    return die, core_rows, macros, spares, pockets


def read_regions(report):
    # Groups per region from the tie-high count, grid first and then the units in order
    order = []
    with open(report) as lines:
        for line in lines:
            region, master, count = line.split()
            if master == "sg13g2_tiehi":
                order.append((region, int(count)))
    order.sort(key=lambda item: list(COLOURS).index(item[0]))
    regions = []
    for region, count in order:
        regions += [region] * count
    return regions


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cell groups over the core")
    parser.add_argument("flow", help="layout folder with final.def and reports/3_spares.txt")
    parser.add_argument("--def", dest="def_name", default="final.def", help="DEF in the layout folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=600)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, rows, macros, spares, pockets = read_def(f"{args.flow}/{args.def_name}", sizes)
    regions = read_regions(f"{args.flow}/reports/3_spares.txt")
    if len(regions) != len(spares):
        fail(f"the report gives {len(regions)} groups and the DEF holds {len(spares)}")
    print(f"Spare map: {len(spares)} groups, {len(macros)} macros, {len(pockets)} lane pockets")

    # Check that every lane group lies inside its pocket
    for group, region in zip(sorted(spares), regions):
        if not region.startswith("lane"):
            continue
        if region not in pockets:
            fail(f"group {group} belongs to {region}, which the DEF does not hold")
        x0, y0, x1, y1 = spares[group]
        px0, py0, px1, py1 = pockets[region]
        if x0 < px0 or y0 < py0 or x1 > px1 or y1 > py1:
            fail(f"group {group} at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) lies outside pocket {region}")
        print(f"Spare map: group {group} inside pocket {region} at ({x0:.2f}, {y0:.2f})")

    # Scale the die to the picture, y upwards
    scale = args.pixels / (die[2] - die[0])

    def point(x, y):
        return f"{(x - die[0]) * scale:.1f},{(die[3] - y) * scale:.1f}"

    if not rows:
        fail("the DEF has no rows")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    draw = ["-fill", "none", "-stroke", "#444444", "-draw",
            f"rectangle {point(core[0], core[3])} {point(core[2], core[1])}"]
    draw += ["-stroke", "#8c564b"]
    for box in pockets.values():
        draw += ["-draw", f"rectangle {point(box[0], box[3])} {point(box[2], box[1])}"]
    draw += ["-fill", "#bbbbbb", "-stroke", "none"]
    for box in macros:
        draw += ["-draw", f"rectangle {point(box[0], box[3])} {point(box[2], box[1])}"]
    for group, region in zip(sorted(spares), regions):
        x0, y0, x1, y1 = spares[group]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        draw += ["-fill", COLOURS[region], "-draw",
                 f"rectangle {point(centre_x - 20, centre_y + 20)} {point(centre_x + 20, centre_y - 20)}"]
    command = ["convert", "-size", f"{args.pixels}x{args.pixels}", "xc:white"] + draw + [args.out]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert failed: {result.stderr.strip()}")
    print(f"Spare map: wrote {args.out}")


if __name__ == "__main__":
    main()
