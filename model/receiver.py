"""Whole-receiver model: history writes or aligned vectors in, reported messages out.

The front end (model/front.py) turns aligned vectors into history writes.
Passes then run back to back on the four channels as the sequencer schedules
them, with the detector, demodulator, frame decoder and canceller models doing
the work. Writes that fall due during a pass are applied after it; the
window's guard of eight samples keeps them clear of everything a pass reads
or cancels.

Engine latencies are estimates from the pass table of the architecture
(rescan, estimation, two cycles a trellis step, two cycles a cancelled word);
replace them with the units' measured figures as their benches give them.
"""

import detector
import demod
import front
import sequencer

CYCLES_PER_SAMPLE = 100e6 / 38400
RESCAN_EXTRA = 160
ESTIMATE_CYCLES = 225
DEMOD_EXTRA = 40
CANCEL_EXTRA = 40

# Partner search behind a failed candidate, off in the design as built. The
# latencies are estimates: two cycles a word while the rescan runs on nulled
# words, three a read while the partner is estimated on them, and one a word
# for the weight pass over the partner's decided levels.
PARTNER_SEARCH = False
NULL_SETUP = 40
DECIDED_CYCLES = 4 * detector.DECIDED_SYMBOLS + 40


def pack(samples):
    word = 0
    for a, (i, q) in enumerate(samples):
        word |= ((i & 0xFF) << 8 | (q & 0xFF)) << (16 * a)
    return word


class ModelEngine:
    """The engine models on the four channel histories."""

    def __init__(self, threshold=detector.DEFAULT_THRESHOLD):
        self.words = [[0] * sequencer.HIST_SIZE for _ in range(4)]
        self.threshold = threshold
        self.levels = None
        self.users = None
        self.partner = False

    def detect(self, chan, first, count, excluded):
        found, metrics = detector.detect(self.words[chan], first, count, self.threshold, excluded)
        cycles = count + RESCAN_EXTRA + ESTIMATE_CYCLES * len(found)
        self.partner = False
        if PARTNER_SEARCH and not found:
            found, extra = self.partner_search(chan, first, count, metrics, excluded)
            cycles += extra
        cands = [dict(start=c["start"], freq=c["freq"], polarity=c["polarity"], weight=c["weights"],
                      metric=c["metric"]) for c in found]
        return cands, cycles

    def partner_search(self, chan, first, count, metrics, excluded):
        # Take the dominant peak only when it failed alone
        peaks = [i for i in range(1, len(metrics) - 1) if metrics[i] >= metrics[i - 1] and metrics[i] > metrics[i + 1]]
        if not peaks:
            return [], 0
        top = max(peaks, key=lambda i: metrics[i])
        start = (first + top) % sequencer.HIST_SIZE
        if metrics[top] < self.threshold or not excluded(start, False) or excluded(start, True):
            return [], 0

        # Estimate it, null its weights and rescan the window
        words = self.words[chan]
        failed = detector.estimate(words, start, metrics[top])
        extended = count + detector.SIDELOBE_SPAN
        nulled = detector.null_words(words, failed["weights"], first - 1, extended + 131 + detector.GUARD)
        metrics = detector.rescan_metrics(nulled, first, extended)
        cycles = NULL_SETUP + ESTIMATE_CYCLES + 2 * (extended + detector.GUARD) + RESCAN_EXTRA

        # Take the strongest peak inside the window as the partner
        # The rescan runs past the window's newest start, so that a partner
        # entering the window does not put its sidelobes forward first.
        chosen, _ = detector.select(metrics, first, self.threshold, excluded)
        chosen = [c for c in chosen[:1] if c["index"] < count
                  and abs(sequencer.signed11(c["start"] - failed["start"])) >= detector.MIN_SEP]
        if not chosen:
            return [], cycles
        self.partner = True
        partner = detector.estimate(nulled, chosen[0]["start"], chosen[0]["metric"])
        return [partner, failed], cycles + ESTIMATE_CYCLES + 2 * 163

    def demod(self, chan, cands):
        hist = [detector.unpack(w) for w in self.words[chan]]
        self.users = [cands[u] if u < len(cands) else None for u in range(2)]
        tracked = []
        self.levels, steps = demod.joint_demod(hist, self.users, freq_out=tracked)
        results = []
        for u in range(len(cands)):
            res = demod.frame_decode(self.levels[u])
            results.append(dict(done=res["done"], crc_ok=res["crc_ok"], payload_len=res["payload_len"],
                                payload=res["payload"], crc=res["crc"], end_symbol=res["end_symbol"],
                                freq=tracked[u]))
            # Cancel with the tracked frequency
            self.users[u] = dict(self.users[u], freq=tracked[u])
        cycles = 2 * steps + DEMOD_EXTRA

        # Give a decoded partner its own weights back for the canceller
        if self.partner and results[0]["done"] and results[0]["crc_ok"]:
            weights = detector.decided_weights(self.words[chan], self.users[0]["start"], tracked[0], self.levels[0])
            self.users[0] = dict(self.users[0], weight=weights)
            cycles += DECIDED_CYCLES
        return results, cycles

    def cancel(self, chan, cands, results, mask):
        hist = [detector.unpack(w) for w in self.words[chan]]
        ends = [r["end_symbol"] for r in results] + [0] * (2 - len(results))
        bits = [bool(mask & 1), bool(mask & 2)]
        hist = demod.cancel(hist, self.users, self.levels, ends, bits)
        self.words[chan] = [pack(s) for s in hist]
        _, words = demod.cancel_span(self.users, ends, bits)
        return 2 * words + CANCEL_EXTRA


def receive(writes, threshold=detector.DEFAULT_THRESHOLD, run=True, engine=None):
    """writes: history writes in time order, each (index, [word of channel 0..3]).

    Returns the messages in FIFO order (each a list of 32-bit words) and the
    figures pass_cycles (longest pass) and slot_passes (fewest passes of any
    channel in one whole slot, None before two slot ticks).
    """
    engine = engine or ModelEngine(threshold)
    seq = sequencer.Sequencer()
    messages = []
    slot_counts = []
    ticks = 0
    filled = 0
    now = 0.0
    pending = list(writes)
    position = 0

    def apply_due(time):
        nonlocal position, filled, ticks
        while position < len(pending) and position * CYCLES_PER_SAMPLE <= time:
            index, data = pending[position]
            for c in range(4):
                engine.words[c][index] = data[c]
            filled = min(filled + 1, sequencer.HIST_SIZE)
            seq.written(index, filled)
            if index % sequencer.SLOT_SAMPLES == 0 and position:
                seq.slot_tick()
                ticks += 1
                if ticks >= 2:
                    slot_counts.append(min(seq.slot_passes()))
            position += 1

    while position < len(pending):
        apply_due(now)
        if not run or seq.window() is None:
            now = position * CYCLES_PER_SAMPLE
            continue
        report = seq.run_pass(engine)
        messages.extend(report["messages"])
        now += report["cycles"] + 1
    return dict(messages=messages, pass_cycles=seq.pass_max,
                slot_passes=min(slot_counts) if slot_counts else None,
                msg_count=seq.msg_count, fail_count=seq.fail_count, fail_evictions=seq.fail_evictions)


def receive_vectors(vectors, threshold=detector.DEFAULT_THRESHOLD, **front_options):
    """Aligned vectors [(data, epoch)] through the front-end model and the receiver."""
    _, writes, _, _ = front.run_front(vectors, **front_options)
    return receive(writes, threshold)
