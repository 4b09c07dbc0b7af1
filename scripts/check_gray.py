#!/usr/bin/env python3
"""Hold every Gray pointer bit under 5 ns and the bits of one bus within 1.5 ns of each other."""
import argparse
import re
import sys
from pathlib import Path

LONGEST = 5.0
SPREAD = 1.5
BITS = 6
BUSES = 8

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", nargs="?", default="build/flow/reports/5_gray.txt")
parser.add_argument("--corner", help="corner that the report must name, with the parasitics it read")
args = parser.parse_args()
report = Path(args.report)

failures = []
print(f"Reading {report}")
if not report.is_file():
    print(f"FAIL  missing {report}")
    sys.exit(1)
text = report.read_text()

# Corner and parasitics of a routed report
head, _, _ = text.partition("Gray lane ")
if args.corner:
    corner = re.search(r"^Corner: (\S+)$", head, re.M)
    parasitics = re.search(r"^Parasitics: (.+)$", head, re.M)
    if corner and corner.group(1) == args.corner and parasitics:
        print(f"ok    corner {corner.group(1)}, parasitics {parasitics.group(1)}")
    else:
        message = f"the report names no corner {args.corner} with its parasitics"
        print("FAIL  " + message)
        failures.append(message)

# Lines that a section may hold besides its endpoints
FRAME = re.compile(r"^(|max_delay/setup group path delay|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
ENDPOINT = re.compile(r"^\S+/D \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")

sections = re.split(r"^Gray lane ", text, flags=re.M)[1:]
if len(sections) != BUSES:
    failures.append(f"{len(sections)} of {BUSES} Gray buses reported")
    print("FAIL  " + failures[-1])
for section in sections:
    lines = section.splitlines()
    name = lines[0]
    arrivals = []
    unparsed = []
    for line in lines[1:]:
        endpoint = ENDPOINT.match(line)
        if endpoint:
            arrivals.append(float(endpoint.group(2)))
        elif not FRAME.match(line):
            unparsed.append(line)
    if unparsed:
        message = f"lane {name}: line not read: {unparsed[0].strip()}"
    elif len(arrivals) != BITS:
        message = f"lane {name}: {len(arrivals)} of {BITS} bits timed"
    else:
        longest, spread = max(arrivals), max(arrivals) - min(arrivals)
        message = f"lane {name}: longest bit {longest:.3f} ns, spread {spread:.3f} ns"
        if longest <= LONGEST and spread <= SPREAD:
            print("ok    " + message)
            continue
    print("FAIL  " + message)
    failures.append(message)
print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
