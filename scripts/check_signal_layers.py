#!/usr/bin/env python3
"""Hold every signal wire of a routed DEF to Metal1 to Metal5, ports on the bond pads aside."""
import re
import sys
from pathlib import Path

DEF = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SIGNAL_VIAS = re.compile(r"^Via[1-4]")
PAD_MASTER = "bondpad_70x70"
PAD_SIZE = 70.0

failures = []
print(f"Reading {DEF}")

# Collect units, bond pad places, ports and signal wiring in one pass
units = None
pads = []
ports = []
section = None
net = None
net_count = 0
highest = {}
wire_faults = []
port = None
with DEF.open() as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        # Bond pads
        if section == "COMPONENTS" and words[0] == "-" and words[2] == PAD_MASTER:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not place:
                failures.append(f"bond pad {words[1]} has no place")
                continue
            pads.append((float(place.group(1)), float(place.group(2))))

        # Ports with their layer, shape and place
        elif section == "PINS":
            if words[0] == "-":
                port = {"name": words[1], "use": "SIGNAL"}
                ports.append(port)
            use = re.search(r"\+ USE (\w+)", line)
            if use:
                port["use"] = use.group(1)
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape:
                port["layer"] = shape.group(1)
                port["box"] = [float(value) for value in shape.groups()[1:]]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if place:
                port["at"] = (float(place.group(1)), float(place.group(2)))

        # Wires and vias of signal nets
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                net_count += 1
            for layer in re.findall(r"(?:\+ ROUTED|NEW) (\S+)", line):
                highest[layer] = highest.get(layer, 0) + 1
                if layer not in SIGNAL_LAYERS:
                    wire_faults.append(f"net {net}: wire on {layer}")
            for via in re.findall(r"\) (\w+)(?: ;)?\s*$", line):
                if not SIGNAL_VIAS.match(via):
                    wire_faults.append(f"net {net}: via {via}")

if units is None:
    failures.append("no UNITS line")
if net_count == 0:
    failures.append("no signal nets read")
print(f"{net_count} signal nets, wires by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(highest.items())))
failures.extend(wire_faults[:20])
if len(wire_faults) > 20:
    failures.append(f"and {len(wire_faults) - 20} more wiring faults")

# Accept a port above Metal5 only where a bond pad lies exactly under it
pad_ports = 0
for port in ports:
    if port["use"] in ("POWER", "GROUND"):
        continue
    if "layer" not in port or "at" not in port:
        failures.append(f"port {port['name']} has no shape or place")
        continue
    if port["layer"] in SIGNAL_LAYERS:
        continue
    x0, y0, x1, y1 = port["box"]
    centre = (port["at"][0] + (x0 + x1) / 2, port["at"][1] + (y0 + y1) / 2)
    side = PAD_SIZE * units
    covered = any(abs(x + side / 2 - centre[0]) < 1 and abs(y + side / 2 - centre[1]) < 1 for x, y in pads)
    if covered and abs(x1 - x0 - side) < 1 and abs(y1 - y0 - side) < 1:
        pad_ports += 1
    else:
        failures.append(f"port {port['name']} on {port['layer']} is not a bond pad")
print(f"{len(pads)} bond pads, {pad_ports} signal ports on them above Metal5")
if not pads:
    failures.append("no bond pads read")

for failure in failures:
    print("FAIL  " + failure)
print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
