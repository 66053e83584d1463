"""Reference model of the srt_slice flow records, verdicts, counters and issue timing."""

from dataclasses import dataclass, replace

MASK32 = (1 << 32) - 1
MASK16 = (1 << 16) - 1
WINDOW = 65535
ENTRIES = 256

FIN = 0x01
SYN = 0x02
RST = 0x04

IN_ORDER = 0
HOLE_FILLED = 1
NEW_HOLE = 2
EXACT_RETRANSMISSION = 3
CONFLICTING_OVERLAP = 4
PARTIAL_OVERLAP = 5
OUT_OF_WINDOW = 6

VERDICT_NAMES = [
    "in order",
    "hole filled",
    "new hole",
    "exact retransmission",
    "conflicting overlap",
    "partial overlap",
    "out of window",
]

# counter indices beyond the seven verdict codes
COUNTER_BANK_STALL = 7
COUNTER_B2B_STALL = 8
COUNTER_OUT_OF_RANGE = 9
COUNTERS = 10
COUNTER_MASK = (1 << 48) - 1

POS_AT_E = 0
POS_FROM_H0E = 1
POS_TO_H1S = 2
POS_FROM_H1E = 3
POS_TO_TOP = 4
POS_BELOW_E = 5
POS_ABOVE_E = 6

QUEUE_DEPTH = 16
HISTORY = 9


class UndefinedCase(Exception):
    """A descriptor whose outcome the specification leaves open."""


def fold_hash(value):
    value &= MASK32
    return (value ^ (value >> 9) ^ (value >> 18) ^ (value >> 27)) & 0x1FF


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def effective_length(length, flags):
    return length + (1 if flags & SYN else 0) + (1 if flags & FIN else 0)


@dataclass(frozen=True)
class Record:
    expected: int = 0
    h0e: int = 0
    h1s: int = 0
    h1e: int = 0
    top: int = 0
    last_len: int = 0
    last_pos: int = 0
    last_hash: int = 0
    rst_seen: int = 0
    fin_seen: int = 0
    syn_seen: int = 0
    open: int = 0

    @property
    def holes(self):
        if self.h0e == 0:
            return 0
        if self.h1e == 0:
            return 1
        return 2

    @property
    def aux(self):
        return self.h1s if self.holes <= 1 else 0

    def data_intervals(self):
        if self.holes == 0:
            return []
        if self.holes == 1:
            return [(self.h0e, self.top)]
        return [(self.h0e, self.h1s), (self.h1e, self.top)]

    def last_end(self):
        pos = self.last_pos
        if pos == POS_AT_E:
            return 0
        if pos == POS_FROM_H0E:
            return self.h0e + self.last_len
        if pos == POS_TO_H1S:
            return self.h1s
        if pos == POS_FROM_H1E:
            return self.h1e + self.last_len
        if pos == POS_TO_TOP:
            return self.top
        if pos == POS_BELOW_E:
            return -self.aux
        if pos == POS_ABOVE_E:
            return self.aux
        raise ValueError("reserved last-segment position")

    def pack(self):
        word = self.expected & MASK32
        for value, width in (
            (self.h0e, 16),
            (self.h1s, 16),
            (self.h1e, 16),
            (self.top, 16),
            (self.last_len, 16),
            (self.last_pos, 3),
            (self.last_hash, 9),
            (self.rst_seen, 1),
            (self.fin_seen, 1),
            (self.syn_seen, 1),
            (self.open, 1),
        ):
            word = (word << width) | (value & ((1 << width) - 1))
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            expected=(word >> 96) & MASK32,
            h0e=(word >> 80) & MASK16,
            h1s=(word >> 64) & MASK16,
            h1e=(word >> 48) & MASK16,
            top=(word >> 32) & MASK16,
            last_len=(word >> 16) & MASK16,
            last_pos=(word >> 13) & 0x7,
            last_hash=(word >> 4) & 0x1FF,
            rst_seen=(word >> 3) & 1,
            fin_seen=(word >> 2) & 1,
            syn_seen=(word >> 1) & 1,
            open=word & 1,
        )

    def check_canonical(self):
        holes = self.holes
        if holes == 0:
            assert self.h1e == 0 and self.top == 0, self
        elif holes == 1:
            assert 0 < self.h0e < self.top <= WINDOW and self.h1e == 0, self
        else:
            assert 0 < self.h0e < self.h1s < self.h1e < self.top <= WINDOW, self
        if holes <= 1 and self.last_pos not in (POS_BELOW_E, POS_ABOVE_E):
            assert self.h1s == 0, self
        assert self.last_pos != 7, self
        if holes == 0:
            assert self.last_pos in (POS_AT_E, POS_BELOW_E, POS_ABOVE_E), self
        if holes == 2:
            assert self.last_pos in (POS_AT_E, POS_FROM_H0E, POS_TO_H1S, POS_FROM_H1E, POS_TO_TOP), self


def _union(intervals, start, end):
    """Received data above E (below-E data is implied) joined with [start, end)."""
    merged = []
    for low, high in sorted(intervals + [(start, end)]):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def _rebuild(record, merged):
    """Canonical hole state from a union, advancing E over data that reaches offset 0."""
    shift = 0
    if merged and merged[0][0] <= 0:
        shift = merged[0][1]
        merged = merged[1:]
    merged = [(low - shift, high - shift) for low, high in merged]
    if len(merged) > 2:
        return None, shift
    fields = dict(h0e=0, h1s=0, h1e=0, top=0)
    if len(merged) == 1:
        fields.update(h0e=merged[0][0], top=merged[0][1])
    elif len(merged) == 2:
        fields.update(h0e=merged[0][0], h1s=merged[0][1], h1e=merged[1][0], top=merged[1][1])
    new = replace(record, expected=(record.expected + shift) & MASK32, **fields)
    return new, shift


def _place_last(record, start, end, leff, hash_value):
    holes = record.holes
    pos = None
    aux = 0
    if end == 0:
        pos = POS_AT_E
    elif holes == 2 and end == record.h1s:
        pos = POS_TO_H1S
    elif holes >= 1 and end == record.top:
        pos = POS_TO_TOP
    elif holes >= 1 and start == record.h0e:
        pos = POS_FROM_H0E
    elif holes == 2 and start == record.h1e:
        pos = POS_FROM_H1E
    elif holes <= 1 and end < 0:
        pos, aux = POS_BELOW_E, -end
    elif holes <= 1 and end > 0:
        pos, aux = POS_ABOVE_E, end
    assert pos is not None, (record, start, end)
    fields = dict(last_len=stored_len(leff), last_pos=pos, last_hash=fold_hash(hash_value))
    if holes <= 1:
        fields["h1s"] = aux
    return replace(record, **fields)


def stored_len(leff):
    """last_len of an accepted segment: L below 2**16, else 0, which rule 5 never matches."""
    return leff if leff <= MASK16 else 0


def merge(record, seq, length, flags, hash_value):
    """Verdict, merged record and acceptance of one in-range descriptor."""
    fin = 1 if flags & FIN else 0
    syn = 1 if flags & SYN else 0
    rst = 1 if flags & RST else 0
    leff = length + syn + fin

    # record not open
    if not record.open:
        if syn and not rst:
            fresh = Record(
                expected=(seq + leff) & MASK32,
                last_len=stored_len(leff),
                last_pos=POS_AT_E,
                last_hash=fold_hash(hash_value),
                fin_seen=fin,
                syn_seen=1,
                open=1,
            )
            return IN_ORDER, fresh, True
        return OUT_OF_WINDOW, record, False

    start = signed32(seq - record.expected)
    end = start + leff
    if start < -WINDOW or end > WINDOW:
        return OUT_OF_WINDOW, record, False

    new = record
    accepted = False
    data = record.data_intervals()
    if leff == 0:
        verdict = IN_ORDER
    elif leff == record.last_len and end == record.last_end():
        same = record.last_hash == fold_hash(hash_value)
        verdict = EXACT_RETRANSMISSION if same else CONFLICTING_OVERLAP
    else:
        overlap = start < 0 or any(start < high and low < end for low, high in data)
        if overlap:
            covered = max(0, min(end, 0) - start)
            covered += sum(max(0, min(high, end) - max(low, start)) for low, high in data)
            verdict = PARTIAL_OVERLAP
            accepted = covered < leff
        else:
            top_eff = record.top if record.holes else 0
            if start == top_eff:
                verdict = IN_ORDER
            elif start > top_eff:
                verdict = NEW_HOLE
            else:
                verdict = HOLE_FILLED
            accepted = True
        if accepted:
            rebuilt, shift = _rebuild(record, _union(data, start, end))
            if rebuilt is None:
                return OUT_OF_WINDOW, record, False
            new = _place_last(rebuilt, start - shift, end - shift, leff, hash_value)
            if fin:
                new = replace(new, fin_seen=1)

    if rst:
        new = replace(new, open=0, rst_seen=1)
    new.check_canonical()
    return verdict, new, accepted


@dataclass
class Descriptor:
    flow: int
    seq: int
    length: int
    flags: int = 0
    hash: int = 0


class Slice:
    """Sequential behaviour: records of every bank and the counters."""

    def __init__(self, num_banks=16):
        self.num_banks = num_banks
        self.records = {}
        self.counters = [0] * COUNTERS
        self.accepted = False

    def in_range(self, flow):
        return flow < ENTRIES * self.num_banks

    def bank(self, flow):
        return flow % self.num_banks

    def reset(self):
        self.records = {}
        self.clear()

    def clear(self):
        self.counters = [0] * COUNTERS

    def record(self, flow):
        return self.records.get(flow, Record())

    def count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & COUNTER_MASK

    def process(self, desc):
        self.accepted = False
        if not self.in_range(desc.flow):
            self.count(OUT_OF_WINDOW)
            self.count(COUNTER_OUT_OF_RANGE)
            return OUT_OF_WINDOW
        verdict, new, accepted = merge(self.record(desc.flow), desc.seq, desc.length, desc.flags, desc.hash)
        self.records[desc.flow] = new
        self.accepted = accepted
        self.count(verdict)
        return verdict


class IssueModel:
    """Issue timing of the intake with verd_ready held high.

    A descriptor handed over in cycle h is the issue candidate from cycle
    max(h + 2, previous issue + 1) and issues in the first cycle that no stall
    rule blocks. Both stall counters count every cycle in which their rule
    holds for a waiting candidate.
    """

    def __init__(self, num_banks=16):
        self.num_banks = num_banks
        self.issued = {}
        self.last_issue = -1
        self.bank_stalls = 0
        self.b2b_stalls = 0

    def key(self, flow):
        if flow >= ENTRIES * self.num_banks:
            return None
        return flow

    def blocked(self, flow, cycle):
        if self.key(flow) is None:
            return False, False
        previous = self.issued.get(cycle - 1)
        b2b = previous is not None and previous == flow
        earlier = self.issued.get(cycle - HISTORY)
        bank = earlier is not None and earlier % self.num_banks == flow % self.num_banks
        return b2b, bank

    def issue(self, flow, handshake):
        cycle = max(handshake + 2, self.last_issue + 1)
        while True:
            b2b, bank = self.blocked(flow, cycle)
            if not (b2b or bank):
                break
            self.b2b_stalls += b2b
            self.bank_stalls += bank
            cycle += 1
        self.issued[cycle] = self.key(flow)
        self.last_issue = cycle
        return cycle
