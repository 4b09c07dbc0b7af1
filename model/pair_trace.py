# Step trace of the equal-pair probe

import argparse
from multiprocessing import Pool

import numpy as np

import demod
import detector
import front
import receiver
import stimulus
from pair_probe import CASE_SETS

CHANNEL = 2
WEIGHT_MATCH = 0.9

# Lane samples before the history wraps past the pair
UNWRAPPED_SAMPLES = 19000


class TraceEngine(receiver.ModelEngine):
    """The model's engine, keeping every pass of one channel that has candidates."""

    def __init__(self, chan):
        super().__init__()
        self.chan = chan
        self.passes = []

    def detect(self, chan, first, count, excluded):
        cands, cycles = super().detect(chan, first, count, excluded)
        if chan == self.chan and cands:
            self.passes.append(dict(count=count, cands=cands, partner=self.partner, results=None, mask=0))
        return cands, cycles

    def demod(self, chan, cands):
        results, cycles = super().demod(chan, cands)
        if chan == self.chan:
            self.passes[-1]["results"] = results
        return results, cycles

    def cancel(self, chan, cands, results, mask):
        if chan == self.chan:
            self.passes[-1]["mask"] = mask
        return super().cancel(chan, cands, results, mask)


def lane_vectors(params, bursts, samples):
    # Build the aligned vectors as the model check of the stimulus does
    lead = params["lead"]
    rows = {}
    for first, piece in stimulus.lane_segments(bursts, lead):
        for n, row in enumerate(piece):
            rows[first + n] = row
    vectors = []
    for n in range(samples):
        index = lead + n
        row = rows.get(index) or [stimulus.pack(*stimulus.noise_word(lane, index)) for lane in range(stimulus.LANES)]
        word = 0
        for lane in range(stimulus.LANES):
            word |= row[lane] << (24 * lane)
        vectors.append((word, n % stimulus.EPOCH_SAMPLES == 0))
    return vectors


def history(params, bursts, samples):
    # Return the channel's history writes and its words before any pass
    gain = params["gain_shift"] if params["gain_shift"] >= 0 else front.GAIN_SHIFT_RESET
    _, writes, _, _ = front.run_front(lane_vectors(params, bursts, samples), gain_shift=gain)
    words = [0] * detector.HIST_SIZE
    for index, data in writes:
        words[index] = data[CHANNEL]
    return writes, words


def match(weights, gains):
    h = np.array([complex(i, q) for i, q in weights])
    return abs(np.vdot(gains, h)) / (np.linalg.norm(gains) * np.linalg.norm(h) + 1e-9)


def user(estimate):
    return dict(start=estimate["start"], freq=estimate["freq"], polarity=estimate["polarity"],
                weight=estimate["weights"], metric=estimate["metric"])


def joint(words, users):
    # Demodulate a pair on uncancelled words and return each user's CRC verdict
    levels, _ = demod.joint_demod([detector.unpack(w) for w in words], users)
    return [demod.frame_decode(levels[u])["crc_ok"] for u in range(2)]


def trace(number, random_draws, seed, partner, clean, case_set="asm1"):
    build, samples = CASE_SETS[case_set]
    name, params, bursts, first, later, rho = build(number, random_draws, seed)
    receiver.PARTNER_SEARCH = partner
    pair = (first, later)
    starts = [b.start + stimulus.FRONT_LATENCY for b in pair]
    freqs = [b.freq_word() for b in pair]
    kind = "random" if rho is None else "rho %.2f" % rho
    lines = ["draw %d (%s), first at %d freq %d, later at %d freq %d"
             % (number, kind, starts[0], freqs[0], starts[1], freqs[1])]

    # Run the passes and list those with candidates
    writes, words = history(params, bursts, samples)
    engine = TraceEngine(CHANNEL)
    receiver.receive(writes, engine=engine)
    decoded = [None, None]
    seen = [False, False]
    joint_tried = False
    for step in engine.passes:
        labels = []
        found = []
        for u, cand in enumerate(step["cands"]):
            near = [k for k in (0, 1) if abs(cand["start"] - starts[k]) <= stimulus.START_TOLERANCE]
            label = ("first", "later")[near[0]] if near else "other"
            found.append(near[0] if near else None)
            result = step["results"][u]
            crc = "crc good" if result["done"] and result["crc_ok"] else "crc bad"
            text = "%s %d metric %d freq %d" % (label, cand["start"], cand["metric"], cand["freq"])
            if near:
                k = near[0]
                seen[k] = True
                text += " (error %d), weights match %.2f own %.2f other" % (
                    cand["freq"] - freqs[k], match(cand["weight"], pair[k].gains), match(cand["weight"], pair[1 - k].gains))
                if result["done"] and result["crc_ok"] and decoded[k] is None:
                    decoded[k] = "joint" if len(step["cands"]) == 2 else "alone"
            labels.append("%s, %s" % (text, crc))
        if set(found) == {0, 1}:
            joint_tried = True
        mode = "partner" if step["partner"] else ("joint" if len(step["cands"]) == 2 else "alone")
        lines.append("  window %d starts, %s: %s, cancel mask %d" % (step["count"], mode, "; ".join(labels), step["mask"]))

    # Estimate both at their true starts on the words before any pass
    if samples > UNWRAPPED_SAMPLES:
        words = history(params, bursts, UNWRAPPED_SAMPLES)[1]
    metrics = detector.rescan_metrics(words, starts[0] - 8, starts[1] - starts[0] + 16)
    peak = [max(metrics[4:13]), max(metrics[-13:-4])]
    estimates = [detector.estimate(words, s, 80) for s in starts]
    lines.append("  at the true starts: metrics %d and %d (threshold %d, 7/8 of the first %.1f)"
                 % (peak[0], peak[1], detector.DEFAULT_THRESHOLD, 7 * peak[0] / 8))
    for k in (0, 1):
        e = estimates[k]
        lines.append("  %s estimated at its start: freq %d (error %d), weights match %.2f own %.2f other"
                     % (("first", "later")[k], e["freq"], e["freq"] - freqs[k],
                        match(e["weights"], pair[k].gains), match(e["weights"], pair[1 - k].gains)))
    forced = joint(words, [user(estimates[1]), user(estimates[0])])
    lines.append("  joint attempt forced with these estimates: later %s, first %s"
                 % tuple("crc good" if ok else "crc bad" for ok in forced))
    if clean:
        alone = []
        for k in (0, 1):
            solo = [b for b in bursts if b is pair[k] or b.channel != CHANNEL]
            alone.append(detector.estimate(history(params, solo, min(samples, UNWRAPPED_SAMPLES))[1], starts[k], 80))
        forced = joint(words, [user(alone[1]), user(alone[0])])
        lines.append("  joint attempt forced with each burst's estimate on its own: later %s, first %s"
                     % tuple("crc good" if ok else "crc bad" for ok in forced))

    # Name the first step that goes wrong
    later_estimate = estimates[1]
    if decoded[0] and decoded[1]:
        fault = "none, both decoded (first %s, later %s)" % tuple(decoded)
    elif not seen[0]:
        fault = "first burst not detected"
    elif decoded[0] == "alone" and not decoded[1]:
        fault = "later burst missed on the residual"
    elif not seen[1]:
        fault = "later burst not detected (metric %d at its start)" % peak[1]
    elif not joint_tried:
        fault = "pair never tried together"
    elif (abs(later_estimate["freq"] - freqs[1]) > stimulus.FREQ_TOLERANCE
          or match(later_estimate["weights"], pair[1].gains) < WEIGHT_MATCH):
        fault = "later burst's estimate"
    else:
        fault = "joint demodulation"
    lines.append("  first fault: %s" % fault)
    return number, "\n".join(lines), fault


def trace_job(job):
    return trace(*job)


def main():
    parser = argparse.ArgumentParser(description="Trace the passes of the equal-pair probe step by step")
    parser.add_argument("--draws", type=int, default=45)
    parser.add_argument("--random", type=int, default=18, help="draws with independent gains")
    parser.add_argument("--seed", type=int, default=1000, help="seed of draw 0, one more for each draw")
    parser.add_argument("--partner-search", action="store_true",
                        help="search for a partner behind a failed candidate on a spatial null of its weights")
    parser.add_argument("--clean", action="store_true",
                        help="also estimate each burst on a history without the other")
    parser.add_argument("--set", choices=sorted(CASE_SETS), default="asm1",
                        help="the workload's ASM 1 pair, or collisions of 168-bit bursts at amplitude 700 to 1,100")
    parser.add_argument("--only", type=int, nargs="*", help="draw numbers to trace, default all")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # Trace the draws side by side
    faults = {}
    jobs = [(n, arguments.random, arguments.seed, arguments.partner_search, arguments.clean, arguments.set)
            for n in (arguments.only or range(arguments.draws))]
    with Pool(arguments.jobs) as pool:
        for number, text, fault in pool.imap(trace_job, jobs):
            print(text, flush=True)
            key = fault.split(" (")[0]
            faults[key] = faults.get(key, 0) + 1

    # Print the first faults
    option = "on" if arguments.partner_search else "off"
    print("trace: %d %s draws from seed %d, partner search %s" % (len(jobs), arguments.set, arguments.seed, option))
    for fault, count in sorted(faults.items(), key=lambda item: -item[1]):
        print("  %2d  %s" % (count, fault))


if __name__ == "__main__":
    main()
