# Equal-pair probe of the whole-receiver model

import argparse
import contextlib
import io
import math
from multiprocessing import Pool

import numpy as np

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


def draw(number, random_draws, seed=1000, partner=False):
    name, params, bursts, first, later, rho = pair_case(number, random_draws, seed)
    receiver.PARTNER_SEARCH = partner

    # Run the model and keep its verdict on the two bursts
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        stimulus.model_check(name, params, bursts, PROBE_SAMPLES)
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


def main():
    parser = argparse.ArgumentParser(description="Draw the later gains of the workload's ASM 1 pair")
    parser.add_argument("--draws", type=int, default=45)
    parser.add_argument("--random", type=int, default=18, help="draws with independent gains")
    parser.add_argument("--seed", type=int, default=1000, help="seed of draw 0, one more for each draw")
    parser.add_argument("--partner-search", action="store_true",
                        help="search for a partner behind a failed candidate on a spatial null of its weights")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    # Run the draws side by side
    tally = {}
    with Pool(arguments.jobs) as pool:
        jobs = [(n, arguments.random, arguments.seed, arguments.partner_search) for n in range(arguments.draws)]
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
    print("probe: %d draws from seed %d, partner search %s, %s" % (arguments.draws, arguments.seed, option, counts))


if __name__ == "__main__":
    main()
