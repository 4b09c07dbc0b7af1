"""Model of the pass sequencer and the message FIFO.

The tables are kept row by row as the RTL shifts them, so that eviction
order, duplicate suppression and releases match exactly. Cycle counts follow
the RTL's state sequence around the engine's own latencies.
"""

HIST_SIZE = 2048
SLOT_SAMPLES = 1024
MAX_AGE = 2000
LEAD = 32
SPAN_AGE = 1039
ENTRIES = 16
PASS_LIMIT = 6500
CANCEL_SETUP = 64
PASS_TAIL = 40
DUP_SPAN = 8
SWEEP = 16
HEADER_WORDS = 4
PAYLOAD_BITS = 192
FIFO_DEPTH = 64


def signed11(value):
    value &= HIST_SIZE - 1
    return value - HIST_SIZE if value >= HIST_SIZE // 2 else value


def near(a, b, within):
    return ((a - b + within) % HIST_SIZE) <= 2 * within


def message_words(len_bits):
    return HEADER_WORDS + (len_bits + 31) // 32


def cancel_words(users, results, mask):
    """History words that the canceller touches for a user mask."""
    if mask == 3:
        gap = signed11(users[1]["start"] - users[0]["start"])
        hi = max(4 * results[0]["end_symbol"], gap + 4 * results[1]["end_symbol"])
        return hi - min(0, gap) + 20
    u = 0 if mask == 1 else 1
    return 4 * results[u]["end_symbol"] + 20


def cancel_fits(elapsed, words):
    slack = PASS_LIMIT - CANCEL_SETUP - PASS_TAIL - elapsed
    return slack >= 0 and 17 * words <= 8 * slack


class Table:
    """Sixteen shifting rows, row 0 takes the input and row 15 is the oldest."""

    def __init__(self):
        self.rows = [dict(valid=False) for _ in range(ENTRIES)]

    def entries(self):
        return [r for r in self.rows if r["valid"]]

    def drop(self, condition):
        # A rotation sweep returns every row to its place.
        for r in self.rows:
            if r["valid"] and condition(r):
                r["valid"] = False

    def insert(self, new, match=lambda r: False):
        """Insertion sweep; returns True when the oldest entry was evicted."""
        full = all(r["valid"] and not match(r) for r in self.rows)
        deleted = False
        for step in range(SWEEP):
            last = self.rows[ENTRIES - 1]
            hole = not last["valid"] or match(last)
            delete_now = not deleted and (hole or (step == 0 and full))
            if step == SWEEP - 1:
                incoming = dict(new, valid=True)
            else:
                src = self.rows[ENTRIES - 2] if (deleted or delete_now) else last
                incoming = dict(src)
                incoming["valid"] = src["valid"] and not match(src)
            deleted = (deleted or delete_now) and step != SWEEP - 1
            self.rows = [incoming] + self.rows[:ENTRIES - 1]
        return full


class MsgFifo:
    """Whole-message FIFO of 64 words."""

    def __init__(self):
        self.words = []
        self.drops = 0

    def push_message(self, words):
        if len(words) <= FIFO_DEPTH - len(self.words):
            self.words.extend(words)
            return True
        self.drops += 1
        return False

    def pop(self):
        return self.words.pop(0) if self.words else None


class Sequencer:
    """Pass sequencer state between passes."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.fail = Table()
        self.recent = Table()
        self.chan = 0
        self.newest = 0
        self.filled = 0
        self.slot_count = 0
        self.slot_total = 0
        self.slot_first = 0
        self.last_total = 0
        self.last_first = 0
        self.pass_max = 0
        self.msg_count = 0
        self.fail_count = 0
        self.fail_evictions = 0

    # history and slots
    def written(self, index, filled):
        """One history write; the idle sweep then drops entries out of the window."""
        self.newest = index % HIST_SIZE
        self.filled = min(filled, HIST_SIZE)
        self.expire()

    def expire(self):
        def old(r):
            return (self.newest - r["start"]) % HIST_SIZE > MAX_AGE
        self.fail.drop(old)
        self.recent.drop(old)

    def slot_tick(self):
        self.slot_count = (self.slot_count + 1) & 0xFFFF
        self.last_total = self.slot_total
        self.last_first = self.slot_first
        self.slot_total = 0
        self.slot_first = self.chan

    def slot_passes(self):
        return [(self.last_total >> 2) + (1 if (c - self.last_first) % 4 < (self.last_total & 3) else 0)
                for c in range(4)]

    def clear_pass_max(self):
        self.pass_max = 0

    # window
    def window(self):
        """First start and count of the next pass, or None while too few samples are in."""
        if self.filled < SPAN_AGE + 1 + LEAD + 1:
            return None
        oldest = min(MAX_AGE, self.filled - LEAD - 1)
        return (self.newest - oldest) % HIST_SIZE, oldest - SPAN_AGE

    def excluded(self, start, second):
        """A failure alone excludes a first candidate, a failure in a pair a second one."""
        for r in self.fail.entries():
            if r["chan"] == self.chan and near(r["start"], start, 1):
                if r["pair"] if second else r["alone"]:
                    return True
        return False

    # one pass
    def run_pass(self, engine):
        """Run one pass on the current channel; returns what it did.

        engine.detect(chan, first, count, excluded) gives (candidates, cycles);
        engine.demod(chan, users) gives (results, cycles), each result with
        done, crc_ok, payload_len, payload (192-bit int, first bit at the top),
        crc, end_symbol and optionally freq, the tracked frequency that the
        message reports (the candidate's when absent); engine.cancel(chan, users, results, mask) gives cycles.
        """
        self.expire()
        first, count = self.window()
        chan = self.chan
        report = dict(chan=chan, first=first, count=count, users=[], mask=0, messages=[])
        cands, det_cycles = engine.detect(chan, first, count, self.excluded)
        cycles = SWEEP + det_cycles + 1
        report["users"] = [c["start"] for c in cands]
        if cands:
            cycles += self._decode(engine, chan, cands, cycles, report)
        cycles += 1
        report["cycles"] = cycles
        self.pass_max = max(self.pass_max, cycles)
        self.slot_total = (self.slot_total + 1) & 0xFFFF
        self.chan = (self.chan + 1) % 4
        return report

    def _decode(self, engine, chan, cands, elapsed, report):
        results, dem_cycles = engine.demod(chan, cands)
        cycles = dem_cycles + 1
        joint = len(cands) == 2
        good = []
        for u, cand in enumerate(cands):
            res = results[u]
            cycles += 1
            ok = res["done"] and res["crc_ok"]
            good.append(ok)
            if not ok:
                self.fail_count = (self.fail_count + 1) & 0xFFFF
                match = lambda r, s=cand["start"]: r["chan"] == chan and near(r["start"], s, 1)  # noqa: E731
                prior = [r for r in self.fail.entries() if match(r)]
                new = dict(chan=chan, start=cand["start"], alone=not joint or any(r["alone"] for r in prior),
                           pair=joint or any(r["pair"] for r in prior))
                if self.fail.insert(new, match):
                    self.fail_evictions = (self.fail_evictions + 1) & 0xFFFF
                cycles += SWEEP
            else:
                cycles += SWEEP
                dup = any(r["chan"] == chan and near(r["start"], cand["start"], DUP_SPAN) and r["crc"] == res["crc"]
                          for r in self.recent.entries())
                if not dup:
                    self.recent.insert(dict(chan=chan, start=cand["start"], crc=res["crc"]))
                    words = self.message(chan, cand, res, u, joint)
                    report["messages"].append(words)
                    self.msg_count = (self.msg_count + 1) & 0xFFFFFFFF
                    cycles += SWEEP + len(words)
            cycles += 1
        if len(cands) == 1:
            cycles += 2
        mask = self.cancel_mask(cands, results, good, elapsed + cycles)
        report["mask"] = mask
        if mask:
            cycles += engine.cancel(chan, cands, results, mask) + 1
            for u in (0, 1):
                if mask >> u & 1:
                    self.release(chan, cands[u]["start"], results[u]["end_symbol"])
                    cycles += SWEEP
        return cycles

    def cancel_mask(self, cands, results, good, elapsed):
        valid_good = good + [False] * (2 - len(good))
        if valid_good[0] and valid_good[1] and cancel_fits(elapsed, cancel_words(cands, results, 3)):
            return 3
        if valid_good[0] and cancel_fits(elapsed, cancel_words(cands, results, 1)):
            return 1
        if valid_good[1] and cancel_fits(elapsed, cancel_words(cands, results, 2)):
            return 2
        return 0

    def release(self, chan, start, end_symbol):
        """Free the failures that start before the cancelled burst ends."""
        def overlaps(r):
            return r["chan"] == chan and signed11(r["start"] - start) < 4 * end_symbol + 8
        self.fail.drop(overlaps)

    def message(self, chan, cand, res, user, joint):
        length = res["payload_len"]
        words = [
            0xA5 << 24 | chan << 16 | cand["start"],
            self.slot_count << 16 | length,
            (res.get("freq", cand["freq"]) & 0xFFFF) << 16 | cand["metric"],
            res["crc"] << 16 | int(joint) << 2 | user,
        ]
        for k in range((length + 31) // 32):
            words.append((res["payload"] >> (PAYLOAD_BITS - 32 - 32 * k)) & 0xFFFFFFFF)
        return words
