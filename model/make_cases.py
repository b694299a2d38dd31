#!/usr/bin/env python3
"""Directed cases for merger_tb, with their expected results from the reference model."""

import argparse
import copy
import os

from merger_model import (
    COUNTER_ADDRESS, COUNTERS, CONFIG_FLOW, MASK32, Merger, OP_FLOW_READ, OP_READ, OP_WRITE,
    REG_ID, REG_TICK_CYCLES, REG_TIMEOUT, flow_entry, flow_for_entry,
)

OP_SEND = 0x01
OP_BEAT = 0x02
OP_WAIT = 0x03
OP_WAIT_TICKS = 0x04
OP_DRAIN = 0x05
OP_READY = 0x06
OP_CONFIG = 0x07
OP_EXPECT = 0x08
OP_CHECK = 0x09
OP_CASE = 0x0A
OP_RESET = 0x0B
OP_RATE = 0x0C
OP_OUTCOME = 0x0D
OP_OUTCOMES_END = 0x0E
OP_ALIGN = 0x10
OP_CLOSURE = 0x11
OP_HALF_RESET = 0x12
OP_END = 0xFF

FEED_A = 0
FEED_B = 1
PERIOD_PS = 941
HALF_RESET_PHASE = 0


def command(op, feed=0, a=0, b=0, body=0):
    return (op << 248) | (feed << 240) | ((a & MASK32) << 208) | ((b & 0xFFFF) << 192) | body


def header(flow, seq, timestamp):
    return (flow & 0xFFFF) | ((seq & MASK32) << 32) | ((timestamp & ((1 << 64) - 1)) << 64)


class CaseFile:
    """Commands of one file, applied to the model as they are written."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.words = []
        self.model = Merger()
        self.timestamp = 1 << 40
        self.case_number = 0
        self.export_mark = 0
        self.used_entries = set()
        self.in_flight = (set(), set())
        self.comments = []
        self.case_starts = []

    # flows

    def flow(self, bank=None, index=None, tag=None):
        """A flow ID on an entry that no earlier case used."""
        for candidate in range(1, 0xFFFF):
            flow = (candidate * 0x9E37 + 0x1234) & 0xFFFF
            if flow == CONFIG_FLOW:
                continue
            b, i, t = flow_entry(flow)
            if (b, i) in self.used_entries:
                continue
            if bank is not None and b != bank:
                continue
            if index is not None and i != index:
                continue
            if tag is not None and t != tag:
                continue
            self.used_entries.add((b, i))
            return flow
        raise ValueError("no free entry")

    def claim(self, flow):
        """A given flow ID, whose entry no earlier case used."""
        entry = flow_entry(flow)[:2]
        assert entry not in self.used_entries, "entry of flow %04x already used" % flow
        self.used_entries.add(entry)
        return flow

    def partner(self, flow, tag):
        """Another flow ID on the same entry, with another tag."""
        bank, index, own = flow_entry(flow)
        assert tag != own
        return flow_for_entry(bank, index, tag)

    # commands

    def emit(self, word):
        self.words.append(word)

    def begin(self, comment):
        self.case_number += 1
        self.case_starts.append(len(self.words))
        self.emit(command(OP_CASE, a=self.case_number))
        self.comments.append("case %d: %s" % (self.case_number, comment))
        self.export_mark = len(self.model.exports)
        for name in COUNTERS.values():
            self.config(OP_WRITE, COUNTER_ADDRESS[name], 0)

    def next_timestamp(self):
        self.timestamp += 1
        return self.timestamp

    def order_after_other_feed(self, feed, flow):
        """Drain first when the other feed still has a record of this flow in flight,
        because the model decides records in command order."""
        if flow in self.in_flight[1 - feed]:
            self.drain()
        self.in_flight[feed].add(flow)

    def send(self, feed, flow, seq, timestamp=None):
        self.order_after_other_feed(feed, flow)
        if timestamp is None:
            timestamp = self.next_timestamp()
        self.emit(command(OP_SEND, feed, body=header(flow, seq, timestamp)))
        self.model.record(feed, header(flow, seq, 0))

    def send_together(self, records):
        """Records offered at the same clk_half edge; the model decides them later, in an
        order given to outcomes()."""
        for feed, flow, seq in records:
            self.emit(command(OP_SEND, feed, body=header(flow, seq, self.next_timestamp())))
            self.in_flight[feed].add(flow)

    def send_config_on_b(self, opcode, address):
        body = CONFIG_FLOW | (opcode << 16) | (self.next_timestamp() << 64) | (address << 128)
        self.emit(command(OP_SEND, FEED_B, body=body))
        self.model.record(FEED_B, body)

    def beat(self, feed, flow, seq, half, last, timestamp):
        self.order_after_other_feed(feed, flow)
        self.emit(command(OP_BEAT, feed, a=half, b=int(last), body=header(flow, seq, timestamp)))
        self.model.beat(feed, (header(flow, seq, 0), half), last)

    def wait(self, cycles):
        self.emit(command(OP_WAIT, a=cycles))

    def wait_ticks(self, ticks):
        self.emit(command(OP_WAIT_TICKS, a=ticks))
        for _ in range(ticks):
            self.model.tick()

    def drain(self, quiet=300):
        self.emit(command(OP_DRAIN, a=quiet))
        self.in_flight = (set(), set())

    def align(self, period, phase):
        """Wait for a core cycle at the given phase of a period counted from the core reset."""
        self.emit(command(OP_ALIGN, a=period, b=phase))

    def ready(self, mode, permille=1000):
        self.emit(command(OP_READY, mode, a=permille))
        self.model.set_export_ready(mode != 0)

    def config(self, opcode, address, data=0, check_flow=False, wait=True):
        record = CONFIG_FLOW | (opcode << 16) | (address << 128) | ((data & MASK32) << 160)
        error, value, state, window = self.model.config(record)
        body = (data & MASK32) | (value << 32) | (error << 64) | (1 << 65) | (int(not wait) << 67)
        if opcode == OP_FLOW_READ:
            body &= ~(1 << 65)
            if check_flow:
                body |= 1 << 66
                body |= (state & MASK32) << 96
                body |= ((state >> 32) & 0xFFFF) << 128
                body |= ((state >> 52) & 0x1F) << 144
                body |= ((state >> 63) & 1) << 149
                body |= ((state >> 57) & 0x3F) << 150
                body |= (window & MASK32) << 160
        self.emit(command(OP_CONFIG, a=opcode, b=address, body=body))

    def read_flow(self, flow):
        self.config(OP_FLOW_READ, flow, check_flow=True)

    def tick_at_once(self):
        """TICK_CYCLES written to 1024 while the tick count has passed it, which ticks in the
        next cycle. The caller has kept TICK_CYCLES at 0xFFFF for more than 1024 cycles."""
        self.config(OP_WRITE, REG_TICK_CYCLES, 1024, wait=False)
        self.model.tick()

    def closure_time(self, earlier, later, limit):
        """After a drain: record later, released by a timeout closure, must be exported at
        most limit cycles after record earlier. Both are (flow, sequence)."""
        body = header(earlier[0], earlier[1], 0) | (header(later[0], later[1], 0) << 128)
        self.emit(command(OP_CLOSURE, a=limit, body=body))

    def reset_qtr(self, offset_ps, length, condition=0):
        self.emit(command(OP_RESET, 4, a=offset_ps, b=length, body=condition))

    def reset_half(self, feed, flow, seq, edges, length=4):
        """The record goes alone on its feed, and rst_half_n falls so that R comes the given
        number of clk_half edges after its beat 1. The lookup of a record whose beat 1
        transfers at R-4 or earlier is granted by R and completes, and one whose beat 1
        transfers at R-2 or at R is discarded."""
        self.order_after_other_feed(feed, flow)
        body = header(flow, seq, self.next_timestamp())
        self.emit(command(OP_HALF_RESET, feed, a=edges, b=length, body=body))
        if edges >= 2:
            self.model.record(feed, header(flow, seq, 0))
        self.model.reset_half()

    def rate(self, on):
        self.emit(command(OP_RATE, int(on)))

    def check(self, counters=True):
        """Drain, then compare exports and counters with the model."""
        self.drain()
        for flow, seq in self.model.exports[self.export_mark:]:
            self.emit(command(OP_EXPECT, body=header(flow, seq, 0)))
        self.export_mark = len(self.model.exports)
        self.emit(command(OP_CHECK))
        if counters:
            for name in COUNTERS.values():
                self.config(OP_READ, COUNTER_ADDRESS[name])

    def decide_in_order(self, records):
        """Records sent with send_together whose decisions come in a known order."""
        for feed, flow, seq in records:
            self.model.record(feed, header(flow, seq, 0))

    def outcomes(self, orders, flows):
        """Drain, then accept exactly one of the outcomes that the model gives for each
        order of decisions (records as in send_together). The model goes on with the first."""
        self.drain()
        models = []
        for order in orders:
            model = copy.deepcopy(self.model)
            for feed, flow, seq in order:
                model.record(feed, header(flow, seq, 0))
            models.append(model)
        for number, model in enumerate(models, 1):
            self.emit(command(OP_OUTCOME, number, a=len(models)))
            self.model = model
            for flow, seq in model.exports[self.export_mark:]:
                self.emit(command(OP_EXPECT, body=header(flow, seq, 0)))
            self.emit(command(OP_CHECK))
            for name in COUNTERS.values():
                self.config(OP_READ, COUNTER_ADDRESS[name])
            for flow in flows:
                self.read_flow(flow)
        self.emit(command(OP_OUTCOMES_END))
        self.model = models[0]
        self.export_mark = len(self.model.exports)

    def write(self, folder, numbers=None):
        """The whole file, or only the given cases (with the commands ahead of case 1) in a
        file of their own."""
        name = self.name
        comments = self.comments
        words = self.words
        if numbers:
            bounds = self.case_starts + [len(self.words)]
            name = "%s_%s.hex" % (name[:-4], "_".join(str(n) for n in numbers))
            comments = [self.comments[n - 1] for n in numbers]
            words = self.words[:bounds[0]]
            for n in numbers:
                words = words + self.words[bounds[n - 1]:bounds[n]]
        path = os.path.join(folder, name)
        with open(path, "w") as out:
            out.write("// Generated by model/make_cases.py; do not edit. %s\n" % self.title)
            for line in comments:
                out.write("// %s\n" % line)
            for word in words + [command(OP_END)]:
                out.write("%064x\n" % word)
        return path


def new_file(name, title):
    return CaseFile(name, title)


# ---------------------------------------------------------------- window rules

def window_cases():
    c = new_file("window.hex", "Window rules, ring, duplicates and sequence wrap.")
    report_flow = c.claim(0x5208)

    c.begin("in-order records, copies on B, a record below the first one")
    x = c.flow()
    for seq in (10, 11, 12):
        c.send(FEED_A, x, seq)
    c.drain()
    for seq in (10, 11, 12, 9):
        c.send(FEED_B, x, seq)
    c.check()
    c.read_flow(x)

    c.begin("gap filled by feed B (example in the specification)")
    x = c.flow()
    c.send(FEED_A, x, 99)
    for seq in (101, 102, 103):
        c.send(FEED_A, x, seq)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 100)
    c.check()
    c.read_flow(x)

    c.begin("duplicate of a parked record, then the gap fills")
    x = c.flow()
    c.send(FEED_A, x, 0)
    c.send(FEED_A, x, 2)
    c.send(FEED_A, x, 5)
    c.drain()
    c.send(FEED_B, x, 2)
    c.send(FEED_B, x, 5)
    c.drain()
    c.send(FEED_B, x, 1)
    c.drain()
    c.send(FEED_B, x, 3)
    c.send(FEED_B, x, 4)
    c.check()
    c.read_flow(x)

    bank = 3
    c.begin("gap filler finds the ring full (R2-1: X holds 3 slots, Z the other 29)")
    x = c.flow(bank=bank)
    z = c.flow(bank=bank)
    c.send(FEED_A, x, 99)
    for seq in (101, 102, 103):
        c.send(FEED_A, x, seq)
    c.send(FEED_A, z, 0)
    for seq in range(2, 31):
        c.send(FEED_A, z, seq)
    c.drain()
    c.read_flow(x)
    c.read_flow(z)
    c.send(FEED_B, x, 100)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, z, 1)
    c.check()
    c.read_flow(x)
    c.read_flow(z)

    # the same start, then a record above E with the ring full
    bank = 5
    c.begin("record above E with the ring full (second example in the specification)")
    x = c.flow(bank=bank)
    z = c.flow(bank=bank)
    c.send(FEED_A, x, 99)
    for seq in (101, 102, 103):
        c.send(FEED_A, x, seq)
    c.send(FEED_A, z, 0)
    for seq in range(2, 31):
        c.send(FEED_A, z, seq)
    c.drain()
    c.send(FEED_A, x, 105)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 100)
    c.send(FEED_B, x, 104)
    c.drain()
    c.send(FEED_B, z, 1)
    c.check()
    c.read_flow(x)
    c.read_flow(z)

    bank = 6
    c.begin("new flow with the ring full: a record in the window jumps")
    w = c.flow(bank=bank)
    z = c.flow(bank=bank)
    y = c.flow(bank=bank)
    c.send(FEED_A, z, 0)
    for seq in range(2, 32):
        c.send(FEED_A, z, seq)
    c.send(FEED_A, y, 0)
    c.send(FEED_A, y, 2)
    c.send(FEED_A, y, 3)
    c.drain()
    c.send(FEED_A, w, 0)
    c.drain()
    c.send(FEED_A, w, 2)
    c.drain()
    c.send(FEED_A, w, 3)
    c.drain()
    c.send(FEED_B, z, 1)
    c.send(FEED_B, y, 1)
    c.check()
    c.read_flow(w)
    c.read_flow(y)

    c.begin("record far beyond the window with a parked record below it (DR-12)")
    x = c.flow()
    c.send(FEED_A, x, 99)
    c.send(FEED_A, x, 101)
    c.drain()
    c.send(FEED_A, x, 141)
    c.drain()
    c.send(FEED_B, x, 100)
    c.send(FEED_B, x, 120)
    c.check()
    c.read_flow(x)

    c.begin("record beyond the window with two parked runs below it")
    x = c.flow()
    c.send(FEED_A, x, 0)
    for seq in (2, 3, 5):
        c.send(FEED_A, x, seq)
    c.drain()
    c.send(FEED_A, x, 40)
    c.send(FEED_A, x, 41)
    c.check()
    c.read_flow(x)

    c.begin("record exactly 32 beyond E")
    x = c.flow()
    c.send(FEED_A, x, 1000)
    c.send(FEED_A, x, 1032)
    c.send(FEED_A, x, 1031)
    c.send(FEED_A, x, 1033)
    c.check()
    c.read_flow(x)

    c.begin("sequence wrap at 2^32 and the half-range boundary")
    x = c.flow()
    c.send(FEED_A, x, 0xFFFFFFFD)
    c.send(FEED_A, x, 0xFFFFFFFF)
    c.send(FEED_A, x, 0x00000001)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 0xFFFFFFFE)
    c.drain()
    c.send(FEED_B, x, 0x00000000)
    c.drain()
    c.send(FEED_A, x, 0xFFFFFFF0)
    c.send(FEED_A, x, 0x80000001)
    c.drain()
    c.send(FEED_B, x, 0x00000002)
    c.send(FEED_B, x, 0x80000002)
    c.drain()
    c.config(OP_READ, COUNTER_ADDRESS["LOST"])
    c.send(FEED_A, x, 0x00000002)
    c.drain()
    c.config(OP_READ, COUNTER_ADDRESS["LOST"])
    c.send(FEED_A, x, 0x80000001)
    c.check()
    c.read_flow(x)

    c.begin("every bank: ring full, gap filler, jump with the ring full, far record, loss saturation")
    per_bank = []
    for bank in range(8):
        per_bank.append((bank, c.flow(bank=bank), c.flow(bank=bank), c.flow(bank=bank)))
    for bank, x, z, y in per_bank:
        c.send(FEED_A, x, 99)
        for seq in (101, 102, 103):
            c.send(FEED_A, x, seq)
        c.send(FEED_A, z, 0)
        for seq in range(2, 31):
            c.send(FEED_A, z, seq)
    c.drain()
    for bank, x, z, y in per_bank:
        c.send(FEED_A, y, 10)
        c.send(FEED_A, y, 15)
    c.drain()
    for bank, x, z, y in per_bank:
        c.send(FEED_B, x, 100)
    c.drain()
    for bank, x, z, y in per_bank:
        c.send(FEED_A, z, 1)
        c.send(FEED_B, x, 106)
        c.send(FEED_B, x, 108)
    c.drain()
    for bank, x, z, y in per_bank:
        c.send(FEED_A, x, 150)
        c.send(FEED_A, y, 15 + 0x7FFFFFFF)
    c.check()
    for bank, x, z, y in per_bank:
        c.read_flow(x)
        c.read_flow(y)
        c.read_flow(z)

    c.begin("parked records across the wrap, filled in reverse")
    x = c.flow()
    c.send(FEED_A, x, 0xFFFFFFF0)
    for seq in range(0xFFFFFFF0 + 31, 0xFFFFFFF0, -1):
        c.send(FEED_B, x, seq & MASK32)
    c.check()
    c.read_flow(x)

    # Both new flows start at 15, so a decision that took the other entry's pending word
    # would drop the second record as a duplicate.
    for lag, (f, h) in enumerate(((0x0001, 0x0009), (0x0011, 0x0019), (0x0021, 0x0029))):
        c.begin("new flows on two entries of bank 1, H %d clk_half edges after F" % lag)
        f = c.claim(f)
        h = c.claim(h)
        c.send(FEED_B, f, 15)
        if lag:
            c.wait(2 * lag)
        c.send(FEED_A, h, 15)
        c.drain()
        c.send(FEED_A, f, 16)
        c.send(FEED_B, h, 16)
        c.check()
        c.read_flow(f)
        c.read_flow(h)

    # The bank alternates the retries of the two waiting records, and which comes first
    # is not visible at the ports, so both outcomes are accepted.
    for lag in range(2):
        bank = 1 + lag
        c.begin("records of one flow waiting on both feeds with the ring full (R2-1), "
                "B %d clk_half edges later" % lag)
        f = c.flow(bank=bank)
        h = c.flow(bank=bank)
        assert not any(c.model.rings[bank])
        c.send(FEED_A, f, 100)
        c.send(FEED_B, f, 100)
        for seq in range(103, 133):
            c.send(FEED_B, f, seq)
        for seq in (10, 12, 13):
            c.send(FEED_A, h, seq)
            c.send(FEED_B, h, seq)
        c.drain()
        assert c.model.ring_full(bank)
        c.read_flow(f)
        waiting_a = (FEED_A, f, 102)
        waiting_b = (FEED_B, f, 133)
        c.send_together([waiting_a])
        if lag:
            c.wait(2 * lag)
        c.send_together([waiting_b])
        c.outcomes([[waiting_b, waiting_a], [waiting_a, waiting_b]], [f, h])

    # E = 61 has low bits 29, so 64 to 72 lie in the window but in the next block of 32.
    c.begin("every bank: parks and duplicates in the next block of 32 above E")
    flows = [c.flow(bank=bank) for bank in range(8)]
    for n, x in enumerate(flows):
        c.send(n % 2, x, 60)
        for seq in (64, 66, 72, 63):
            c.send(n % 2, x, seq)
    c.drain()
    # Each fill that starts a run is drained, so that no later record parks behind the run.
    for fills in ((64, 72, 61, 62), (65,), (67, 68, 69, 70, 71)):
        for n, x in enumerate(flows):
            for seq in fills:
                c.send(1 - n % 2, x, seq)
        c.drain()
    c.check()
    for x in flows:
        c.read_flow(x)

    c.begin("every bank: with the ring full, a waiting record below every parked record jumps")
    per_bank = []
    for bank in range(8):
        free = sum(slot is None for slot in c.model.rings[bank])
        assert free >= 2
        per_bank.append((bank, c.flow(bank=bank), c.flow(bank=bank), free - 1))
    for bank, y, z, count in per_bank:
        c.send(FEED_A, y, 10)
        c.send(FEED_A, y, 14)
        c.send(FEED_B, z, 0)
        for seq in range(2, 2 + count):
            c.send(FEED_B, z, seq)
    c.drain()
    for bank, y, z, count in per_bank:
        assert c.model.ring_full(bank)
        c.send(FEED_A, y, 12)
    c.drain()
    for bank, y, z, count in per_bank:
        c.read_flow(y)
        c.send(FEED_B, z, 1)
        c.send(FEED_A, y, 13)
    c.check()
    for bank, y, z, count in per_bank:
        c.read_flow(y)
        c.read_flow(z)

    # Cases 16 and 17 leave gaps open, and their parked records would time out in the cases
    # below, which the model does not tick for.
    c.begin("gaps left open by the cases above are filled")
    for bank in range(8):
        for index in sorted({slot.index for slot in c.model.rings[bank] if slot is not None}):
            slot = next(s for s in c.model.rings[bank] if s is not None and s.index == index)
            c.send(FEED_A, slot.flow, c.model.entries[bank][index].expected)
    c.check()
    assert not any(any(ring) for ring in c.model.rings)

    # The run of 101 to 131 outlasts the release credit, and the follower right behind the
    # filler on feed B must not be looked up until the run has ended.
    for bank, follower, outcome in ((4, 140, "parks at d = 8"), (6, 132, "leaves directly")):
        c.begin("filler and follower %d on feed B while a run of 31 records leaves: %d %s"
                % (follower, follower, outcome))
        x = c.flow(bank=bank)
        c.send(FEED_A, x, 99)
        for seq in range(101, 132):
            c.send(FEED_A, x, seq)
        c.drain()
        c.read_flow(x)
        c.send(FEED_B, x, 100)
        c.send(FEED_B, x, follower)
        c.drain()
        c.read_flow(x)
        for seq in range(132, 140):
            c.send(FEED_A, x, seq)
        c.check()
        c.read_flow(x)

    c.begin("record beyond the window parks on a retry once a closure has made room")
    x = c.flow(bank=5)
    c.send(FEED_A, x, 99)
    for seq in range(101, 109):
        c.send(FEED_A, x, seq)
    c.send(FEED_A, x, 135)
    c.drain()
    c.read_flow(x)
    for seq in range(100, 136):
        c.send(FEED_B, x, seq)
    c.check()
    c.read_flow(x)
    x = c.flow(bank=7)
    c.send(FEED_A, x, 99)
    for seq in range(101, 132):
        c.send(FEED_A, x, seq)
    c.drain()
    c.send(FEED_B, x, 140)
    c.drain()
    c.read_flow(x)
    for seq in range(132, 140):
        c.send(FEED_A, x, seq)
    c.check()
    c.read_flow(x)

    # Flow 5208 is the one of the fault report. With the export held, five records fill the
    # export register, the holding register and the three entries of direct B, so that B's
    # 500 waits in its record register for a direct B credit while A's 501 is decided. With
    # four, 500 is decided first.
    c.begin("new flow whose first decided record is not its lowest: A first, B waiting for a credit, takeover")
    x = report_flow
    c.send(FEED_A, x, 501)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 500)
    c.send(FEED_B, x, 501)
    c.check()
    c.read_flow(x)

    x = c.flow()
    fillers = [c.flow() for _ in range(5)]
    c.ready(0)
    for filler in fillers:
        c.send(FEED_B, filler, 7)
    c.send_together([(FEED_B, x, 500)])
    c.wait(60)
    c.send_together([(FEED_A, x, 501)])
    c.wait(60)
    c.decide_in_order([(FEED_A, x, 501), (FEED_B, x, 500)])
    c.ready(1)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 501)
    c.check()
    c.read_flow(x)

    c.config(OP_WRITE, REG_TICK_CYCLES, 1024)
    c.config(OP_WRITE, REG_TIMEOUT, 1)
    y = c.flow()
    x = c.partner(y, (flow_entry(y)[2] + 9) % 32)
    c.send(FEED_A, y, 30)
    c.drain()
    c.wait_ticks(4)
    c.send(FEED_A, x, 501)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 500)
    c.send(FEED_B, x, 501)
    c.check()
    c.read_flow(x)
    c.config(OP_WRITE, REG_TICK_CYCLES, 4096)
    c.config(OP_WRITE, REG_TIMEOUT, 4)

    # Z holds slots 0 to 30 and 101 of X takes slot 31. The retry of 103 after the run of
    # 101 must wait until 101's ring read has freed that slot, or it finds the ring full
    # and jumps, and 102 is counted lost.
    bank = 2
    c.begin("retry after a run that frees the last slot of a full ring parks (W-1)")
    x = c.flow(bank=bank)
    z = c.flow(bank=bank)
    assert not any(c.model.rings[bank])
    c.send(FEED_A, z, 0)
    for seq in range(2, 33):
        c.send(FEED_A, z, seq)
    c.send(FEED_A, x, 99)
    c.send(FEED_A, x, 101)
    c.drain()
    assert c.model.ring_full(bank) and c.model.rings[bank][31].flow == x
    c.read_flow(x)
    c.send(FEED_A, x, 103)
    c.drain()
    c.read_flow(x)
    for seq in range(100, 104):
        c.send(FEED_B, x, seq)
    c.check()
    c.read_flow(x)
    c.send(FEED_B, z, 1)
    c.check()
    c.read_flow(x)
    c.read_flow(z)

    # X's 990 lies 11 below E with a span of 1. Y's 1937 is 64 below E, one beyond the
    # reach of the span, and 1938 is 63 below.
    c.begin("every bank: late records of a new flow 11, 64 and 63 below E")
    per_bank = [(c.flow(bank=bank), c.flow(bank=bank)) for bank in range(8)]
    for x, y in per_bank:
        c.send(FEED_A, x, 1000)
        c.send(FEED_A, y, 2000)
    c.drain()
    for x, y in per_bank:
        for seq in range(990, 1001):
            c.send(FEED_B, x, seq)
        for seq in range(1936, 1940):
            c.send(FEED_B, y, seq)
    c.check()
    for x, y in per_bank:
        c.read_flow(x)
        c.read_flow(y)

    # Feed B was granted last, so feed A's 105 goes first when both records want the bank
    # in one cycle. It finds the ring full and waits, Z's filler starts a run of 31, and
    # the retry of 105 after the run parks below the parked 110 of its own flow.
    c.begin("every bank: a retry parks below a parked record of its flow once a run has freed the ring")
    for bank in range(8):
        x = c.flow(bank=bank)
        z = c.flow(bank=bank)
        assert not any(c.model.rings[bank])
        c.send(FEED_A, x, 99)
        c.send(FEED_A, x, 110)
        c.send(FEED_B, z, 0)
        for seq in range(2, 33):
            c.send(FEED_B, z, seq)
        c.drain()
        assert c.model.ring_full(bank)
        c.send_together([(FEED_A, x, 105), (FEED_B, z, 1)])
        c.decide_in_order([(FEED_B, z, 1), (FEED_A, x, 105)])
        c.drain()
        c.read_flow(x)
        for seq in list(range(100, 105)) + list(range(106, 110)):
            c.send(FEED_B, x, seq)
        c.drain()
    c.check()

    return c


# ---------------------------------------------------------------- time, conflicts

def timeout_cases():
    c = new_file("timeout.hex", "Timeouts, table conflicts, takeover and the time code wrap.")

    c.begin("short tick and timeout")
    c.config(OP_WRITE, REG_TICK_CYCLES, 1024)
    c.config(OP_WRITE, REG_TIMEOUT, 2)

    c.begin("gap closed by timeout")
    x = c.flow()
    c.send(FEED_A, x, 0)
    c.send(FEED_A, x, 2)
    c.send(FEED_A, x, 3)
    c.drain()
    c.wait_ticks(4)
    c.send(FEED_B, x, 1)
    c.send(FEED_B, x, 4)
    c.check()
    c.read_flow(x)

    c.begin("three gaps closed by repeated timeouts")
    x = c.flow()
    c.send(FEED_A, x, 0)
    for seq in (2, 4, 5, 7):
        c.send(FEED_A, x, seq)
    c.drain()
    c.read_flow(x)
    c.wait_ticks(4)
    c.send(FEED_B, x, 1)
    c.send(FEED_B, x, 3)
    c.send(FEED_B, x, 8)
    c.check()
    c.read_flow(x)

    c.begin("two flows on one entry with B lagging (DR-03)")
    g = c.flow()
    f = c.partner(g, (flow_entry(g)[2] + 7) % 32)
    c.send(FEED_A, g, 40)
    c.drain()
    c.send(FEED_A, f, 7)
    c.drain()
    c.send(FEED_B, g, 40)
    c.drain()
    c.send(FEED_B, f, 7)
    c.drain()
    c.read_flow(g)
    c.send(FEED_A, g, 41)
    c.drain()
    c.wait_ticks(5)
    c.send(FEED_A, f, 8)
    c.drain()
    c.send(FEED_A, g, 42)
    c.drain()
    c.send(FEED_B, f, 8)
    c.send(FEED_B, g, 42)
    c.check()
    c.read_flow(f)

    # The record of Y waits while the run of X, which the export holds up, is under way,
    # and is looked up only once the run has freed the slots.
    c.begin("a record of another flow held behind the old flow's run takes the entry after it")
    x = c.flow()
    y = c.partner(x, (flow_entry(x)[2] + 3) % 32)
    c.send(FEED_A, x, 99)
    for seq in range(101, 111):
        c.send(FEED_A, x, seq)
    c.drain()
    c.ready(0)
    c.wait_ticks(5)
    c.send(FEED_A, y, 500)
    c.wait(400)
    c.ready(1)
    c.drain()
    c.read_flow(x)
    c.wait_ticks(5)
    c.send(FEED_A, y, 501)
    c.check()
    c.read_flow(y)

    c.begin("time code wrap: a long-dead flow gives way at once (R2-5)")
    c.config(OP_WRITE, REG_TIMEOUT, 4)
    x = c.flow()
    y = c.partner(x, (flow_entry(x)[2] + 11) % 32)
    for seq in range(4):
        c.send(FEED_A, x, seq)
    c.drain()
    c.wait_ticks(17)
    c.send(FEED_A, y, 1000)
    c.send(FEED_A, y, 1001)
    c.check()
    c.read_flow(y)

    c.begin("time code wrap at 16 ticks, then the old flow is the conflict")
    x = c.flow()
    y = c.partner(x, (flow_entry(x)[2] + 13) % 32)
    for seq in range(4):
        c.send(FEED_A, x, seq)
    c.drain()
    c.wait_ticks(16)
    c.send(FEED_B, y, 7)
    c.drain()
    c.send(FEED_A, x, 4)
    c.check()
    c.read_flow(y)

    c.begin("a flow idle for less than its timeout keeps its entry")
    c.config(OP_WRITE, REG_TIMEOUT, 6)
    x = c.flow()
    y = c.partner(x, (flow_entry(x)[2] + 5) % 32)
    c.send(FEED_A, x, 20)
    c.drain()
    c.wait_ticks(3)
    c.send(FEED_A, y, 1)
    c.drain()
    c.send(FEED_A, x, 21)
    c.check()
    c.read_flow(x)

    c.begin("TIMEOUT lowered below the age of parked records closes the gap at once")
    c.config(OP_WRITE, REG_TIMEOUT, 7)
    x = c.flow()
    c.send(FEED_A, x, 50)
    c.send(FEED_A, x, 53)
    c.send(FEED_A, x, 54)
    c.drain()
    c.wait_ticks(3)
    c.read_flow(x)
    c.config(OP_WRITE, REG_TIMEOUT, 2)
    c.wait(300)
    c.read_flow(x)
    c.send(FEED_B, x, 52)
    c.send(FEED_B, x, 55)
    c.check()

    c.begin("flow reads during the idle time do not keep an entry")
    c.config(OP_WRITE, REG_TIMEOUT, 2)
    x = c.flow()
    y = c.partner(x, (flow_entry(x)[2] + 9) % 32)
    c.send(FEED_A, x, 8)
    c.drain()
    for _ in range(4):
        c.wait_ticks(1)
        c.read_flow(x)
    c.send(FEED_A, y, 3)
    c.check()
    c.read_flow(y)

    c.begin("every ring slot of every bank holds a record that times out")
    c.config(OP_WRITE, REG_TIMEOUT, 4)
    flows = [c.flow(bank=bank) for bank in range(8) for _ in range(32)]
    for n, flow in enumerate(flows):
        c.send(n % 2, flow, 0)
        c.send(n % 2, flow, 2)
    c.drain()
    for bank in range(8):
        c.read_flow(flows[32 * bank])
    c.wait_ticks(6)
    c.check()
    for bank in range(8):
        c.read_flow(flows[32 * bank + 31])

    # Each record parks a few cycles before a tick that a TICK_CYCLES write forces, and a
    # TIMEOUT of 1 must then close its gap at once. The two banks of a round share the tick.
    # Every bank is tried at two phases of the 16-cycle sweep window, so that a sweep visit
    # between the park and the tick can spoil at most one of them.
    c.begin("every bank: a record parked just before a tick is one tick old after it")
    c.config(OP_WRITE, REG_TIMEOUT, 4)
    for first, phase in [(first, phase) for first in range(4) for phase in (0, 8)]:
        x = c.flow(bank=first)
        y = c.flow(bank=first + 4)
        c.config(OP_WRITE, REG_TICK_CYCLES, 0xFFFF)
        c.send(FEED_A, x, 0)
        c.send(FEED_B, y, 0)
        c.wait(1100)
        c.align(16, phase)
        c.send(FEED_A, x, 2)
        c.send(FEED_B, y, 2)
        c.tick_at_once()
        c.config(OP_WRITE, REG_TIMEOUT, 1, wait=False)
        c.check()
        c.read_flow(x)
        c.read_flow(y)
        c.config(OP_WRITE, REG_TIMEOUT, 4)

    # X parks one tick before Y, in slot 4 with Y in slot 0 or in slot 0 with Y in slot 4,
    # and Z holds the slots below slot 4 until it is released. With the export held,
    # four records of P in the opposite bank take every release credit, so after X's closure
    # its slot stays ready while Y reaches age T. Y's record must then leave the export at
    # most two export slots after X's.
    c.begin("every bank: a closure held behind a ready slot follows its release")
    c.config(OP_WRITE, REG_TICK_CYCLES, 0xFFFF)
    c.config(OP_WRITE, REG_TIMEOUT, 2)
    for x_in_slot_4 in (True, False):
        for bank in range(8):
            x = c.flow(bank=bank)
            z = c.flow(bank=bank)
            y = c.flow(bank=bank)
            p = c.flow(bank=bank ^ 4)
            if x_in_slot_4:
                for seq in (0, 2, 3, 4, 5):
                    c.send(FEED_A, z, seq)
            c.send(FEED_A, x, 0)
            c.send(FEED_A, x, 2)
            c.send(FEED_A, p, 0)
            c.drain(100)
            c.wait(1100)
            c.tick_at_once()
            c.config(OP_WRITE, REG_TICK_CYCLES, 0xFFFF)
            if x_in_slot_4:
                c.send(FEED_B, z, 1)
                c.drain(100)
            else:
                for seq in (0, 2, 3, 4):
                    c.send(FEED_A, z, seq)
            c.send(FEED_A, y, 0)
            c.send(FEED_A, y, 2)
            c.drain(100)
            if not x_in_slot_4:
                c.send(FEED_B, z, 1)
                c.drain(100)

            c.ready(0)
            for seq in range(2, 6):
                c.send(FEED_A, p, seq)
            c.send(FEED_B, p, 1)
            c.wait(1100)
            c.tick_at_once()
            c.config(OP_WRITE, REG_TICK_CYCLES, 0xFFFF, wait=False)
            c.wait(100)
            c.config(OP_WRITE, REG_TIMEOUT, 1, wait=False)
            c.wait(200)
            c.ready(1)
            c.drain(100)
            c.closure_time((x, 2), (y, 2), 8)
            c.config(OP_WRITE, REG_TIMEOUT, 2)
    c.check()

    c.begin("tick and timeout back to their reset values")
    c.config(OP_WRITE, REG_TICK_CYCLES, 4096)
    c.config(OP_WRITE, REG_TIMEOUT, 4)
    c.check()

    # X is idle beyond T with its gap not yet closed when Y's record is looked up: Y waits
    # behind a run of Z in the same bank, which the held export keeps under way, and the
    # bank grants no closure while it holds Y back. Once the run has ended, Y's lookup goes
    # ahead of X's closure and must be a conflict.
    c.begin("takeover blocked while the old flow has parked records and is idle beyond T (R2-4)")
    c.config(OP_WRITE, REG_TICK_CYCLES, 1024)
    c.config(OP_WRITE, REG_TIMEOUT, 7)
    x = c.flow(bank=2)
    z = c.flow(bank=2)
    y = c.partner(x, (flow_entry(x)[2] + 3) % 32)
    for seq in (40, 42, 43):
        c.send(FEED_A, x, seq)
    c.send(FEED_A, z, 0)
    for seq in range(2, 11):
        c.send(FEED_A, z, seq)
    c.drain()
    c.wait_ticks(3)
    c.ready(0)
    c.send(FEED_B, z, 1)
    c.wait(60)
    c.send(FEED_B, y, 500)
    c.wait(60)
    c.config(OP_WRITE, REG_TIMEOUT, 1, wait=False)
    c.wait(200)
    c.ready(1)
    c.check()
    c.read_flow(x)
    c.read_flow(z)
    c.config(OP_WRITE, REG_TICK_CYCLES, 4096)
    c.config(OP_WRITE, REG_TIMEOUT, 4)

    # X's closure waits while W's filler is held behind Z's run. The filler goes first and
    # starts a run of 14, and in its result cycle the bank holds no feed request back, so
    # the closure is granted there. X's 42 in slot 0 then leaves within a few export slots
    # of the filler, and not behind W's whole run.
    c.begin("every bank: a closure granted in the result cycle of a filler that starts a run")
    for bank in range(8):
        c.config(OP_WRITE, REG_TICK_CYCLES, 0xFFFF)
        c.config(OP_WRITE, REG_TIMEOUT, 2)
        x = c.flow(bank=bank)
        z = c.flow(bank=bank)
        w = c.flow(bank=bank)
        assert not any(c.model.rings[bank])
        for seq in (40, 42, 43):
            c.send(FEED_A, x, seq)
        c.drain(100)
        c.wait(1100)
        c.tick_at_once()
        c.config(OP_WRITE, REG_TICK_CYCLES, 0xFFFF)
        c.send(FEED_A, z, 0)
        for seq in range(2, 11):
            c.send(FEED_A, z, seq)
        c.send(FEED_A, w, 200)
        for seq in range(202, 216):
            c.send(FEED_A, w, seq)
        c.drain(100)
        c.ready(0)
        c.send(FEED_B, z, 1)
        c.wait(60)
        c.send(FEED_B, w, 201)
        c.wait(60)
        c.config(OP_WRITE, REG_TIMEOUT, 1, wait=False)
        c.wait(200)
        c.ready(1)
        c.drain(100)
        c.closure_time((w, 201), (x, 42), 24)
    c.check()
    c.config(OP_WRITE, REG_TICK_CYCLES, 4096)
    c.config(OP_WRITE, REG_TIMEOUT, 4)
    return c


# ---------------------------------------------------------------- configuration, framing

def config_cases():
    c = new_file("config.hex", "Configuration requests and replies, feed B requests, framing errors.")

    c.begin("register map")
    c.config(OP_READ, REG_ID)
    c.config(OP_READ, REG_TICK_CYCLES)
    c.config(OP_READ, REG_TIMEOUT)
    c.config(OP_WRITE, REG_TICK_CYCLES, 5)
    c.config(OP_WRITE, REG_TICK_CYCLES, 0x12345)
    c.config(OP_READ, REG_TICK_CYCLES)
    c.config(OP_WRITE, REG_TICK_CYCLES, 0xFFFF)
    c.config(OP_WRITE, REG_TICK_CYCLES, 1023)
    c.config(OP_WRITE, REG_TICK_CYCLES, 4096)
    c.config(OP_WRITE, REG_TIMEOUT, 0)
    c.config(OP_READ, REG_TIMEOUT)
    c.config(OP_WRITE, REG_TIMEOUT, 7)
    c.config(OP_WRITE, REG_TIMEOUT, 9)
    c.config(OP_WRITE, REG_TIMEOUT, 4)
    for address in (0x0003, 0x000F, 0x0019, 0x0100, 0xFFFF):
        c.config(OP_READ, address)
        c.config(OP_WRITE, address, 0x55)
    for opcode in (0x0000, 0x0004, 0x8001, 0xFFFF):
        c.config(opcode, REG_ID)
    c.config(OP_WRITE, REG_ID, 0x12345678)
    c.config(OP_READ, REG_ID)
    c.check()

    c.begin("requests back to back, each reply after every earlier request")
    for address, data in ((REG_TIMEOUT, 3), (REG_TICK_CYCLES, 2000), (REG_TIMEOUT, 5),
                          (REG_TICK_CYCLES, 1500), (REG_TIMEOUT, 0), (REG_TICK_CYCLES, 4096),
                          (REG_TIMEOUT, 4)):
        c.config(OP_WRITE, address, data, wait=False)
        c.config(OP_READ, REG_TIMEOUT, wait=False)
        c.config(OP_READ, REG_TICK_CYCLES, wait=False)
    c.config(OP_WRITE, COUNTER_ADDRESS["CONFIG_B"], 0, wait=False)
    c.config(0x0005, REG_ID, wait=False)
    c.config(OP_READ, REG_ID, wait=False)
    c.check()

    c.begin("counters count, read back and clear on write")
    x = c.flow()
    c.send(FEED_A, x, 5)
    c.send(FEED_A, x, 7)
    c.drain()
    c.send(FEED_B, x, 5)
    c.send(FEED_B, x, 7)
    c.send(FEED_B, x, 4)
    c.drain()
    for _ in range(2):
        c.config(OP_READ, COUNTER_ADDRESS["DUPLICATES"])
        c.config(OP_READ, COUNTER_ADDRESS["PARKED"])
    c.config(OP_WRITE, COUNTER_ADDRESS["DUPLICATES"], 0x1234)
    c.config(OP_READ, COUNTER_ADDRESS["DUPLICATES"])
    c.config(OP_READ, COUNTER_ADDRESS["PARKED"])
    c.send(FEED_B, x, 6)
    c.check()

    c.begin("flow reads: unused entry, parked window, other tag")
    x = c.flow()
    c.read_flow(x)
    c.send(FEED_A, x, 300)
    c.send(FEED_A, x, 302)
    c.send(FEED_A, x, 310)
    c.drain()
    c.read_flow(x)
    c.read_flow(c.partner(x, (flow_entry(x)[2] + 1) % 32))
    c.send(FEED_B, x, 301)
    c.send(FEED_B, x, 303)
    c.drain()
    for seq in range(304, 310):
        c.send(FEED_B, x, seq)
    c.check()
    c.read_flow(x)

    c.begin("configuration records on feed B are dropped and counted")
    c.send_config_on_b(OP_READ, REG_ID)
    c.send_config_on_b(OP_WRITE, REG_TIMEOUT)
    c.drain()
    c.config(OP_READ, REG_TIMEOUT)
    c.check()

    c.begin("bad last on A, good copy on B (DR-09)")
    x = c.flow()
    c.send(FEED_A, x, 4)
    c.drain()
    t5 = c.next_timestamp()
    t6 = c.next_timestamp()
    c.beat(FEED_A, x, 5, 0, False, t5)
    c.beat(FEED_A, x, 5, 1, False, t5)
    c.beat(FEED_A, x, 6, 0, False, t6)
    c.beat(FEED_A, x, 6, 1, True, t6)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 4)
    c.send(FEED_B, x, 5)
    c.send(FEED_B, x, 6)
    c.check()
    c.read_flow(x)

    c.begin("lone beat 1 on A, beat 0 twice on B")
    x = c.flow()
    c.send(FEED_A, x, 70)
    c.drain()
    t = c.next_timestamp()
    c.beat(FEED_A, x, 71, 1, True, t)
    c.beat(FEED_A, x, 71, 0, False, t)
    c.beat(FEED_A, x, 71, 1, True, t)
    c.drain()
    t = c.next_timestamp()
    c.beat(FEED_B, x, 72, 0, False, t)
    c.beat(FEED_B, x, 72, 0, False, t)
    c.beat(FEED_B, x, 72, 1, True, t)
    c.check()
    c.read_flow(x)

    c.begin("every counter holds its value over reads and clears on its own write")
    c.config(OP_WRITE, REG_TICK_CYCLES, 1024)
    c.config(OP_WRITE, REG_TIMEOUT, 1)
    x = c.flow()
    c.send(FEED_A, x, 5)
    c.send(FEED_A, x, 7)
    c.drain()
    c.send(FEED_B, x, 5)
    c.send(FEED_B, x, 7)
    c.send(FEED_A, c.partner(x, (flow_entry(x)[2] + 3) % 32), 1)
    c.send_config_on_b(OP_READ, REG_ID)
    for feed in (FEED_A, FEED_B):
        t = c.next_timestamp()
        c.beat(feed, x, 9, 1, True, t)
        c.beat(feed, x, 9, 0, False, t)
        c.beat(feed, x, 9, 0, False, t)
        c.beat(feed, x, 9, 1, True, t)
    c.drain()
    c.wait_ticks(3)
    c.check()
    for name in COUNTERS.values():
        c.config(OP_READ, COUNTER_ADDRESS[name])
    for name in COUNTERS.values():
        c.config(OP_WRITE, COUNTER_ADDRESS[name], 0xFFFFFFFF)
        c.config(OP_READ, COUNTER_ADDRESS[name])
    c.config(OP_WRITE, REG_TICK_CYCLES, 4096)
    c.config(OP_WRITE, REG_TIMEOUT, 4)

    c.begin("requests between records of one flow")
    x = c.flow()
    for seq in range(8):
        c.send(FEED_A, x, seq)
        c.config(OP_READ, REG_ID)
    c.read_flow(x)
    c.check()
    return c


# ---------------------------------------------------------------- export

def export_cases():
    c = new_file("export.hex", "Export backpressure, rate with ready high, rst_qtr_n, and rst_half_n at a lookup grant.")

    flows_a = [c.flow() for _ in range(8)]
    flows_b = [c.flow() for _ in range(8)]
    next_seq = {flow: 1000 * n for n, flow in enumerate(flows_a + flows_b)}

    def backlog(count):
        for n in range(count):
            for feed, flows in ((FEED_A, flows_a), (FEED_B, flows_b)):
                flow = flows[n % len(flows)]
                c.send(feed, flow, next_seq[flow])
                next_seq[flow] += 1

    c.begin("export_ready random at 30 percent")
    c.ready(2, 300)
    backlog(60)
    c.check(counters=False)
    c.ready(1)
    c.check()

    c.begin("rst_qtr_n while a record is offered and not taken (DR-06)")
    c.ready(0)
    backlog(4)
    c.wait(200)
    c.reset_qtr(2000, 8, condition=2)
    c.wait(100)
    c.ready(1)
    c.check(counters=False)
    c.ready(0)
    backlog(4)
    c.wait(200)
    c.reset_qtr(400, 30, condition=2)
    c.wait(60)
    c.ready(1)
    c.check()

    c.begin("one record per clk_qtr cycle with ready high, across rst_qtr_n (R2-2)")
    c.ready(0)
    backlog(150)
    c.wait(100)
    c.ready(1)
    c.wait(40)
    c.rate(True)
    c.wait(300)
    c.rate(False)
    c.reset_qtr(1700, 8)
    c.wait(60)
    c.rate(True)
    c.wait(300)
    c.rate(False)
    c.check()

    c.begin("rst_qtr_n falling just before a clk_qtr edge that completes a transfer (R2-3)")
    c.ready(0)
    backlog(80)
    c.wait(100)
    c.ready(1)
    c.wait(40)
    for offset in (300, 100, 50, 600, 1200, 2500, 3500):
        c.reset_qtr(offset, 8, condition=1)
        c.wait(30)
    c.check()

    c.begin("rst_qtr_n with ready toggling")
    c.ready(2, 500)
    backlog(40)
    c.wait(50)
    for offset in (300, 900, 1800, 2900):
        c.reset_qtr(offset, 9)
        c.wait(25)
    c.ready(1)
    c.check()

    c.begin("gap filled on B while the record before the gap waits in staging (DR-02)")
    x = c.flow()
    y = c.flow()
    c.send(FEED_A, x, 99)
    c.drain()
    c.ready(0)
    early = c.next_timestamp()
    c.send(FEED_A, y, 5)
    c.send(FEED_A, x, 100)
    c.send(FEED_A, x, 102)
    c.send(FEED_A, x, 103)
    c.wait(100)
    c.send(FEED_B, x, 101, timestamp=early - 1000)
    c.wait(200)
    c.ready(1)
    c.check()
    c.read_flow(x)

    # Flow 4D40 is the one of the fault report, in bank 1. W's record 2 parks in slot 0 and
    # leaves, so a release of slot 0 without a park write would export it a second time.
    # The sweep visits of bank 1 come at a fixed phase of the 16-cycle window, so the
    # pulses are placed at a fixed phase of it as well.
    c.begin("rst_half_n as feed A's record waits for its lookup: 102 at R-2 is discarded, 104 at R-4 parks")
    x = c.claim(0x4D40)
    w = c.flow(bank=1)
    assert not any(c.model.rings[1])
    c.send(FEED_A, w, 0)
    c.send(FEED_A, w, 2)
    c.send(FEED_B, w, 1)
    c.send(FEED_A, x, 100)
    c.drain()
    c.align(16, HALF_RESET_PHASE)
    c.reset_half(FEED_A, x, 102, 1)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 101)
    c.send(FEED_B, x, 102)
    c.check()
    c.read_flow(x)
    c.align(16, HALF_RESET_PHASE)
    c.reset_half(FEED_A, x, 104, 2)
    c.drain()
    c.read_flow(x)
    c.send(FEED_B, x, 103)
    c.send(FEED_B, x, 104)
    c.check()
    c.read_flow(x)
    return c


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=os.path.normpath(os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    parser.add_argument("--only", action="append", default=[], metavar="FILE:N[,N...]",
                        help="write only these cases of a file, into FILE_N_....hex, "
                             "for example window.hex:21,23")
    args = parser.parse_args()

    chosen = {}
    for item in args.only:
        name, _, numbers = item.partition(":")
        chosen.setdefault(name, []).append([int(n) for n in numbers.split(",") if n])

    os.makedirs(args.folder, exist_ok=True)
    written = set()
    for build in (window_cases, timeout_cases, config_cases, export_cases):
        case_file = build()
        written.add(case_file.name)
        if not chosen:
            print("%s: %d cases, %d commands" % (case_file.write(args.folder),
                                                  case_file.case_number, len(case_file.words)))
            continue
        for numbers in chosen.get(case_file.name, []):
            if not numbers or not all(1 <= n <= case_file.case_number for n in numbers):
                parser.error("%s has cases 1 to %d" % (case_file.name, case_file.case_number))
            numbers = sorted(set(numbers))
            print("%s: cases %s" % (case_file.write(args.folder, numbers),
                                    ", ".join(str(n) for n in numbers)))
    for name in set(chosen) - written:
        parser.error("no case file %s" % name)


if __name__ == "__main__":
    main()
