# Pad table from the final DEF

import argparse
import re
import sys

BOND_PAD = "bondpad_70x70"
BOND_HALF_UM = 35.0
PAD_CELLS = {
    "sg13g2_IOPadIn": ("in", ""),
    "sg13g2_IOPadOut4mA": ("out", "4 mA"),
    "sg13g2_IOPadOut16mA": ("out", "16 mA"),
    "sg13g2_IOPadOut30mA": ("out", "30 mA"),
    "sg13g2_IOPadVdd": ("power", ""),
    "sg13g2_IOPadVss": ("ground", ""),
    "sg13g2_IOPadIOVdd": ("power", ""),
    "sg13g2_IOPadIOVss": ("ground", ""),
}
SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
BEGIN = ".. Pad table begins, written by scripts/pad_table.py"
END = ".. Pad table ends"


def fail(message):
    print(f"Pad table: FAIL, {message}")
    sys.exit(1)


# Read the die, the pad and bond pad cells and the signal pins
def read_def(path):
    units = None
    die = None
    cells = {}
    pins = {}
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[2] / units, numbers[3] / units
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                placed = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed and (placed.group(2) in PAD_CELLS or placed.group(2) == BOND_PAD):
                    name = placed.group(1).replace("\\", "")
                    x, y = int(placed.group(3)), int(placed.group(4))
                    cells[name] = (placed.group(2), x, y)
            elif section == "pins":
                start = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
                if start:
                    pin = start.group(1).replace("\\", "")
                    pins[pin] = {"use": "SIGNAL", "places": []}
                use = re.search(r"\+ USE (\w+)", line)
                if use and pin:
                    pins[pin]["use"] = use.group(1)
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if place and pin:
                    pins[pin]["places"].append((int(place.group(1)), int(place.group(2))))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not pins:
        fail(f"{path} has no PINS section")
    return units, die, cells, pins


# Convert database units to um
def um(point, units):
    return point[0] / units, point[1] / units


# Side of a bond pad, from its nearest die edge
def side_of(x, y, die):
    distances = {"south": y, "north": die[1] - y, "west": x, "east": die[0] - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--doc", help="document whose pad table is replaced")
    args = parser.parse_args()

    units, die, cells, pins = read_def(args.def_path)
    print(f"Pad table: die {die[0]:.2f} x {die[1]:.2f} um, {len(cells)} pad and bond pad cells, {len(pins)} pins")

    # Find each signal pin by its bond pad centre
    signal_at = {}
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL":
            if len(pin["places"]) != 1:
                fail(f"signal pin {name} has {len(pin['places'])} places")
            signal_at[pin["places"][0]] = name

    # Pair each bond pad with its pad cell
    pads = []
    unpinned = []
    for name, (cell, x, y) in cells.items():
        if cell != BOND_PAD:
            continue
        if not name.startswith("IO_BOND_"):
            fail(f"bond pad {name} names no pad cell")
        pad_name = name[len("IO_BOND_"):]
        if pad_name not in cells:
            fail(f"bond pad {name} has no pad cell {pad_name}")
        pad_cell = cells[pad_name][0]
        # Match centres in database units, because a centre such as 94.265 um sums
        # to a different float from the pin's own place
        half = round(BOND_HALF_UM * units)
        centre = (x + half, y + half)
        if pad_cell in SUPPLY_NETS:
            signal = SUPPLY_NETS[pad_cell]
            if centre not in pins.get(signal, {}).get("places", []):
                print(f"Pad table: supply pad {pad_name} at {um(centre, units)} has no pin of {signal} in the DEF")
                unpinned.append(centre)
        elif centre in signal_at:
            signal = signal_at.pop(centre)
        else:
            fail(f"bond pad {name} at {um(centre, units)} is no signal pin")
        direction, drive = PAD_CELLS[pad_cell]
        pads.append((side_of(*um(centre, units), die), centre, signal, direction, pad_cell, drive))
    if signal_at:
        fail(f"signal pins without a bond pad: {', '.join(sorted(signal_at.values()))}")

    # Number the pads counterclockwise from the south-west corner
    sort_keys = {
        "south": lambda pad: pad[1][0],
        "east": lambda pad: pad[1][1],
        "north": lambda pad: -pad[1][0],
        "west": lambda pad: -pad[1][1],
    }
    rows = []
    unpinned_rows = []
    for side in ("south", "east", "north", "west"):
        on_side = sorted((pad for pad in pads if pad[0] == side), key=sort_keys[side])
        for order, (_, centre, signal, direction, pad_cell, drive) in enumerate(on_side, 1):
            rows.append((str(len(rows) + 1), side, str(order), f"``{signal}``", direction,
                         f"{centre[0] / units:.3f}", f"{centre[1] / units:.3f}", f"``{pad_cell}``", drive))
            if centre in unpinned:
                unpinned_rows.append(f"{len(rows)} ({signal})")
        print(f"Pad table: {side} side holds {len(on_side)} pads")
    signals = sum(1 for row in rows if row[4] in ("in", "out"))
    print(f"Pad table: {len(rows)} pads, {signals} signal and {len(rows) - signals} supply")

    # Write the table in reStructuredText
    header = ("Pad", "Side", "Order", "Signal", "Dir", "X, um", "Y, um", "Cell", "Drive")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = "\n".join(lines)
    if unpinned_rows:
        table += (f"\n\nThe final DEF, and so the abstract, has no pin on pads {' and '.join(unpinned_rows)}. "
                  "Their bond pads are in the GDS and joined to their supply in the netlist, so bond them "
                  "as the table gives.")

    if not args.doc:
        print(table)
        return
    text = open(args.doc).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{args.doc} needs exactly one pair of pad table markers")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(args.doc, "w") as doc:
        doc.write(f"{head}{BEGIN}\n\n{table}\n\n{END}{tail}")
    print(f"Pad table: written into {args.doc}")


if __name__ == "__main__":
    main()
