# Hand-off manifest

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
MANIFEST = "MANIFEST.csv"
SPEF_NOTE = ("one nominal extraction with its capacitance unit scaled by 1.12 at the slow corner and "
             "0.88 at the fast one (Integration guide, Parasitics)")


def fail(message):
    print(f"Manifest: FAIL, {message}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Describe every view that the folder must hold
def expected_views():
    views = {
        "heligoland.gds": ("layout with seal ring, fill and bond pads", "", "", "final.gds"),
        "heligoland.lef": ("abstract of the die", "", "", "9_final.odb"),
        "heligoland.v": ("final netlist", "", "", "final.v"),
    }
    for corner in CORNERS:
        views[f"heligoland_{corner}.lib"] = ("timing view of the die, functional mode", corner, "func",
                                             "9_final.odb and its hand-off extraction")
        views[f"heligoland_{corner}.spef"] = ("parasitics", corner, "", "9_final.odb")
    for mode in MODES:
        views[f"{mode}.sdc"] = ("constraints", "", mode, f"constraints/{mode}.sdc")
    return views


# Take the layout's run and its commits from the run table
def layout_run(runs_path, run):
    with open(runs_path) as runs_file:
        rows = list(csv.DictReader(runs_file))
    if not rows:
        fail(f"{runs_path} holds no run")
    row = rows[-1] if run is None else next((r for r in rows if r["run"] == run), None)
    if row is None:
        fail(f"{runs_path} has no run {run}")
    commits = re.findall(r"\(([0-9a-f]{7,40})\)", row["rtl"])
    if not commits:
        fail(f"run {row['run']} names no commit in {runs_path}")
    return row["run"], commits


# Check the final DEF against the checksum that the final stage logged
def check_final_def(flow):
    log_path = os.path.join(flow, "9_final.log")
    def_path = os.path.join(flow, "final.def")
    logged = None
    with open(log_path) as log:
        for line in log:
            found = re.search(r"wrote \S*final\.def sha256=([0-9a-f]{64})", line)
            if found:
                logged = found.group(1)
    if logged is None:
        fail(f"{log_path} names no checksum of final.def")
    actual = sha256(def_path)
    if actual != logged:
        fail(f"final.def has checksum {actual}, the final stage logged {logged}")
    return actual


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--flow", required=True, help="layout folder with final.def and 9_final.log")
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--run", help="run that made the layout, the run table's last one by default")
    args = parser.parse_args()

    run, commits = layout_run(args.runs, args.run)
    layout_commits = " ".join(commits)
    print(f"Manifest: layout of run {run}, commits {layout_commits}")
    def_checksum = check_final_def(args.flow)
    print(f"Manifest: final.def matches the checksum that the final stage logged, {def_checksum[:16]}")

    # Name the commit that made the views, and say so when the checkout differs from it
    head = git("rev-parse", "--short=7", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        head += " with uncommitted changes"
    print(f"Manifest: views made at commit {head}")

    views = expected_views()
    present = sorted(name for name in os.listdir(args.handoff) if name != MANIFEST)
    unknown = [name for name in present if name not in views]
    missing = [name for name in views if name not in present]
    if unknown:
        fail(f"{args.handoff} holds files that the manifest cannot describe: {', '.join(unknown)}")
    if missing:
        fail(f"{args.handoff} lacks {', '.join(missing)}")

    # Note constraints that changed after the layout's last commit
    flow_commit = commits[-1]
    rows = []
    for name in sorted(views):
        what, corner, mode, source = views[name]
        note = SPEF_NOTE if name.endswith(".spef") else ""
        if name.endswith(".sdc"):
            changed = git("diff", "--name-only", flow_commit, "HEAD", "--", source)
            note = f"changed since {flow_commit}" if changed else f"unchanged since {flow_commit}"
        path = os.path.join(args.handoff, name)
        checksum = sha256(path)
        rows.append([name, what, corner, mode, source, run, layout_commits, head, os.path.getsize(path), checksum, note])
        print(f"Manifest: {name} {checksum[:16]}")

    with open(os.path.join(args.handoff, MANIFEST), "w", newline="") as manifest:
        manifest.write(f"# Generated by scripts/handoff_manifest.py (make handoff); do not edit.\n")
        manifest.write(f"# Layout: run {run} of the run table, commits {layout_commits}; "
                       f"final.def sha256 {def_checksum}.\n")
        manifest.write(f"# Views made at commit {head}. The run is the run table's, since the layout folder "
                       f"does not record it.\n")
        writer = csv.writer(manifest)
        writer.writerow(["file", "what", "corner", "mode", "made_from", "layout_run", "layout_commits",
                         "handoff_commit", "bytes", "sha256", "note"])
        writer.writerows(rows)
    print(f"Manifest: {len(rows)} files in {os.path.join(args.handoff, MANIFEST)}")


if __name__ == "__main__":
    main()
