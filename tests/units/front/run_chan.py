#!/usr/bin/env python3
"""Channelizer unit test: single tones in every bin against the model, and a rejoin backlog."""

import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "front", "chan")
sys.path.insert(0, os.path.join(ROOT, "model"))
import front  # noqa: E402

# The running lanes hold for up to 17 sample times at a rejoin epoch, and the
# aligner sheds that backlog at one vector per 200 cycles, 50 cycles a vector
# faster than the lanes deliver, so a drain lasts 17 x 250 / 50 = 85 vectors.
HOLD = 17
DRAIN = HOLD * 250 // 50
DRAIN_RUN = 128

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SOURCES = [os.path.join(ROOT, "rtl", f) for f in ("heligoland_pkg.sv", "clock_gate.sv", "sram_256x48.sv", "channelizer.sv")]
SOURCES += [os.path.join(PDK, "sg13g2_sram", "verilog", f) for f in
            ("RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
SOURCES += [os.path.join(PDK, "sg13g2_stdcell", "verilog", f) for f in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
SOURCES.append(os.path.join(ROOT, "tests", "units", "front", "tb_chan.sv"))


def build():
    os.makedirs(BUILD, exist_ok=True)
    print("building the channelizer testbench", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "tb_chan", "-j", "2", "--Mdir", os.path.join(BUILD, "obj"), "-o", "tb_chan"]
    subprocess.run(command + SOURCES, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def tone_vectors(rng, bins, blocks, epoch_at):
    """Each antenna carries a tone in its own bin with a random phase and level."""
    vectors = []
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(4)]
    levels = [rng.choice((2047, 1500, 300, 40)) for _ in range(4)]
    offset = rng.randrange(16)
    for n in range(16 * blocks + offset):
        data = 0
        for lane in range(4):
            angle = 2 * math.pi * bins[lane] * n / 16 + phases[lane]
            i_part = max(-2048, min(2047, int(round(levels[lane] * math.cos(angle) + rng.uniform(-2, 2)))))
            q_part = max(-2048, min(2047, int(round(levels[lane] * math.sin(angle) + rng.uniform(-2, 2)))))
            data |= (((i_part & 0xFFF) << 12) | (q_part & 0xFFF)) << (24 * lane)
        vectors.append((data, n in epoch_at or n == offset))
    return vectors


def rejoin_gaps(count, rejoin, release):
    """Cycles after each vector: a hold before the rejoin epoch, then two drains at the minimum spacing."""
    gaps = [250] * count
    gaps[rejoin - 1] = 250 + HOLD * 250
    for start in (rejoin, release):
        for n in range(start, min(count, start + DRAIN_RUN)):
            gaps[n] = 200
    return gaps


def longest_run(gaps, spacing):
    best = 0
    run = 0
    for gap in gaps:
        run = run + 1 if gap == spacing else 0
        best = max(best, run)
    return best


def run_case(name, vectors, select, spacing, gaps=None):
    stimulus = os.path.join(BUILD, name + ".in")
    result = os.path.join(BUILD, name + ".out")
    with open(stimulus, "w") as handle:
        for n, (data, epoch) in enumerate(vectors):
            handle.write("%d %024x %d\n" % (int(epoch), data, gaps[n] if gaps else 0))
    command = [os.path.join(BUILD, "obj", "tb_chan"), "+in=" + stimulus, "+out=" + result,
               "+select=%04x" % select, "+spacing=%d" % spacing]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=120)
    words = []
    power = {}
    unknown = False
    with open(result) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "W":
                words.append((int(fields[2]), int(fields[3]), front.signed(int(fields[4], 16), 16),
                              front.signed(int(fields[5], 16), 16), fields[1] == "1"))
            elif fields[0] == "P":
                power[int(fields[1])] = int(fields[2])
            elif fields[0] == "X":
                unknown = True
    return words, power, unknown


def main():
    build()
    rng = random.Random(3)
    failures = 0
    cases = []
    for k in range(16):
        bins = [k, (k + 1) % 16, (k + 5) % 16, (k + 11) % 16]
        select = k | ((k + 1) % 16) << 4 | ((k + 5) % 16) << 8 | ((k + 11) % 16) << 12
        cases.append(("bin%02d" % k, bins, select, 200 if k % 2 else 250))
    cases.append(("default", [15, 1, 14, 0], 0x0E1F, 200))
    cases.append(("rejoin", [15, 1, 14, 0], 0x0E1F, 0))
    for name, bins, select, spacing in cases:
        gaps = None
        if name == "rejoin":
            vectors = tone_vectors(rng, bins, 40, epoch_at=set())
            offset = next(n for n, (_, epoch) in enumerate(vectors) if epoch)
            rejoin = offset + 16 * 10
            release = offset + 16 * 25 + 5
            vectors[rejoin] = (vectors[rejoin][0], True)
            gaps = rejoin_gaps(len(vectors), rejoin, release)
        else:
            vectors = tone_vectors(rng, bins, 40, epoch_at={16 * 20 + 3})
        words, power, unknown = run_case(name, vectors, select, spacing, gaps)
        expected, _, model, _ = front.run_front(vectors, chan_select=select)
        errors = []
        if gaps:
            run = longest_run(gaps, 200)
            print("%-8s %d vectors 200 cycles apart after a hold of %d sample times, against a drain of %d" %
                  (name, run, HOLD, DRAIN), flush=True)
            if min(gaps) != 200 or run <= DRAIN:
                errors.append("the case does not drain a full backlog at 200 cycles")
        if unknown:
            errors.append("unknown output")
        if len(words) != len(expected):
            errors.append("%d words, expected %d" % (len(words), len(expected)))
        for index, (got, want) in enumerate(zip(words, expected)):
            if got != want:
                errors.append("word %d: got %s, expected %s" % (index, got, want))
                break
        for k in range(16):
            if power.get(k) != model.power[k]:
                errors.append("power of bin %d: got %s, expected %d" % (k, power.get(k), model.power[k]))
                break
        # check selectivity: each antenna's tone shows only in the channel of its bin
        select_bins = [(select >> (4 * c)) & 15 for c in range(4)]
        for c, lane, i_part, q_part, _ in expected[-16:]:
            level = math.hypot(i_part, q_part)
            if select_bins[c] == bins[lane] and level < 8 * 30:
                errors.append("tone of antenna %d missing in channel %d (level %.0f)" % (lane, c, level))
            if select_bins[c] != bins[lane] and level > 8 * 2047 * 0.001 + 8:
                errors.append("antenna %d leaks into channel %d (level %.0f)" % (lane, c, level))
        peak = max(abs(w[2]) + abs(w[3]) for w in expected[-16:])
        status = "PASS" if not errors else "FAIL"
        print("%-8s bins %s select %04x spacing %s: %d words, peak %d, %s" %
              (name, bins, select, "mixed" if gaps else spacing, len(words), peak, status), flush=True)
        for error in errors:
            print("    " + error)
        failures += bool(errors)
    print("channelizer: %d of %d cases pass" % (len(cases) - failures, len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
