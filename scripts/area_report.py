#!/usr/bin/env python3
"""Standard-cell area by unit and by kind, from a flat netlist and the placed netlist."""
import argparse
import collections
import re
import sys

SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}

# Units by instance path, most specific first
UNITS = [
    (r"u_core\.u_lane\d\.", "lane receivers"),
    (r"u_core\.u_lane_rd\d\.", "lane read ports"),
    (r"u_core\.u_align\.", "aligner"),
    (r"u_core\.u_chan\.", "channelizer"),
    (r"u_core\.u_resamp\.", "resampler"),
    (r"u_core\.u_hist\.", "history interface"),
    (r"u_core\.u_cmul\.", "multiplier array"),
    (r"u_core\.u_det\.", "burst detector"),
    (r"u_core\.u_dem\.", "joint demodulator"),
    (r"u_core\.u_dec\d\.", "frame decoders"),
    (r"u_core\.u_canc\.", "canceller"),
    (r"u_core\.u_seq\.", "sequencer"),
    (r"u_core\.u_msgq\.", "message FIFO"),
    (r"u_core\.u_spi\.", "SPI port"),
    (r"u_core\.u_regs\.", "registers"),
    (r"", "top and reset"),
]

# Storage arrays built of flops: the lane buffers, the message FIFO, the
# channelizer's ring, the resampler's rows, the sequencer's tables, the
# demodulator's decided levels and the detector's sample buffers
STORAGE = r"(g_row(\[\d+\])?\.row|u_msgq\.row_data|u_chan\.ring|u_resamp\.(row|previous)|u_seq\.(rt|ft)_\w+|u_dem\.sym_bits|u_det\.(window|line))\b"

# Registers that hold a product, sum or accumulation
ARITHMETIC = (r"u_cmul\.(k\d|sum_|diff_|product_)"
              r"|u_det\.(acc_|prod_|cordic_|d_re|d_im|plus_|minus_|best_mag|corr_|metric(_old|_mid)?\b|peak_metric)"
              r"|u_dem\.(bm_half|metric|g_held\.held_metric|g_banks|term|hold_|proj|rho8|sum_|drift|turn|theta|coupling|track_|error)"
              r"|u_chan\.(g_power|power_|product|filter_|branch_|term|out_|held_|acc_)"
              r"|u_canc\.(staged|phasor|weight|theta|reference|phase|track_)"
              r"|u_resamp\.(product_|base_|diff_|current_)")

KINDS = ["flops, scan twins", "register files, flops", "register files, read logic", "clock gates",
         "multipliers and adders", "multiplexer cells", "buffers and inverters", "other logic"]


def read_liberty(paths):
    """Return cell areas and the output pins of every cell."""
    areas, outputs = {}, collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found[1]
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found[1])
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found[2]
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin and found[1] == "output":
                outputs[cell].add(pin)
    return areas, outputs


NET = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?")


def read_netlist(path):
    """Return instances as (name, cell, {pin: [nets]}) and the module's output ports."""
    text = open(path).read()
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)", text, re.M))
    instances = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = [net.strip() for net in NET.findall(re.sub(r"\d+'[bh][0-9a-fA-F]+", "", expr))]
        instances.append((name.lstrip("\\").strip(), cell, pins))
    return instances, ports


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top and reset"


def is_sequential(cell):
    return bool(re.match(r"sg13g2_(s?df|dl|lgcp|slgcp)", cell)) or cell.startswith("RM_") or "IOPad" in cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--placed", help="placed netlist of the same design, for the cells that the flow adds")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="reStructuredText table to write")
    parser.add_argument("--label", default="a build", help="name of the build in the table's header")
    args = parser.parse_args()

    areas, outputs = read_liberty(args.liberty)
    print(f"area_report: reading {args.netlist}", file=sys.stderr)
    instances, _ = read_netlist(args.netlist)
    missing = sorted({cell for _, cell, _ in instances if cell not in areas})
    if missing:
        sys.exit(f"area_report: no area for {', '.join(missing)}")

    driver = {}
    for index, (name, cell, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    driver[net] = index

    # Label every combinational cell with the sinks whose input cone holds it
    inputs = [[net for pin, nets in pins.items() if pin not in outputs[cell] for net in nets]
              for name, cell, pins in instances]
    sink_units = [set() for _ in instances]
    arithmetic_cone = [False] * len(instances)
    for index, (name, cell, pins) in enumerate(instances):
        if not is_sequential(cell):
            continue
        unit = unit_of(name)
        arith = bool(re.search(ARITHMETIC, name))
        stack = [driver[net] for net in inputs[index] if net in driver]
        while stack:
            current = stack.pop()
            if is_sequential(instances[current][1]):
                continue
            if unit in sink_units[current] and (arithmetic_cone[current] or not arith):
                continue
            sink_units[current].add(unit)
            arithmetic_cone[current] |= arith
            stack.extend(driver[net] for net in inputs[current] if net in driver)

    # Mark the read logic of the storage arrays: cells fed by storage flops
    readers = collections.defaultdict(list)
    for index, nets in enumerate(inputs):
        for net in nets:
            readers[net].append(index)
    read_logic = [False] * len(instances)
    for index, (name, cell, pins) in enumerate(instances):
        if not re.search(STORAGE, name) or not is_sequential(cell):
            continue
        stack = [reader for pin, nets in pins.items() if pin in outputs[cell] for net in nets for reader in readers[net]]
        while stack:
            current = stack.pop()
            ccell = instances[current][1]
            if read_logic[current] or is_sequential(ccell):
                continue
            # Stop at arithmetic: a sum of stored values is no longer the read
            if arithmetic_cone[current] and not re.match(r"sg13g2_(mux|a22oi|a221oi|a222oi|nand2|nand4|o21ai|a21oi|nor2|nand3|inv|buf)", ccell):
                continue
            read_logic[current] = True
            stack.extend(reader for pin, nets in instances[current][2].items() if pin in outputs[ccell]
                         for net in nets for reader in readers[net])

    table = collections.defaultdict(float)
    for index, (name, cell, pins) in enumerate(instances):
        if cell.startswith("RM_") or "IOPad" in cell:
            continue
        if cell in SCAN_TWINS:
            kind = "register files, flops" if re.search(STORAGE, name) else "flops, scan twins"
            table[unit_of(name), kind] += areas[SCAN_TWINS[cell]]
            continue
        if re.match(r"sg13g2_s?lgcp", cell):
            table[unit_of(name), "clock gates"] += areas[cell]
            continue
        if read_logic[index]:
            kind = "register files, read logic"
        elif re.match(r"sg13g2_mux", cell):
            kind = "multiplexer cells"
        elif re.match(r"sg13g2_(buf|inv)", cell):
            kind = "buffers and inverters"
        elif arithmetic_cone[index]:
            kind = "multipliers and adders"
        else:
            kind = "other logic"
        units = sorted(sink_units[index]) or [unit_of(name)]
        for unit in units:
            table[unit, kind] += areas[cell] / len(units)

    # Cells that the flow adds, from the placed netlist
    added = collections.defaultdict(float)
    if args.placed:
        print(f"area_report: reading {args.placed}", file=sys.stderr)
        names = {name for name, _, _ in instances}
        placed, _ = read_netlist(args.placed)
        for name, cell, pins in placed:
            if name in names or cell not in areas or cell.startswith("RM_") or "IOPad" in cell:
                continue
            if re.match(r"sg13g2_(fill|decap|antenna)", cell) or "bondpad" in cell or "Corner" in cell or "Filler" in cell:
                continue
            if "spare" in name:
                added["spare cells"] += areas[SCAN_TWINS.get(cell, cell)]
            elif re.match(r"sg13g2_(buf|inv|dly)", cell):
                added["buffers and inverters added by the flow"] += areas[cell]
            elif re.match(r"sg13g2_tie", cell):
                added["tie cells added by the flow"] += areas[cell]
            else:
                added["other cells added by the flow"] += areas[SCAN_TWINS.get(cell, cell)]

    units = [unit for _, unit in UNITS]
    totals = {unit: sum(table[unit, kind] for kind in KINDS) for unit in units}
    kind_totals = {kind: sum(table[unit, kind] for unit in units) for kind in KINDS}
    total = sum(totals.values())

    header = ["Unit"] + KINDS + ["Total"]
    rows = [[unit] + [f"{table[unit, kind]:,.0f}" for kind in KINDS] + [f"{totals[unit]:,.0f}"]
            for unit in sorted(units, key=lambda unit: -totals[unit])]
    rows.append(["Total"] + [f"{kind_totals[kind]:,.0f}" for kind in KINDS] + [f"{total:,.0f}"])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)

    items = sorted(((table[key], key) for key in table), reverse=True)[:5]
    lines.append("")
    lines.append("Largest items, um2:")
    lines.append("")
    for value, (unit, kind) in items:
        lines.append(f"* {unit}, {kind}: {value:,.0f}")
    if added:
        lines.append("")
        lines.append("Cells that the flow adds, um2:")
        lines.append("")
        for key, value in sorted(added.items(), key=lambda item: -item[1]):
            lines.append(f"* {key}: {value:,.0f}")
    text = "\n".join(lines) + "\n"
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f".. Generated by scripts/area_report.py (make area-report) from the flat synthesis\n"
                         f".. and the placed netlist of {args.label}; do not edit.\n\n")
            handle.write(text)


if __name__ == "__main__":
    main()
