# Equal-pair probe of the whole-receiver model

import argparse
import contextlib
import io
import math
from multiprocessing import Pool

import numpy as np

import ais
import demod
import detector
import receiver
import stimulus

# Lane samples that carry the ASM 1 pair of the workload through its passes
PROBE_SAMPLES = 14000


def later_gains(first, rho, rng):
    # Return antenna gains whose correlation with the first burst's is rho
    unit = first / np.linalg.norm(first)
    other = rng.normal(size=stimulus.LANES) + 1j * rng.normal(size=stimulus.LANES)
    other -= np.vdot(unit, other) * unit
    other /= np.linalg.norm(other)
    gains = rho * unit + math.sqrt(1.0 - rho * rho) * other
    gains *= np.linalg.norm(first) * np.exp(1j * rng.uniform(0.0, 2.0 * math.pi))
    return gains


def pair_case(number, random_draws, seed=1000):
    # Build the workload's lanes with one draw of the later burst's gains
    rng = np.random.default_rng(seed + number)
    name, params, bursts, note, dense = stimulus.case_workload()
    bursts = [b for b in bursts if b.channel != 2 or b.start < stimulus.SLOT_SAMPLES]
    first = next(b for b in bursts if b.name == "asm1 first")
    later = next(b for b in bursts if b.name == "asm1 100 later")
    if number < random_draws:
        rho = None
        magnitude = rng.uniform(0.6, 1.0, stimulus.LANES)
        later.gains = magnitude * np.exp(1j * rng.uniform(0.0, 2.0 * math.pi, stimulus.LANES))
    else:
        rho = rng.uniform(0.6, 0.9)
        later.gains = later_gains(first.gains, rho, rng)
    first.joint = later.joint = True
    return name, params, bursts, first, later, rho


# Collision set: two 168-bit bursts on ASM 1 within 3 dB of each other at
# amplitude 700 to 1,100, about 100 or 280 samples apart, the registers at
# reset values and one clean burst on each other channel
COLLISION_SAMPLES = 26000
SEPARATIONS = ((96, 104), (276, 284))


def collision_case(number, random_draws, seed=3000, ratio_db=(0.0, 3.0), separation=None, rho=None):
    # Draw again while the lanes would clip, from the same generator
    rng = np.random.default_rng(seed + number)
    while True:
        case = collision_draw(rng, number, random_draws, seed, ratio_db, separation, rho)
        try:
            stimulus.lane_segments(case[2], case[1]["lead"])
        except ValueError:
            continue
        return case


def collision_draw(rng, number, random_draws, seed, ratio_db, separation, rho):
    # Put the other channels' bursts after the pair, so that the lanes do not clip
    bursts = []
    for channel in (0, 1, 3):
        bursts.append(stimulus.Burst("chan%d clean" % channel, channel, int(rng.integers(1500, 1700)), rng,
                                     400.0, offset_hz=rng.uniform(-400.0, 400.0)))
    span = SEPARATIONS[number % 2] if separation is None else separation
    gap = int(rng.integers(span[0], span[1] + 1))
    start = int(rng.integers(40, 80))
    strong = rng.uniform(min(700.0 * 10 ** (ratio_db[1] / 20), 1000.0), 1100.0)
    weak = strong / 10 ** (rng.uniform(*ratio_db) / 20)
    amplitudes = (strong, weak) if rng.integers(0, 2) else (weak, strong)
    first = stimulus.Burst("asm1 first", 2, start, rng, amplitudes[0], offset_hz=rng.uniform(-400.0, 400.0))
    later = stimulus.Burst("asm1 %d later" % gap, 2, start + gap, rng, amplitudes[1],
                           offset_hz=rng.uniform(-400.0, 400.0))
    for burst in (first, later):
        magnitude = rng.uniform(0.4, 1.0, stimulus.LANES)
        burst.gains = magnitude * np.exp(1j * rng.uniform(0.0, 2.0 * math.pi, stimulus.LANES))
    if number >= random_draws or rho is not None:
        rho = rng.uniform(*(rho or (0.6, 0.9)))
        later.gains = later_gains(first.gains, rho, rng)
    params = {"lead": 8, "seed": seed + number, "gain_shift": -1}
    bursts += [first, later]
    return "collision", params, bursts, first, later, rho


# History-level collisions for the demodulator alone. A lane amplitude A at
# the reset gain shift gives A / 32 history LSBs.
HISTORY_RATE = 38400
LANE_TO_HISTORY = 1.0 / 32


def collision_history(number, seed=3000, ratio_db=(0.0, 3.0), separation=None, rho=None, noise=1.0):
    # Return the history words, both bursts' parameters and their levels
    rng = np.random.default_rng(seed + number)
    span = SEPARATIONS[number % 2] if separation is None else separation
    gap = int(rng.integers(span[0], span[1] + 1))
    strong = rng.uniform(min(700.0 * 10 ** (ratio_db[1] / 20), 1000.0), 1100.0)
    weak = strong / 10 ** (rng.uniform(*ratio_db) / 20)
    amplitudes = (strong, weak) if rng.integers(0, 2) else (weak, strong)
    starts = [300, 300 + gap]
    field = np.zeros((stimulus.LANES, 2048), dtype=complex)
    made = []
    gains = []
    for u in range(2):
        magnitude = rng.uniform(0.4, 1.0, stimulus.LANES)
        gains.append(magnitude * np.exp(1j * rng.uniform(0.0, 2.0 * math.pi, stimulus.LANES)))
    if rho is not None:
        gains[1] = later_gains(gains[0], rng.uniform(*rho), rng)
    for u in range(2):
        freq = int(rng.integers(-700, 700))
        payload = [int(b) for b in rng.integers(0, 2, 168)]
        bits = ais.transmitted_bits(payload)
        wave, lead = ais.burst(payload, HISTORY_RATE)
        lead = int(lead)
        phase = rng.uniform(0.0, 2.0 * math.pi)
        wave = ais.shift(wave, freq * HISTORY_RATE / 65536, HISTORY_RATE, -2 * math.pi * freq * lead / 65536 + phase)
        wave *= amplitudes[u] * LANE_TO_HISTORY
        ais.place(field, ais.antennas(wave, gains[u]), starts[u] - lead)
        levels = ais.nrzi_levels(bits, 1)[ais.RAMP_BITS:]
        made.append(dict(start=starts[u], freq=freq, gains=gains[u], amplitude=amplitudes[u],
                         levels=levels, payload=payload, phase=phase))
    field += ais.noise(field.shape, 2 * noise ** 2, rng)
    i = np.clip(np.round(field.real), -128, 127).astype(int)
    q = np.clip(np.round(field.imag), -128, 127).astype(int)
    hist = [[(int(i[m, n]), int(q[m, n])) for m in range(stimulus.LANES)] for n in range(2048)]
    return hist, made


def true_user(burst):
    # Candidate parameters from the sent burst, at the detector's weight scale
    gains = 16 * LANE_TO_HISTORY * burst["amplitude"] * np.exp(1j * burst["phase"]) * burst["gains"]
    weight = [(int(round(g.real)), int(round(g.imag))) for g in gains]
    return dict(start=burst["start"], freq=burst["freq"], polarity=0, weight=weight)


def demod_draw(number, seed=3000, estimates="detector", **options):
    # Force the joint attempt on one history draw and return each user's CRC
    hist, made = collision_history(number, seed, **options)
    words = [receiver.pack(w) for w in hist]
    if estimates == "true":
        users = [true_user(b) for b in made]
    else:
        users = []
        for b in made:
            e = detector.estimate(words, b["start"], 80)
            users.append(dict(start=e["start"], freq=e["freq"], polarity=e["polarity"], weight=e["weights"]))
    levels, _ = demod.joint_demod(hist, users)
    verdict = []
    for u in range(2):
        result = demod.frame_decode(levels[u])
        errors = [k for k, (a, b) in enumerate(zip(levels[u], made[u]["levels"])) if a != b]
        verdict.append((bool(result["crc_ok"]), len(errors), errors[0] if errors else None))
    ratio = 20 * math.log10(made[1]["amplitude"] / made[0]["amplitude"])
    gap = made[1]["start"] - made[0]["start"]
    return number, gap, ratio, users, verdict


def demod_job(job):
    number, seed, estimates, options = job
    return demod_draw(number, seed, estimates, **options)


CASE_SETS = {"asm1": (pair_case, PROBE_SAMPLES), "collision": (collision_case, COLLISION_SAMPLES)}


def draw(number, random_draws, seed=1000, partner=False, case_set="asm1", options=None):
    build, samples = CASE_SETS[case_set]
    name, params, bursts, first, later, rho = build(number, random_draws, seed, **(options or {}))
    receiver.PARTNER_SEARCH = partner

    # Run the model and keep its verdict on the two bursts
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        stimulus.model_check(name, params, bursts, samples)
    lines = text.getvalue().splitlines()
    outcome = []
    for burst in (first, later):
        decoded = [line for line in lines if ("model decodes %s " % burst.name) in line and "start" in line]
        if not decoded:
            outcome.append("missed")
        elif decoded[0].rstrip().endswith("joint 1"):
            outcome.append("joint")
        else:
            outcome.append("alone")
    return number, rho, outcome


def draw_job(job):
    return draw(*job)


def demod_main(arguments):
    # Force the joint attempt on each draw and tally both users' CRC by separation
    options = dict(ratio_db=tuple(arguments.ratio), rho=arguments.rho and tuple(arguments.rho))
    tally = {}
    jobs = [(n, arguments.seed, arguments.demod, options) for n in range(arguments.draws)]
    with Pool(arguments.jobs) as pool:
        for number, gap, ratio, users, verdict in pool.imap(demod_job, jobs):
            text = ["%s (%d level errors%s)" % ("good" if ok else "bad", errors, "" if first is None else
                                                 ", the first at symbol %d" % first)
                    for ok, errors, first in verdict]
            print("draw %2d: %3d apart, later %+.1f dB: first %s, later %s" % (number, gap, ratio, *text), flush=True)
            near = 100 if gap < 200 else 280
            row = tally.setdefault(near, [0, 0, 0])
            row[0] += 1
            row[1] += sum(v[0] for v in verdict)
            row[2] += all(v[0] for v in verdict)
    for near, (draws, users, both) in sorted(tally.items()):
        print("probe: seed %d, about %d apart, %s estimates, %d draws, users good %d of %d, both good %d"
              % (arguments.seed, near, arguments.demod, draws, users, 2 * draws, both))


def main():
    parser = argparse.ArgumentParser(description="Draw the later gains of the workload's ASM 1 pair")
    parser.add_argument("--draws", type=int, default=45)
    parser.add_argument("--random", type=int, default=18, help="draws with independent gains")
    parser.add_argument("--seed", type=int, default=1000, help="seed of draw 0, one more for each draw")
    parser.add_argument("--partner-search", action="store_true",
                        help="search for a partner behind a failed candidate on a spatial null of its weights")
    parser.add_argument("--set", choices=sorted(CASE_SETS), default="asm1",
                        help="the workload's ASM 1 pair, or collisions of 168-bit bursts at amplitude 700 to 1,100")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--demod", choices=("detector", "true"),
                        help="force the joint attempt on history-level collisions, with the detector's "
                        "estimates at the true starts or with the sent parameters")
    parser.add_argument("--ratio", type=float, nargs=2, default=(0.0, 3.0), metavar=("LOW", "HIGH"),
                        help="power ratio of the pair in dB")
    parser.add_argument("--rho", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="correlation of the later burst's gains with the first's, drawn in this range")
    arguments = parser.parse_args()
    if arguments.demod:
        demod_main(arguments)
        return

    # Run the draws side by side
    tally = {}
    with Pool(arguments.jobs) as pool:
        options = dict(ratio_db=tuple(arguments.ratio), rho=arguments.rho and tuple(arguments.rho)) if arguments.set == "collision" else {}
        jobs = [(n, arguments.random, arguments.seed, arguments.partner_search, arguments.set, options)
                for n in range(arguments.draws)]
        for number, rho, outcome in pool.imap(draw_job, jobs):
            kind = "random" if rho is None else "rho %.2f" % rho
            print("draw %2d (%s): first %s, later %s" % (number, kind, outcome[0], outcome[1]), flush=True)
            if "joint" in outcome:
                verdict = "joint"
            elif outcome == ["alone", "alone"]:
                verdict = "both alone"
            elif outcome == ["missed", "missed"]:
                verdict = "neither"
            else:
                verdict = "one alone"
            tally[verdict] = tally.get(verdict, 0) + 1

    # Print the tally
    option = "on" if arguments.partner_search else "off"
    counts = ", ".join("%s %d" % item for item in sorted(tally.items()))
    print("probe: %d %s draws from seed %d, partner search %s, %s"
          % (arguments.draws, arguments.set, arguments.seed, option, counts))


if __name__ == "__main__":
    main()
