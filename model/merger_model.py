"""Transaction-level reference model of the sequence-gap merger."""

MASK32 = 0xFFFFFFFF
HALF32 = 1 << 31
CONFIG_FLOW = 0xFFFF
WINDOW = 32
RING_SLOTS = 32
SEEN_EXPIRED = 15
SPAN_LIMIT = 63

OP_READ = 0x0001
OP_WRITE = 0x0002
OP_FLOW_READ = 0x0003

ID_VALUE = 0x4D524731
REG_ID = 0x0000
REG_TICK_CYCLES = 0x0001
REG_TIMEOUT = 0x0002
COUNTERS = {
    0x0010: "DUPLICATES",
    0x0011: "PARKED",
    0x0012: "RELEASED",
    0x0013: "TIMEOUTS",
    0x0014: "LOST",
    0x0015: "CONFLICTS",
    0x0016: "FRAMING_A",
    0x0017: "FRAMING_B",
    0x0018: "CONFIG_B",
}
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}


def flow_entry(flow):
    """Bank, index and tag of a flow ID."""
    bank = (flow & 7) ^ ((flow >> 11) & 7)
    index = ((flow >> 3) & 0xFF) ^ ((((flow >> 11) & 0x1F) << 3) | ((flow >> 13) & 7))
    tag = (flow >> 11) & 0x1F
    return bank, index, tag


def flow_for_entry(bank, index, tag):
    """The flow ID with the given tag that lands on (bank, index)."""
    low3 = bank ^ (tag & 7)
    mid8 = index ^ (((tag & 0x1F) << 3) | ((tag >> 2) & 7))
    return (tag << 11) | (mid8 << 3) | low3


def trailing_zeros(word):
    count = 0
    while not word & 1:
        word >>= 1
        count += 1
    return count


def is_below(a, b):
    """Serial order: a comes before b."""
    difference = (b - a) & MASK32
    return 0 < difference < HALF32


class Entry:
    def __init__(self):
        self.valid = False
        self.tag = 0
        self.expected = 0
        self.loss = 0
        self.seen = 0
        self.seen_tick = 0
        self.window = 0
        self.span = 0

    def state_word(self):
        return (
            (self.expected & MASK32)
            | (self.loss << 32)
            | (self.seen << 48)
            | (self.tag << 52)
            | (self.span << 57)
            | (int(self.valid) << 63)
        )


class Slot:
    def __init__(self, index, sequence, flow):
        self.index = index
        self.sequence = sequence
        self.flow = flow
        self.age = 0


class ModelError(Exception):
    pass


class Merger:
    """One merger after a core reset."""

    def __init__(self):
        self.reset_core()

    # reset

    def reset_core(self):
        self.entries = [[Entry() for _ in range(256)] for _ in range(8)]
        self.rings = [[None] * RING_SLOTS for _ in range(8)]
        self.tick_count = 0
        self.tick_cycles = 4096
        self.timeout = 4
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.exports = []
        self.export_stalled = False
        self.pending_runs = []
        self.held_records = []
        self.expect_beat1 = [False, False]
        self.held_beat = [None, None]

    def reset_half(self):
        self.expect_beat1 = [False, False]
        self.held_beat = [None, None]
        self.held_records = []

    # counters

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, MASK32)

    def add_loss(self, entry, amount):
        if amount:
            entry.loss = min(entry.loss + amount, 0xFFFF)
            self.count("LOST", amount)

    # E and the span move together
    def advance(self, entry, amount):
        entry.expected = (entry.expected + amount) & MASK32
        entry.span = min(entry.span + amount, SPAN_LIMIT)

    # time

    @property
    def now(self):
        return self.tick_count % 15

    def idle(self, entry):
        if entry.seen == SEEN_EXPIRED:
            return None
        return (self.now - entry.seen) % 15

    def true_idle(self, entry):
        return self.tick_count - entry.seen_tick

    def touch(self, entry):
        entry.seen = self.now
        entry.seen_tick = self.tick_count

    def tick(self):
        self.tick_count += 1
        for ring in self.rings:
            for slot in ring:
                if slot is not None:
                    slot.age = min(slot.age + 1, 7)
        self.run_timeouts()
        self.run_sweep()

    def run_timeouts(self):
        for bank in range(8):
            if self.feeds_held(bank):
                continue
            indices = sorted({s.index for s in self.rings[bank] if s is not None})
            for index in indices:
                entry = self.entries[bank][index]
                while True:
                    old = [s for s in self.rings[bank]
                           if s is not None and s.index == index and s.age >= self.timeout]
                    if not old or entry.window & 1 or entry.window == 0:
                        break
                    skip = trailing_zeros(entry.window)
                    self.add_loss(entry, skip)
                    self.advance(entry, skip)
                    entry.window >>= skip
                    self.count("TIMEOUTS")
                    self.release_run(bank, index)

    def run_sweep(self):
        for bank in range(8):
            for index in range(256):
                entry = self.entries[bank][index]
                if not entry.valid or entry.seen == SEEN_EXPIRED:
                    continue
                if self.true_idle(entry) > self.timeout and entry.window == 0 \
                        and not self.slots_of(bank, index):
                    entry.seen = SEEN_EXPIRED

    # ring

    def slots_of(self, bank, index):
        return [n for n, s in enumerate(self.rings[bank]) if s is not None and s.index == index]

    def ring_full(self, bank):
        return all(s is not None for s in self.rings[bank])

    def park(self, bank, index, flow, sequence):
        slot = self.rings[bank].index(None)
        self.rings[bank][slot] = Slot(index, sequence, flow)
        self.count("PARKED")

    def release_run(self, bank, index):
        """Rule 10: release steps while w[0] is set (deferred while the export is held)."""
        if self.export_stalled:
            if (bank, index) not in self.pending_runs:
                self.pending_runs.append((bank, index))
            return
        entry = self.entries[bank][index]
        while entry.window & 1:
            match = [n for n, s in enumerate(self.rings[bank])
                     if s is not None and s.index == index
                     and s.sequence % WINDOW == entry.expected % WINDOW]
            if len(match) != 1:
                raise ModelError("no single ring slot for a set window bit")
            slot = self.rings[bank][match[0]]
            self.rings[bank][match[0]] = None
            self.exports.append((slot.flow, slot.sequence))
            self.advance(entry, 1)
            entry.window >>= 1
            self.count("RELEASED")

    def set_export_ready(self, ready):
        self.export_stalled = not ready
        if ready:
            runs, self.pending_runs = self.pending_runs, []
            for bank, index in runs:
                self.release_run(bank, index)
            held, self.held_records = self.held_records, []
            for feed, record in held:
                self.record(feed, record)
            self.run_timeouts()

    def run_under_way(self, bank):
        return any(b == bank for b, _ in self.pending_runs)

    def feeds_held(self, bank):
        """A bank that holds a feed record back behind its run grants no timeout closure."""
        return self.run_under_way(bank) and any(
            flow_entry(record & 0xFFFF)[0] == bank for _, record in self.held_records)

    # records

    def release_direct(self, entry, flow, sequence):
        self.exports.append((flow, sequence))
        self.advance(entry, (sequence + 1 - entry.expected) & MASK32)

    def initialize(self, entry, tag, flow, sequence):
        entry.valid = True
        entry.tag = tag
        entry.loss = 0
        entry.window = 0
        entry.expected = sequence
        entry.span = 0
        self.touch(entry)
        self.release_direct(entry, flow, sequence)

    def below_expected(self, entry, sequence):
        """Rule 3: a record below its flow's start is counted lost, any other one below E
        is a duplicate."""
        under = (entry.expected - sequence) & MASK32
        if entry.span < under <= SPAN_LIMIT:
            self.add_loss(entry, under - entry.span)
            entry.span = under
            return "below start"
        self.count("DUPLICATES")
        return "duplicate"

    def decide(self, flow, sequence):
        """Decision for one data record (rules 1 to 8, 10)."""
        bank, index, tag = flow_entry(flow)
        entry = self.entries[bank][index]

        if not entry.valid:
            self.initialize(entry, tag, flow, sequence)
            return "init"

        if entry.tag != tag:
            idle = self.idle(entry)
            expired = idle is None or idle > self.timeout
            if expired and entry.window == 0 and not self.slots_of(bank, index):
                self.initialize(entry, tag, flow, sequence)
                return "takeover"
            self.count("CONFLICTS")
            return "conflict"

        self.touch(entry)
        distance = (sequence - entry.expected) & MASK32
        if distance >= HALF32:
            return self.below_expected(entry, sequence)
        if distance < WINDOW and (entry.window >> distance) & 1:
            self.count("DUPLICATES")
            return "duplicate"
        if distance == 0:
            self.release_direct(entry, flow, sequence)
            entry.window >>= 1
            self.release_run(bank, index)
            return "direct"
        if distance < WINDOW and not self.ring_full(bank):
            entry.window |= 1 << distance
            self.park(bank, index, flow, sequence)
            return "parked"

        # rule 7: wait and retry; the model retries at once. A retry parks once a closure
        # has brought the record into the window with a free slot.
        if self.export_stalled:
            raise ModelError("rule 7 with the export held is not modelled")
        while True:
            distance = (sequence - entry.expected) & MASK32
            if distance >= HALF32:
                return self.below_expected(entry, sequence)
            if distance < WINDOW and (entry.window >> distance) & 1:
                self.count("DUPLICATES")
                return "duplicate"
            if 0 < distance < WINDOW and not self.ring_full(bank):
                entry.window |= 1 << distance
                self.park(bank, index, flow, sequence)
                return "parked on retry"
            if entry.window:
                skip = trailing_zeros(entry.window)
                if skip < distance:
                    self.add_loss(entry, skip)
                    self.advance(entry, skip)
                    entry.window >>= skip
                    self.release_run(bank, index)
                    continue
            self.add_loss(entry, distance)
            self.release_direct(entry, flow, sequence)
            entry.window = 0 if distance + 1 >= WINDOW else entry.window >> (distance + 1)
            self.release_run(bank, index)
            return "jump"

    # feeds

    def beat(self, feed, beat, last):
        """One beat on feed 0 (A) or 1 (B); beat is (record header, half)."""
        name = "FRAMING_A" if feed == 0 else "FRAMING_B"
        if not self.expect_beat1[feed]:
            if last:
                self.count(name)
                return None
            self.held_beat[feed] = beat
            self.expect_beat1[feed] = True
            return None
        if not last:
            self.count(name)
            self.held_beat[feed] = beat
            return None
        first = self.held_beat[feed]
        self.expect_beat1[feed] = False
        self.held_beat[feed] = None
        record, half = first
        if half != 0 or beat != (record, 1):
            raise ModelError("assembled record mixes two records")
        return self.record(feed, record)

    def record(self, feed, record):
        """A record that passed the framing check. While a run of its bank waits for the
        export, a lookup is held, and so is every later record of its feed."""
        flow = record & 0xFFFF
        if flow == CONFIG_FLOW:
            if feed == 1:
                self.count("CONFIG_B")
                return "config on B"
            if any(f == 0 for f, _ in self.held_records):
                raise ModelError("request behind a held record is not modelled")
            return self.config(record)
        if any(f == feed for f, _ in self.held_records) or self.run_under_way(flow_entry(flow)[0]):
            self.held_records.append((feed, record))
            return "held"
        return self.decide(flow, (record >> 32) & MASK32)

    # configuration

    def config(self, record):
        """Reply fields (error, value, state word, window word) for a request on feed A."""
        opcode = (record >> 16) & 0xFFFF
        address = (record >> 128) & 0xFFFF
        data = (record >> 160) & MASK32
        if opcode == OP_FLOW_READ:
            bank, index, _ = flow_entry(address)
            if self.run_under_way(bank):
                raise ModelError("flow read held behind a run is not modelled")
            entry = self.entries[bank][index]
            return (0, 0, entry.state_word(), entry.window)
        if opcode not in (OP_READ, OP_WRITE):
            return (1, 0, 0, 0)
        if address == REG_ID:
            return (0, ID_VALUE, 0, 0)
        if address == REG_TICK_CYCLES:
            if opcode == OP_WRITE:
                self.tick_cycles = max(data & 0xFFFF, 1024)
            return (0, self.tick_cycles, 0, 0)
        if address == REG_TIMEOUT:
            if opcode == OP_WRITE:
                self.timeout = max(data & 7, 1)
                self.run_timeouts()
            return (0, self.timeout, 0, 0)
        if address in COUNTERS:
            name = COUNTERS[address]
            if opcode == OP_WRITE:
                self.counters[name] = 0
            return (0, self.counters[name], 0, 0)
        return (1, 0, 0, 0)
