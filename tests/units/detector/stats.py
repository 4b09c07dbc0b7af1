#!/usr/bin/env python3
"""Detection figures of the detector model on synthetic bursts, for its unit page."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

import detector  # noqa: E402
import scenes  # noqa: E402

NOISE = 20.0


def peaks_of(metrics):
    return [i for i in range(1, len(metrics) - 1) if metrics[i] >= metrics[i - 1] and metrics[i] > metrics[i + 1]]


def noise_only(rng, windows=20):
    print("noise only: peaks at or above the threshold per 1,024 starts", flush=True)
    values = []
    for _ in range(windows):
        metrics = detector.rescan_metrics(scenes.render([], NOISE, rng), 0, 1900)
        values += [metrics[i] for i in peaks_of(metrics)]
    starts = windows * 1900
    for threshold in (48, 56, 60, 64, 72):
        count = sum(v >= threshold for v in values)
        print(f"  threshold {threshold}: {count * 1024 / starts:.4f}", flush=True)


def single_bursts(rng, trials=12):
    print("single bursts: peak metric, largest sidelobe within 128 samples, largest peak beyond, errors", flush=True)
    for amplitude in (30, 12, 8, 5):
        peak = []
        side = []
        beyond = []
        freq_err = []
        match = []
        for t in range(trials):
            user = dict(start=600, amplitude=amplitude, offset_hz=rng.uniform(-4000, 4000),
                        gains=scenes.random_gains(rng), polarity=t % 2)
            words = scenes.render([user], NOISE, rng)
            metrics = np.array(detector.rescan_metrics(words, 300, 1017))
            main = metrics[299:302].max()
            peak.append(main)
            side.append(max(metrics[300 - 127:297].max(), metrics[304:300 + 128].max()) / main)
            beyond.append(max(metrics[:300 - 128].max(), metrics[300 + 128:].max()))
            est = detector.estimate(words, 600, int(main))
            f_true = user["offset_hz"] / scenes.SAMPLE_RATE * 65536
            freq_err.append((est["freq"] - f_true) * scenes.SAMPLE_RATE / 65536)
            h = np.array([complex(i, q) for i, q in est["weights"]])
            g = np.asarray(user["gains"])
            match.append(abs(np.vdot(g, h)) / (np.linalg.norm(g) * np.linalg.norm(h) + 1e-9))
        snr = 10 * np.log10(amplitude ** 2 * np.mean(np.abs(scenes.random_gains(rng)) ** 2) / NOISE)
        print(f"  amplitude {amplitude} (about {snr:.0f} dB a sample and antenna): peak {min(peak)} to {max(peak)}, "
              f"sidelobe ratio up to {max(side):.2f}, beyond up to {max(beyond)}, "
              f"frequency error rms {np.sqrt(np.mean(np.square(freq_err))):.0f} Hz, "
              f"weight match at least {min(match):.3f}", flush=True)


def collisions(rng, trials=20):
    print("two overlapping bursts of equal amplitude 30", flush=True)
    for low, high in ((150, 500), (1, 2)):
        found = 0
        for _ in range(trials):
            second = 600 + int(rng.integers(low, high))
            users = [dict(start=600, amplitude=30, offset_hz=rng.uniform(-4000, 4000), gains=scenes.random_gains(rng)),
                     dict(start=second, amplitude=30, offset_hz=rng.uniform(-4000, 4000),
                          gains=scenes.random_gains(rng))]
            metrics = detector.rescan_metrics(scenes.render(users, NOISE, rng), 300, 1017)
            chosen, _ = detector.select(metrics, 300, detector.DEFAULT_THRESHOLD, lambda s, second_: False)
            found += len(chosen) == 2
        print(f"  second start {low} to {high - 1} samples later: both found in {found} of {trials}", flush=True)


def weights_over(words, start, freq, polarity, samples):
    """Weights over the first samples of the pattern, in floating point."""
    acc = np.zeros(4, complex)
    phase = 0
    for j in range(samples):
        y = detector.unpack(words[(start + j) % scenes.HIST_SIZE])
        c, s = detector.reference(phase)
        for a in range(4):
            acc[a] += complex(*y[a]) * complex(c, -s) / 512
        phase = (phase + freq + 4096 * detector.LEVELS[j >> 2] * (-1 if polarity else 1)) & 0xFFFF
    return acc / samples


def weight_span(rng, trials=16):
    print("weights over 8 and 32 symbols: mean and least correlation with the true gains", flush=True)
    for amplitude, overlap in ((30, False), (8, False), (5, False), (30, True)):
        match = {32: [], 128: []}
        for t in range(trials):
            gains = scenes.random_gains(rng)
            users = [dict(start=700, amplitude=amplitude, offset_hz=rng.uniform(-4000, 4000), gains=gains,
                          polarity=t % 2)]
            if overlap:
                users.append(dict(start=700 - int(rng.integers(200, 600)), amplitude=amplitude,
                                  offset_hz=rng.uniform(-4000, 4000), gains=scenes.random_gains(rng)))
            words = scenes.render(users, NOISE, rng)
            est = detector.estimate(words, 700, 90)
            for samples in match:
                h = weights_over(words, est["start"], est["freq"], est["polarity"], samples)
                match[samples].append(abs(np.vdot(gains, h)) / (np.linalg.norm(gains) * np.linalg.norm(h)))
        label = f"amplitude {amplitude}" + (", with an earlier burst of equal power" if overlap else "")
        print(f"  {label}: 8 symbols {np.mean(match[32]):.3f} and {min(match[32]):.3f}, "
              f"32 symbols {np.mean(match[128]):.3f} and {min(match[128]):.3f}", flush=True)


def far_peaks(trials=60):
    print("single bursts: peaks 42 to 127 samples from the main peak and off the pattern's repeats, "
          "at or above 64 and within 3/4 and 7/8 of it", flush=True)
    for amplitude in (4, 5, 6, 8, 12, 30):
        wide = 0
        narrow = 0
        for t in range(trials):
            rng = np.random.default_rng(2000 + t)
            user = dict(start=800, amplitude=amplitude, offset_hz=rng.uniform(-2000, 2000),
                        gains=scenes.random_gains(rng))
            metrics = detector.rescan_metrics(scenes.render([user], NOISE, rng), 600, 400)
            main = max(metrics[199:202])
            for i in peaks_of(metrics):
                if detector.off_lattice(abs(i - 200)) and abs(i - 200) < detector.GUARD \
                        and metrics[i] >= detector.DEFAULT_THRESHOLD:
                    wide += 4 * metrics[i] > 3 * main
                    narrow += 8 * metrics[i] > 7 * main
        print(f"  amplitude {amplitude}: {wide} within 3/4, {narrow} within 7/8, of {trials} bursts", flush=True)


def main():
    rng = np.random.default_rng(42)
    noise_only(rng)
    single_bursts(rng)
    collisions(rng)
    weight_span(rng)
    far_peaks()
    return 0


if __name__ == "__main__":
    sys.exit(main())
