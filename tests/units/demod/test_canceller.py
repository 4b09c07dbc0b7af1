#!/usr/bin/env python3
# Canceller against the model, on the demodulator's synthetic scenarios

import os

import common
import demod
import test_joint_demod as scenes

# name, first start, gap, amplitudes, refusal percent, job masks
EXTRA = [
    ('same start, both users', 700, 0, (40, 30), 10, [[3]]),
    ('span across index 0', 20, 9, (40, 34), 20, [[3], [2, 1]]),
    ('one user at the end of the history', 1900, 0, (40, 0), 30, [[1]]),
    ('both users, half the port refused', 500, 40, (40, 36), 50, [[3]]),
]


def jobs_for(users):
    valid = [u for u in range(2) if users[u]]
    if len(valid) == 2:
        return [[3], [1, 2]]
    return [[1 << valid[0]]]


def write_jobs(name, levels, ends, masks):
    bits = 0
    for u in range(2):
        for k, level in enumerate(levels[u]):
            if level > 0:
                bits |= 1 << (512 * u + k)
    lines = ['%x' % (ends[0] | ends[1] << 10), '%x' % bits, '%x' % len(masks)]
    lines += ['%x' % m for m in masks]
    path = os.path.join(common.BUILD, name + '_jobs.hex')
    with open(path, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    return path


def expected(hist, users, levels, ends, masks):
    """Reads and writes of each job, and the cancelled history."""
    ports = []
    for m in masks:
        mask = [bool(m & 1), bool(m & 2)]
        base, words = demod.cancel_span(users, ends, mask)
        new = demod.cancel(hist, users, levels, ends, mask)
        for w in range(words):
            n = (base + w) % 2048
            ports.append(('READ', n, 0))
            ports.append(('WRITE', n, pack(new[n])))
        hist = new
    return ports, hist


def pack(word):
    v = 0
    for m, (i, q) in enumerate(word):
        v |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * m)
    return v


def run_case(binary, check, name, tag, hist, users, refuse, job_list):
    levels = [[1] * 256, [1] * 256]
    ends = [0, 0]
    want, _ = demod.joint_demod(hist, users)
    for u in range(2):
        if users[u]:
            levels[u] = want[u]
            ends[u] = demod.frame_decode(want[u])['end_symbol']
    hpath, spath = scenes.write_inputs(tag, hist, users)
    for j, masks in enumerate(job_list):
        jpath = write_jobs('%s_%d' % (tag, j), levels, ends, masks)
        out = common.run(binary, ['+history=' + hpath, '+setup=' + spath, '+jobs=' + jpath,
                                  '+refuse=%d' % refuse, '+verilator+seed+%d' % (len(tag) + j + 1)])
        ports, after = expected(hist, users, levels, ends, masks)
        got = []
        cycles = []
        for line in out:
            f = line.split()
            if f[0] in ('READ', 'WRITE'):
                got.append((f[0], int(f[1]), int(f[2], 16)))
            elif f[0] == 'DONE':
                cycles.append((int(f[1]), int(f[2])))
            elif f[0] == 'ERROR':
                check.expect('%s %s' % (name, line), line, 'no error')
        label = '%s, masks %s' % (name, ','.join(map(str, masks)))
        for kind in ('READ', 'WRITE'):
            check.expect('%s %s sequence' % (label, kind.lower()),
                         [g for g in got if g[0] == kind], [p for p in ports if p[0] == kind])
        check.expect('%s jobs done' % label, [c[0] for c in cycles], masks)
        residual = sum(i * i + q * q for w in after for i, q in w) / 8192
        for mask, count in cycles:
            m = [bool(mask & 1), bool(mask & 2)]
            words = demod.cancel_span(users, ends, m)[1]
            print('  %-44s mask %d  refuse %2d%%  words %4d  cycles %4d' % (
                name, mask, refuse, words, count), flush=True)
            if refuse == 0:
                check.expect('%s mask %d cycles' % (name, mask), count, 2 * words + 8)
        print('    residual power %.1f, ends %s' % (residual, ends), flush=True)


def main():
    check = common.Checker()
    binary = common.build('canceller_tb', [
        'rtl/cmul_array.sv', 'rtl/canceller.sv', 'tests/units/demod/canceller_tb.sv'])
    for seed, (name, amps, gap, noise, _, refuse, _) in enumerate(scenes.CASES):
        hist, users, _ = scenes.scenario(seed, amps, gap, noise)
        run_case(binary, check, name, 'canc_case%d' % seed, hist, users, refuse, jobs_for(users))
    for seed, (name, first, gap, amps, refuse, job_list) in enumerate(EXTRA, start=len(scenes.CASES)):
        hist, users = shifted(seed, first, gap, amps)
        run_case(binary, check, name, 'canc_case%d' % seed, hist, users, refuse, job_list)
    check.finish('canceller')


def shifted(seed, first, gap, amps):
    """A scenario of the demodulator bench moved to another start."""
    hist, users, _ = scenes.scenario(seed, amps, gap, 3.0)
    move = first - 300
    hist = [hist[(n - move) % 2048] for n in range(2048)]
    for u in users:
        if u:
            u['start'] = (u['start'] + move) % 2048
    return hist, users


if __name__ == '__main__':
    main()
