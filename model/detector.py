"""Bit-true model of the burst detector and the complex multiplier array."""

HIST_SIZE = 2048
PATTERN_BITS = [0, 1] * 12 + [0, 1, 1, 1, 1, 1, 1, 0]

GUARD = 128
MIN_SEP = 4
SIDELOBE_SPAN = 41
CORDIC_STEPS = 14
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
DEFAULT_THRESHOLD = 64
WEIGHT_INIT = 48
WEIGHT_READS = 32


def pattern_levels():
    """NRZI levels of the training sequence and start flag, from +1."""
    level = 1
    levels = []
    for bit in PATTERN_BITS:
        if bit == 0:
            level = -level
        levels.append(level)
    return levels


LEVELS = pattern_levels()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    """Return the four antennas' (I, Q) of one history word."""
    return [(signed(word >> (16 * a + 8), 8), signed(word >> (16 * a), 8)) for a in range(4)]


def cmul(a, b, conj_b):
    """One complex product of the array, exact in 25 bits."""
    bi, bq = b
    if conj_b:
        bq = -bq
    return (a[0] * bi - a[1] * bq, a[0] * bq + a[1] * bi)


def lag4_sum(x, y):
    """Sum over antennas of x * conj(y)."""
    re = 0
    im = 0
    for a in range(4):
        pr, pi = cmul(x[a], y[a], True)
        re += pr
        im += pi
    return re, im


def octant(d):
    """Three-bit soft value: sign of I, sign of Q, |I| > |Q|."""
    re, im = d
    mag_re = ~re if re < 0 else re
    mag_im = ~im if im < 0 else im
    return (re < 0, im < 0, mag_re > mag_im)


def soft_terms(soft, level):
    neg_re, neg_im, big = soft
    if level < 0:
        neg_re = not neg_re
        neg_im = not neg_im
    mag_re = 3 if big else 1
    mag_im = 1 if big else 3
    return (-mag_re if neg_re else mag_re, -mag_im if neg_im else mag_im)


def metric_of(cr, ci):
    hi = max(abs(cr), abs(ci))
    lo = min(abs(cr), abs(ci))
    return hi + (lo >> 1)


def correlate(window_soft):
    """Correlation of 125 soft values, oldest first, with the pattern."""
    cr = 0
    ci = 0
    for k in range(32):
        tr, ti = soft_terms(window_soft[4 * k], LEVELS[k])
        cr += tr
        ci += ti
    return cr, ci


def rescan_metrics(words, win_first, win_count):
    """Metric of every start in the window, in start order."""
    samples = [unpack(words[(win_first + j) % HIST_SIZE]) for j in range(win_count + 128)]
    soft = [octant(lag4_sum(samples[j], samples[j - 4])) for j in range(4, len(samples))]
    metrics = []
    for i in range(win_count):
        cr, ci = correlate(soft[i:i + 125])
        metrics.append(metric_of(cr, ci))
    return metrics


def far(a, b):
    return abs(a - b) >= GUARD


def sidelobe_gap(sep):
    """A distance of 2 to 10 symbols, within a sample, where the pattern repeats."""
    return 7 <= sep <= SIDELOBE_SPAN and (sep + 1) % 8 <= 2


def off_lattice(sep):
    """A distance beyond the sidelobe span that is not within a sample of a whole number of symbol pairs."""
    return sep > SIDELOBE_SPAN and (sep + 1) % 8 > 2


def ratio_ok(weak, strong, sep):
    if sidelobe_gap(sep):
        return 16 * weak > 15 * strong
    if off_lattice(sep):
        return 4 * weak > 3 * strong
    return 8 * weak > 7 * strong


def clear(x_index, x_metric, d_index, d_metric):
    sep = abs(x_index - d_index)
    return x_index == d_index or far(x_index, d_index) or ratio_ok(x_metric, d_metric, sep)


def compatible(a, b):
    sep = abs(a["index"] - b["index"])
    weak = min(a["metric"], b["metric"])
    strong = max(a["metric"], b["metric"])
    lone_sidelobe = sidelobe_gap(sep) and not (a["first_ok"] and b["first_ok"])
    return sep >= MIN_SEP and (sep >= GUARD or ratio_ok(weak, strong, sep)) and not lone_sidelobe


def select(metrics, win_first, threshold, excluded):
    """Pick up to two candidates from the metric stream.

    excluded(start, second) is the failure-table lookup. Returns the chosen
    candidates as dicts with index, start and metric, and the number of
    lookups made.
    """
    dom = {"index": 0, "metric": 0}
    first = None
    second = None
    lookups = 0
    for i in range(1, len(metrics) - 1):
        m = metrics[i]
        if not (m >= metrics[i - 1] and m > metrics[i + 1]):
            continue
        start = (win_first + i) % HIST_SIZE
        above = m >= threshold
        ex_alone = excluded(start, False) if above else True
        ex_second = excluded(start, True) if above else True
        if above:
            lookups += 2
        peak = {"index": i, "start": start, "metric": m, "first_ok": not ex_alone, "second_ok": not ex_second}

        # Take a new dominant peak and drop its sidelobes
        if m > dom["metric"]:
            dom = {"index": i, "metric": m}
            keep1 = first is not None and clear(first["index"], first["metric"], i, m)
            keep2 = second is not None and clear(second["index"], second["metric"], i, m)
            if keep1:
                second = second if keep2 else None
            elif keep2 and second["first_ok"]:
                first = dict(second)
                second = None
            else:
                first = None
                second = second if keep2 else None

        # Insert the peak
        eligible = above and clear(i, m, dom["index"], dom["metric"])
        if not eligible:
            continue
        if not ex_alone and (first is None or m > first["metric"]):
            old1 = first is not None and first["second_ok"] and compatible(first, peak)
            old2 = second is not None and compatible(second, peak)
            if old1 and (not old2 or first["metric"] >= second["metric"]):
                second = dict(first)
            elif not old2:
                second = None
            first = peak
        elif not ex_second and (first is None or compatible(first, peak)) and (second is None or m > second["metric"]):
            second = peak
    chosen = []
    if first is not None:
        chosen.append(first)
        if second is not None and first["second_ok"]:
            chosen.append(second)
    return chosen, lookups


def cordic(x, y):
    """Vectoring CORDIC: returns (angle in 2*pi/65536, magnitude times 1.647)."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return z & 0xFFFF, x


def sincos_table():
    import math
    cos_t = [round(512 * math.cos(2 * math.pi * t / 256)) for t in range(33)]
    sin_t = [round(512 * math.sin(2 * math.pi * t / 256)) for t in range(33)]
    return cos_t, sin_t


COS_T, SIN_T = sincos_table()


def reference(phase):
    """(cos, sin) times 512 of a 16-bit phase, 256 points a turn."""
    index = ((phase + 128) >> 8) & 255
    quadrant = index >> 6
    r = index & 63
    if r <= 32:
        c, s = COS_T[r], SIN_T[r]
    else:
        c, s = SIN_T[64 - r], COS_T[64 - r]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def sign_lag1(x, y):
    """Sum over antennas of half of sign(x) * conj(sign(y))."""
    re = 0
    im = 0
    for a in range(4):
        xi = -1 if x[a][0] < 0 else 1
        xq = -1 if x[a][1] < 0 else 1
        yi = -1 if y[a][0] < 0 else 1
        yq = -1 if y[a][1] < 0 else 1
        re += (xi * yi + xq * yq) // 2
        im += (xq * yi - xi * yq) // 2
    return re, im


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def estimate(words, start, metric):
    """Fine timing, frequency, polarity and weights of one candidate."""
    # Differential pass over samples start-1 .. start+129
    samples = [unpack(words[(start - 1 + j) % HIST_SIZE]) for j in range(131)]
    acc = [[0, 0], [0, 0], [0, 0]]
    s_plus = [0, 0]
    s_minus = [0, 0]
    for j in range(131):
        if 2 <= j <= 129:
            k = (j - 2) >> 2
            pr, pi = sign_lag1(samples[j], samples[j - 1])
            target = s_plus if LEVELS[k] > 0 else s_minus
            target[0] += pr
            target[1] += pi
        if j >= 4:
            d = j - 4
            r = d & 3
            if r < 3:
                dr, di = lag4_sum(samples[j], samples[j - 4])
                level = LEVELS[d >> 2]
                acc[r][0] += level * (dr >> 4)
                acc[r][1] += level * (di >> 4)

    # Fine timing and angle, offset 0 preferred on a tie
    best = None
    for r in (1, 0, 2):
        angle, mag = cordic(acc[r][0] >> 2, acc[r][1] >> 2)
        if best is None or mag > best[1]:
            best = (r, mag, angle)
    offset = best[0] - 1
    angle = best[2]

    # Polarity from the lag-one sums
    _, cross = cmul(s_plus, s_minus, True)
    polarity = 1 if cross < 0 else 0

    # Frequency from the one-symbol phase
    theta = (angle - 16384 + (32768 if polarity else 0)) & 0xFFFF
    freq = signed(theta, 16) >> 2

    # Weight pass over the first eight symbols from start'
    fine = (start + offset) % HIST_SIZE
    weights = []
    wacc = [[WEIGHT_INIT, WEIGHT_INIT] for _ in range(4)]
    phase = 0
    for j in range(WEIGHT_READS):
        y = unpack(words[(fine + j) % HIST_SIZE])
        ref = reference(phase)
        for a in range(4):
            pr, pi = cmul(y[a], ref, True)
            wacc[a][0] += pr >> 4
            wacc[a][1] += pi >> 4
        level = LEVELS[j >> 2] * (-1 if polarity else 1)
        phase = (phase + freq + 4096 * level) & 0xFFFF
    for a in range(4):
        weights.append((saturate(wacc[a][0] >> 6, 12), saturate(wacc[a][1] >> 6, 12)))
    return {
        "start": fine,
        "freq": freq,
        "polarity": polarity,
        "weights": weights,
        "metric": metric,
        "offset": offset,
    }


def detect(words, win_first, win_count, threshold, excluded=lambda start, second: False):
    """Rescan one channel and estimate up to two candidates."""
    metrics = rescan_metrics(words, win_first, win_count)
    chosen, lookups = select(metrics, win_first, threshold, excluded)
    results = [estimate(words, c["start"], c["metric"]) for c in chosen]
    return results, metrics


def pack_weights(weights):
    """Weight bus of one candidate, antenna m at [24m +: 24] as {I, Q}."""
    value = 0
    for m, (wi, wq) in enumerate(weights):
        value |= ((wi & 0xFFF) << 12 | (wq & 0xFFF)) << (24 * m)
    return value


# Partner search on a spatial null of a failed candidate
NULL_BITS = 12
DECIDED_SYMBOLS = 32
DECIDED_INIT = 192


def pack(samples):
    word = 0
    for a, (i, q) in enumerate(samples):
        word |= ((i & 0xFF) << 8 | (q & 0xFF)) << (16 * a)
    return word


def null_scale(weights):
    """Shift and reciprocal that turn h^H x into h^H x / E in 1/4096."""
    energy = sum(wi * wi + wq * wq for wi, wq in weights)
    top = max(energy.bit_length(), NULL_BITS)
    recip = min(((1 << (top + 10)) - 1) // max(energy, 1), (1 << 11) - 1)
    return top, recip


def null_word(word, weights, top, recip):
    """One history word with the part along the weights removed, x - h (h^H x) / E."""
    x = unpack(word)
    acc = [0, 0]
    for m in range(4):
        pr, pi = cmul(x[m], weights[m], True)
        acc[0] += pr
        acc[1] += pi
    c = [saturate(v >> (top - NULL_BITS), 12) for v in acc]
    q = [saturate((v * recip) >> 10, 12) for v in c]
    out = []
    for m in range(4):
        pr, pi = cmul(weights[m], q, False)
        out.append((saturate(x[m][0] - ((pr + 2048) >> 12), 8), saturate(x[m][1] - ((pi + 2048) >> 12), 8)))
    return pack(out)


def null_words(words, weights, first, count):
    """Copy of the history with words first .. first + count - 1 nulled."""
    top, recip = null_scale(weights)
    nulled = list(words)
    for j in range(count):
        n = (first + j) % HIST_SIZE
        nulled[n] = null_word(words[n], weights, top, recip)
    return nulled


def decided_weights(words, start, freq, levels, symbols=DECIDED_SYMBOLS):
    """Weight pass over a decoded burst's first symbols, with its decided levels."""
    wacc = [[DECIDED_INIT, DECIDED_INIT] for _ in range(4)]
    phase = 0
    for j in range(4 * symbols):
        y = unpack(words[(start + j) % HIST_SIZE])
        ref = reference(phase)
        for a in range(4):
            pr, pi = cmul(y[a], ref, True)
            wacc[a][0] += pr >> 4
            wacc[a][1] += pi >> 4
        phase = (phase + freq + 4096 * levels[j >> 2]) & 0xFFFF
    return [(saturate(wi >> 8, 12), saturate(wq >> 8, 12)) for wi, wq in wacc]
