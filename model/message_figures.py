#!/usr/bin/env python3
"""Message latency of lone bursts written straight into the history samples, for the interface's Messages section.

Its frequency errors leave out the lanes, channelizer and resampler; freq_probe.py gives the
whole receiver's.
"""

import argparse
import math
import sys

import numpy as np

import ais
import receiver
import sequencer

SAMPLE_RATE = 38400.0
CYCLES_PER_SAMPLE = 100e6 / SAMPLE_RATE
NOISE = 20.0
START = 60
LAST_INDEX = START + 1040 + 60


def history(rng, channel, amplitude, offset_hz):
    """History writes of four channels with one burst at START on channel."""
    rows = []
    for chan in range(4):
        stream = ais.noise((4, LAST_INDEX + 1), NOISE, rng)
        if chan == channel:
            payload = list(rng.integers(0, 2, 168))
            levels = ais.nrzi_levels(ais.transmitted_bits(payload))
            sps = SAMPLE_RATE / ais.SYMBOL_RATE
            wave = ais.shift(ais.gmsk(levels, sps), offset_hz, SAMPLE_RATE, rng.uniform(0, 2 * math.pi))
            gains = amplitude * np.exp(1j * rng.uniform(0, 2 * math.pi, 4))
            burst = ais.antennas(wave, gains)
            begin = START - int(round(ais.TRAINING_START * sps))
            ais.place(stream, burst, begin)
        rows.append(stream)
    writes = []
    for n in range(LAST_INDEX + 1):
        data = []
        for stream in rows:
            samples = [(int(np.clip(np.round(stream[a, n].real), -128, 127)),
                        int(np.clip(np.round(stream[a, n].imag), -128, 127))) for a in range(4)]
            data.append(receiver.pack(samples))
        writes.append((n, data))
    return writes


def run(rng, channel, amplitude, offset_hz):
    """Messages of one lone burst, each with its latency in history samples."""
    found = []
    plain = sequencer.Sequencer.run_pass

    # note the window age and the length of every pass that reports
    def traced(self, engine):
        newest = self.newest
        report = plain(self, engine)
        for words in report["messages"]:
            age = (newest - (words[0] & 0x7FF)) % sequencer.HIST_SIZE
            found.append((words, age - 1040 + 1 + report["cycles"] / CYCLES_PER_SAMPLE))
        return report

    sequencer.Sequencer.run_pass = traced
    try:
        receiver.receive(history(rng, channel, amplitude, offset_hz))
    finally:
        sequencer.Sequencer.run_pass = plain
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--snr", type=float, nargs="+", default=[10.0])
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    for snr in args.snr:
        amplitude = math.sqrt(NOISE * 10 ** (snr / 10))
        errors = []
        latencies = []
        missed = 0
        for trial in range(args.trials):
            channel = trial % 4
            offset_hz = rng.uniform(-4000, 4000)
            found = run(rng, channel, amplitude, offset_hz)
            good = [(w, lat) for w, lat in found if (w[0] >> 16) & 3 == channel and abs((w[0] & 0x7FF) - START) <= 2]
            if not good:
                missed += 1
                print("  %.0f dB trial %d: no message" % (snr, trial), flush=True)
                continue
            words, latency = good[0]
            freq = (words[2] >> 16) - ((words[2] >> 31) << 16)
            error = freq * SAMPLE_RATE / 65536 - offset_hz
            errors.append(error)
            latencies.append(latency)
            print("  %.0f dB trial %d: channel %d, latency %.1f samples, frequency error %.0f Hz"
                  % (snr, trial, channel, latency, error), flush=True)
        if errors:
            print("snr %.0f dB a sample and antenna: %d of %d reported, latency at most %.1f samples, "
                  "frequency error rms %.0f Hz, largest %.0f Hz"
                  % (snr, len(errors), args.trials, max(latencies), math.sqrt(np.mean(np.square(errors))),
                     max(abs(e) for e in errors)), flush=True)
        else:
            print("snr %.0f dB: no message in %d trials" % (snr, args.trials), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
