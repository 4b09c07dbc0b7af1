#!/usr/bin/env python3
# Output pads at the board load

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GROUPS = [
    ("spi_miso", ["spi_miso"]),
    ("irq", ["irq"]),
    ("scan_out[7:0]", [f"scan_out[{bit}]" for bit in range(8)]),
]
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
SLEW_VARIABLE = "input_net_transition"
LOAD_VARIABLE = "total_output_net_capacitance"
BEGIN = ".. Pad load tables begin, written by scripts/pad_load_table.py"
END = ".. Pad load tables end"

# The kit has no fast SRAM view at -40 C, so the -55 C one stands in
SRAM_CORNERS = {"fast_1p32V_m40C": "fast_1p32V_m55C"}


class Failure(Exception):
    pass


def fail(message):
    print(f"Pad load: FAIL, {message}", flush=True)
    sys.exit(1)


# Split Liberty text into words and punctuation
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


# Read one group body into attributes, complex attributes and subgroups
def parse_group(words, at, kind, args):
    group = {"kind": kind, "args": args, "attrs": {}, "complex": {}, "groups": []}
    while at < len(words):
        word = words[at]
        if word == "}":
            return group, at + 1
        name = word
        at += 1
        if words[at] == ":":
            value = []
            at += 1
            while words[at] != ";":
                value.append(words[at].strip('"'))
                at += 1
            group["attrs"][name] = " ".join(value)
            at += 1
        elif words[at] == "(":
            values = []
            at += 1
            while words[at] != ")":
                if words[at] != ",":
                    values.append(words[at].strip('"'))
                at += 1
            at += 1
            if at < len(words) and words[at] == "{":
                child, at = parse_group(words, at + 1, name, values)
                group["groups"].append(child)
            else:
                group["complex"].setdefault(name, []).append(values)
                if at < len(words) and words[at] == ";":
                    at += 1
        else:
            raise Failure(f"unexpected '{words[at]}' after '{name}'")
    if kind != "file":
        raise Failure(f"group {kind} ({', '.join(args)}) is not closed")
    return group, at


def read_liberty(path):
    words = tokens(Path(path).read_text())
    try:
        top, _ = parse_group(words, 0, "file", [])
    except IndexError:
        raise Failure(f"{path} ends inside a statement")
    libraries = [group for group in top["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    if library["attrs"].get("time_unit") != "1ns":
        raise Failure(f"{path}: time unit {library['attrs'].get('time_unit')}, not 1ns")
    if library["complex"].get("capacitive_load_unit") != [["1", "pf"]]:
        raise Failure(f"{path}: capacitive load unit {library['complex'].get('capacitive_load_unit')}, not 1 pF")
    library["path"] = str(path)
    return library


def subgroups(group, kind, name=None):
    return [child for child in group["groups"] if child["kind"] == kind and (name is None or child["args"][:1] == [name])]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


# Find one table of the arc from a cell's input pin to its output pin
def find_table(library, cell_name, from_pin, to_pin, table_name):
    where = f"{Path(library['path']).name}: {cell_name}"
    cells = subgroups(library, "cell", cell_name)
    if len(cells) != 1:
        raise Failure(f"{where}: cell found {len(cells)} times")
    pins = subgroups(cells[0], "pin", to_pin)
    if len(pins) != 1:
        raise Failure(f"{where}: pin {to_pin} found {len(pins)} times")
    arcs = [arc for arc in subgroups(pins[0], "timing") if arc["attrs"].get("related_pin") == from_pin]
    if len(arcs) != 1:
        raise Failure(f"{where}: {len(arcs)} arcs from {from_pin} to {to_pin}")
    tables = subgroups(arcs[0], table_name)
    if len(tables) != 1:
        raise Failure(f"{where}: {from_pin} to {to_pin} has {len(tables)} {table_name} tables")
    table = tables[0]

    # Take the axes from the template unless the table gives its own
    templates = subgroups(library, "lu_table_template", table["args"][0] if table["args"] else "")
    if len(templates) != 1:
        raise Failure(f"{where}: template {table['args']} of {table_name} found {len(templates)} times")
    template = templates[0]
    axes = {}
    for number in ("1", "2"):
        variable = template["attrs"].get(f"variable_{number}")
        index = table["complex"].get(f"index_{number}") or template["complex"].get(f"index_{number}")
        if variable is None or index is None:
            raise Failure(f"{where}: {table_name} lacks variable or index {number}")
        axes[number] = (variable, numbers(index[0][0]))
    if {axes["1"][0], axes["2"][0]} != {SLEW_VARIABLE, LOAD_VARIABLE}:
        raise Failure(f"{where}: {table_name} has axes {axes['1'][0]} and {axes['2'][0]}")
    rows = [numbers(row) for row in table["complex"]["values"][0]]
    if len(rows) != len(axes["1"][1]) or any(len(row) != len(axes["2"][1]) for row in rows):
        raise Failure(f"{where}: {table_name} values do not fit its {len(axes['1'][1])} x {len(axes['2'][1])} indices")

    # Keep the rows by input slew
    if axes["1"][0] == LOAD_VARIABLE:
        rows = [list(column) for column in zip(*rows)]
        axes = {"1": axes["2"], "2": axes["1"]}
    return {"slews": axes["1"][1], "loads": axes["2"][1], "rows": rows, "pin": pins[0]}


# Bracket a value within an index, never beyond its ends
def bracket(index, value, what):
    if not index[0] <= value <= index[-1]:
        raise Failure(f"{what} {value:.4g} lies outside the table's {index[0]:g} to {index[-1]:g}")
    if len(index) == 1:
        return 0, 0, 0.0
    for low in range(len(index) - 1):
        if value <= index[low + 1]:
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])


def interpolate(table, slew, load):
    row_low, row_high, row_weight = bracket(table["slews"], slew, "input slew")
    column_low, column_high, column_weight = bracket(table["loads"], load, "load")
    rows = table["rows"]
    low = rows[row_low][column_low] + column_weight * (rows[row_low][column_high] - rows[row_low][column_low])
    high = rows[row_high][column_low] + column_weight * (rows[row_high][column_high] - rows[row_high][column_low])
    return low + row_weight * (high - low)


# Expand $PDK_ROOT and $FLOW_HOME in a configured path, which must exist
def existing(path_text):
    path = Path(os.path.expandvars(path_text))
    if "$" in str(path) or not path.is_file():
        fail(f"missing file {path}")
    return path


def read_config(path):
    config = tomllib.loads(Path(path).read_text())
    corners = [(corner["name"], [existing(lib) for lib in corner.get("extra_lib", [])]) for corner in config.get("corner", [])]
    modes = [(mode["name"], [existing(sdc) for sdc in mode.get("sdc", [])]) for mode in config.get("mode", [])]
    macros = [macro["name"] for macro in config.get("macro", [])]
    if not corners or not modes or any(not libs for _, libs in corners) or any(not files for _, files in modes):
        fail(f"{path} names no corners with pad Liberty or no modes with constraints")
    return corners, modes, macros


# Run the timer on the routed netlist at one corner and mode
def session(build, scratch, corner, pad_libs, macros, mode, sdc_files, spef, ports):
    platform = existing(f"$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib").parent
    libraries = [platform / f"sg13g2_stdcell_{corner}.lib", *pad_libs]
    libraries += [existing(str(platform / f"{macro}_{SRAM_CORNERS.get(corner, corner)}.lib")) for macro in macros]
    if len(sdc_files) != 1:
        fail(f"mode {mode} has {len(sdc_files)} constraint files, the timing script reads one")
    environment = {"PAD_LIBERTY": " ".join(str(lib) for lib in libraries), "PAD_NETLIST": str(build / "flow" / "final.v"),
                   "PAD_SDC": str(sdc_files[0]), "PAD_SPEF": str(spef), "PAD_PORTS": " ".join(ports)}
    log = scratch / f"{mode}_{corner}.log"
    script = Path(__file__).with_suffix(".tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, **environment}, timeout=3600)
    text = log.read_text(errors="replace")
    print(f"Pad load: timed {mode} at {corner}, exit {result.returncode}, log {log}", flush=True)
    if result.returncode != 0 or "Pad load: done" not in text or re.search(r"^(Error|Pad load: FAIL)", text, re.M):
        fail(f"the timing session of {mode} at {corner} did not finish, see {log}")
    found = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "pad" and len(fields) == 12:
            found[fields[1]] = {"pad_pin": fields[2], "cell": fields[3], "from": fields[4], "to": fields[5],
                                "slew": [float(fields[6]), float(fields[7])], "timer_delay": [float(fields[8]), float(fields[9])],
                                "timer_transition": [float(fields[10]), float(fields[11])]}
    if sorted(found) != sorted(ports):
        fail(f"{mode} at {corner}: the timer gave pads for {sorted(found)}")
    return mode, corner, found


# Find the ports that a mode's constraints take out of timing with a plain false path
def false_path_ports(sdc_path):
    text = Path(sdc_path).read_text().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["set_false_path"] and "-to" in words and not {"-from", "-through", "-setup", "-hold"} & set(words):
            ports.update(re.findall(r"get_ports \{([^}]*)\}", line.split("-to", 1)[1]))
    return ports


# Read sign-off's output setup and hold slack of each port, or None where the port is not timed
def signoff_margins(signoff, mode, corner, ports):
    folder = signoff / "timing" / mode / corner
    facts, effective = folder / "sta.tsv", folder / "effective.sdc"
    for path in (facts, effective):
        if not path.is_file():
            fail(f"missing sign-off report {path}")
    slacks = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[2] in ("output setup", "output hold") and len(fields) >= 6:
            key = (fields[5], fields[2].split()[1])
            if key in slacks:
                fail(f"{facts}: two {key[1]} slacks for {key[0]}")
            slacks[key] = float(fields[4])
    untimed = false_path_ports(effective)
    margins = {}
    for port in ports:
        setup, hold = slacks.get((port, "setup")), slacks.get((port, "hold"))
        if setup is None and hold is None and port in untimed:
            margins[port] = None
        elif setup is None or hold is None:
            fail(f"{facts}: {port} lacks a setup or hold slack and is not a false path in {mode}")
        else:
            margins[port] = (setup, hold)
    return margins


# Digest of the DEF that a sign-off run given the layout folder read, or None.
# Such a run lists no final.def among its inputs, so take its export log's
# path, and accept the file only if it predates the run and still matches the
# checksum that the final stage logged.
def read_by_path(signoff, def_path, digest):
    export_log, marker = signoff / "layout" / "export.log", signoff / ".signoff"
    final_log = def_path.parent / "9_final.log"
    for path in (export_log, marker, final_log):
        if not path.is_file():
            fail(f"{signoff} lists no final.def and {path} is missing")
    read = re.findall(r"Reading DEF file: (\S+)", export_log.read_text())
    if len(read) != 1 or Path(read[0]).resolve() != def_path.resolve():
        print(f"Pad load: the sign-off run read {', '.join(read) or 'no DEF'}", flush=True)
        return None
    if def_path.stat().st_mtime >= marker.stat().st_mtime:
        print(f"Pad load: {def_path} changed after the sign-off run started", flush=True)
        return None
    logged = re.findall(r"wrote \S*final\.def sha256=([0-9a-f]{64})", final_log.read_text())
    if logged[-1:] != [digest]:
        print(f"Pad load: {def_path} does not match the checksum in {final_log}", flush=True)
        return None
    print(f"Pad load: the sign-off run read {def_path} by path before it changed", flush=True)
    return digest


def format_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def pair(values):
    return f"{values[0]:.2f} / {values[1]:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Output pads' delay and transition at the board load, from the pads' Liberty")
    parser.add_argument("build", nargs="?", default="build", help="build folder with flow/ and signoff/heligoland/")
    parser.add_argument("--run", required=True, help="the run that made the build, as the document names it")
    parser.add_argument("--config", default="signoff/heligoland.toml")
    parser.add_argument("--load-pf", type=float, default=10.0, help="board load on every output, as the constraints set it")
    parser.add_argument("--scratch", help="folder for the timer's logs; default BUILD/pad_load")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--doc", help="document whose pad load tables are replaced")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    signoff = build / "signoff" / "heligoland"
    scratch = Path(args.scratch or build / "pad_load")
    scratch.mkdir(parents=True, exist_ok=True)
    corners, modes, macros = read_config(args.config)
    ports = [port for _, members in GROUPS for port in members]
    for path in [build / "flow" / "final.v", build / "flow" / "final.def"] + [signoff / "parasitics" / f"{corner}.spef" for corner, _ in corners]:
        if not path.is_file():
            fail(f"missing {path}")
    print(f"Pad load: {len(corners)} corners, {len(modes)} modes, {len(ports)} outputs at {args.load_pf:g} pF", flush=True)

    # Make sure that the sign-off run judged this layout
    report = signoff / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    judged = [digest for name, digest in json.loads(report.read_text()).get("inputs", {}).items() if name.endswith("/final.def")]
    layout = hashlib.sha256((build / "flow" / "final.def").read_bytes()).hexdigest()
    if not judged:
        judged = [read_by_path(signoff, build / "flow" / "final.def", layout)]
    if judged != [layout]:
        fail(f"{report} judged another final.def than {build / 'flow' / 'final.def'}")
    print(f"Pad load: the sign-off run judged this final.def ({layout[:12]})", flush=True)

    # Read each corner's pad Liberty
    pad_libraries = {}
    for corner, libs in corners:
        try:
            pad_libraries[corner] = [read_liberty(lib) for lib in libs]
        except Failure as error:
            fail(str(error))
        print(f"Pad load: {corner} pads from {', '.join(lib.name for lib in libs)}", flush=True)

    # Time the routed netlist in every mode and corner with sign-off's parasitics
    jobs = [(build, scratch, corner, libs, macros, mode, sdc_files, signoff / "parasitics" / f"{corner}.spef", ports)
            for corner, libs in corners for mode, sdc_files in modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = list(pool.map(lambda job: session(*job), jobs))

    # Look up each pad at its worst input slew of any mode and at the board load
    results = {}
    for corner, _ in corners:
        for port in ports:
            seen = [found[port] for mode, at, found in sessions if at == corner]
            if len({(pad["cell"], pad["from"], pad["to"]) for pad in seen}) != 1:
                fail(f"{port} at {corner}: the modes disagree on its pad")
            pad = seen[0]
            slew = [max(entry["slew"][edge] for entry in seen) for edge in (0, 1)]
            try:
                owners = [lib for lib in pad_libraries[corner] if subgroups(lib, "cell", pad["cell"])]
                if len(owners) != 1:
                    raise Failure(f"cell {pad['cell']} is in {len(owners)} pad libraries of {corner}")
                tables = {name: find_table(owners[0], pad["cell"], pad["from"], pad["to"], name) for name in TABLES}
                delay = [interpolate(tables["cell_rise"], slew[0], args.load_pf), interpolate(tables["cell_fall"], slew[1], args.load_pf)]
                transition = [interpolate(tables["rise_transition"], slew[0], args.load_pf),
                              interpolate(tables["fall_transition"], slew[1], args.load_pf)]

                # Hold the lookup to the timer's own arc in every mode
                for entry in seen:
                    for edge in (0, 1):
                        own_delay = interpolate(tables[("cell_rise", "cell_fall")[edge]], entry["slew"][edge], args.load_pf)
                        own_transition = interpolate(tables[("rise_transition", "fall_transition")[edge]], entry["slew"][edge], args.load_pf)
                        if abs(own_delay - entry["timer_delay"][edge]) > 0.002 or abs(own_transition - entry["timer_transition"][edge]) > 0.002:
                            raise Failure(f"lookup {own_delay:.4f} / {own_transition:.4f} ns against the timer's "
                                          f"{entry['timer_delay'][edge]:.4f} / {entry['timer_transition'][edge]:.4f} ns")
            except Failure as error:
                fail(f"{port} at {corner}: {error}")
            pin = tables["cell_rise"]["pin"]
            limit = pin["attrs"].get("max_capacitance")
            if limit is None:
                fail(f"{port} at {corner}: pin {pad['to']} of {pad['cell']} has no max_capacitance")
            largest = min(table["loads"][-1] for table in tables.values())
            results[(port, corner)] = {"cell": pad["cell"], "slew": slew, "delay": delay, "transition": transition,
                                       "limit": float(limit), "largest": largest}
            print(f"Pad load: {port:12} {corner:16} {pad['cell']:20} slew {pair(slew)}, delay {pair(delay)}, "
                  f"transition {pair(transition)} ns, limit {float(limit):g} pF, table to {largest:g} pF", flush=True)

    # Collect sign-off's margins at the pins
    margins = {}
    for corner, _ in corners:
        for mode, _ in modes:
            for port, margin in signoff_margins(signoff, mode, corner, ports).items():
                margins[(port, mode, corner)] = margin
                text = "not timed" if margin is None else pair(margin)
                print(f"Pad load: {port:12} {corner:16} {mode:6} setup / hold {text}", flush=True)

    # Tabulate delays and margins, the worst pin of each group
    rows = []
    for label, members in GROUPS:
        for corner, _ in corners:
            entries = [results[(port, corner)] for port in members]
            row = [f"``{label}``", corner]
            for key in ("slew", "delay", "transition"):
                row.append(pair([max(entry[key][edge] for entry in entries) for edge in (0, 1)]))
            for mode, _ in modes:
                timed = [margins[(port, mode, corner)] for port in members if margins[(port, mode, corner)] is not None]
                if timed and len(timed) != len(members):
                    fail(f"{label} is timed only in part in {mode} at {corner}")
                row.append(pair([min(margin[edge] for margin in timed) for edge in (0, 1)]) if timed else "not timed")
            rows.append(row)
    header = ["Pins", "Corner", "Input, ns", "Delay, ns", "Output, ns"] + [f"Margin {mode}, ns" for mode, _ in modes]
    delay_table = format_table(header, rows)

    # Tabulate each pad cell's load limit and the reach of its tables
    cells = {}
    for label, members in GROUPS:
        cells.setdefault(results[(members[0], corners[0][0])]["cell"], []).append(f"``{label}``")
    rows = []
    for cell, labels in cells.items():
        entries = {corner: [results[(port, corner)] for port in ports if results[(port, corner)]["cell"] == cell] for corner, _ in corners}
        limits = [entries[corner][0]["limit"] for corner, _ in corners]
        largest = {entry["largest"] for corner, _ in corners for entry in entries[corner]}
        if len(largest) != 1:
            fail(f"{cell}: the corners' tables end at different loads {sorted(largest)}")
        rows.append([f"``{cell}``", ", ".join(labels), " / ".join(f"{limit:.2f}" for limit in limits), f"{largest.pop():g}"])
    header = ["Pad cell", "Pins", "max_capacitance, pF", "Largest load in its tables, pF"]
    limit_table = format_table(header, rows)

    source = (f"The tables are generated by ``scripts/pad_load_table.py`` at {args.load_pf:g} pF from {args.run}. Input and output are the "
              "transitions at the pad's core-side pin and at the pad, rise / fall, and the margins are setup / hold. The row of the "
              "scan outputs gives the worst of the eight pins, and the limits are given for "
              f"{', '.join(corner for corner, _ in corners)} in turn.")
    block = f"{source}\n\n{delay_table}\n\n{limit_table}"
    if not args.doc:
        print(block)
        return
    text = Path(args.doc).read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{args.doc} needs exactly one pair of pad load table markers")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    Path(args.doc).write_text(f"{head}{BEGIN}\n\n{block}\n\n{END}{tail}")
    print(f"Pad load: written into {args.doc}", flush=True)


if __name__ == "__main__":
    main()
