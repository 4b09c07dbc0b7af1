# Demodulator, frame decoder and canceller model
#
# Bit-true model of joint_demod, frame_decoder and canceller. Every
# integer operation below is the one the RTL performs.

import numpy as np

import ais

USER_SYMBOLS = 256
KNOWN_SYMBOLS = 32
MAX_STEPS = 512
DEPTH = 16
TRACE = None
SAMPLE_PHASE = 2
PAYLOAD_BITS = 192
CRC_RESIDUE = 0xF0B8

# training and start flag
REFERENCE_BITS = ais.training_bits() + ais.FLAG

# projection constants, cos and sin of k pi/8 in 1/256
COS8 = [256, 237, 181, 98, 0, -98, -181, -237]
SIN8 = [0, 98, 181, 237, 256, 237, 181, 98]


def reference_levels(polarity):
    return ais.nrzi_levels(REFERENCE_BITS, -1 if polarity else 1)


# CRC-16 of ITU-T X.25, bits in air order
def crc16_update(crc, bit):
    x = (crc ^ bit) & 1
    crc >>= 1
    if x:
        crc ^= 0x8408
    return crc


# Frame decoder
def frame_decode(levels):
    """Decode a level stream; returns the decoder's outputs at done."""
    res = dict(done=0, crc_ok=0, payload_len=0, payload=0, crc=0,
               end_symbol=0, done_index=None)
    prev = None
    raw = 0
    in_frame = False
    ones = 0
    delay = []
    window = 0
    window_fill = 0
    crc = 0xFFFF
    count = 0
    payload = 0
    for k, lev in enumerate(levels):
        if prev is None:
            prev = lev
            continue
        bit = 1 if lev == prev else 0
        prev = lev
        raw = ((raw << 1) | bit) & 0xFF
        if not in_frame:
            in_frame = raw == 0x7E
            continue
        if bit:
            ones += 1
            if ones == 6:
                ok = (crc == CRC_RESIDUE and window_fill == 16
                      and count <= PAYLOAD_BITS)
                res.update(done=1, crc_ok=int(ok), end_symbol=k + 1,
                           done_index=k, payload_len=min(count, 255),
                           crc=window, payload=payload)
                return res
        else:
            stuffed = ones == 5
            ones = 0
            if stuffed:
                continue
        delay.append(bit)
        if len(delay) <= 6:
            continue
        d = delay.pop(0)
        crc = crc16_update(crc, d)
        if window_fill == 16:
            if count < PAYLOAD_BITS:
                payload |= (window & 1) << (PAYLOAD_BITS - 1 - count)
            count += 1
        else:
            window_fill += 1
        window = (window >> 1) | (d << 15)
    return res


# Arithmetic helpers
def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def cmul(a, b, conj):
    """One multiplier of the array, a times b or a times conj(b)."""
    ai, aq = a
    bi, bq = b
    if conj:
        bq = -bq
    return (wrap(ai * bi - aq * bq, 25), wrap(ai * bq + aq * bi, 25))


def proj(v, k):
    """Re(exp(-j k pi/8) v), the projection used for every branch."""
    k %= 16
    p = (v[0] * COS8[k % 8] + v[1] * SIN8[k % 8]) >> 8
    return p if k < 8 else -p


def modulo_ge(a, b):
    return ((a - b) & 0xFFF) < 0x800


def select(values, enabled):
    """Four-way compare-select with six modulo comparisons in parallel.

    A value wins when it is at least every enabled value after it and
    greater than every enabled value before it; the first winner is taken,
    or the first enabled value when no value wins.
    """
    for c in range(len(values)):
        if not enabled[c]:
            continue
        win = all(not enabled[d] or (modulo_ge(values[c], values[d]) if d > c
                                     else not modulo_ge(values[d], values[c]))
                  for d in range(len(values)) if d != c)
        if win:
            return c
    return enabled.index(True)


# Joint demodulator
def burst_plan(users):
    """Union origin, per-user offsets and the number of trellis steps."""
    valid = [u is not None for u in users]
    offset = [0, 0]
    if valid[0] and valid[1]:
        d = wrap(users[1]['start'] - users[0]['start'], 11)
        origin = users[0]['start'] if d >= 0 else users[1]['start']
        offset = [max(0, -d), max(0, d)]
    elif valid[0] or valid[1]:
        origin = users[0 if valid[0] else 1]['start']
    else:
        return 0, offset, 0
    steps = 0
    for u in range(2):
        if valid[u]:
            last = (4 * USER_SYMBOLS - 1 + offset[u] - SAMPLE_PHASE) // 4
            steps = max(steps, last + 1)
    return origin, offset, min(steps, MAX_STEPS)


def symbol_index(k, offset):
    return (4 * k + SAMPLE_PHASE - offset) // 4


def magnitude(x):
    return ~x if x < 0 else x


def phase_error(z, base, forced, known_q, known_a):
    """Quadrature projection at the nearest reference point of one user.

    base[a] is the branch index without the quadrant for level index a (0 for
    +1). A forced step uses its known point. Otherwise the point is the
    largest of the eight projections, found from the in-phase and quadrature
    projections of each level by magnitude compare.
    """
    if forced:
        return proj(z, 4 * known_q + base[known_a] + 4)
    best = None
    for a in range(2):
        x = proj(z, base[a])
        y = proj(z, base[a] + 4)
        if magnitude(x) >= magnitude(y):
            size, quadrant = magnitude(x), 0 if x >= 0 else 2
        else:
            size, quadrant = magnitude(y), 1 if y >= 0 else 3
        if best is None or size > best[0]:
            best = (size, 4 * quadrant + base[a] + 4)
    return proj(z, best[1])


def best_live_state(metric, symbols):
    par = [(j + 1) % 2 for j in symbols]
    live = [(par[0] + 2 * (c & 1)) % 4 + 4 * ((par[1] + (c & 2)) % 4) for c in range(4)]
    return live[select([metric[s] for s in live], [True] * 4)]


def joint_demod(hist, users, depth=DEPTH, freq_out=None):
    """hist[n][m] = (I, Q) history samples; users = two dicts or None.

    Returns the decided levels of each user (list of +1/-1), and the
    number of trellis steps. freq_out, a list, receives each user's
    tracked frequency word, the mean frequency of the loop's phase over the
    user's 256 symbols.
    """
    valid = [u is not None for u in users]
    weight = [u['weight'] if u else [(0, 0)] * 4 for u in users]

    # weight energies and the cross-correlation of the two users
    energy = [sum(cmul(h, h, True)[0] for h in weight[u]) for u in range(2)]
    rho = (0, 0)
    if valid[0] and valid[1]:
        prods = [cmul(weight[1][m], weight[0][m], True) for m in range(4)]
        rho = (sum(p[0] for p in prods), sum(p[1] for p in prods))
    top = max(max(energy).bit_length() - 1, 9)
    shift_z = top - 9
    shift_rho = top - 5
    rho_s = (sat(rho[0] >> shift_rho, 8), sat(rho[1] >> shift_rho, 8))

    origin, offset, steps = burst_plan(users)
    sub = [(SAMPLE_PHASE - offset[u]) % 4 for u in range(2)]
    known = [reference_levels(u['polarity']) if u else None for u in users]
    true_q = [[0] * (KNOWN_SYMBOLS + 1) for _ in range(2)]
    for u in range(2):
        if known[u]:
            for j in range(KNOWN_SYMBOLS):
                true_q[u][j + 1] = (true_q[u][j] + known[u][j]) % 4

    metric = [0] * 16
    path = [[(0, 0)] * depth for _ in range(16)]
    out = [[], []]

    # Phase tracking: theta holds the frequency phase plus the rounding
    # half step, step the phase per step, and the last error and its kind
    theta = [(u['freq'] * sub[v] + 2048) & 0xFFFF if u else 2048 for v, u in enumerate(users)]
    step = [(4 * u['freq']) & 0xFFFF if u else 0 for u in users]
    error = [0, 0]
    error_forced = [False, False]
    joint_error = [[None, None], [None, None]]
    drift = [0, 0]

    def emit(k, entry):
        for u in range(2):
            j = symbol_index(k, offset[u])
            if valid[u] and 0 <= j < USER_SYMBOLS:
                out[u].append(1 if entry[u] else -1)

    def best_live(k):
        return best_live_state(metric, [symbol_index(k, offset[u]) for u in range(2)])

    def joint_phase_error(z, rot, sub, rho_s, j, forced, true_q, metric, path):
        # Take both users' branches of the best state's last step, and the
        # quadrature projection of each user's sample less the other user's
        # part through the cross term, for the users that are not forced.
        s = best_live_state(metric, j)
        q = (s % 4, s // 4)
        a = [1 if path[s][-1][u] else -1 for u in range(2)]
        idx = []
        for u in range(2):
            pq = true_q[u][j[u]] if forced[u] else (q[u] - a[u]) % 4
            idx.append((4 * pq + a[u] * sub[u] + rot[u]) % 16)
        leak = proj(rho_s, idx[0] - idx[1] + 4)
        found = [proj(z[0], idx[0] + 4) - leak, proj(z[1], idx[1] + 4) + leak]
        return [None if forced[u] else found[u] for u in range(2)]

    for k in range(steps):
        n = (origin + 4 * k + SAMPLE_PHASE) % 2048
        j = [symbol_index(k, offset[u]) for u in range(2)]
        active = [valid[u] and 0 <= j[u] < USER_SYMBOLS for u in range(2)]
        z = []
        rot = []
        for u in range(2):
            acc = [0, 0]
            if active[u]:
                for m in range(4):
                    p = cmul(hist[n][m], weight[u][m], True)
                    acc[0] += p[0]
                    acc[1] += p[1]
            z.append((sat(acc[0] >> shift_z, 8), sat(acc[1] >> shift_z, 8)))
            rot.append(theta[u] >> 12 if active[u] else 0)
        cross = active[0] and active[1]
        forced = [active[u] and j[u] < KNOWN_SYMBOLS for u in range(2)]

        # Turn each user's phase by its step and the last step's error
        for u in range(2):
            base = [(theta[u] >> 12) + sub[u], (theta[u] >> 12) - sub[u]]
            found = 0
            if active[u]:
                jq = min(max(j[u], 0), KNOWN_SYMBOLS - 1)
                known_a = 0 if known[u] and known[u][jq] > 0 else 1
                found = phase_error(z[u], base, forced[u], true_q[u][jq] if known[u] else 0, known_a)
            if j[u] >= 0:
                applied, applied_forced = error[u], error_forced[u]
                if joint_error[k % 2][u] is not None:
                    applied, applied_forced = joint_error[k % 2][u], False
                gain = 5 if applied_forced else 4
                # Sum the loop's turn beyond the frequency word over the user's symbols
                if active[u]:
                    drift[u] += wrap(step[u] - 4 * users[u]['freq'], 16) + (applied << gain)
                theta[u] = (theta[u] + step[u] + (applied << gain)) & 0xFFFF
                step[u] = (step[u] + (applied << (1 if applied_forced else 0))) & 0xFFFF
            error[u] = found
            error_forced[u] = forced[u]

        new_metric = [0] * 16
        new_path = [None] * 16
        for s in range(16):
            q = (s % 4, s // 4)
            cands = []
            enabled = []
            for c in range(4):
                a = (-1 if c & 1 else 1, -1 if c & 2 else 1)
                enabled.append(not any(forced[u] and a[u] != known[u][j[u]]
                                       for u in range(2)))
                pred = (q[0] - a[0]) % 4 + 4 * ((q[1] - a[1]) % 4)
                idx = []
                for u in range(2):
                    pq = true_q[u][j[u]] if forced[u] else (q[u] - a[u]) % 4
                    idx.append((4 * pq + a[u] * sub[u] + rot[u]) % 16)
                bm = proj(z[0], idx[0]) + proj(z[1], idx[1])
                if cross:
                    bm -= proj(rho_s, idx[0] - idx[1])
                cands.append(((metric[pred] + bm) & 0xFFF, pred, a))
            c = select([x[0] for x in cands], enabled)
            cand, pred, a = cands[c]
            new_metric[s] = cand
            new_path[s] = path[pred][1:] + [(a[0] > 0, a[1] > 0)]
        metric = new_metric
        # Apply the joint error at step k + 2, because the best state is
        # known only after the metrics, too late for step k + 1.
        joint_error[k % 2] = joint_phase_error(z, rot, sub, rho_s, j, forced, true_q, metric, new_path) \
            if cross else [None, None]
        if TRACE is not None:
            TRACE.append((list(metric), [z[0], z[1]], list(rot)))
        path = new_path
        if k >= depth - 1:
            emit(k - depth + 1, path[best_live(k)][0])
    if steps:
        final = path[best_live(steps - 1)]
        for k in range(max(0, steps - depth + 1), steps):
            emit(k, final[k - (steps - depth)])
    if freq_out is not None:
        freq_out[:] = [wrap(u['freq'] + (drift[v] >> 10), 16) if u else 0 for v, u in enumerate(users)]
    return out, steps


# Canceller
COS64 = [round(1024 * np.cos(2 * np.pi * i / 64)) for i in range(64)]
SIN64 = [round(1024 * np.sin(2 * np.pi * i / 64)) for i in range(64)]
LEAD = 32
TAIL = 12
TRACK_SHIFT = 3
TRACK_DELAY = 2
WEIGHT_BITS = 12
WEIGHT_FRACTION = 4

# Frequency pulse of the rebuilt phase in 32nds of a level's pi/8 per sample,
# a Gaussian near that of BT 0.4 at four samples a symbol
KERNEL = (1, 3, 7, 10, 7, 3, 1)


def sample_level(levels, end, rel):
    """Level of the sample rel from the start, the ramp taking level 0's opposite."""
    k = min(rel // 4, end)
    return -levels[0] if k < 0 else levels[k]


def cancel_span(users, end_symbol, mask):
    """First history index and word count of the cancelled span."""
    lo = hi = None
    first = None
    for u in range(2):
        if not mask[u]:
            continue
        if first is None:
            first = users[u]['start']
        rel = wrap(users[u]['start'] - first, 11)
        a = rel - LEAD
        b = rel + 4 * end_symbol[u] + 4 + TAIL
        lo = a if lo is None else min(lo, a)
        hi = b if hi is None else max(hi, b)
    if first is None:
        return 0, 0
    return (first + lo) % 2048, hi - lo


def taper(rel, end):
    """Amplitude of the rebuilt burst in 16ths, ramped over 16 samples at each edge."""
    return max(0, min(16, rel + LEAD + 8, 4 * end + 4 + TAIL - rel))


def cancel(hist, users, levels, end_symbol, mask):
    """Subtract the rebuilt bursts of the users in mask; returns a copy.

    Each user's weights follow the residual by an LMS step along the
    quadrant of the user's phasor, taken only at full amplitude and applied
    TRACK_DELAY words later, as the read-modify-write stream allows.
    """
    hist = [list(w) for w in hist]
    base, words = cancel_span(users, end_symbol, mask)
    phase = [0, 0]
    theta = [0, 0]
    acc_w = [[[wi << WEIGHT_FRACTION, wq << WEIGHT_FRACTION] for (wi, wq) in users[u]['weight']]
             if mask[u] else None for u in range(2)]
    pending = []
    top = (1 << (WEIGHT_BITS + WEIGHT_FRACTION - 1)) - 1
    for w in range(words):
        n = (base + w) % 2048
        # Apply the step of the word TRACK_DELAY back
        if len(pending) >= TRACK_DELAY:
            upd = pending.pop(0)
            for u, m, di, dq in upd:
                a = acc_w[u][m]
                a[0] = max(-top - 1, min(top, a[0] + (di << (WEIGHT_FRACTION - TRACK_SHIFT))))
                a[1] = max(-top - 1, min(top, a[1] + (dq << (WEIGHT_FRACTION - TRACK_SHIFT))))
        acc = [[0, 0] for _ in range(4)]
        track = []
        for u in range(2):
            if not mask[u]:
                continue
            rel = wrap(n - users[u]['start'], 11)
            if rel < -LEAD or rel >= 4 * end_symbol[u] + 4 + TAIL:
                continue
            # Start the smoothed phase (pi/256) and the frequency phase
            # (2 pi/65536) at the ramp-up, whose eight symbols turn the
            # phase by 4 pi.
            if rel == -LEAD:
                phase[u] = 0
                theta[u] = (-LEAD * users[u]['freq']) & 0xFFFF
            psi = (theta[u] + 128 * phase[u]) & 0xFFFF
            i = ((psi + 512) >> 10) & 63
            amp = taper(rel, end_symbol[u])
            ref = ((COS64[i] * amp) >> 4, (SIN64[i] * amp) >> 4)
            for m in range(4):
                weight = (acc_w[u][m][0] >> WEIGHT_FRACTION, acc_w[u][m][1] >> WEIGHT_FRACTION)
                p = cmul(weight, ref, False)
                acc[m][0] += p[0]
                acc[m][1] += p[1]
            if amp == 16:
                track.append((u, -1 if COS64[i] < 0 else 1, -1 if SIN64[i] < 0 else 1))
            step = sum(c * sample_level(levels[u], end_symbol[u], rel + 3 - j) for j, c in enumerate(KERNEL))
            phase[u] = (phase[u] + step) % 512
            theta[u] = (theta[u] + users[u]['freq']) & 0xFFFF
        new = []
        for m in range(4):
            ri = (acc[m][0] + (1 << 13)) >> 14
            rq = (acc[m][1] + (1 << 13)) >> 14
            new.append((sat(hist[n][m][0] - ri, 8), sat(hist[n][m][1] - rq, 8)))
        hist[n] = new
        # Step by the residual times the conjugate quadrant of each phasor
        upd = []
        for u, sc, ss in track:
            for m in range(4):
                ei, eq = new[m]
                upd.append((u, m, ei * sc + eq * ss, eq * sc - ei * ss))
        pending.append(upd)
    return hist
