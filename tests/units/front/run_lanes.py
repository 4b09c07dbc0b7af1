#!/usr/bin/env python3
"""Lane receiver, read port and aligner unit test."""

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "front", "lanes")
sys.path.insert(0, os.path.join(ROOT, "model"))
import front  # noqa: E402

EPOCH = 100
SAMPLE_PS = 2500000
SPACING = 200

# lost rises on the 503rd core edge after the lane's last write: two synchronizer
# stages, the compare register and 500 still cycles
WATCHDOG_EDGES = 503
RTL = ["heligoland_pkg.sv", "sync_bit.sv", "clock_gate.sv", "lane_rx.sv", "lane_read.sv", "aligner.sv"]
STDCELL = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")


def build():
    os.makedirs(BUILD, exist_ok=True)
    sources = [os.path.join(ROOT, "rtl", f) for f in RTL]
    sources += [os.path.join(STDCELL, "sg13g2_udp.v"), os.path.join(STDCELL, "sg13g2_stdcell.v")]
    sources.append(os.path.join(ROOT, "tests", "units", "front", "tb_lanes.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "tb_lanes", "-j", "2", "--Mdir", os.path.join(BUILD, "obj"), "-o", "tb_lanes"]
    print("building the lane testbench", flush=True)
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def simulate(name, args):
    log = os.path.join(BUILD, name + ".log")
    command = [os.path.join(BUILD, "obj", "tb_lanes"), "+log=" + log] + ["+%s=%s" % kv for kv in args.items()]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=300)
    events = []
    with open(log) as handle:
        for line in handle:
            events.append(line.split())
    return events


def decode(data, lane):
    """Split one lane's 24 bits of a vector into (lane, epoch, index)."""
    word = (data >> (24 * lane)) & 0xFFFFFF
    i_part = word >> 12
    q_part = word & 0xFFF
    return (q_part >> 10) & 3, (q_part >> 6) & 15, ((q_part & 63) << 12) | i_part


class Result:
    def __init__(self, name):
        self.name = name
        self.errors = []

    def check(self, condition, message):
        if not condition and len(self.errors) < 20:
            self.errors.append(message)

    def report(self):
        status = "PASS" if not self.errors else "FAIL"
        print("%-8s %s" % (self.name, status), flush=True)
        for error in self.errors:
            print("    " + error)
        return not self.errors


def check_vectors(result, events, must_stay=()):
    """Vectors carry one sample index, in order, paced at 200 cycles or more."""
    last_cycle = None
    last_index = None
    last_active = 0
    departed = 0
    joins = {}
    for event in events:
        if event[0] == "S":
            departed |= ~int(event[2], 16) & 0xF
        if event[0] != "V":
            continue
        cycle, index, epoch, active, data = int(event[1]), int(event[2]), int(event[3]), int(event[4], 16), int(event[5], 16)
        if last_cycle is not None:
            result.check(cycle - last_cycle >= SPACING, "vectors %d cycles apart at %d" % (cycle - last_cycle, cycle))
        result.check(epoch == (index == 0), "epoch flag %d at index %d" % (epoch, index))
        expected = front.aligned_vector([(data >> (24 * k)) & 0xFFFFFF for k in range(4)], active)
        result.check(expected == data, "vector at %d holds lanes of different samples or nonzero idle lanes" % cycle)
        for lane in range(4):
            if active >> lane & 1:
                got_lane, _, got_index = decode(data, lane)
                result.check(got_lane == lane and got_index == index,
                             "lane %d carries index %d in vector %d at %d" % (lane, got_index, index, cycle))
                if not (last_active & ~departed) >> lane & 1:
                    joins.setdefault(lane, []).append((cycle, index))
                    result.check(index == 0, "lane %d joined at index %d" % (lane, index))
        if last_index is not None and index != 0:
            result.check(index == last_index + 1, "index %d follows %d at %d" % (index, last_index, cycle))
        for lane in must_stay:
            if last_active >> lane & 1:
                result.check(active >> lane & 1, "lane %d left the lockstep at %d" % (lane, cycle))
        last_cycle, last_index, last_active, departed = cycle, index, active, 0
    return joins


def check_alignment_loss(result, events):
    """align_lost pulses exactly where the model says the lockstep failed."""
    active = 0
    expected = []
    for event in events:
        if event[0] != "S":
            continue
        remaining, excused = int(event[2], 16), int(event[3], 16) | int(event[5], 16)
        if front.alignment_lost(active, remaining, excused):
            expected.append(int(event[1]))
        active = remaining
    pulses = [int(e[1]) for e in events if e[0] == "L"]
    result.check(pulses == expected, "alignment loss at cycles %s, expected %s" % (pulses, expected))
    return pulses


def expected_offsets(delays, phases, lanes):
    arrival = {k: delays[k] + phases[k] / SAMPLE_PS for k in lanes}
    first = min(arrival.values())
    return {k: arrival[k] - first for k in lanes}


def check_offsets(result, events, expected):
    status = [e for e in events if e[0] == "S" and int(e[2], 16) == 15]
    result.check(status, "the four lanes never ran in lockstep")
    if not status:
        return
    offsets = int(status[0][4], 16)
    for lane, value in expected.items():
        got = (offsets >> (8 * lane)) & 0xFF
        low = int(value - 0.015)
        high = int(value + 0.015)
        result.check(low <= got <= high, "lane %d offset %d, expected %.3f" % (lane, got, value))


def scenario_align(seed):
    rng = random.Random(seed)
    while True:
        delays = [rng.randint(0, 16) for _ in range(4)]
        delays[rng.randrange(4)] = 0
        delays[rng.randrange(4)] = 16
        phases = [rng.randrange(0, SAMPLE_PS) for _ in range(4)]
        spread = expected_offsets(delays, phases, range(4))
        if max(spread.values()) < 16.95 and all(abs(v - round(v)) > 0.03 for v in spread.values() if v > 0):
            break
    name = "align%d" % seed
    args = {"seed": seed, "run_us": 1100}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    print("%s: delays %s, phases %s ps" % (name, delays, phases), flush=True)
    events = simulate(name, args)
    result = Result(name)
    check_vectors(result, events, must_stay=range(4))
    check_offsets(result, events, spread)
    result.check(not [e for e in events if e[0] in "FO"], "unexpected error or overflow")
    result.check(not check_alignment_loss(result, events), "alignment loss")
    vectors = [e for e in events if e[0] == "V"]
    result.check(len(vectors) > 3 * EPOCH, "only %d vectors" % len(vectors))
    return result.report()


def scenario_stop():
    delays = [3, 0, 11, 16]
    phases = [700000, 1900000, 100000, 1200000]
    args = {"seed": 7, "run_us": 2100, "stop_lane": 2, "stop_at_us": 560, "stop_for_us": 300, "reset_at_us": 50}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    print("stop: lane 2 clock stopped at 560 us for 300 us, soft reset 50 us after restart", flush=True)
    events = simulate("stop", args)
    result = Result("stop")
    joins = check_vectors(result, events, must_stay=(0, 1, 3))
    stop_cycle = int([e for e in events if e[0] == "X" and e[2] == "stop"][0][1])
    lost = [e for e in events if e[0] == "S" and int(e[3], 16) & 4]
    result.check(lost, "lane 2 never flagged lost")
    if lost:
        delay = int(lost[0][1]) - stop_cycle
        result.check(delay <= 500 + 300, "lane 2 flagged lost %d cycles after its clock stopped" % delay)
        writes = [int(e[1]) for e in events if e[0] == "W" and e[2] == "2" and int(e[1]) < int(lost[0][1])]
        watchdog = int(lost[0][1]) - writes[-1]
        result.check(watchdog == WATCHDOG_EDGES,
                     "lost on core edge %d after the last write, expected %d" % (watchdog, WATCHDOG_EDGES))
        print("    lane 2 lost %d cycles after the stop, on core edge %d after its last write" % (delay, watchdog),
              flush=True)
    result.check(not check_alignment_loss(result, events), "alignment loss for a lost lane")
    result.check(not [e for e in events if e[0] == "O" and e[2] != "2"], "overflow on a running lane")
    result.check(not [e for e in events if e[0] == "F" and e[2] != "2"], "framing error on a running lane")
    result.check(len(joins.get(2, [])) >= 2, "lane 2 did not rejoin after its soft reset")
    result.check(len(joins.get(0, [])) == 1 and len(joins.get(3, [])) == 1, "a running lane rejoined")
    return result.report()


def scenario_rejoin(late):
    delays = [0, 5, 9, late]
    phases = [200000, 600000, 1500000, 900000]
    args = {"seed": 11, "run_us": 1400, "hold_lane": 3, "release_at_us": 420}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    name = "rejoin%d" % late
    print("%s: lane 3 starts late with its mark %d samples after lane 0" % (name, late), flush=True)
    events = simulate(name, args)
    result = Result(name)
    joins = check_vectors(result, events, must_stay=(0, 1, 2))
    result.check(len(joins.get(3, [])) == 1, "lane 3 did not join")
    result.check(not [e for e in events if e[0] in "FO"], "unexpected error or overflow")
    result.check(not check_alignment_loss(result, events), "alignment loss")
    if joins.get(3):
        join_cycle = joins[3][0][0]
        vectors = [e for e in events if e[0] == "V"]
        before = [int(e[1]) for e in vectors if int(e[1]) < join_cycle]
        gap = join_cycle - before[-1]
        print("    running lanes held for %d cycles before the join" % gap, flush=True)
        result.check(gap >= (late - 9) * 250 - 250, "running lanes were not held (gap %d)" % gap)
        check_offsets(result, events, expected_offsets(delays, phases, range(4)))
    return result.report()


def scenario_late_clock():
    delays = [0, 2, 16, 2]
    phases = [50000, 320000, 315000, 430000]
    args = {"seed": 13, "run_us": 700, "late_lane": 2, "late_us": 40}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    print("late: lane 2 clock starts 40 us after power-up, 37 us after the reset", flush=True)
    events = simulate("late", args)
    result = Result("late")
    joins = check_vectors(result, events, must_stay=range(4))
    first = [e for e in events if e[0] == "V"][0]
    result.check(int(first[4], 16) == 15, "the first vector holds lanes %s, not all four" % first[4])
    result.check(len(joins.get(2, [])) == 1, "lane 2 did not join with the others")
    result.check(not [e for e in events if e[0] in "FO"], "unexpected error or overflow")
    result.check(not check_alignment_loss(result, events), "alignment loss")
    check_offsets(result, events, expected_offsets(delays, phases, range(4)))
    return result.report()


def scenario_corrupt():
    delays = [2, 0, 7, 12]
    phases = [300000, 1100000, 2000000, 500000]
    args = {"seed": 5, "run_us": 1400, "corrupt_lane": 1, "corrupt_word": 250,
            "stop_lane": 1, "stop_at_us": 900, "stop_for_us": 0, "reset_at_us": 0}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    print("corrupt: lane 1 frame pin high in the middle of word 250, soft reset at 900 us", flush=True)
    events = simulate("corrupt", args)
    result = Result("corrupt")
    joins = check_vectors(result, events, must_stay=(0, 2, 3))
    result.check([e for e in events if e[0] == "F" and e[2] == "1"], "no framing error on lane 1")
    left = [e for e in events if e[0] == "S" and not int(e[2], 16) & 2]
    result.check(left, "the broken lane did not leave the lockstep")
    pulses = check_alignment_loss(result, events)
    print("    lane 1 left the lockstep %s" % ("with its mark at the wrong index" if pulses else "as a lost lane"),
          flush=True)
    result.check(not [e for e in events if e[0] == "O"], "overflow")
    result.check(len(joins.get(1, [])) >= 2, "lane 1 did not rejoin")
    return result.report()


def scenario_skip():
    delays = [4, 0, 9, 14]
    phases = [900000, 300000, 1700000, 600000]
    skip_word = delays[3] + 8 + 3 * EPOCH - 1
    args = {"seed": 17, "run_us": 1300, "skip_lane": 3, "skip_word": skip_word}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    print("skip: lane 3 leaves out the last sample of its third epoch, so its next mark comes one sample early",
          flush=True)
    events = simulate("skip", args)
    result = Result("skip")
    joins = check_vectors(result, events, must_stay=(0, 1, 2))
    pulses = check_alignment_loss(result, events)
    result.check(len(pulses) == 1, "%d alignment-loss pulses, expected 1" % len(pulses))
    result.check(not [e for e in events if e[0] in "FO"], "unexpected error or overflow")
    result.check(len(joins.get(3, [])) == 2, "lane 3 did not rejoin at the following mark")
    return result.report()


def scenario_all_reset():
    delays = [0, 6, 16, 3]
    phases = [400000, 1300000, 800000, 2200000]
    args = {"seed": 19, "run_us": 1400, "reset_all_at_us": 600}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    print("all: every lane in soft reset at 600 us, so the lockstep empties and forms again", flush=True)
    events = simulate("all", args)
    result = Result("all")
    joins = check_vectors(result, events)
    pulses = check_alignment_loss(result, events)
    result.check(len(pulses) == 1, "%d alignment-loss pulses, expected 1" % len(pulses))
    result.check(not [e for e in events if e[0] in "FO"], "unexpected error or overflow")
    result.check(all(len(joins.get(k, [])) == 2 for k in range(4)), "the lanes did not all align again")
    return result.report()


def scenario_framing(phase, bit):
    delays = [5, 0, 9, 13]
    phases = [800000, 1600000, 400000, phase]
    args = {"seed": 23, "run_us": 900, "corrupt_lane": 3, "corrupt_word": 180, "corrupt_bit": bit, "lead_ps": 2400}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    name = "frame%d" % phase
    print("%s: lane 3 at phase %d ps, frame pin high on bit %d of word 180 in the lockstep" % (name, phase, bit),
          flush=True)
    events = simulate(name, args)
    result = Result(name)
    check_vectors(result, events, must_stay=(0, 1, 2))
    errors = [int(e[1]) for e in events if e[0] == "F" and e[2] == "3"]
    result.check(len(errors) == 2, "%d framing errors on lane 3, expected 2" % len(errors))
    if errors:
        lost = [int(e[1]) for e in events if e[0] == "S" and int(e[3], 16) & 8 and int(e[1]) >= errors[0]]
        result.check(lost and lost[0] - errors[0] <= 4, "lane 3 not lost with its framing error")
        if lost:
            print("    lane 3 lost %d cycles after its framing error" % (lost[0] - errors[0]), flush=True)
        last = [e for e in events if e[0] == "S"][-1]
        result.check(int(last[3], 16) & 8 and not int(last[2], 16) & 8, "lane 3 did not stay lost and out")
        later = [e for e in events if e[0] == "V" and int(e[1]) > errors[0] and int(e[4], 16) & 8]
        result.check(not later, "lane 3 still in %d vectors after its framing error" % len(later))
    result.check(not check_alignment_loss(result, events), "alignment loss")
    result.check(not [e for e in events if e[0] == "O"], "overflow")
    return result.report()


def scenario_framing_hunt():
    delays = [2, 0, 7, 12]
    phases = [300000, 1100000, 2000000, 500000]
    args = {"seed": 29, "run_us": 1000, "hold_lane": 3, "release_at_us": 200,
            "corrupt_lane": 3, "corrupt_word": 100, "corrupt_bit": 2,
            "stop_lane": 3, "stop_at_us": 600, "stop_for_us": 0, "reset_at_us": 0}
    for k in range(4):
        args["delay%d" % k] = delays[k]
        args["phase%d" % k] = phases[k]
    print("hunt: lane 3 released at 200 us, a framing error while it hunts, soft reset at 600 us", flush=True)
    events = simulate("hunt", args)
    result = Result("hunt")
    joins = check_vectors(result, events, must_stay=(0, 1, 2))
    errors = [int(e[1]) for e in events if e[0] == "F" and e[2] == "3"]
    result.check(errors, "no framing error on lane 3")
    reset = [int(e[1]) for e in events if e[0] == "X" and e[2] == "soft_reset_done"]
    lane_joins = [cycle for cycle, _ in joins.get(3, [])]
    result.check(len(lane_joins) == 1 and reset and lane_joins[0] > reset[0],
                 "lane 3 joined at cycles %s, expected once after its soft reset" % lane_joins)
    if errors:
        lost = [int(e[1]) for e in events if e[0] == "S" and int(e[3], 16) & 8 and int(e[1]) >= errors[0]]
        result.check(lost and lost[0] - errors[0] <= 4, "lane 3 not lost with its framing error")
    result.check(not check_alignment_loss(result, events), "alignment loss")
    result.check(not [e for e in events if e[0] == "O"], "overflow")
    return result.report()


def main():
    build()
    passed = []
    for seed in (1, 2, 3):
        passed.append(scenario_align(seed))
    passed.append(scenario_stop())
    passed.append(scenario_rejoin(16))
    passed.append(scenario_rejoin(12))
    passed.append(scenario_late_clock())
    passed.append(scenario_corrupt())
    for step in range(8):
        passed.append(scenario_framing(1000000 + 1250 * step, (2, 10, 21)[step % 3]))
    passed.append(scenario_framing_hunt())
    passed.append(scenario_skip())
    passed.append(scenario_all_reset())
    print("lanes: %d of %d scenarios pass" % (sum(passed), len(passed)))
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
