# Testbench stimulus and expected results

import argparse
import math
import os

import numpy as np

import ais

SAMPLE_RATE = 400000.0
HIST_RATE = 38400.0
SAMPLES_PER_HIST = SAMPLE_RATE / HIST_RATE
EPOCH_SAMPLES = 32000
SLOT_SAMPLES = 1024
HIST_DEPTH = 2048
BIN_HZ = 25000.0
BINS = 16
CHAN_BINS = (15, 1, 14, 0)
LANES = 4
FULL_SCALE = 2047
MSG_WORDS = 10
PARAM_MAGIC = 0x48454C54

# History samples from a burst's first training sample at the lanes to the
# start that the front-end model and detector give, and the bench's tolerance
FRONT_LATENCY = 11
START_TOLERANCE = 2

# Frequency estimate tolerance in units of 2 pi / 65536 per history sample,
# the 150 Hz that the detector page allows
FREQ_TOLERANCE = 256

# Resampler gain shift for cases with bursts. A tone of amplitude A at the
# lanes gives history samples of A / 2^(g + 1), so 1 puts a burst of 150 at
# about 37 LSBs while four busy channels stay clear of the lanes' full scale.
GAIN_SHIFT = 1

# Seeds of the power case and of its ASM 1 pair, which the model decodes jointly
POWER_SEED = 13
PAIR_SEED = 9

# Parameter words, in the order the bench reads them
PARAMS = (
    "magic", "lead", "offset0", "offset1", "offset2", "offset3",
    "phase0", "phase1", "phase2", "phase3",
    "drift0", "drift1", "drift2", "drift3",
    "period0", "period1", "period2", "period3",
    "latency", "start_tolerance", "freq_tolerance", "seed", "gain_shift",
    "clocks_together",
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def noise_word(lane, index):
    # Hash the lane and sample index into I and Q in -4..3, as the bench does
    x = (index * 4 + lane) & 0xFFFFFFFF
    x = (x * 0x9E3779B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x85EBCA77) & 0xFFFFFFFF
    x ^= x >> 13
    i = (x & 7) - 8 if x & 4 else x & 7
    q = ((x >> 3) & 7) - 8 if x & 32 else (x >> 3) & 7
    return i, q


def bin_hz(bin_number):
    signed = bin_number - BINS if bin_number >= BINS // 2 else bin_number
    return signed * BIN_HZ


def pack(i, q):
    return ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)


class Burst:
    def __init__(self, name, channel, start, rng, amplitude=300.0, length=168,
                 offset_hz=0.0, gains=None, fcs_ok=True, short=False,
                 joint=False, expect=True, payload=None):
        self.name = name
        self.channel = channel
        self.start = start
        self.amplitude = amplitude
        self.offset_hz = offset_hz
        self.fcs_ok = fcs_ok
        self.short = short
        self.joint = joint
        self.expect = expect and fcs_ok and not short
        if payload is None:
            payload = [int(b) for b in rng.integers(0, 2, length)]
        self.payload = list(payload)
        if gains is None:
            magnitude = rng.uniform(0.6, 1.0, LANES)
            angle = rng.uniform(0.0, 2.0 * math.pi, LANES)
            gains = magnitude * np.exp(1j * angle)
        self.gains = np.asarray(gains, dtype=complex)
        self.phase = rng.uniform(0.0, 2.0 * math.pi)
        self.estimate = None

        # The decoders see 256 symbols from the first training symbol on
        if len(self.bits()) - self.lead_bits() > 256:
            raise ValueError("burst %s is longer than 256 symbols" % name)

    def bits(self):
        if self.short:
            # Training sequence, start flag and a few data bits, then nothing
            return ais.training_bits() + ais.FLAG + [1, 0, 1, 1]
        bits = ais.transmitted_bits(self.payload)
        if not self.fcs_ok:
            fcs_at = ais.RAMP_BITS + ais.TRAINING_BITS + len(ais.FLAG)
            bits = list(bits)
            bits[fcs_at + len(self.payload) + 3] ^= 1
        return bits

    def lead_bits(self):
        return 0 if self.short else ais.TRAINING_START

    def signal(self, lead):
        # Return the first lane sample and the four antennas' samples
        sps = SAMPLE_RATE / ais.SYMBOL_RATE
        training_at = lead + self.start * SAMPLES_PER_HIST
        origin = training_at - self.lead_bits() * sps
        first = int(math.floor(origin))
        wave = ais.gmsk(ais.nrzi_levels(self.bits()), sps, delay=origin - first)
        frequency = bin_hz(CHAN_BINS[self.channel]) + self.offset_hz
        n = first + np.arange(len(wave))
        wave = wave * np.exp(1j * (2.0 * math.pi * frequency * n / SAMPLE_RATE + self.phase))
        return first, ais.antennas(self.amplitude * wave, self.gains)

    def fcs(self):
        return ais.fcs(self.payload)

    def freq_word(self):
        return int(round(self.offset_hz / HIST_RATE * 65536.0))

    def message(self):
        start = int(round(self.start)) % HIST_DEPTH
        words = [0] * MSG_WORDS
        words[0] = (0xA5 << 24) | (self.channel << 16) | start
        # Expect the slot count of the slot that follows the burst's, when it
        # first falls into a pass window
        words[1] = ((int(self.start) // SLOT_SAMPLES + 1) << 16) | len(self.payload)
        words[2] = (self.freq_word() & 0xFFFF) << 16
        words[3] = (self.fcs() << 16) | (4 if self.joint else 0)
        for k, bit in enumerate(self.payload):
            words[4 + k // 32] |= bit << (31 - k % 32)
        # Flag word: joint in bit 0, and the model's estimates where known
        flags = 1 if self.joint else 0
        if self.estimate is not None:
            freq, metric = self.estimate
            flags |= 2 | ((metric & 0xFF) << 8) | ((freq & 0xFFFF) << 16)
        return words + [flags]


def lane_segments(bursts, lead, dense=None):
    # Return (first sample, rows) pieces, each row the four lanes' words
    pieces = []
    spans = []
    signals = []
    for burst in bursts:
        first, samples = burst.signal(lead)
        signals.append((first, samples))
        spans.append([first - 4, first + samples.shape[1] + 4])
    if dense is not None:
        spans.append([0, dense.shape[1]])
    spans.sort()
    merged = []
    for span in spans:
        if merged and span[0] <= merged[-1][1] + 64:
            merged[-1][1] = max(merged[-1][1], span[1])
        else:
            merged.append(list(span))
    for first, last in merged:
        first = max(first, 0)
        field = np.zeros((LANES, last - first), dtype=complex)
        for start, samples in signals:
            if start + samples.shape[1] > first and start < last:
                ais.place(field, samples, start - first)
        rows = []
        for n in range(last - first):
            index = first + n
            row = []
            for lane in range(LANES):
                if dense is not None and index < dense.shape[1]:
                    row.append(pack(*dense[lane, index]))
                    continue
                noise_i, noise_q = noise_word(lane, index)
                i = int(round(field[lane, n].real)) + noise_i
                q = int(round(field[lane, n].imag)) + noise_q
                if max(abs(i), abs(q)) > FULL_SCALE:
                    raise ValueError("lane %d clips at sample %d" % (lane, index))
                row.append(pack(i, q))
            rows.append(row)
        pieces.append((first, rows))
    return pieces


def write_case(name, params, bursts, note, dense=None, extra=()):
    folder = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    header = "// %s, generated by model/stimulus.py %s\n" % (note, name)

    pieces = lane_segments(bursts, params["lead"], dense)
    with open(os.path.join(folder, "lanes.hex"), "w") as out:
        out.write(header)
        out.write("// pieces, then for each a header (first sample, count) and its rows\n")
        out.write("%025x\n" % len(pieces))
        for first, rows in pieces:
            out.write("%025x\n" % ((first << 32) | len(rows)))
            for row in rows:
                word = 0
                for lane in range(LANES):
                    word |= row[lane] << (24 * lane)
                out.write("%025x\n" % word)

    values = dict(params)
    values["magic"] = PARAM_MAGIC
    values.setdefault("latency", FRONT_LATENCY)
    values.setdefault("start_tolerance", START_TOLERANCE)
    values.setdefault("freq_tolerance", FREQ_TOLERANCE)
    values.setdefault("gain_shift", -1)
    values.setdefault("clocks_together", 1)
    with open(os.path.join(folder, "params.hex"), "w") as out:
        out.write(header)
        for key in PARAMS:
            out.write("%08x // %s\n" % (values[key] & 0xFFFFFFFF, key))
        for key, value in extra:
            out.write("%08x // %s\n" % (value & 0xFFFFFFFF, key))

    expected = [b for b in bursts if b.expect]
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        out.write(header)
        out.write("// message count, then per message words 0 to 9 and a flag word\n")
        out.write("%08x\n" % len(expected))
        for burst in expected:
            out.write("// %s\n" % burst.name)
            for word in burst.message():
                out.write("%08x\n" % word)

    print("case %s: %d bursts, %d expected messages, %d lane pieces"
          % (name, len(bursts), len(expected), len(pieces)))


def lane_timing(rng, params, offsets, drift_ns=(100.0, 600.0)):
    # Keep each lane's phase 0.1 to 0.3 of a sample behind the earliest
    # lane, so that its arrival offset in whole samples is unambiguous.
    earliest = min(range(LANES), key=lambda k: offsets[k])
    for k in range(LANES):
        params["offset%d" % k] = offsets[k]
        if k == earliest:
            phase = rng.uniform(0.0, 100.0)
        else:
            phase = rng.uniform(250.0, 750.0)
        params["phase%d" % k] = int(phase * 1000)
        params["drift%d" % k] = int(rng.uniform(*drift_ns) * 1000)
        params["period%d" % k] = int(rng.uniform(1.5e6, 4.0e6))
    return params


def case_workload(seed=11):
    rng = np.random.default_rng(seed)

    # Lane 2, the one that stops and rejoins later, arrives 16 samples late
    offsets = [0, int(rng.integers(0, 17)), 16, int(rng.integers(0, 17))]
    params = lane_timing(rng, {"lead": 8, "seed": seed, "gain_shift": GAIN_SHIFT}, offsets)
    bursts = []

    # Three overlapping bursts of falling strength on AIS 1
    bursts.append(Burst("ais1 strong", 0, 40, rng, 150.0, offset_hz=300.0))
    bursts.append(Burst("ais1 middle", 0, 140, rng, 90.0, offset_hz=-450.0))
    bursts.append(Burst("ais1 weak", 0, 260, rng, 55.0, offset_hz=150.0))

    # Two bursts one sample apart on AIS 2, the second 8 dB weaker
    bursts.append(Burst("ais2 first", 1, 100, rng, 150.0, offset_hz=-600.0))
    bursts.append(Burst("ais2 one later", 1, 101, rng, 60.0, offset_hz=500.0,
                        gains=[0.9, 0.9j, -0.9, -0.9j]))

    # Two equal bursts 100 samples apart on ASM 1. The specification's pass
    # order tries each alone before the later one enters the window, and each
    # decodes alone, so neither shows joint.
    bursts.append(Burst("asm1 first", 2, 50, rng, 120.0, offset_hz=200.0,
                        gains=[0.9, 0.8, 0.9, 0.8]))
    bursts.append(Burst("asm1 100 later", 2, 150, rng, 120.0, offset_hz=-250.0,
                        gains=[0.9, -0.8, 0.9j, -0.8j]))

    # A burst with a weaker one 280 samples later, and a third 280 symbols later
    bursts.append(Burst("asm2 first", 3, 30, rng, 140.0, offset_hz=-100.0, length=136))
    bursts.append(Burst("asm2 280 samples later", 3, 30 + 280, rng, 100.0, offset_hz=650.0))
    bursts.append(Burst("asm2 280 symbols later", 3, 30 + 280 * 4, rng, 140.0,
                        offset_hz=400.0, length=184))

    # The power case's equal pair, 196 samples apart on ASM 1 in slot 1, which
    # decodes only jointly
    pair = np.random.default_rng(PAIR_SEED)
    for name, start in (("asm1 joint first", 1070), ("asm1 joint 196 later", 1266)):
        bursts.append(Burst(name, 2, start, pair, 120.0, offset_hz=pair.uniform(-400.0, 400.0),
                            joint=True))

    return "workload", params, bursts, "sustained traffic on four channels", None


def case_power(seed=POWER_SEED, pair_seed=PAIR_SEED):
    rng = np.random.default_rng(seed)
    offsets = [int(x) for x in rng.integers(0, 17, LANES)]
    params = lane_timing(rng, {"lead": 8, "seed": seed, "gain_shift": GAIN_SHIFT}, offsets)
    bursts = []

    # Three overlapping bursts of falling strength on AIS 1, then one alone
    bursts.append(Burst("ais1 strong", 0, 40, rng, 150.0, offset_hz=300.0))
    bursts.append(Burst("ais1 middle", 0, 140, rng, 90.0, offset_hz=-450.0))
    bursts.append(Burst("ais1 weak", 0, 260, rng, 55.0, offset_hz=150.0))
    bursts.append(Burst("ais1 alone", 0, 1190, rng, 130.0, offset_hz=-300.0))

    # Single bursts on AIS 2
    bursts.append(Burst("ais2 alone", 1, 90, rng, 140.0, offset_hz=-600.0))
    bursts.append(Burst("ais2 second alone", 1, 1010, rng, 120.0, offset_hz=350.0, length=184))

    # A burst with a weaker one 280 samples later, and a third 280 symbols later
    bursts.append(Burst("asm2 first", 3, 30, rng, 140.0, offset_hz=-100.0, length=136))
    bursts.append(Burst("asm2 280 samples later", 3, 30 + 280, rng, 100.0, offset_hz=650.0))
    bursts.append(Burst("asm2 280 symbols later", 3, 30 + 280 * 4, rng, 140.0,
                        offset_hz=400.0, length=184))

    # Two equal bursts 196 samples apart on ASM 1, decoded together, from a
    # generator of their own so that the other bursts leave them as they are
    pair = np.random.default_rng(pair_seed)
    for name, start in (("asm1 first", 40), ("asm1 196 later", 236)):
        bursts.append(Burst(name, 2, start, pair, 120.0, offset_hz=pair.uniform(-400.0, 400.0),
                            joint=True))
    bursts.append(Burst("asm1 alone", 2, 1180, rng, 110.0, offset_hz=500.0, length=136))

    return "power", params, bursts, "decodable traffic on four channels for the power run", None


def case_align(name, seed, offsets):
    rng = np.random.default_rng(seed)
    # Start each lane's clock with its stream, so that late lanes also start late
    params = lane_timing(rng, {"lead": 8, "seed": seed, "clocks_together": 0}, offsets,
                         drift_ns=(600.0, 1500.0))

    # Fill the first 1,200 samples with full-scale random words
    dense = rng.integers(-2048, 2048, size=(LANES, 1200, 2))
    return name, params, [], "lane alignment", dense


def case_resets(seed=23):
    rng = np.random.default_rng(seed)
    params = lane_timing(rng, {"lead": 600, "seed": seed},
                         [int(x) for x in rng.integers(0, 17, LANES)])
    return "resets", params, [], "resets in mid-traffic", None


def case_spi(seed=41):
    rng = np.random.default_rng(seed)
    params = lane_timing(rng, {"lead": 400, "seed": seed},
                         [int(x) for x in rng.integers(0, 17, LANES)])
    return "spi", params, [], "register port", None


def case_recent(seed=67):
    rng = np.random.default_rng(seed)
    offsets = [int(x) for x in rng.integers(0, 17, LANES)]
    params = lane_timing(rng, {"lead": 8, "seed": seed, "gain_shift": GAIN_SHIFT}, offsets)
    bursts = []

    # On each channel a burst, then a stronger one 860 samples later that
    # overlaps its end, so the first fails alone and is decoded jointly with
    # the second. Cancelling both does not fit the pass budget, so the second
    # is cancelled alone and the first is decoded again on its own, which the
    # recent-message table must hold back on channels 0 and 3. Channels 1
    # and 2 decode both alone.
    for channel in range(LANES):
        for name, start, amplitude, gains in (("first", 60, 100.0, None),
                                              ("860 later", 920, 170.0, [0.9, 0.9j, -0.9, -0.9j])):
            offset_hz = rng.uniform(-500.0, 500.0)
            bursts.append(Burst("chan%d %s" % (channel, name), channel, start, rng, amplitude,
                                length=184, offset_hz=offset_hz, gains=gains, joint=channel in (0, 3)))

    # The model fails the first burst of channel 2 even after its partner is
    # cancelled, so it stays interference
    bursts[4].expect = False
    return "recent", params, bursts, "repeated decodes held back by the recent-message table", None


CASES = {
    "workload": case_workload,
    "power": case_power,
    "align_a": lambda: case_align("align_a", 51, [0, 16, 5, 11]),
    "align_b": lambda: case_align("align_b", 52, [16, 3, 0, 9]),
    "resets": case_resets,
    "spi": case_spi,
    "recent": case_recent,
}


# History index at which the workload reads the power meters, and the lane
# samples from a history index to the vector that the channelizer takes
METER_INDEX = SLOT_SAMPLES // 2
METER_BLOCKS = 3


def meter_values(params, bursts):
    # Run the channelizer model over the aligned lanes and return, for each
    # channel's bin, the lowest and highest meter value within METER_BLOCKS
    # blocks of the read
    import front

    lead = params["lead"]
    rows = {}
    for first, piece in lane_segments(bursts, lead):
        for n, row in enumerate(piece):
            rows[first + n] = row
    read_block = int((METER_INDEX + FRONT_LATENCY + 2) * SAMPLES_PER_HIST) // 16
    channelizer = front.Channelizer()
    history = []
    n = 0
    while len(history) <= read_block + METER_BLOCKS:
        index = lead + n
        row = rows.get(index) or [pack(*noise_word(lane, index)) for lane in range(LANES)]
        vector = 0
        for lane in range(LANES):
            vector |= row[lane] << (24 * lane)
        if channelizer.push(vector, n % EPOCH_SAMPLES == 0):
            history.append(list(channelizer.power))
        n += 1
    values = []
    for channel in range(LANES):
        seen = [history[b][CHAN_BINS[channel]] for b in range(read_block - METER_BLOCKS, read_block + METER_BLOCKS + 1)]
        values += [min(seen), max(seen)]
    print("  model meters of the channel bins near block %d: %s" % (read_block, values))
    return values


def model_check(name, params, bursts, samples):
    # Run the lanes from the first epoch mark through the whole-receiver model
    # and compare its messages with the bursts that were sent
    import receiver

    lead = params["lead"]
    pieces = lane_segments(bursts, lead)
    rows = {}
    for first, piece in pieces:
        for n, row in enumerate(piece):
            rows[first + n] = row
    vectors = []
    for n in range(samples):
        index = lead + n
        row = rows.get(index) or [pack(*noise_word(lane, index)) for lane in range(LANES)]
        word = 0
        for lane in range(LANES):
            word |= row[lane] << (24 * lane)
        vectors.append((word, n % EPOCH_SAMPLES == 0))
    gain = params.get("gain_shift", -1)
    options = {"gain_shift": gain} if gain >= 0 else {}
    result = receiver.receive_vectors(vectors, **options)
    got = [m for m in result["messages"]]
    misses = 0
    joint_misses = 0
    for burst in [b for b in bursts if b.expect]:
        want = burst.message()
        start = (want[0] + FRONT_LATENCY) & 0x7FF
        match = [m for m in got if (m[0] >> 16) & 3 == burst.channel and m[4:] == want[4:4 + len(m) - 4]
                 and min((m[0] - start) & 0x7FF, (start - m[0]) & 0x7FF) <= START_TOLERANCE]
        if match:
            m = match[0]
            got.remove(m)
            freq = ((m[2] >> 16) ^ 0x8000) - 0x8000
            print("  model decodes %-24s start %4d, freq %5d (sent %5d), metric %5d, joint %d"
                  % (burst.name, m[0] & 0x7FF, freq, burst.freq_word(), m[2] & 0xFFFF, (m[3] >> 2) & 1))
            burst.estimate = (freq, m[2] & 0xFFFF)
            if burst.joint and not (m[3] >> 2) & 1:
                joint_misses += 1
                print("  model decodes %s alone, where the case expects it jointly" % burst.name)
        else:
            misses += 1
            print("  model misses %s" % burst.name)
    for m in got:
        print("  model reports an unsent message on channel %d at %d" % ((m[0] >> 16) & 3, m[0] & 0x7FF))
    print("model: %d messages, %d misses, %d not joint, pass_cycles %s, slot_passes %s, fail_count %d, evictions %d"
          % (len(result["messages"]), misses, joint_misses, result["pass_cycles"], result["slot_passes"],
             result["fail_count"], result["fail_evictions"]))


# Cases whose expected messages carry the model's estimates, with the lane
# samples that the model needs to decode every burst
MODEL_SAMPLES = {"workload": 25500, "recent": 21800}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    parser.add_argument("--model", type=int, default=0, metavar="SAMPLES",
                        help="also run this many lane samples through the receiver model")
    arguments = parser.parse_args()
    for name in arguments.cases or sorted(CASES):
        print("writing case %s" % name, flush=True)
        case, params, bursts, note, dense = CASES[name]()
        samples = arguments.model or MODEL_SAMPLES.get(name, 0)
        extra = ()
        if samples and bursts:
            model_check(case, params, bursts, samples)
            meters = meter_values(params, bursts)
            extra = [("meter_%s_%d" % (side, channel), meters[2 * channel + k])
                     for channel in range(LANES) for k, side in enumerate(("low", "high"))]
        write_case(case, params, bursts, note, dense=dense, extra=extra)


if __name__ == "__main__":
    main()
