#!/usr/bin/env python3
"""Sequencer cases: the bench with engine stand-ins against the sequencer model."""

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "sequencer", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))
import sequencer  # noqa: E402

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
RTL = ["heligoland_pkg.sv", "clock_gate.sv", "pass_sequencer.sv", "msg_fifo.sv"]
BENCH = ["engine_standin.sv", "tb_sequencer.sv"]


class Burst:
    def __init__(self, chan, start, end_symbol=220, crc=None, length=168, freq=100, metric=500,
                 bad=0, blocker=-1, rng=None):
        rng = rng or random.Random(start * 7 + chan)
        self.chan = chan
        self.abs_start = start
        self.end_symbol = end_symbol
        self.crc = rng.randrange(65536) if crc is None else crc
        self.length = length
        self.freq = freq & 0xFFFF
        self.metric = metric
        self.bad = bad
        self.blocker = blocker
        self.payload = rng.getrandbits(length) << (sequencer.PAYLOAD_BITS - length) if length else 0
        self.cancelled = False

    def line(self):
        return "B %d %d %d %d %d %d %d %d %d %048x" % (
            self.chan, self.abs_start, self.end_symbol, self.crc, self.length, self.freq,
            self.metric, self.bad, self.blocker, self.payload)


class World:
    """The stand-in engine's rules, as engine_standin.sv applies them."""

    def __init__(self, bursts):
        self.bursts = bursts
        self.newest_abs = 0
        self.det_latency = 300
        self.users = [None, None]

    def index_of(self, chan, start):
        for i, b in enumerate(self.bursts):
            if b.chan == chan and b.abs_start % 2048 == start and not b.cancelled and 0 <= self.newest_abs - b.abs_start < 2048:
                return i
        return None

    def detect(self, chan, first, count, excluded):
        order = [i for i, b in enumerate(self.bursts)
                 if b.chan == chan and not b.cancelled and 0 <= self.newest_abs - b.abs_start < 2048
                 and (b.abs_start - first) % 2048 < count]
        order.sort(key=lambda i: (-self.bursts[i].metric, i))
        pick = None
        for i in order:
            if not excluded(self.bursts[i].abs_start % 2048, False):
                pick = i
                break
        partner = None
        if pick is not None and not excluded(self.bursts[pick].abs_start % 2048, True):
            for i in order:
                gap = sequencer.signed11(self.bursts[i].abs_start - self.bursts[pick].abs_start)
                if i != pick and abs(gap) < 1024 and not excluded(self.bursts[i].abs_start % 2048, True):
                    partner = i
                    break
        chosen = [i for i in (pick, partner) if i is not None]
        self.users = chosen + [None] * (2 - len(chosen))
        cands = [dict(start=self.bursts[i].abs_start % 2048, freq=self.bursts[i].freq,
                      metric=self.bursts[i].metric, index=i) for i in chosen]
        return cands, self.det_latency

    def demod(self, chan, cands):
        idx = [c["index"] for c in cands]
        joint = len(idx) == 2
        steps = 256
        if joint:
            steps = 256 + (abs(sequencer.signed11(self.bursts[idx[1]].abs_start - self.bursts[idx[0]].abs_start)) + 3) // 4
        results = []
        for u, i in enumerate(idx):
            b = self.bursts[i]
            other = idx[1 - u] if joint else None
            ok = (b.bad == 0 or (b.bad == 3 and not joint)) and (
                b.blocker < 0 or self.bursts[b.blocker].cancelled or (joint and b.blocker == other))
            results.append(dict(done=b.bad != 2, crc_ok=ok, payload_len=b.length, payload=b.payload,
                                crc=b.crc, end_symbol=b.end_symbol))
        return results, 2 * steps + 20

    def cancel(self, chan, cands, results, mask):
        words = sequencer.cancel_words(cands, results, mask)
        for u in (0, 1):
            if mask >> u & 1:
                self.bursts[cands[u]["index"]].cancelled = True
        return 2 * words + 30


class Case:
    """A scenario: commands for the bench and the same steps on the model."""

    def __init__(self, name):
        self.name = name
        self.bursts = []
        self.commands = []

    def burst(self, *args, **kwargs):
        self.bursts.append(Burst(*args, **kwargs))
        return len(self.bursts) - 1

    def do(self, *command):
        self.commands.append(command)

    def expected(self):
        world = World(self.bursts)
        seq = sequencer.Sequencer()
        fifo = sequencer.MsgFifo()
        hold = False
        filled = 0
        lines = []
        for command in self.commands:
            kind = command[0]
            if kind == "T":
                world.det_latency = command[1]
            elif kind == "W":
                for _ in range(command[1]):
                    world.newest_abs += 1
                    filled = min(filled + 1, 2048)
                    seq.written(world.newest_abs, filled)
            elif kind in ("P", "Q"):
                for _ in range(command[1] if kind == "P" else 1):
                    # The sample written during the sweep is in the history that the detector
                    # scans, but not in the window, which was fixed as the pass started.
                    if kind == "Q":
                        world.newest_abs += 1
                        filled = min(filled + 1, 2048)
                    report = seq.run_pass(world)
                    if kind == "Q":
                        seq.written(world.newest_abs, filled)
                    lines.append("D %d %d %d" % (report["chan"], report["first"], report["count"]))
                    starts = report["users"] + [0] * (2 - len(report["users"]))
                    lines.append("U %d %d %d" % ((1 << len(report["users"])) - 1, starts[0], starts[1]))
                    if report["mask"]:
                        lines.append("X %d" % report["mask"])
                    for words in report["messages"]:
                        fifo.push_message(words)
                    if not hold:
                        lines += ["M %08x" % w for w in fifo.words]
                        fifo.words = []
            elif kind == "S":
                seq.slot_tick()
            elif kind == "C":
                seq.clear_pass_max()
            elif kind == "R":
                seq.reset()
                fifo = sequencer.MsgFifo()
                filled = 0
            elif kind == "H":
                hold = command[1] != 0
                if not hold:
                    lines += ["M %08x" % w for w in fifo.words]
                    fifo.words = []
            elif kind == "L":
                lines.append("L %d %d %d %d %d %s" % (seq.msg_count, seq.fail_count, seq.fail_evictions,
                                                      fifo.drops, seq.pass_max,
                                                      " ".join(str(p) for p in seq.slot_passes())))
        return lines

    def write(self, path):
        with open(path, "w") as handle:
            for b in self.bursts:
                handle.write(b.line() + "\n")
            for command in self.commands:
                handle.write(" ".join(str(x) for x in command) + "\n")


# Bursts sit in the window once start + 1040 <= newest and newest - start <= 2000.
def case_evictions():
    case = Case("evictions")
    for k in range(20):
        case.burst(k % 4, 100 + 40 * k, bad=1, metric=400 + k)
    case.burst(0, 150, metric=300)
    case.do("W", 1900)
    case.do("P", 30)
    case.do("L")
    return case


def case_no_repeat():
    case = Case("no_repeat")
    a = case.burst(1, 200, metric=900)
    case.burst(1, 210, metric=500, blocker=a)
    case.burst(1, 600, metric=700)
    case.do("W", 1300)
    case.do("P", 16)
    case.do("W", 500)
    case.do("P", 12)
    case.do("L")
    return case


def case_one_apart():
    case = Case("one_apart")
    case.burst(2, 400, metric=800, bad=1)
    case.burst(2, 401, metric=600)
    case.burst(3, 700, metric=600, bad=2)
    case.burst(3, 701, metric=500)
    case.do("W", 1800)
    case.do("P", 12)
    case.do("L")
    return case


def case_joint():
    case = Case("joint")
    b_index = len(case.bursts) + 1
    a = case.burst(0, 300, metric=900, blocker=b_index)
    case.burst(0, 400, metric=600, blocker=a)
    case.do("W", 1340)
    case.do("P", 8)
    case.do("W", 100)
    case.do("P", 8)
    case.do("L")
    return case


def case_chain():
    case = Case("chain")
    c_index = len(case.bursts) + 2
    a = case.burst(1, 500, metric=900)
    case.burst(1, 600, metric=800, blocker=c_index)
    case.burst(1, 700, metric=500, blocker=a)
    case.do("W", 1750)
    case.do("P", 24)
    case.do("L")
    return case


def case_expiry():
    case = Case("expiry")
    rng = random.Random(5)
    first = case.burst(2, 300, crc=0x1234, rng=rng)
    case.do("W", 1400)
    case.do("P", 4)
    case.do("W", 1000)
    case.do("P", 4)
    case.do("W", 151200)
    # The same message and start index 150 slots later
    repeat = case.burst(2, 300 + 150 * 1024, crc=0x1234)
    case.bursts[repeat].payload = case.bursts[first].payload
    case.do("W", 1400)
    case.do("P", 4)
    case.do("L")
    return case


def case_reset():
    case = Case("reset")
    case.burst(3, 100, metric=700)
    case.burst(3, 1500, metric=800)
    case.burst(3, 2050, metric=600)
    case.do("W", 2000)
    case.do("R")
    case.do("W", 1100)
    case.do("P", 8)
    case.do("W", 900)
    case.do("P", 8)
    case.do("L")
    return case


# A write during the pass's expiry sweep leaves that pass's window as it was at the start and
# counts in the next one, 33 + 128 and then 33 + 129 (Pass sequencer and message FIFO, Search window).
def case_sweep_write():
    case = Case("sweep_write")
    case.burst(0, 100, metric=700)
    case.burst(1, 150, metric=600)
    case.do("W", 1200)
    case.do("Q")
    case.do("P", 1)
    case.do("L")
    return case


def case_budget():
    case = Case("budget")
    case.do("T", 1700)
    b_index = len(case.bursts) + 1
    a = case.burst(0, 200, metric=900, end_symbol=256, blocker=b_index, length=192)
    case.burst(0, 1120, metric=800, end_symbol=256, blocker=a, length=192)
    case.do("W", 2200)
    case.do("P", 8)
    case.do("L")
    return case


# Two duplicates with different CRCs, so that a table row that never takes its CRC shows
# whatever value it starts from. It can equal at most one of them.
def case_duplicates():
    case = Case("duplicates")
    case.do("T", 1700)
    for chan, start, crc in ((0, 200, 0x4C1D), (1, 240, 0xB3E2)):
        b_index = len(case.bursts) + 1
        a = case.burst(chan, start, metric=900, end_symbol=256, blocker=b_index, length=192, crc=crc ^ 0xFFFF)
        case.burst(chan, start + 920, metric=800, end_symbol=256, blocker=a, length=192, crc=crc)
    case.do("W", 2200)
    case.do("P", 8)
    case.do("L")
    return case


def case_fifo_full():
    case = Case("fifo_full")
    for k in range(9):
        case.burst(k % 4, 100 + 90 * k, metric=500 + k, length=192)
    case.do("H", 1)
    case.do("W", 2000)
    case.do("P", 12)
    case.do("L")
    case.do("H", 0)
    case.do("L")
    return case


def case_slots():
    case = Case("slots")
    case.burst(0, 100, metric=500)
    case.do("W", 1200)
    case.do("P", 3)
    case.do("S")
    case.do("P", 9)
    case.do("S")
    case.do("L")
    case.do("C")
    case.do("P", 2)
    case.do("S")
    case.do("L")
    return case


# Bad 3 marks a burst that decodes alone and fails in every joint attempt.
def case_pair_first(name, failing, clean):
    """A clean burst whose first attempt is a failed joint attempt with a burst that failed alone."""
    case = Case(name)
    for start, metric in failing:
        case.burst(1, start, metric=metric, bad=1, end_symbol=40)
    case.burst(1, clean, metric=600, bad=3, end_symbol=60)
    case.do("W", 1040 + failing[-1][0])
    case.do("P", 4)
    case.do("W", clean - failing[-1][0])
    case.do("P", 12)
    case.do("L")
    return case


def case_failed_ahead():
    return case_pair_first("failed_ahead", [(451, 832)], 848)


# The burst at 42 decodes with the one at 40 and is cancelled, which releases 40.
# Alone on the residual 40 then fails, ahead of the clean burst at 569.
def case_decoded_ahead():
    case = Case("decoded_ahead")
    case.burst(3, 42, metric=912, end_symbol=110)
    case.burst(3, 40, metric=700, bad=1, end_symbol=110)
    case.burst(3, 569, metric=837, bad=3, end_symbol=210)
    case.do("W", 1082)
    case.do("P", 8)
    case.do("W", 527)
    case.do("P", 12)
    case.do("L")
    return case


# Sidelobes of the burst at 1124 enter the window ahead of it, eight samples apart.
def case_own_sidelobe():
    case = Case("own_sidelobe")
    for start in (1101, 1109, 1117):
        case.burst(1, start, metric=500 + start % 7, bad=1, end_symbol=40)
    case.burst(1, 1124, metric=700, bad=3, end_symbol=220)
    case.do("W", 2141)
    case.do("P", 4)
    for _ in range(2):
        case.do("W", 8)
        case.do("P", 8)
    case.do("W", 7)
    case.do("P", 16)
    case.do("L")
    return case


# A fails alone, B arrives 100 samples later, and the pair fails. B then decodes alone,
# and its cancellation releases A, which decodes on the residual.
def case_pair_fails():
    case = Case("pair_fails")
    b_index = len(case.bursts) + 1
    case.burst(0, 300, metric=900, bad=3, blocker=b_index)
    case.burst(0, 400, metric=600, bad=3)
    case.do("W", 1340)
    case.do("P", 8)
    case.do("W", 100)
    case.do("P", 12)
    case.do("L")
    return case


# The burst at 41 is reported and cancelled, and its residual at 44, which failed in the
# pair with it, then decodes alone to the same message three samples away. At 300 and
# 303 two messages of different CRC follow the same course, and both are reported.
def case_residual_again():
    case = Case("residual_again")
    first = case.burst(0, 41, metric=900, crc=0x3E2C, length=6, end_symbol=60)
    again = case.burst(0, 44, metric=800, crc=0x3E2C, length=6, end_symbol=60, bad=3, blocker=first)
    case.bursts[again].payload = case.bursts[first].payload
    case.burst(0, 300, metric=700, crc=0x3E2C ^ 0x0101, length=6, end_symbol=60)
    case.burst(0, 303, metric=650, crc=0x3E2C ^ 0x0110, length=6, end_symbol=60, bad=3)
    case.do("W", 1400)
    case.do("P", 24)
    case.do("L")
    return case


def case_random(seed):
    rng = random.Random(seed)
    case = Case("random_%d" % seed)
    start = 0
    kinds = [0, 0, 0, 1, 2] + ([3] if seed > 3 else [])
    for _ in range(40):
        start += rng.randrange(20, 200)
        blocker = rng.randrange(len(case.bursts)) if case.bursts and rng.random() < 0.3 else -1
        case.burst(rng.randrange(4), start, metric=rng.randrange(100, 1000), bad=rng.choice(kinds),
                   blocker=blocker, length=rng.randrange(0, 193), end_symbol=rng.randrange(40, 250), rng=rng)
    case.do("W", 1100)
    for _ in range(12):
        case.do("W", rng.randrange(50, 600))
        case.do("P", rng.randrange(1, 10))
        if rng.random() < 0.3:
            case.do("S")
    case.do("L")
    return case


CASES = [case_evictions, case_no_repeat, case_one_apart, case_joint, case_chain, case_expiry,
         case_reset, case_budget, case_duplicates, case_fifo_full, case_slots, case_sweep_write,
         case_failed_ahead, case_decoded_ahead, case_own_sidelobe, case_pair_fails, case_residual_again]


def messages_of(lines):
    """Split the popped words into messages by their header."""
    words = [int(l[2:], 16) for l in lines if l.startswith("M")]
    out = []
    k = 0
    while k < len(words):
        length = words[k + 1] & 0xFF
        count = sequencer.message_words(length)
        out.append(words[k:k + count])
        k += count
    return out


def counters(lines):
    return [int(x) for x in [l for l in lines if l.startswith("L")][-1].split()[1:]]


def starts(lines):
    return sorted((m[0] >> 16 & 3, m[0] & 0x7FF) for m in messages_of(lines))


def pairs_once(lines):
    pairs = [l for l in lines if l.startswith("U 3 ")]
    return len(pairs) == len(set(pairs))


# Properties that the cases must show on their own, apart from the model.
PROPERTIES = {
    "evictions": lambda g: counters(g)[2] > 0 and len(set(starts(g))) == len(starts(g)) == 1,
    "no_repeat": lambda g: starts(g) == [(1, 200), (1, 210), (1, 600)],
    "one_apart": lambda g: starts(g) == [(2, 401), (3, 701)],
    "joint": lambda g: starts(g) == [(0, 300), (0, 400)] and all(m[3] & 4 for m in messages_of(g)),
    "chain": lambda g: starts(g) == [(1, 500), (1, 600), (1, 700)],
    "expiry": lambda g: starts(g) == [(2, 300), (2, 300)],
    "reset": lambda g: starts(g) == [(3, 2050 % 2048)],
    "budget": lambda g: [l for l in g if l[0] == "X"][0] == "X 1" and counters(g)[4] <= 6500
                        and starts(g) == [(0, 200), (0, 1120)],
    "duplicates": lambda g: [l for l in g if l[0] == "X"][:2] == ["X 1", "X 1"]
                            and starts(g) == [(0, 200), (0, 1120), (1, 240), (1, 1160)],
    "fifo_full": lambda g: counters(g)[3] == 3 and len(messages_of(g)) == 6,
    "slots": lambda g: [l for l in g if l[0] == "L"][0].split()[6:] == ["2", "2", "2", "3"],
    "failed_ahead": lambda g: starts(g) == [(1, 848)] and pairs_once(g),
    "decoded_ahead": lambda g: starts(g) == [(3, 42), (3, 569)],
    "own_sidelobe": lambda g: starts(g) == [(1, 1124)] and pairs_once(g),
    "pair_fails": lambda g: starts(g) == [(0, 300), (0, 400)] and pairs_once(g),
    "residual_again": lambda g: starts(g) == [(0, 41), (0, 300), (0, 303)],
    "sweep_write": lambda g: [l for l in g if l[0] == "D"] == ["D 0 33 128", "D 1 33 129"]
                             and starts(g) == [(0, 100), (1, 150)],
}


def build():
    os.makedirs(BUILD, exist_ok=True)
    sources = [os.path.join(ROOT, "rtl", f) for f in RTL] + [os.path.join(HERE, f) for f in BENCH]
    sources += [os.path.join(CELLS, "sg13g2_udp.v"), os.path.join(CELLS, "sg13g2_stdcell.v")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "tb_sequencer", "--Mdir", os.path.join(BUILD, "obj")]
    print("building the sequencer bench", flush=True)
    log = os.path.join(BUILD, "build.log")
    with open(log, "w") as handle:
        if subprocess.run(command + sources, stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(open(log).read()[-3000:])
            return False
    return True


def run_case(case):
    scenario = os.path.join(BUILD, case.name + ".txt")
    log = os.path.join(BUILD, case.name + ".log")
    case.write(scenario)
    want = case.expected()
    result = subprocess.run([os.path.join(BUILD, "obj", "Vtb_sequencer"), "+scenario=" + scenario, "+log=" + log,
                             "+verilator+seed+1", "+verilator+rand+reset+2"],
                            capture_output=True, text=True, timeout=1200)
    problems = []
    if "bench errors 0" not in result.stdout:
        problems.append("bench: " + " | ".join(l for l in result.stdout.splitlines() if "ERROR" in l or "errors" in l)[:400])
    got = open(log).read().split("\n") if os.path.exists(log) else []
    got = [l for l in got if l]
    if case.name in PROPERTIES and not PROPERTIES[case.name](got):
        problems.append("the case's own property does not hold")
    for prefix in "DUXML":
        g = [l for l in got if l[0] == prefix]
        w = [l for l in want if l[0] == prefix]
        if g != w:
            for k in range(max(len(g), len(w))):
                a = g[k] if k < len(g) else "(none)"
                b = w[k] if k < len(w) else "(none)"
                if a != b:
                    problems.append("%s line %d: bench '%s', model '%s'" % (prefix, k, a, b))
                    break
    return problems, want


def main():
    names = sys.argv[1:]
    if not build():
        print("FAIL: build")
        return 1
    cases = [c() for c in CASES] + [case_random(s) for s in (1, 2, 3, 4, 5, 6)]
    passed = 0
    failed = 0
    for case in cases:
        if names and case.name not in names:
            continue
        problems, want = run_case(case)
        messages = sum(1 for l in want if l.startswith("M"))
        last = [l for l in want if l.startswith("L")][-1]
        if problems:
            failed += 1
            print("%-12s FAIL" % case.name)
            for p in problems[:6]:
                print("    " + p)
        else:
            passed += 1
            print("%-12s pass  (%d message words, counters %s)" % (case.name, messages, last[2:]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
