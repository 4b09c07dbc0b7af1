#!/usr/bin/env python3
"""Residual re-decode probe"""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "units", "detector"))

import detector  # noqa: E402
import receiver  # noqa: E402
import scenes  # noqa: E402
import sequencer  # noqa: E402

WINDOW = 961
START = 1000
SPAN = 12


def burst_words(rng, bits):
    """History of one channel with one burst at START, and the burst's parameters."""
    payload = [int(b) for b in rng.integers(0, 2, bits)]
    user = dict(start=START, amplitude=float(rng.uniform(15, 100)), offset_hz=float(rng.uniform(-600, 600)),
                gains=scenes.random_gains(rng), polarity=0)
    # Give the scene builder this payload, whose length it otherwise fixes at 168 bits
    original = scenes.payload
    scenes.payload = lambda _rng, _bits=168: payload
    try:
        words = scenes.render([user], float(rng.uniform(0.1, 2.0)), rng)
    finally:
        scenes.payload = original
    return words, user


def good(result):
    return result["done"] and result["crc_ok"]


def one_pass(engine, excluded):
    """Rescan a window that holds START, decode its candidates and cancel the good ones."""
    cands, _ = engine.detect(0, START - 400, WINDOW, excluded)
    if not cands:
        return [], []
    results, _ = engine.demod(0, cands)
    mask = sum(1 << u for u, r in enumerate(results) if good(r))
    if mask:
        engine.cancel(0, cands, results, mask)
    return cands, results


def draw(number, seed):
    rng = np.random.default_rng(seed + number)
    bits = int(rng.choice([0, 6, 16, 40, 96, 168, 192]))
    words, user = burst_words(rng, bits)
    engine = receiver.ModelEngine()
    engine.words[0] = list(words)

    # Decode the burst, then keep passing over the residual with a failure table of its own
    failed = set()

    def excluded(start, second):
        return any(sequencer.near(start, s, 1) for s in failed)

    first = None
    shifts = []
    for _ in range(6):
        try:
            cands, results = one_pass(engine, excluded)
        except IndexError:
            # The canceller's model reads past the levels of a frame that ends at the last symbol
            return number, bits, None, shifts
        if not cands:
            break
        for cand, res in zip(cands, results):
            if not good(res):
                failed.add(cand["start"])
            elif first is None:
                first = (cand["start"], res["crc"], res["payload_len"])
            elif (res["crc"], res["payload_len"]) == first[1:]:
                shifts.append(sequencer.signed11(cand["start"] - first[0]))
    return number, bits, first is not None, shifts


def span(number, seed):
    """Starts around the burst's own from which a decode alone gives its CRC."""
    rng = np.random.default_rng(seed + number)
    bits = int(rng.choice([0, 6, 16, 40, 96, 168, 192]))
    words, user = burst_words(rng, bits)
    engine = receiver.ModelEngine()
    engine.words[0] = list(words)
    metric = max(detector.rescan_metrics(words, START - 8, 17))
    reference = None
    offsets = []
    for shift in [0] + [d for d in range(-SPAN, SPAN + 1) if d]:
        est = detector.estimate(words, START + shift, metric)
        cand = dict(start=est["start"], freq=est["freq"], polarity=est["polarity"], weight=est["weights"], metric=metric)
        try:
            results, _ = engine.demod(0, [cand])
        except IndexError:
            continue
        if not good(results[0]):
            continue
        if reference is None:
            reference = results[0]["crc"]
        if results[0]["crc"] == reference:
            offsets.append(sequencer.signed11(est["start"] - START))
    return number, bits, reference is not None, offsets


def draw_job(job):
    if job[2]:
        return span(*job[:2])
    return draw(*job[:2])


def main():
    parser = argparse.ArgumentParser(description="Cancel single bursts and decode their residuals again")
    parser.add_argument("--draws", type=int, default=200)
    parser.add_argument("--seed", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--span", action="store_true",
                        help="decode each burst alone from every start within 12 samples of its own")
    arguments = parser.parse_args()

    # Tally the shifts of every second decode of the same message
    decoded = 0
    again = 0
    broken = 0
    tally = {}
    with Pool(arguments.jobs) as pool:
        jobs = [(n, arguments.seed, arguments.span) for n in range(arguments.draws)]
        for number, bits, first, shifts in pool.imap(draw_job, jobs):
            if first is None:
                broken += 1
                continue
            decoded += first
            again += bool(shifts)
            for shift in shifts:
                tally[shift] = tally.get(shift, 0) + 1
            if shifts:
                print("draw %3d, %3d bits: %s at %s" % (number, bits, "decodes" if arguments.span else "decoded again",
                                                      ", ".join("%+d" % s for s in shifts)), flush=True)
    spread = max((abs(s) for s in tally), default=0)
    kind = "decoded from a shifted start" if arguments.span else "decoded again"
    print("probe: %d draws from seed %d, %d decoded, %d %s, shifts %s, largest %d, %d stopped by the model" % (
        arguments.draws, arguments.seed, decoded, again, kind,
        " ".join("%+d:%d" % item for item in sorted(tally.items())) or "none", spread, broken))


if __name__ == "__main__":
    main()
