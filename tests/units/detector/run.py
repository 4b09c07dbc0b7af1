#!/usr/bin/env python3
"""Detector unit tests: RTL against the bit-true model on synthetic bursts."""

import math
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "det")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import detector  # noqa: E402
import scenes  # noqa: E402

COVERAGE = os.environ.get("DET_COVERAGE") == "1"
SOURCES = ["rtl/heligoland_pkg.sv", "rtl/cmul_array.sv", "rtl/burst_detector.sv",
           "tests/units/detector/tb_detector.sv"]


def build_four_state():
    """The same bench under Icarus Verilog, whose x values show unknown outputs."""
    target = os.path.join(BUILD, "four_state.vvp")
    print("building the bench for the four-state simulator", flush=True)
    subprocess.run(["iverilog", "-g2012", "-o", target] + SOURCES, cwd=ROOT, check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return ["vvp", "-n", target]


def build(latency):
    folder = os.path.join(BUILD, f"obj_latency{latency}")
    print(f"building the bench with read latency {latency}", flush=True)
    coverage = ["--coverage-line", "--coverage-toggle"] if COVERAGE else []
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "tb_detector", "-Mdir", folder, f"-GREAD_LATENCY={latency}", "-j", "2"]
                   + coverage + SOURCES, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "Vtb_detector")


# How a failure entry failed, as the failure table's answers: bit 0 excludes a first
# candidate, bit 1 a second one
ALONE = 1
PAIR = 2
BOTH = 3


def exclusion_table(entries):
    """Failure-table answers per start, each entry matching within one sample."""
    table = [0] * scenes.HIST_SIZE
    for start, failed in entries:
        for d in (-1, 0, 1):
            s = (start + d) % scenes.HIST_SIZE
            table[s] |= failed
    return table


def run_rtl(binary, name, words, first, count, threshold, table, refuse, seed, passes=1):
    folder = os.path.join(BUILD, "cases", name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "hist.hex"), "w") as f:
        f.writelines(f"{w:016x}\n" for w in words)
    with open(os.path.join(folder, "excl.hex"), "w") as f:
        f.writelines(f"{e:x}\n" for e in table)
    command = binary if isinstance(binary, list) else [binary]
    if COVERAGE and not isinstance(binary, list):
        command = command + [f"+verilator+coverage+file+{folder}/coverage.dat"]
    result = subprocess.run(command + [f"+hist={folder}/hist.hex", f"+excl={folder}/excl.hex", f"+first={first}",
                             f"+count={count}", f"+threshold={threshold}", f"+refuse={refuse}", f"+seed={seed}",
                             f"+passes={passes}"],
                            capture_output=True, text=True, timeout=600)
    out = result.stdout
    if result.returncode != 0 or "CYCLES" not in out:
        raise RuntimeError(f"{name}: bench failed\n{out}\n{result.stderr}")

    # Collect one list of candidates and one set of counts per pass
    results = []
    after = {}
    for line in out.splitlines():
        words_ = line.split()
        if not words_:
            continue
        if words_[0] == "CAND":
            v = [int(x) for x in words_[1:]]
            results[-1][0].append({"start": v[1], "freq": v[2], "polarity": v[3], "metric": v[4],
                                   "weights": [(v[5 + 2 * m], v[6 + 2 * m]) for m in range(4)]})
        elif words_[0] == "CYCLES":
            results.append(([], {"total": int(words_[2]), "scan": int(words_[4]), "reads": int(words_[6]),
                                 "lookups": int(words_[8])}))
        elif words_[0] == "IDLE_ERRORS":
            results[-1][1].update(IDLE_ERRORS=int(words_[1]), wrong_chan=int(words_[3]), unknown=int(words_[5]))
        elif words_[0] == "IDLE_ERRORS_AFTER":
            after["IDLE_ERRORS_AFTER"] = int(words_[1])
        elif words_[0] == "CAND_ERRORS":
            after["order"] = int(words_[2])
            after["masked"] = int(words_[4])
    if len(results) != passes:
        raise RuntimeError(f"{name}: {len(results)} passes reported, {passes} run\n{out}")
    for _, info in results:
        info.update(after)
    return results


def truth_check(cand, user):
    """Compare an estimate with the generated burst."""
    notes = []
    ok = True
    if min((cand["start"] - user["start"]) % 2048, (user["start"] - cand["start"]) % 2048) > 1:
        ok = False
        notes.append("start off by more than one sample")
    f_true = user.get("offset_hz", 0.0) / scenes.SAMPLE_RATE * 65536
    f_err_hz = (cand["freq"] - f_true) * scenes.SAMPLE_RATE / 65536
    if abs(f_err_hz) > 150:
        ok = False
        notes.append(f"frequency off by {f_err_hz:.0f} Hz")
    if cand["polarity"] != user.get("polarity", 0):
        ok = False
        notes.append("wrong polarity")
    est = np.array([complex(i, q) for i, q in cand["weights"]])
    true = np.asarray(user["gains"]) * user["amplitude"] * 16
    rho = abs(np.vdot(true, est)) / (np.linalg.norm(true) * np.linalg.norm(est) + 1e-9)
    if rho < 0.9:
        ok = False
        notes.append(f"weights correlate only {rho:.2f} with the true gains")
    return ok, f"f err {f_err_hz:+.0f} Hz, weight match {rho:.3f}", notes


GAINS_A = [0.35 - 0.39j, -0.47 - 0.5j, -0.13 + 0.67j, 0.64 + 0.37j]
GAINS_B = [-0.63 + 0.72j, -0.3 + 0.42j, -0.34 - 0.51j, 0.43 + 0.42j]


def case_list(rng):
    cases = []
    g = scenes.random_gains

    cases.append(dict(name="single", users=[dict(start=700, amplitude=30, offset_hz=1200.0, gains=g(rng))],
                      first=300, count=1017, latency=2, refuse=0))
    cases.append(dict(name="single_negative_polarity_high_offset",
                      users=[dict(start=640, amplitude=25, offset_hz=-3900.0, gains=g(rng), polarity=1)],
                      first=300, count=1017, latency=3, refuse=20))
    cases.append(dict(name="weak_burst", users=[dict(start=900, amplitude=6, offset_hz=2500.0, gains=g(rng))],
                      first=500, count=1017, latency=2, refuse=10))
    cases.append(dict(name="noise_only", users=[], first=0, count=1017, latency=2, refuse=0, expect=0))
    cases.append(dict(name="collided_300_apart",
                      users=[dict(start=600, amplitude=30, offset_hz=800.0, gains=GAINS_A),
                             dict(start=900, amplitude=30, offset_hz=-1500.0, gains=GAINS_B, polarity=1)],
                      first=400, count=1017, latency=3, refuse=15, expect=2))
    cases.append(dict(name="collided_one_sample_apart",
                      users=[dict(start=800, amplitude=30, offset_hz=600.0, gains=g(rng)),
                             dict(start=801, amplitude=28, offset_hz=-900.0, gains=g(rng))],
                      first=400, count=1017, latency=2, refuse=10, expect=1, truth=False))
    cases.append(dict(name="sidelobe_dropped",
                      users=[dict(start=700, amplitude=7.5, offset_hz=-130.0,
                                  gains=[0.39 - 0.6j, -0.46 + 0.73j, -0.51 + 0.4j, 0.37 + 0.56j])],
                      first=300, count=1017, latency=3, refuse=10, seed=46))
    cases.append(dict(name="window_wraps",
                      users=[dict(start=60, amplitude=30, offset_hz=-2000.0, gains=g(rng))],
                      first=1900, count=1017, latency=3, refuse=25))
    cases.append(dict(name="first_excluded_pair_tried",
                      users=[dict(start=600, amplitude=30, offset_hz=800.0, gains=GAINS_A),
                             dict(start=900, amplitude=30, offset_hz=-1500.0, gains=GAINS_B)],
                      first=400, count=1017, latency=2, refuse=0, excluded=[(600, ALONE)], expect=2, order=[1, 0]))
    cases.append(dict(name="failed_both_ways_excluded",
                      users=[dict(start=600, amplitude=30, offset_hz=800.0, gains=GAINS_A),
                             dict(start=900, amplitude=30, offset_hz=-1500.0, gains=GAINS_B)],
                      first=400, count=1017, latency=2, refuse=0, excluded=[(600, BOTH)], expect=1, order=[1]))
    cases.append(dict(name="pair_failure_tried_alone",
                      users=[dict(start=600, amplitude=26, offset_hz=800.0, gains=GAINS_A),
                             dict(start=900, amplitude=34, offset_hz=-1500.0, gains=GAINS_B)],
                      first=400, count=1017, latency=3, refuse=10, excluded=[(600, PAIR)], expect=1, order=[0]))
    cases.append(dict(name="pair_failure_not_second",
                      users=[dict(start=600, amplitude=8, offset_hz=800.0, gains=GAINS_A),
                             dict(start=900, amplitude=40, offset_hz=-1500.0, gains=GAINS_B)],
                      first=400, count=1017, latency=2, refuse=0, excluded=[(600, PAIR)], expect=1, order=[1]))
    cases.append(dict(name="later_under_failed_first",
                      users=[dict(start=600, amplitude=10, offset_hz=300.0, gains=GAINS_A),
                             dict(start=700, amplitude=9, offset_hz=-500.0, gains=GAINS_B)],
                      first=400, count=1017, latency=3, refuse=10, seed=17, excluded=[(600, ALONE)], expect=2,
                      order=[1, 0], truth=False))
    cases.append(dict(name="sidelobe_failed_alone",
                      users=[dict(start=700, amplitude=6.0, offset_hz=-237.0,
                                  gains=[0.04 - 0.71j, -0.04 - 0.66j, -0.61 - 0.44j, -0.78 - 0.4j])],
                      first=300, count=1017, latency=3, refuse=10, seed=247, excluded=[(676, ALONE)]))
    for count in (0, 1, 2):
        cases.append(dict(name=f"window_of_{count}", users=[dict(start=700, amplitude=30, offset_hz=0.0, gains=g(rng))],
                          first=699, count=count, latency=2 + count % 2, refuse=20, expect=0, truth=False))
    cases.append(dict(name="clipped_weights_saturate",
                      users=[dict(start=700, amplitude=200, offset_hz=0.0, gains=[1, 1j, -1, -1j])],
                      first=300, count=1017, latency=3, refuse=5, seed=3, truth=False))
    cases.append(dict(name="four_state", users=[dict(start=700, amplitude=30, offset_hz=-700.0, gains=g(rng))],
                      first=300, count=1017, latency=2, refuse=10, simulator="four_state"))
    cases.append(dict(name="short_window", users=[dict(start=700, amplitude=30, offset_hz=0.0, gains=g(rng))],
                      first=690, count=20, latency=2, refuse=30))
    cases.append(dict(name="two_passes",
                      users=[dict(start=600, amplitude=30, offset_hz=800.0, gains=GAINS_A),
                             dict(start=900, amplitude=30, offset_hz=-1500.0, gains=GAINS_B, polarity=1)],
                      first=400, count=1017, latency=3, refuse=15, expect=2, passes=2))
    return cases


def random_cases(count):
    """Busy windows with low thresholds and random exclusions, for the selection rule."""
    cases = []
    rng = np.random.default_rng(7)
    for k in range(count):
        first = int(rng.integers(0, 2048))
        users = []
        for _ in range(int(rng.integers(1, 4))):
            users.append(dict(start=int((first + rng.integers(20, 1000)) % 2048), amplitude=float(rng.uniform(8, 30)),
                              offset_hz=float(rng.uniform(-4000, 4000)), gains=scenes.random_gains(rng),
                              polarity=int(rng.integers(0, 2))))
        cases.append(dict(name=f"random_{k}", users=users, first=first, count=1017, latency=2 + k % 2,
                          refuse=int(rng.integers(0, 30)), seed=100 + k, threshold=int(rng.choice([36, 44, 52])),
                          exclude_share=float(rng.uniform(0.2, 0.8)), truth=False, expect=None))
    return cases


def random_exclusions(words, case, rng):
    """Mark a share of the window's peaks as failed, alone or jointly."""
    metrics = detector.rescan_metrics(words, case["first"], case["count"])
    entries = []
    for i in range(1, len(metrics) - 1):
        if metrics[i] >= metrics[i - 1] and metrics[i] > metrics[i + 1] and metrics[i] >= case["threshold"]:
            if rng.uniform() < case["exclude_share"]:
                entries.append(((case["first"] + i) % 2048, int(rng.integers(1, 4))))
    return entries


def main():
    cases = case_list(np.random.default_rng(20261223)) + random_cases(int(os.environ.get("DET_RANDOM", "24")))

    # Keep only the cases named in DET_CASES, when it is set
    chosen = [n for n in os.environ.get("DET_CASES", "").split(",") if n]
    if chosen:
        unknown = sorted(set(chosen) - {c["name"] for c in cases})
        if unknown:
            print(f"FAILED: no case named {', '.join(unknown)}")
            return 1
        cases = [c for c in cases if c["name"] in chosen]
        print(f"running {len(cases)} of the cases: {', '.join(c['name'] for c in cases)}", flush=True)

    os.makedirs(BUILD, exist_ok=True)
    kinds = {c.get("simulator", c["latency"]) for c in cases}
    binaries = {lat: build(lat) for lat in (2, 3) if lat in kinds}
    if "four_state" in kinds:
        binaries["four_state"] = build_four_state()
    failures = []
    for case in cases:
        name = case["name"]
        threshold = case.get("threshold", detector.DEFAULT_THRESHOLD)
        rng = np.random.default_rng(case.get("seed", 1))
        words = scenes.render(case["users"], 20.0, rng)
        excluded = case.get("excluded", [])
        if "exclude_share" in case:
            excluded = random_exclusions(words, case, rng)
        table = exclusion_table(excluded)
        asked = []

        def lookup(start, second):
            asked.append(start)
            return bool(table[start] & (2 if second else 1))

        model, _ = detector.detect(words, case["first"], case["count"], threshold, lookup)
        passes = case.get("passes", 1)
        results = run_rtl(binaries[case.get("simulator", case["latency"])], name, words, case["first"], case["count"],
                          threshold, table, case["refuse"], seed=len(name), passes=passes)
        problems = []

        # Judge every pass against the same model result, since the window and table do not change
        for number, (cands, info) in enumerate(results):
            label = name if passes == 1 else f"{name}, pass {number + 1}"
            print(f"{label}: latency {case['latency']}, {case['refuse']}% refused, threshold {threshold}, "
                  f"{len(excluded)} failed starts, {info['lookups']} lookups, {len(cands)} candidates, "
                  f"rescan {info['scan']} cycles, total {info['total']} cycles, {info['reads']} reads", flush=True)
            if info.get("IDLE_ERRORS", 1) or info.get("IDLE_ERRORS_AFTER", 1) or info.get("wrong_chan", 1):
                problems.append("bus not zero while idle, or wrong channel")
            if info.get("unknown", 1):
                problems.append(f"outputs unknown in {info.get('unknown')} cycles")
            if info["lookups"] != len(asked):
                problems.append(f"{info['lookups']} failure-table lookups, the model makes {len(asked)}")
            strip = [{k: m[k] for k in ("start", "freq", "polarity", "metric", "weights")} for m in model]
            if cands != strip:
                problems.append(f"RTL differs from the model\n  rtl   {cands}\n  model {strip}")
            expect = case.get("expect", 1)
            if expect is not None and len(cands) != expect:
                problems.append(f"expected {expect} candidates, got {len(cands)}")
            order = case.get("order", list(range(len(case["users"]))))
            if case.get("truth", True):
                for cand, u in zip(cands, order):
                    ok, summary, notes = truth_check(cand, case["users"][u])
                    print(f"  candidate at {cand['start']}: {summary}", flush=True)
                    if not ok:
                        problems.extend(notes)
            else:
                for cand in cands:
                    print(f"  candidate at {cand['start']} (bursts at "
                          f"{', '.join(str(u['start']) for u in case['users'])})", flush=True)

        # Check candidate 1's valid bit and masking over the whole run
        info = results[-1][1]
        if info.get("order", 1):
            problems.append(f"candidate 1 valid without candidate 0 in {info.get('order')} cycles")
        if info.get("masked", 1):
            problems.append(f"candidate fields not zero while not valid in {info.get('masked')} cycles")
        for p in problems:
            print(f"  FAIL {p}", flush=True)
        if problems:
            failures.append(name)
    if failures:
        print(f"FAILED: {', '.join(failures)}")
        return 1
    print("PASSED: every case" if not chosen else f"PASSED: the {len(cases)} cases run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
