#!/usr/bin/env python3
# Frame decoder against the model

import os

import numpy as np

import common
import ais
import demod


def cases(rng):
    """Level streams with a name each."""
    out = []
    for n in (168, 72, 192, 8, 200, 0):
        payload = [int(b) for b in rng.integers(0, 2, n)]
        bits = ais.transmitted_bits(payload)[ais.RAMP_BITS:]
        out.append(('payload %d' % n, ais.nrzi_levels(bits)))
    payload = [int(b) for b in rng.integers(0, 2, 168)]
    bits = ais.transmitted_bits(payload)[ais.RAMP_BITS:]
    out.append(('negated levels', ais.nrzi_levels(bits, -1)))
    bad = list(ais.nrzi_levels(bits))
    bad[100] = -bad[100]
    out.append(('one level wrong', bad))
    ones = [1] * 40 + [int(b) for b in rng.integers(0, 2, 120)]
    bits = ais.training_bits() + ais.FLAG + ais.stuff(ones + ais.fcs_bits(ones)) + ais.FLAG
    out.append(('long runs of ones', ais.nrzi_levels(bits)))
    noise = [int(x) * 2 - 1 for x in rng.integers(0, 2, 256)]
    out.append(('no frame', noise))
    return out


def main():
    rng = np.random.default_rng(7)
    binary = common.build('tb_frame_decoder', ['rtl/frame_decoder.sv',
                                               'tests/units/demod/tb_frame_decoder.sv'])
    words = []
    expect = []
    for name, levels in cases(rng):
        words.append(4)
        for k, lev in enumerate(levels):
            # leave gaps between some levels, as the demodulator does
            if rng.random() < 0.3:
                words.append(0)
            words.append(2 | (lev > 0))
        words.append(8)
        expect.append((name, demod.frame_decode(levels)))
    path = os.path.join(common.BUILD, 'frame_decoder.hex')
    with open(path, 'w') as f:
        f.write('\n'.join('%x' % w for w in words) + '\n')
    out = common.run(binary, ['+vectors=' + path, '+count=%d' % len(words)])
    lines = [x for x in out if x.startswith('REPORT')]
    check = common.Checker()
    check.expect('results before done', [x for x in out if x.startswith('ERROR')], [])
    check.expect('report count', len(lines), len(expect))
    for (name, want), line in zip(expect, lines):
        f = line.split()
        got = dict(done=int(f[1]), crc_ok=int(f[2]), payload_len=int(f[3]),
                   crc=int(f[4], 16), end_symbol=int(f[5]), payload=int(f[6], 16))
        print('case %-18s done %d crc_ok %d length %3d end %3d' % (
            name, got['done'], got['crc_ok'], got['payload_len'], got['end_symbol']), flush=True)
        # the other outputs are only defined once done is set
        keys = got if want['done'] else ('done', 'crc_ok')
        for key in keys:
            check.expect('%s %s' % (name, key), got[key], want[key])
    check.finish('frame decoder')


if __name__ == '__main__':
    main()
