#!/usr/bin/env python3
"""Resampler and history unit test across epoch marks, with engine traffic."""

import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "front", "resamp")
sys.path.insert(0, os.path.join(ROOT, "model"))
import front  # noqa: E402

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SOURCES = [os.path.join(ROOT, "rtl", f) for f in ("heligoland_pkg.sv", "clock_gate.sv", "sram_1024x64.sv",
                                                  "resampler.sv", "history.sv")]
SOURCES += [os.path.join(PDK, "sg13g2_sram", "verilog", f) for f in
            ("RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
SOURCES += [os.path.join(PDK, "sg13g2_stdcell", "verilog", f) for f in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
SOURCES.append(os.path.join(ROOT, "tests", "units", "front", "tb_resamp.sv"))
LATENCY = 2


def build():
    os.makedirs(BUILD, exist_ok=True)
    print("building the resampler and history testbench", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "tb_resamp", "-j", "2", "--Mdir", os.path.join(BUILD, "obj"), "-o", "tb_resamp"]
    subprocess.run(command + SOURCES, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def make_blocks(rng, lead, epochs, tail, drop=None):
    """Channel-word blocks: lead blocks, then epochs of 2,000 blocks, then tail blocks."""
    blocks = []
    total = lead + epochs * front.EPOCH_BLOCKS + tail
    freqs = [rng.uniform(-0.2, 0.2) for _ in range(16)]
    levels = [rng.choice((30000, 16000, 4000, 500)) for _ in range(16)]
    for n in range(total):
        epoch = n >= lead and (n - lead) % front.EPOCH_BLOCKS == 0 and (n - lead) // front.EPOCH_BLOCKS <= epochs
        if drop is not None and n == drop:
            continue
        words = []
        for s in range(16):
            angle = 2 * math.pi * freqs[s] * n + s
            i_part = front.saturate(int(levels[s] * math.cos(angle)) + rng.randint(-50, 50), 16)
            q_part = front.saturate(int(levels[s] * math.sin(angle)) + rng.randint(-50, 50), 16)
            words.append((s // 4, s % 4, i_part, q_part, epoch and s == 0))
        blocks.append(words)
    return blocks


def simulate(name, blocks, gain):
    stimulus = os.path.join(BUILD, name + ".in")
    result = os.path.join(BUILD, name + ".out")
    with open(stimulus, "w") as handle:
        for words in blocks:
            handle.write("%d\n" % int(words[0][4]))
            for _, _, i_part, q_part, _ in words:
                handle.write("%04x %04x\n" % (i_part & 0xFFFF, q_part & 0xFFFF))
    command = [os.path.join(BUILD, "obj", "tb_resamp"), "+in=" + stimulus, "+out=" + result, "+gain=%d" % gain]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=300)
    with open(result) as handle:
        return [line.split() for line in handle]


def check(name, blocks, gain, expect_errors):
    model = front.Resampler(gain)
    expected = []
    for words in blocks:
        expected.extend(model.push_block(words))
    events = simulate(name, blocks, gain)
    errors = []

    def fail(message):
        if len(errors) < 10:
            errors.append(message)

    writes = [e for e in events if e[0] == "W"]
    if len(writes) != len(expected):
        fail("%d history writes, expected %d" % (len(writes), len(expected)))
    for event, (index, data) in zip(writes, expected):
        word = sum(d << (64 * c) for c, d in enumerate(data))
        if int(event[2]) != index or int(event[3], 16) != word:
            fail("write at cycle %s: index %s, expected %d, data differs %s" %
                 (event[1], event[2], index, int(event[3], 16) != word))
    for previous, event in zip(writes, writes[1:]):
        if int(event[2]) != (int(previous[2]) + 1) % 2048:
            fail("history index jumps from %s to %s" % (previous[2], event[2]))

    # check filled at every write, counting that write (Receiver front end, History index)
    for count, event in enumerate(writes, 1):
        if int(event[4]) != min(count, 2048):
            fail("filled %s at write %d (cycle %s), expected %d" % (event[4], count, event[1], min(count, 2048)))

    # every epoch starts a slot, alternating between the two macros
    starts = []
    for n, (index, _) in enumerate(expected):
        if n % 3072 == 0:
            starts.append(index)
    print("    epochs start at history indices %s" % starts, flush=True)
    ticks = [int(e[2]) for e in events if e[0] == "T"]
    if any(t % 1024 != 1023 for t in ticks) or len(ticks) != len(expected) // 1024:
        fail("slot ticks at %s" % ticks[:8])
    slot_errors = [e for e in events if e[0] == "E"]
    if len(slot_errors) != expect_errors or model.slot_errors != expect_errors:
        fail("%d slot errors in the RTL, %d in the model, expected %d" %
             (len(slot_errors), model.slot_errors, expect_errors))

    # replay the memory and check every engine read
    memory = [[None] * 2048 for _ in range(4)]
    pending = []
    reads = iter([e for e in events if e[0] == "R"])
    writes_by_cycle = {int(e[1]): int(e[2]) for e in writes}
    for event in events:
        kind = event[0]
        if kind == "W":
            data = int(event[3], 16)
            for c in range(4):
                memory[c][int(event[2])] = (data >> (64 * c)) & ((1 << 64) - 1)
        elif kind == "G":
            cycle, write, chan, addr = int(event[1]), event[2] == "1", int(event[3]), int(event[4])
            if cycle in writes_by_cycle and (writes_by_cycle[cycle] >> 10) == (addr >> 10):
                fail("engine granted a macro that the resampler writes at cycle %d" % cycle)
            if write:
                memory[chan][addr] = int(event[5], 16)
            else:
                pending.append((cycle, memory[chan][addr]))
        elif kind == "N":
            cycle, addr = int(event[1]), int(event[2])
            if cycle not in writes_by_cycle or (writes_by_cycle[cycle] >> 10) != (addr >> 10):
                fail("engine refused without a conflicting write at cycle %d" % cycle)
        elif kind == "X":
            fail("unknown output at cycle %s" % event[1])
    checked = 0
    for cycle, value in pending:
        event = next(reads, None)
        if event is None or int(event[1]) != cycle + LATENCY:
            fail("read granted at %d returned at %s" % (cycle, event and event[1]))
            break
        if value is not None and int(event[2], 16) != value:
            fail("read granted at %d returned %s, expected %016x" % (cycle, event[2], value))
        checked += 1
    final = [e for e in events if e[0] == "F"][0]
    if int(final[1]) != min(len(expected), 2048) or final[2] != "1":
        fail("filled %s running %s at the end" % (final[1], final[2]))
    refused = len([e for e in events if e[0] == "N"])
    status = "PASS" if not errors else "FAIL"
    print("%-8s %d writes, %d reads checked, %d refusals, %d slot errors: %s" %
          (name, len(writes), checked, refused, len(slot_errors), status), flush=True)
    for error in errors:
        print("    " + error)
    return not errors


def main():
    build()
    rng = random.Random(9)
    results = []
    print("epochs: two epoch marks after the start, gain shift 4", flush=True)
    results.append(check("epochs", make_blocks(rng, 37, 2, 60), 4, 0))
    print("slip: one block lost in the second epoch, gain shift 1", flush=True)
    results.append(check("slip", make_blocks(rng, 5, 2, 20, drop=5 + 2000 + 700), 1, 1))
    print("resampler: %d of %d cases pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
