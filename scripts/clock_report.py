#!/usr/bin/env python3
# Clock skew, insertion delay and utilization of the routed layout

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C",
             "RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C", "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C",
             "RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C", "RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C"],
}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}
CLOCKS = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "spi_clk"]

parser = argparse.ArgumentParser(description="Clock skew, insertion delay and utilization of the routed layout")
parser.add_argument("build", nargs="?", default="build/flow")
parser.add_argument("--def", dest="def_file", help="routed DEF; default BUILD/final.def")
parser.add_argument("--slow-spef", help="parasitics of the routed DEF at the slow corner; default BUILD/handoff/heligoland_slow_1p08V_125C.spef")
parser.add_argument("--fast-spef", help="parasitics of the routed DEF at the fast corner; default BUILD/handoff/heligoland_fast_1p32V_m40C.spef")
parser.add_argument("--insertion", type=float, default=3.5, help="longest arrival from the pad, ns")
parser.add_argument("--core-skew", type=float, default=0.6, help="core skew, macros included, ns")
parser.add_argument("--lane-skew", type=float, default=0.5, help="skew in each lane domain, ns")
parser.add_argument("--start-utilization", type=float, default=56.0, help="highest starting utilization, %%")
args = parser.parse_args()
build = Path(args.build)
def_file = Path(args.def_file or build / "final.def")
spefs = {"slow": Path(args.slow_spef or build / "handoff/heligoland_slow_1p08V_125C.spef"),
         "fast": Path(args.fast_spef or build / "handoff/heligoland_fast_1p32V_m40C.spef")}
out = build / "clock"
out.mkdir(parents=True, exist_ok=True)
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


# Fail at once on missing inputs
for path in (def_file, *spefs.values(), build / "1_floorplan.log"):
    if not path.is_file():
        print(f"FAIL  missing {path}")
        sys.exit(2)


# Run one timing session for each corner and mode, side by side
def session(corner, mode):
    log = out / f"{corner}_{mode}.log"
    environment = {"CLOCK_LIBS": " ".join(CORNERS[corner]), "CLOCK_DEF": str(def_file.resolve()),
                   "CLOCK_SDC": MODES[mode], "CLOCK_SPEF": str(spefs[corner].resolve())}
    command = ["openroad", "-no_init", "-exit", "scripts/clock_report.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}, timeout=3600)
    print(f"ran   {corner} {mode}, exit {result.returncode}, log {log}", flush=True)
    return corner, mode, result.returncode, log.read_text(errors="replace")


jobs = [(corner, mode) for corner in CORNERS for mode in MODES]
with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
    results = list(pool.map(lambda job: session(*job), jobs))

# Collect each clock's arrivals at registers and macros
utilization = None
print(f"\n{'corner':6} {'mode':6} {'clock':10} {'sinks':>6} {'macros':>6} {'earliest':>9} {'latest':>8} {'skew':>6}")
for corner, mode, code, text in results:
    check(code == 0 and "Error" not in text, f"{corner} {mode}: the timing session ran")
    found = re.search(r"^parasitics (\S+) unit (.+) unannotated (\d+)$", text, re.M)
    if found:
        check(found.group(3) == "0", f"{corner} {mode}: {found.group(1)} at {found.group(2)}, "
              f"{found.group(3)} drivers with a load and without parasitics")
    else:
        check(False, f"{corner} {mode}: parasitics read and counted")
    arrivals = {}
    unparsed = []
    for line in text.splitlines():
        if not line.startswith("arrival"):
            continue
        parsed = re.fullmatch(r"arrival (\S+) (register|macro) (\S+) (-?\d+(?:\.\d+)?(?:e-?\d+)?)", line)
        if parsed:
            arrivals.setdefault(parsed.group(1), []).append((parsed.group(2), float(parsed.group(4))))
        else:
            unparsed.append(line)
    check(not unparsed, f"{corner} {mode}: every arrival line read" + (f" (not: {unparsed[0]})" if unparsed else ""))
    found = re.search(r"^utilization (\S+)$", text, re.M)
    if found:
        utilization = float(found.group(1))
    for clock in CLOCKS:
        values = [value for kind, value in arrivals.get(clock, [])]
        macros = sum(1 for kind, value in arrivals.get(clock, []) if kind == "macro")
        if not values:
            check(False, f"{corner} {mode} {clock}: clock pins found")
            continue
        skew = max(values) - min(values)
        print(f"{corner:6} {mode:6} {clock:10} {len(values):6} {macros:6} {min(values):9.3f} {max(values):8.3f} {skew:6.3f}")

        # Hold the slow corner to the targets, in both modes
        if corner != "slow":
            continue
        check(max(values) <= args.insertion, f"{corner} {mode} {clock}: insertion {max(values):.3f} ns within {args.insertion} ns")
        if clock == "core_clk":
            check(skew <= args.core_skew, f"{corner} {mode} {clock}: skew {skew:.3f} ns within {args.core_skew} ns")
        elif clock.startswith("lane"):
            check(skew <= args.lane_skew, f"{corner} {mode} {clock}: skew {skew:.3f} ns within {args.lane_skew} ns")

# Utilization at the floorplan and in the routed layout, filler cells left out
start = re.search(r"utilization ([\d.]+) %", (build / "1_floorplan.log").read_text())
check(start is not None and utilization is not None, "starting and final utilization found")
if start and utilization is not None:
    print(f"utilization: starting {float(start.group(1)):.1f} %, final {utilization:.1f} %")
    check(float(start.group(1)) <= args.start_utilization,
          f"starting utilization {float(start.group(1)):.1f} % within {args.start_utilization} %")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
