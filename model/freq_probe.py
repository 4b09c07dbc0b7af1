#!/usr/bin/env python3
# Frequency accuracy of lone bursts through the whole-receiver model

import argparse
import math
from multiprocessing import Pool

import numpy as np

import receiver
import stimulus

SAMPLES = 14000
OFFSET_HZ = 4000.0
MAX_PAYLOAD = 192
BANDS = ((150, 192), (100, 149), (50, 99), (0, 49))
LIMITS_HZ = (2.0, 4.0, 12.0)


def draw_bursts(rng, amplitude):
    bursts = []
    for channel in range(stimulus.LANES):
        while True:
            length = int(rng.integers(0, MAX_PAYLOAD + 1))
            try:
                burst = stimulus.Burst("chan%d" % channel, channel, int(rng.integers(40, 80)), rng, amplitude,
                                       length=length, offset_hz=rng.uniform(-OFFSET_HZ, OFFSET_HZ),
                                       gains=np.exp(1j * rng.uniform(0.0, 2.0 * math.pi, stimulus.LANES)))
            except ValueError:
                # longer than the decoders' 256 symbols after bit stuffing
                continue
            bursts.append(burst)
            break
    return bursts


def lane_vectors(rng, bursts, lead, amplitude, snr_db):
    # Return aligned lane vectors from the first epoch mark on, or raise where a lane clips
    total = lead + SAMPLES
    field = np.zeros((stimulus.LANES, total), dtype=complex)
    for burst in bursts:
        first, samples = burst.signal(lead)
        end = min(total, first + samples.shape[1])
        field[:, first:end] += samples[:, :end - first]
    # Spread the noise over the lanes' band, a sixteenth of it in a channel's 25 kHz
    variance = stimulus.BINS * amplitude ** 2 / 10 ** (snr_db / 10.0)
    sigma = math.sqrt(variance / 2.0)
    field += rng.normal(0.0, sigma, field.shape) + 1j * rng.normal(0.0, sigma, field.shape)
    i = np.round(field.real).astype(int)
    q = np.round(field.imag).astype(int)
    if max(np.abs(i).max(), np.abs(q).max()) > stimulus.FULL_SCALE:
        raise ValueError("a lane clips")
    vectors = []
    for n in range(SAMPLES):
        index = lead + n
        word = 0
        for lane in range(stimulus.LANES):
            word |= stimulus.pack(i[lane, index], q[lane, index]) << (24 * lane)
        vectors.append((word, n % stimulus.EPOCH_SAMPLES == 0))
    return vectors


def run_draw(job):
    number, seed, snr_db = job
    rng = np.random.default_rng(seed + number)
    lead = 8
    while True:
        amplitude = rng.uniform(150.0, 300.0)
        bursts = draw_bursts(rng, amplitude)
        try:
            vectors = lane_vectors(rng, bursts, lead, amplitude, snr_db)
        except ValueError:
            continue
        break
    result = receiver.receive_vectors(vectors)
    got = list(result["messages"])
    rows = []
    for burst in bursts:
        want = burst.message()
        start = (want[0] + stimulus.FRONT_LATENCY) & 0x7FF
        match = [m for m in got if (m[0] >> 16) & 3 == burst.channel and m[4:] == want[4:4 + len(m) - 4]
                 and (m[1] & 0xFF) == len(burst.payload)
                 and min((m[0] - start) & 0x7FF, (start - m[0]) & 0x7FF) <= stimulus.START_TOLERANCE]
        if match:
            got.remove(match[0])
            freq = ((match[0][2] >> 16) ^ 0x8000) - 0x8000
            error = freq * stimulus.HIST_RATE / 65536.0 - burst.offset_hz
        else:
            freq = None
            error = None
        rows.append((number, burst.channel, len(burst.payload), burst.offset_hz, amplitude, freq, error))
    return rows, len(got)


def main():
    parser = argparse.ArgumentParser(description="Frequency error of message word 2 for lone bursts, "
                                     "one on each channel, from the lanes through the receiver model")
    parser.add_argument("--draws", type=int, default=48, help="draws of four bursts")
    parser.add_argument("--seed", type=int, default=5000, help="seed of draw 0, one more for each draw")
    parser.add_argument("--snr", type=float, default=10.0, help="signal-to-noise ratio per antenna in dB")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print every burst")
    arguments = parser.parse_args()

    jobs = [(n, arguments.seed, arguments.snr) for n in range(arguments.draws)]
    results = []
    with Pool(arguments.jobs) as pool:
        for result in pool.imap(run_draw, jobs):
            results.append(result)
            if len(results) % 25 == 0 or len(results) == len(jobs):
                print("freq_probe: %d of %d draws done" % (len(results), len(jobs)), flush=True)
    rows = [row for draw_rows, _ in results for row in draw_rows]
    unsent = sum(extra for _, extra in results)

    print("freq_probe: %d draws from seed %d, %d lone bursts at %.1f dB per antenna, offsets within %.0f Hz"
          % (arguments.draws, arguments.seed, len(rows), arguments.snr, OFFSET_HZ))
    if arguments.list:
        for number, channel, length, offset, amplitude, freq, error in rows:
            if error is None:
                print("  draw %3d channel %d payload %3d offset %8.1f Hz amplitude %5.1f: not reported"
                      % (number, channel, length, offset, amplitude))
            else:
                print("  draw %3d channel %d payload %3d offset %8.1f Hz amplitude %5.1f: word %6d, error %6.2f Hz"
                      % (number, channel, length, offset, amplitude, freq, error))
    header = "%-16s %7s %9s %10s %12s" % ("Payload, bits", "Bursts", "Reported", "rms, Hz", "Largest, Hz")
    header += "".join(" %10s" % ("Over %g Hz" % limit) for limit in LIMITS_HZ)
    print(header)
    for low, high in BANDS:
        band = [r for r in rows if low <= r[2] <= high]
        errors = np.array([r[6] for r in band if r[6] is not None])
        if len(errors):
            line = "%-16s %7d %9d %10.2f %12.2f" % ("%d to %d" % (low, high), len(band), len(errors),
                                                    math.sqrt(np.mean(errors ** 2)), np.abs(errors).max())
            line += "".join(" %10d" % int((np.abs(errors) > limit).sum()) for limit in LIMITS_HZ)
        else:
            line = "%-16s %7d %9d" % ("%d to %d" % (low, high), len(band), 0)
        print(line)
    reported = sum(1 for r in rows if r[6] is not None)
    print("freq_probe: %d of %d reported, %d unsent messages" % (reported, len(rows), unsent))


if __name__ == "__main__":
    main()
