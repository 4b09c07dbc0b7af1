#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/flow")
DEF = Path(sys.argv[2]) if len(sys.argv) > 2 else BUILD / "5_placed.def"
UTILIZATION = 56.0
HALO = 40.0
SIDES = {"north": ["core_clk", "rst_n"],
         "west": [f"lane{k}_{pin}" for k in (0, 1) for pin in ("clk", "data", "frame")],
         "east": [f"lane{k}_{pin}" for k in (2, 3) for pin in ("clk", "data", "frame")],
         "south": ["spi_clk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "scan_en"]
         + [f"scan_{way}[{k}]" for way in ("in", "out") for k in range(8)]}
ORIENTATION = {0: "N", 1: "E", 2: "FS", 3: "W"}
HISTORY_SIDE = {0: "north", 1: "east", 2: "south", 3: "west"}
CHAIN_UNITS = {3: "u_core.u_lane0.", 4: "u_core.u_lane1.", 5: "u_core.u_lane2.", 6: "u_core.u_lane3.", 7: "u_core.u_spi."}
CHAIN_CLOCKS = {3: "lane0_clk", 4: "lane1_clk", 5: "lane2_clk", 6: "lane3_clk", 7: "spi_clk"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def unescape(name):
    return name.replace("\\", "")


# Read the DEF
print(f"Reading {DEF}")
text = DEF.read_text()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?:.|\n)*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
    components[unescape(name)] = (master, int(x) / dbu, int(y) / dbu, orient)
nets = {}
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
section = text[text.index("\nNETS"):text.index("END NETS")]
for block in (special + section).split(";\n"):
    head = re.match(r"\s*- (\S+)", block)
    if head:
        nets[unescape(head[1])] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
blockages = [tuple(int(v) / dbu for v in found[1:]) for found in
             re.findall(r"- PLACEMENT( \+ SOFT)?\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text) if not found[0]]
routed_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section))
print(f"{len(components)} components, {len(nets)} nets, {len(blockages)} hard blockages")

# Core and utilization from the floorplan stage
log = (BUILD / "1_floorplan.log").read_text()
size = re.search(r"Floorplan: core ([\d.]+) um square, die ([\d.]+) um, utilization ([\d.]+) %", log)
core_side, die_side, utilization = map(float, size.groups())
check(abs(die[2] - die[0] - die[3] + die[1]) < 0.01, f"die is square ({die[2] - die[0]:.2f} um)")
check(utilization <= UTILIZATION + 0.5, f"starting utilization {utilization:.1f} % is at most {UTILIZATION} %")
margin = (die_side - core_side) / 2
core = (margin, margin, margin + core_side, margin + core_side)
centre = margin + core_side / 2

# Pads on their sides
pin_of = {}
for net, pins in nets.items():
    ports = [pin for inst, pin in pins if inst == "PIN"]
    pads = [inst for inst, pin in pins if inst != "PIN" and components.get(inst, ("",))[0].startswith("sg13g2_IOPad")]
    for port in ports:
        if pads:
            pin_of[unescape(port)] = pads[0]


def side_of(x, y):
    distances = {"west": x, "east": die[2] - x, "south": y, "north": die[3] - y}
    return min(distances, key=distances.get)


for side, ports in SIDES.items():
    wrong = [port for port in ports if port not in pin_of or side_of(*components[pin_of[port]][1:3]) != side]
    check(not wrong, f"{side} pads hold {len(ports)} ports" + (f", not {', '.join(wrong)}" if wrong else ""))
for kind in ("IOPadVdd", "IOPadVss", "IOPadIOVdd", "IOPadIOVss"):
    sides = {side_of(x, y) for master, x, y, _ in components.values() if master == f"sg13g2_{kind}"}
    check(sides == set(SIDES), f"{kind} pads on every side ({', '.join(sorted(sides))})")

# Macro sizes from their LEF
lefs = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
size_of = {}
for master in ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", (lefs / f"{master}.lef").read_text()).groups()
    size_of[master] = (float(width), float(height))


def outline(master, x, y, orient):
    width, height = size_of[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_band(master, x, y, orient):
    """The strip of HALO beside the pin edge."""
    x0, y0, x1, y1 = outline(master, x, y, orient)
    return {"N": (x0, y0 - HALO, x1, y0), "FS": (x0, y1, x1, y1 + HALO),
            "W": (x1, y0, x1 + HALO, y1), "E": (x0 - HALO, y0, x0, y1)}[orient]


# History macros in the cross, pins to the centre
history = {name: value for name, value in components.items() if value[0].startswith("RM_IHPSG13_1P_1024x64")}
check(len(history) in (0, 8), f"{len(history)} history macros")
for name, (master, x, y, orient) in sorted(history.items()):
    channel = int(re.search(r"u_ram_c(\d)_s\d", name)[1])
    x0, y0, x1, y1 = outline(master, x, y, orient)
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    offset = (middle[0] - centre, middle[1] - centre)
    side = ("east" if offset[0] > 0 else "west") if abs(offset[0]) > abs(offset[1]) else ("north" if offset[1] > 0 else "south")
    check(orient == ORIENTATION[channel] and side == HISTORY_SIDE[channel],
          f"{name} is {orient} on the {side} side, planned {ORIENTATION[channel]} on the {HISTORY_SIDE[channel]}")
delay_lines = [name for name, value in components.items() if value[0].startswith("RM_IHPSG13_1P_256x48")]
check(len(delay_lines) in (0, 2), f"{len(delay_lines)} delay-line macros")

# Keep-outs along every macro's pin edge
for name, (master, x, y, orient) in sorted(components.items()):
    if not master.startswith("RM_IHPSG13"):
        continue
    band = pin_band(master, x, y, orient)
    covered = any(box[0] <= band[0] + 0.5 and box[1] <= band[1] + 0.5 and box[2] >= band[2] - 0.5
                  and box[3] >= band[3] - 0.5 for box in blockages)
    check(covered, f"{name} keeps {HALO:.0f} um clear along its pin edge")
    inside = [inst for inst, (cell, cx, cy, _) in components.items() if cell.startswith("sg13g2_")
              and not cell.startswith("sg13g2_IOPad") and band[0] < cx < band[2] - 0.5 and band[1] < cy < band[3] - 0.5]
    check(not inside, f"no cell sits in the keep-out of {name}" + (f" ({len(inside)} do)" if inside else ""))

# Every macro inside the core, on the manufacturing grid and clear of the others
macros = {name: outline(*value) for name, value in components.items() if value[0].startswith("RM_IHPSG13")}
for name, (x0, y0, x1, y1) in sorted(macros.items()):
    inside = core[0] - 0.01 <= x0 and x1 <= core[2] + 0.01 and core[1] - 0.01 <= y0 and y1 <= core[3] + 0.01
    on_grid = all(abs(v * 200 - round(v * 200)) < 1e-6 for v in (x0, y0))
    check(inside and on_grid, f"{name} lies in the core on the 5 nm grid")
    overlaps = [other for other, (a0, b0, a1, b1) in macros.items()
                if other != name and a0 < x1 and x0 < a1 and b0 < y1 and y0 < b1]
    check(not overlaps, f"{name} overlaps no other macro" + (f" ({overlaps[0]})" if overlaps else ""))

# Scan chains
flops = {name for name, value in components.items() if value[0].startswith("sg13g2_sdf")}
net_of = {}
for net, pins in nets.items():
    for inst, pin in pins:
        net_of[(inst, pin)] = net


def reached(net, pin_name):
    """The pins of this name behind a net, through the buffers and inverter pairs that repair put in."""
    found, seen, todo = [], set(), [(net, False)]
    while todo:
        net, inverted = todo.pop()
        if net is None or (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for inst, pin in nets.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == pin_name and not inverted:
                found.append(inst)
            elif pin == "A" and master.startswith("sg13g2_buf_"):
                todo.append((net_of.get((inst, "X")), inverted))
            elif pin == "A" and master.startswith("sg13g2_inv_"):
                todo.append((net_of.get((inst, "Y")), not inverted))
    return found


# Spare flops take the clock of their place, so a spare belongs to the chain of its clock
spares_on = {chain: {inst for inst in reached(net_of.get((pin_of.get(clock), "p2c")), "CLK") if inst.startswith("spare_")}
             for chain, clock in CHAIN_CLOCKS.items()}
other_spares = set().union(*spares_on.values())

chained = set()
for chain in range(8):
    pad = pin_of.get(f"scan_in[{chain}]")
    net = net_of.get((pad, "p2c"))
    members = []
    while True:
        loads = reached(net, "SCD")
        if len(loads) != 1 or loads[0] in members:
            break
        members.append(loads[0])
        net = net_of.get((loads[0], "Q"))
    out_pad = pin_of.get(f"scan_out[{chain}]")
    ends = bool(members) and out_pad in reached(net_of.get((members[-1], "Q")), "c2p")
    check(bool(members) and ends, f"chain {chain} runs from its scan input through {len(members)} flops to its scan output")
    if members:
        check("stage1" not in members[-1], f"chain {chain} ends on {members[-1]}, no synchronizer's first stage")
        unit = CHAIN_UNITS.get(chain)
        strays = [inst for inst in members if (unit and not inst.startswith(unit) and inst not in spares_on[chain])
                  or (not unit and (inst in other_spares or any(inst.startswith(other) for other in CHAIN_UNITS.values())))]
        check(not strays, f"chain {chain} holds only flops of its clock" + (f", not {strays[:3]}" if strays else ""))
    chained |= set(members)
check(chained == flops, f"{len(chained)} of {len(flops)} scan flops are on a chain")

# Scan enable through a buffer tree
scan_en_net = net_of.get((pin_of.get("scan_en"), "p2c"))
direct = sum(1 for inst, pin in nets.get(scan_en_net, []) if pin == "SCE")
enabled = set(reached(scan_en_net, "SCE"))
check(flops <= enabled, f"scan enable reaches {len(enabled & flops)} of {len(flops)} scan flops")
check(direct <= 16, f"scan enable pad drives {direct} scan enable pins directly, the rest through buffers")

# Routing layers
settings = (ROOT / "flow/settings.tcl").read_text()
top = re.search(r"set ::signal_layers Metal\d-(\w+)", settings)[1]
check(top == "Metal5", f"signals are routed up to {top}, planned Metal5")
check(routed_layers <= SIGNAL_LAYERS, f"signal wires lie on {', '.join(sorted(routed_layers)) or 'no layer yet'}")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
