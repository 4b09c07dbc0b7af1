#!/usr/bin/env python3
# Joint demodulator against the model, on synthetic AIS bursts

import os
import sys

import numpy as np

import bursts
import common
import demod

# name, amplitudes, second start minus first, noise, latency, refusal
# percent, and whether each user's CRC must come out good
CASES = [
    ('one burst alone', (40, 0), 0, 3.0, 2, 0, (True, None)),
    ('one burst, second user only', (0, 30), 0, 3.0, 3, 10, (None, True)),
    ('collision, equal power, 1 sample', (40, 36), 1, 3.0, 2, 0, (True, True)),
    ('collision, 3 dB, 6 samples', (40, 28), 6, 3.0, 3, 5, (True, True)),
    ('collision, 6 dB, 57 samples', (40, 20), 57, 2.0, 2, 0, (True, False)),
    ('collision, 280 samples', (40, 30), 280, 3.0, 2, 10, (True, True)),
    ('collision, second first, 131 samples', (40, 40), -131, 3.0, 3, 0, (True, True)),
    ('offset 1,000 samples', (40, 40), 1000, 3.0, 2, 5, (True, True)),
    ('offset 280 symbols', (40, 40), 1120, 3.0, 2, 0, (True, True)),
]

# longest pair, 512 steps without refusals, and its cycles to done
LONGEST = ('offset 1,024 samples, 512 steps', (40, 40), 1024, 3.0, 2, 0, (True, True))
LONGEST_STEPS = 512
LONGEST_CYCLES = 1060

# Comparable pairs that the phase loop loses when it takes its error from
# each user's own sample, with their own seeds
COLLISIONS = [
    (15, ('collision, 1 dB, 100 samples', (40, 36), 100, 3.0, 2, 0, (True, True))),
    (13, ('collision, later 1 dB stronger, 280 samples', (36, 40), 280, 3.0, 3, 5, (True, True))),
]


def scenario(seed, amps, gap, noise):
    rng = np.random.default_rng(seed)
    starts = [300, (300 + gap) % 2048]
    freqs = [int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000))]
    users = [None, None]
    made = []
    for u in range(2):
        if amps[u]:
            gains = bursts.random_gains(rng, amps[u])
            b = bursts.burst(rng, 168, starts[u], freqs[u], gains, polarity=u)
            made.append(b)
            users[u] = bursts.user(starts[u], freqs[u], gains, polarity=u)
        else:
            made.append(None)
    hist = bursts.history([b for b in made if b], noise, rng)
    return hist, users, made


def write_inputs(name, hist, users):
    words = []
    for w in hist:
        v = 0
        for m, (i, q) in enumerate(w):
            v |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * m)
        words.append('%016x' % v)
    hpath = os.path.join(common.BUILD, name + '_history.hex')
    with open(hpath, 'w') as f:
        f.write('\n'.join(words) + '\n')
    valid = sum(1 << u for u in range(2) if users[u])
    start = freq = pol = weight = 0
    for u in range(2):
        if users[u]:
            start |= users[u]['start'] << (11 * u)
            freq |= (users[u]['freq'] & 0xFFFF) << (16 * u)
            pol |= users[u]['polarity'] << u
            for m, (i, q) in enumerate(users[u]['weight']):
                weight |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (96 * u + 24 * m)
    spath = os.path.join(common.BUILD, name + '_setup.hex')
    with open(spath, 'w') as f:
        f.write('\n'.join('%x' % v for v in (2, valid, start, freq, pol, weight)) + '\n')
    return hpath, spath


def main():
    acs = [int(a) for a in sys.argv[1:]] or [16, 8]
    check = common.Checker()
    for count in acs:
        binary = common.build('tb_joint_demod', [
            'rtl/cmul_array.sv', 'rtl/frame_decoder.sv', 'rtl/joint_demod.sv',
            'tests/units/demod/tb_joint_demod.sv'], [('ACS_COUNT', count)])
        runs = list(enumerate(CASES + [LONGEST])) + COLLISIONS
        for seed, (name, amps, gap, noise, latency, refuse, decodes) in runs:
            hist, users, made = scenario(seed, amps, gap, noise)
            tag = 'acs%d_case%d' % (count, seed)
            hpath, spath = write_inputs(tag, hist, users)
            out = common.run(binary, ['+history=' + hpath, '+setup=' + spath,
                                      '+latency=%d' % latency, '+refuse=%d' % refuse,
                                      '+verilator+seed+%d' % (seed + 1), '+trace'])
            demod.TRACE = []
            tracked = []
            want, steps = demod.joint_demod(hist, users, freq_out=tracked)
            metrics = [[int(x) for x in line.split()[2:]] for line in out
                       if line.startswith('TRACE')]
            check.expect('%s path metrics' % name, metrics, [t[0] for t in demod.TRACE])
            got = [[], []]
            decode = {}
            cycles = 0
            for line in out:
                f = line.split()
                if f[0] == 'LEVEL':
                    got[int(f[1])].append(1 if f[2] == '1' else -1)
                elif f[0] == 'DONE':
                    cycles = int(f[1])
                    counts = [int(f[2]), int(f[3])]
                    check.expect('%s tracked frequencies' % name, [int(f[4]), int(f[5])], tracked)
                elif f[0] == 'DECODE':
                    decode[int(f[1])] = [int(x) for x in f[2:6]]
                elif f[0] == 'SYMBOLS':
                    bits = int(f[2], 16)
                    stored = [1 if (bits >> k) & 1 else -1 for k in range(len(want[int(f[1])]))]
                    check.expect('%s user %s stored levels' % (name, f[1]), stored, want[int(f[1])])
                elif f[0] == 'ERROR':
                    check.expect('%s %s' % (name, line), 'no error', line)
            print('ACS_COUNT %2d  %-38s steps %3d  cycles %4d' % (count, name, steps, cycles),
                  flush=True)
            if name == LONGEST[0]:
                check.expect('%s steps' % name, steps, LONGEST_STEPS)
                check.expect('%s cycles' % name, cycles, LONGEST_CYCLES)
            for u in range(2):
                check.expect('%s user %d levels' % (name, u), got[u], want[u])
                check.expect('%s user %d count' % (name, u), counts[u], len(want[u]))
                model = demod.frame_decode(want[u])
                check.expect('%s user %d crc' % (name, u), decode[u][1], model['crc_ok'])
                if users[u]:
                    check.expect('%s user %d decodes' % (name, u), bool(decode[u][1]), decodes[u])
                if users[u]:
                    sent = made[u]['payload']
                    payload_ok = model['crc_ok'] and model['payload_len'] == len(sent) and \
                        model['payload'] >> (192 - len(sent)) == int(''.join(map(str, sent)), 2)
                    errors = sum(a != b for a, b in zip(want[u], made[u]['levels']))
                    print('    user %d: CRC %s, payload %s, %d level errors' % (
                        u, 'good' if decode[u][1] else 'bad',
                        'matches' if payload_ok else 'differs', errors), flush=True)
    check.finish('joint demodulator')


if __name__ == '__main__':
    main()
