#!/usr/bin/env python3
# Parasitics of the nets from the pad cells to their bond pads

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"Pad parasitics: FAIL, {message}", flush=True)
    sys.exit(1)


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        fail(f"no {section} section in the DEF")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def pad_nets(def_path):
    text = def_path.read_text()
    bond_pads = set()
    for statement in def_statements(text, "COMPONENTS"):
        name, master = statement.split()[1:3]
        if master == "bondpad_70x70":
            bond_pads.add(name.replace("\\", ""))
    if not bond_pads:
        fail(f"{def_path} places no bond pad")
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in def_statements(text, section):
            if re.search(r"\+ USE (POWER|GROUND)\b", statement):
                continue
            name = statement.split()[1].replace("\\", "")
            for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement):
                if instance.replace("\\", "") in bond_pads:
                    nets[name] = section
    if not nets:
        fail(f"{def_path} connects no net to a bond pad")
    return nets, len(bond_pads)


def spef_totals(spef_path):
    names = {}
    totals = {}
    unit = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, prefix = line.split()[1:3]
                scale = {"PF": 1.0, "FF": 1e-3}.get(prefix.upper())
                if scale is None:
                    fail(f"{spef_path}: capacitance unit {prefix} not understood")
                unit = float(value) * scale
            elif re.match(r"\*\d+ \S", line) and not totals:
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{spef_path}: cannot read '{line.strip()}'")
                totals[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2])
    if unit is None:
        fail(f"{spef_path} has no *C_UNIT")
    return {name: total * unit for name, total in totals.items()}


def main():
    parser = argparse.ArgumentParser(description="Capacitance of the nets from the pad cells to their bond pads")
    parser.add_argument("spef")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("--limit-pf", type=float, default=0.1)
    args = parser.parse_args()

    # Find the signal nets that reach a bond pad
    nets, bond_pads = pad_nets(Path(args.def_path))
    print(f"Pad parasitics: {len(nets)} signal nets reach the {bond_pads} bond pads in {args.def_path}", flush=True)

    # Check that each has parasitics and no more than its bond pad's own. None
    # of them has a wire, since each pad cell's pin abuts its bond pad.
    totals = spef_totals(args.spef)
    missing = sorted(name for name in nets if name not in totals)
    if missing:
        fail(f"{args.spef} has no parasitics for {len(missing)} pad nets: {' '.join(missing)}")
    over = sorted((totals[name], name) for name in nets if totals[name] > args.limit_pf)
    largest = max((totals[name], name) for name in nets)
    print(f"Pad parasitics: largest {largest[1]} at {largest[0]:.4f} pF, limit {args.limit_pf:g} pF", flush=True)
    if over:
        fail(f"{len(over)} pad nets above {args.limit_pf:g} pF, from {over[0][1]} at {over[0][0]:.4f} pF "
             f"to {over[-1][1]} at {over[-1][0]:.4f} pF")
    print("Pad parasitics: PASS", flush=True)


if __name__ == "__main__":
    main()
