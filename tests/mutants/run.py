#!/usr/bin/env python3
"""Mutant tests"""

import argparse
import concurrent.futures
import filecmp
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
TREE = ["rtl", "tb", "tests", "model", "scripts", "tools", "constraints", "flow", "design.json", "Makefile"]
BASELINE_TIMEOUT = 3600
HANG_FACTOR = 3
HANG_MARGIN = 60
FAILURE_WORDS = re.compile(r"FAIL|MISS|ERROR|Error|mismatch|differ|Traceback|fatal", re.IGNORECASE)

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


class Entry:
    def __init__(self, number, patch, command, where):
        self.number = number
        self.patch = patch
        self.command = command
        self.where = where
        self.result = "not run"
        self.evidence = ""
        self.seconds = 0.0
        self.good = False


def read_lists(errors):
    entries = []
    lists = sorted(glob.glob(os.path.join(HERE, "*.list")))
    if not lists:
        errors.append("no *.list file in %s" % HERE)
    for path in lists:
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                where = "%s:%d" % (os.path.basename(path), line_number)
                fields = text.split(None, 2)
                if len(fields) < 3 or not fields[0].isdigit():
                    errors.append("%s: not 'NUMBER PATCH COMMAND': %s" % (where, text))
                    continue
                patch = os.path.join(HERE, fields[1])
                if not os.path.isfile(patch):
                    errors.append("%s: no patch %s" % (where, fields[1]))
                    continue
                entries.append(Entry(int(fields[0]), patch, fields[2], where))
    return entries


def copy_tree(source, target):
    os.makedirs(target)
    skip = shutil.ignore_patterns("__pycache__", "*.pyc")
    for name in TREE:
        path = os.path.join(source, name)
        if os.path.isdir(path):
            shutil.copytree(path, os.path.join(target, name), ignore=skip, symlinks=True)
        elif os.path.isfile(path):
            shutil.copy2(path, os.path.join(target, name))
        else:
            raise FileNotFoundError(path)


def changed_files(before, after):
    """Files that differ between two trees, as paths relative to them."""
    changed = []
    compare = filecmp.dircmp(before, after, ignore=[])
    stack = [("", compare)]
    while stack:
        prefix, node = stack.pop()
        for name in node.left_only + node.right_only + node.diff_files + node.funny_files:
            changed.append(os.path.join(prefix, name))
        for name in node.common_files:
            if not filecmp.cmp(os.path.join(node.left, name), os.path.join(node.right, name), shallow=False):
                path = os.path.join(prefix, name)
                if path not in changed:
                    changed.append(path)
        for name, child in node.subdirs.items():
            stack.append((os.path.join(prefix, name), child))
    return sorted(set(changed))


def run_command(command, folder, log, timeout):
    """Run one command in its own process group; returns (exit code or None on a time-out, seconds)."""
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.time() - start


def failure_line(log):
    with open(log, errors="replace") as handle:
        lines = [l.rstrip() for l in handle if l.strip()]
    for index, line in enumerate(lines):
        if FAILURE_WORDS.search(line):
            return " / ".join(l.strip() for l in lines[index:index + 2])
    return lines[-1].strip() if lines else "(no output)"


def main():
    parser = argparse.ArgumentParser(description="Run each listed mutant's test on the RTL and on the mutant.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant_tests"))
    parser.add_argument("--only", default="", help="mutant numbers, comma-separated")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=BASELINE_TIMEOUT,
                        help="seconds for a run of a command on the unmodified copy")
    args = parser.parse_args()

    errors = []
    entries = read_lists(errors)
    if args.only:
        try:
            wanted = {int(n) for n in args.only.split(",") if n.strip()}
        except ValueError:
            errors.append("--only takes numbers: %s" % args.only)
            wanted = set()
        missing = sorted(wanted - {e.number for e in entries})
        if missing:
            errors.append("--only names mutants that no list holds: %s" % ", ".join(map(str, missing)))
        entries = [e for e in entries if e.number in wanted]
    if not entries and not errors:
        errors.append("no mutant to run")

    # copy the tree once, then once more for every run
    work = os.path.abspath(args.work)
    pristine = os.path.join(work, "tree")
    runs = os.path.join(work, "runs")
    logs = os.path.join(work, "logs")
    for folder in (pristine, runs, logs):
        shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(runs)
    os.makedirs(logs)
    say("copying the tree to %s" % pristine)
    copy_tree(ROOT, pristine)

    # plant each mutant in its own copy
    for entry in entries:
        folder = os.path.join(runs, "m%d_%s" % (entry.number, entry.where.replace(":", "_").replace(".", "_")))
        shutil.copytree(pristine, folder, symlinks=True)
        entry.folder = folder
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", entry.patch],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode:
            entry.result = "PATCH FAILS"
            output = (result.stdout + result.stderr).strip().splitlines()
            entry.evidence = output[-1] if output else "exit %d" % result.returncode
            errors.append("%s: %s does not apply: %s" % (entry.where, os.path.basename(entry.patch), entry.evidence))
            continue
        changed = changed_files(pristine, folder)
        if not changed:
            entry.result = "PATCH EMPTY"
            errors.append("%s: %s changes nothing" % (entry.where, os.path.basename(entry.patch)))
        elif any(not path.startswith("rtl" + os.sep) for path in changed):
            entry.result = "PATCH OUTSIDE RTL"
            errors.append("%s: %s changes %s" % (entry.where, os.path.basename(entry.patch), ", ".join(changed)))

    # each distinct command on the unmodified tree
    commands = []
    for entry in entries:
        if entry.command not in commands:
            commands.append(entry.command)
    baseline = {}

    def run_baseline(index, command):
        folder = os.path.join(runs, "base%d" % index)
        shutil.copytree(pristine, folder, symlinks=True)
        log = os.path.join(logs, "base%d.log" % index)
        say("baseline %d of %d: %s" % (index + 1, len(commands), command))
        code, seconds = run_command(command, folder, log, args.timeout)
        baseline[command] = (code, seconds, log)
        verdict = "passes" if code == 0 else ("time-out" if code is None else "fails, exit %d" % code)
        say("baseline %d of %d: %s in %.0f s (%s)" % (index + 1, len(commands), verdict, seconds, log))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for future in [pool.submit(run_baseline, k, c) for k, c in enumerate(commands)]:
            future.result()
    for command in commands:
        code, _, log = baseline[command]
        if code != 0:
            errors.append("baseline fails: %s (%s)" % (command, log))

    # then each mutant, which must fail or hang
    ready = [e for e in entries if e.result == "not run" and baseline[e.command][0] == 0]
    for entry in entries:
        if entry.result == "not run" and entry not in ready:
            entry.result = "NOT RUN"
            entry.evidence = "the command fails on the unmodified tree"

    def run_mutant(entry):
        limit = HANG_FACTOR * baseline[entry.command][1] + HANG_MARGIN
        log = os.path.join(logs, os.path.basename(entry.folder) + ".log")
        say("mutant %d: %s" % (entry.number, entry.command))
        code, entry.seconds = run_command(entry.command, entry.folder, log, limit)
        if code is None:
            entry.result = "caught (hang)"
            entry.evidence = "no end within %.0f s" % limit
            entry.good = True
        elif code == 0:
            entry.result = "SURVIVED"
            entry.evidence = failure_line(log)
        else:
            entry.result = "caught"
            entry.evidence = failure_line(log)
            entry.good = True
        say("mutant %d: %s in %.0f s: %s" % (entry.number, entry.result, entry.seconds, entry.evidence))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for future in [pool.submit(run_mutant, e) for e in ready]:
            future.result()
    for entry in entries:
        if not entry.good and entry.result not in ("PATCH FAILS", "PATCH EMPTY", "PATCH OUTSIDE RTL", "NOT RUN"):
            errors.append("%s: mutant %d %s" % (entry.where, entry.number, entry.result.lower()))

    # summary
    print()
    print("%-7s %-60s %-16s %s" % ("mutant", "command", "result", "output"))
    for entry in sorted(entries, key=lambda e: e.number):
        print("%-7d %-60s %-16s %s" % (entry.number, entry.command[:60], entry.result, entry.evidence[:100]))
    print()
    for command in commands:
        code, seconds, _ = baseline[command]
        print("baseline %-60s %s, %.0f s" % (command[:60], "pass" if code == 0 else "FAIL", seconds))
    if errors:
        print()
        for error in errors:
            print("error: " + error)
        print("MUTANT TESTS FAIL")
        return 1
    print("MUTANT TESTS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as problem:
        print("error: the runner stopped: %r" % problem)
        print("MUTANT TESTS FAIL")
        sys.exit(1)
