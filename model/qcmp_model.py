#!/usr/bin/env python3
# Quanzhou-CMP reference model

import argparse
import sys
from dataclasses import dataclass, field

DELETE = 0
PUT = 1
COUNTER_ADD = 2
APPEND = 3

KEY_MASK = (1 << 128) - 1
SEQ_MASK = (1 << 56) - 1
VALUE_MASK = (1 << 64) - 1
LENGTH_MASK = (1 << 24) - 1
OFFSET_MASK = (1 << 40) - 1

RUNS = 8
TOMB_CAPACITY = 512
BLOCK_ID = 0x51434D50

# Register addresses
ID = 0x00
CONFIG = 0x01
CONTROL = 0x02
STATUS = 0x03
RUN_MASK = 0x04
TOMB_ENABLE = 0x05
SNAP_LIVE = 0x06
TOMB_COUNT = 0x07
MBIST_FAIL_MAP = 0x08
CNT_IN = 0x10
CNT_OUT = 0x11
CNT_SHADOWED = 0x12
CNT_FOLDED = 0x13
CNT_JOINED = 0x14
CNT_COVERED = 0x15
CNT_RESERVED = 0x16
CNT_CYCLES = 0x17
SNAP_BASE = 0x40

COUNTERS = {
    CNT_IN: "in",
    CNT_OUT: "out",
    CNT_SHADOWED: "shadowed",
    CNT_FOLDED: "folded",
    CNT_JOINED: "joined",
    CNT_COVERED: "covered",
    CNT_RESERVED: "reserved",
}

# CONTROL bits
START = 1 << 0
MBIST_START = 1 << 1

# STATUS bits
BUSY = 1 << 0
DONE = 1 << 1
TOMB_ORDER_ERROR = 1 << 2
TOMB_OVERFLOW = 1 << 3
SETTING_IGNORED = 1 << 4
START_REFUSED = 1 << 5
MBIST_BUSY = 1 << 6
MBIST_DONE = 1 << 7
MBIST_FAIL = 1 << 8
MBIST_REFUSED = 1 << 9


@dataclass(frozen=True)
class Record:
    key: int
    seq: int
    kind: int
    value: int = 0

    @property
    def reserved(self):
        return self.kind >= 4

    @property
    def offset(self):
        return (self.value >> 24) & OFFSET_MASK

    @property
    def length(self):
        return self.value & LENGTH_MASK

    def beats(self):
        low = (self.seq << 72) | (self.kind << 64) | self.value
        return self.key, low

    def __str__(self):
        names = {DELETE: "del", PUT: "put", COUNTER_ADD: "add", APPEND: "app"}
        name = names.get(self.kind, "res%d" % self.kind)
        if self.kind == APPEND:
            return "%s %x@%d off=%d len=%d" % (name, self.key, self.seq, self.offset, self.length)
        return "%s %x@%d v=%d" % (name, self.key, self.seq, self.value)


def append_value(offset, length):
    return ((offset & OFFSET_MASK) << 24) | (length & LENGTH_MASK)


@dataclass(frozen=True)
class Tombstone:
    start: int
    end: int
    seq: int


@dataclass
class Settings:
    snap_depth: int = 16
    run_mask: int = 0
    tomb_enable: int = 0
    snap_live: int = 0
    snapshots: list = field(default_factory=list)

    def live_snapshots(self):
        values = []
        for n in range(self.snap_depth):
            if (self.snap_live >> n) & 1:
                values.append(self.snapshots[n] if n < len(self.snapshots) else 0)
        return values

    def stripe(self, seq):
        return sum(1 for s in self.live_snapshots() if s < seq)


@dataclass
class JobResult:
    merged: list
    outputs: list
    fates: list
    counters: dict
    order_error: bool
    overflow: bool
    tomb_count: int
    stored: list
    fragment_sizes: list


# Tombstone list load

def load_tombstones(entries, stripe_of):
    """Return (stored entries with stripes, order error, overflow)."""
    stored = []
    order_error = False
    overflow = False
    faulty = False
    previous = None
    for index, entry in enumerate(entries):
        stripe = stripe_of(entry.seq)
        bad = entry.start >= entry.end
        if previous is not None:
            prev_entry, prev_stripe = previous
            same_fragment = entry.start == prev_entry.start and entry.end == prev_entry.end
            if entry.start < prev_entry.start:
                bad = True
            elif same_fragment:
                if entry.seq >= prev_entry.seq or stripe == prev_stripe:
                    bad = True
            elif entry.start < prev_entry.end:
                bad = True
        if bad:
            order_error = True
        if index >= TOMB_CAPACITY:
            overflow = True
        if bad or index >= TOMB_CAPACITY:
            faulty = True
        if not faulty:
            stored.append((entry, stripe))
        previous = (entry, stripe)
    return stored, order_error, overflow


def fragment_sizes(stored):
    sizes = []
    previous = None
    for entry, _ in stored:
        bounds = (entry.start, entry.end)
        if bounds == previous:
            sizes[-1] += 1
        else:
            sizes.append(1)
        previous = bounds
    return sizes


def is_covered(stored, key, seq, stripe):
    for entry, entry_stripe in stored:
        if entry.start <= key < entry.end and entry_stripe == stripe and entry.seq > seq:
            return True
    return False


# Merge order

def merge(runs, run_mask):
    tagged = []
    for run, records in enumerate(runs):
        if not (run_mask >> run) & 1:
            continue
        for index, record in enumerate(records):
            tagged.append(((record.key, -record.seq, run, index), run, record))
    tagged.sort(key=lambda item: item[0])
    return [(run, record) for _, run, record in tagged]


# Version resolution

NEW = "new"
CLOSED = "closed"
COVERED_GROUP = "covered"
FOLD = "fold"
EXTENT = "extent"


class Resolver:
    def __init__(self):
        self.outputs = []
        self.fates = []
        self.counters = dict.fromkeys(COUNTERS.values(), 0)
        self.group = None
        self.state = NEW
        self.head = None
        self.total = 0
        self.offset = 0
        self.length = 0

    def emit(self, record):
        self.outputs.append(record)
        self.counters["out"] += 1

    def count(self, fate):
        self.counters[fate] += 1
        self.fates.append(fate)

    # Emit the pending fold or extent
    def flush(self):
        if self.state == FOLD:
            self.emit(Record(self.head.key, self.head.seq, COUNTER_ADD, self.total))
        elif self.state == EXTENT:
            self.emit(Record(self.head.key, self.head.seq, APPEND, append_value(self.offset, self.length)))
        self.state = NEW

    def begin(self, record, covered):
        if covered:
            self.count("covered")
            self.state = COVERED_GROUP
        elif record.kind in (PUT, DELETE):
            self.emit(record)
            self.fates.append("out")
            self.state = CLOSED
        elif record.kind == COUNTER_ADD:
            self.fates.append("out")
            self.head = record
            self.total = record.value
            self.state = FOLD
        else:
            self.fates.append("out")
            self.head = record
            self.offset = record.offset
            self.length = record.length
            self.state = EXTENT

    def push(self, record, stripe, covered):
        self.counters["in"] += 1
        if (record.key, stripe) != self.group:
            self.flush()
            self.group = (record.key, stripe)

        # Reserved types pass and end the group
        if record.reserved:
            self.flush()
            self.emit(record)
            self.fates.append("out")
            self.counters["reserved"] += 1
            self.state = NEW
            return

        if self.state == NEW:
            self.begin(record, covered)
        elif self.state == CLOSED:
            self.count("shadowed")
        elif self.state == COVERED_GROUP:
            assert covered, "record after a covered one in its group is not covered"
            self.count("covered")
        elif self.state == FOLD:
            self.push_fold(record, covered)
        else:
            self.push_extent(record, covered)

    def push_fold(self, record, covered):
        head = self.head
        if covered:
            self.emit(Record(head.key, head.seq, PUT, self.total))
            self.count("covered")
            self.state = COVERED_GROUP
        elif record.kind == COUNTER_ADD:
            self.total = min(self.total + record.value, VALUE_MASK)
            self.count("folded")
        elif record.kind == PUT:
            self.emit(Record(head.key, head.seq, PUT, min(self.total + record.value, VALUE_MASK)))
            self.count("folded")
            self.state = CLOSED
        elif record.kind == DELETE:
            self.emit(Record(head.key, head.seq, PUT, self.total))
            self.count("folded")
            self.state = CLOSED
        else:
            self.flush()
            self.begin(record, False)

    def push_extent(self, record, covered):
        if covered:
            self.flush()
            self.count("covered")
            self.state = COVERED_GROUP
        elif record.kind == APPEND:
            contiguous = record.offset + record.length == self.offset
            fits = self.length + record.length <= LENGTH_MASK
            if contiguous and fits:
                self.offset = record.offset
                self.length += record.length
                self.count("joined")
            else:
                self.flush()
                self.begin(record, False)
        elif record.kind in (PUT, DELETE):
            self.flush()
            self.emit(record)
            self.fates.append("out")
            self.state = CLOSED
        else:
            self.flush()
            self.begin(record, False)

    def finish(self):
        self.flush()
        counted = sum(self.counters[name] for name in ("out", "shadowed", "folded", "joined", "covered"))
        assert counted == self.counters["in"], "record counts do not add up"
        assert len(self.fates) == self.counters["in"]


# Whole job

def run_job(settings, runs, tombstones):
    if settings.tomb_enable:
        stored, order_error, overflow = load_tombstones(tombstones, settings.stripe)
    else:
        stored, order_error, overflow = [], False, False
    tomb_count = len(stored)
    sizes = fragment_sizes(stored)
    flagged = order_error or overflow
    active = [] if flagged else stored

    merged = merge(runs, settings.run_mask)
    resolver = Resolver()
    for _, record in merged:
        stripe = settings.stripe(record.seq)
        covered = is_covered(active, record.key, record.seq, stripe)
        resolver.push(record, stripe, covered)
    resolver.finish()

    return JobResult(
        merged=merged,
        outputs=resolver.outputs,
        fates=resolver.fates,
        counters=resolver.counters,
        order_error=order_error,
        overflow=overflow,
        tomb_count=tomb_count,
        stored=stored,
        fragment_sizes=sizes,
    )


def fragment(deletes, stripe_of):
    """Fragment range deletes (start, end, seq) into a list that keeps the order rules."""
    points = sorted({d.start for d in deletes} | {d.end for d in deletes})
    entries = []
    for low, high in zip(points, points[1:]):
        newest = {}
        for d in deletes:
            if d.start <= low and high <= d.end:
                stripe = stripe_of(d.seq)
                if d.seq > newest.get(stripe, -1):
                    newest[stripe] = d.seq
        for seq in sorted(newest.values(), reverse=True):
            entries.append(Tombstone(low, high, seq))
    return entries


# Register file and job control

class Block:
    def __init__(self, snap_depth=16):
        self.snap_depth = snap_depth
        self.run_mask = 0
        self.tomb_enable = 0
        self.snap_live = 0
        self.snap_lo = [0] * snap_depth
        self.snap_hi = [0] * snap_depth
        self.status = 0
        self.tomb_count = 0
        self.mbist_fail_map = 0
        self.counters = dict.fromkeys(COUNTERS, 0)

    def settings(self):
        snapshots = [(self.snap_hi[n] << 32) | self.snap_lo[n] for n in range(self.snap_depth)]
        return Settings(self.snap_depth, self.run_mask, self.tomb_enable, self.snap_live, snapshots)

    def config(self):
        return self.snap_depth | (RUNS << 8) | (TOMB_CAPACITY << 16)

    def setting_field(self, address):
        """Return (name, index, width mask) of a setting register, or None."""
        if address == RUN_MASK:
            return ("run_mask", None, 0xFF)
        if address == TOMB_ENABLE:
            return ("tomb_enable", None, 0x1)
        if address == SNAP_LIVE:
            return ("snap_live", None, (1 << self.snap_depth) - 1)
        if SNAP_BASE <= address < SNAP_BASE + 2 * self.snap_depth:
            n, high = divmod(address - SNAP_BASE, 2)
            return ("snap_hi" if high else "snap_lo", n, 0xFFFFFF if high else 0xFFFFFFFF)
        return None

    def defined_bits(self, address):
        """Bits of a register that the interface defines."""
        setting = self.setting_field(address)
        if setting is not None:
            return setting[2]
        widths = {ID: 0xFFFFFFFF, CONFIG: 0x03FF0F3F, CONTROL: 0xFFFFFFFF, STATUS: 0x3FF,
                  TOMB_COUNT: 0x3FF, MBIST_FAIL_MAP: 0x3FF, CNT_CYCLES: 0xFFFFFFFF}
        if address in COUNTERS:
            return 0xFFFFFFFF
        return widths.get(address, 0xFFFFFFFF)

    def busy(self):
        return bool(self.status & BUSY)

    def write(self, address, data):
        if address == CONTROL:
            self.control(data)
            return
        setting = self.setting_field(address)
        if setting is None:
            return
        if self.busy():
            self.status |= SETTING_IGNORED
            return
        name, index, mask = setting
        if index is None:
            setattr(self, name, data & mask)
        else:
            getattr(self, name)[index] = data & mask

    def control(self, data):
        occupied = bool(self.status & (BUSY | MBIST_BUSY))
        started = False
        if data & START:
            if occupied:
                self.status |= START_REFUSED
            else:
                self.status &= ~(DONE | TOMB_ORDER_ERROR | TOMB_OVERFLOW | SETTING_IGNORED | START_REFUSED)
                self.status |= BUSY
                self.counters = dict.fromkeys(COUNTERS, 0)
                self.tomb_count = 0
                started = True
        if data & MBIST_START:
            if occupied or started:
                self.status |= MBIST_REFUSED
            else:
                self.status &= ~(MBIST_DONE | MBIST_FAIL | MBIST_REFUSED)
                self.status |= MBIST_BUSY
                self.mbist_fail_map = 0

    def end_job(self, result):
        assert self.busy()
        self.status &= ~BUSY
        self.status |= DONE
        if result.order_error:
            self.status |= TOMB_ORDER_ERROR
        if result.overflow:
            self.status |= TOMB_OVERFLOW
        self.tomb_count = result.tomb_count
        for address, name in COUNTERS.items():
            self.counters[address] = result.counters[name] & 0xFFFFFFFF

    def end_mbist(self, fail_map):
        assert self.status & MBIST_BUSY
        self.status &= ~MBIST_BUSY
        self.status |= MBIST_DONE
        if fail_map:
            self.status |= MBIST_FAIL
        self.mbist_fail_map = fail_map

    def read(self, address):
        """Return the value read, or None where the model cannot predict it."""
        if address == ID:
            return BLOCK_ID
        if address == CONFIG:
            return self.config()
        if address == STATUS:
            return self.status
        if address == TOMB_COUNT:
            return self.tomb_count
        if address == MBIST_FAIL_MAP:
            return self.mbist_fail_map
        if address in COUNTERS:
            return self.counters[address]
        if address == CNT_CYCLES:
            return None
        setting = self.setting_field(address)
        if setting is not None:
            name, index, _ = setting
            return getattr(self, name) if index is None else getattr(self, name)[index]
        return 0


# Hand-worked cases

def settings_with(snapshots, run_mask=0xFF, tomb_enable=0, depth=16):
    values = list(snapshots) + [0] * (depth - len(snapshots))
    live = (1 << len(snapshots)) - 1
    return Settings(depth, run_mask, tomb_enable, live, values)


def self_test():
    failures = 0

    def check(name, result, outputs, **counters):
        nonlocal failures
        got = [str(r) for r in result.outputs]
        want = [str(r) for r in outputs]
        problems = []
        if got != want:
            problems.append("outputs %s, expected %s" % (got, want))
        for key, value in counters.items():
            if key in result.counters:
                actual = result.counters[key]
            else:
                actual = getattr(result, key)
            if actual != value:
                problems.append("%s %s, expected %s" % (key, actual, value))
        print("%-40s %s  in=%d out=%d shadowed=%d folded=%d joined=%d covered=%d reserved=%d" % (
            name, "ok  " if not problems else "FAIL", result.counters["in"], result.counters["out"],
            result.counters["shadowed"], result.counters["folded"], result.counters["joined"],
            result.counters["covered"], result.counters["reserved"]))
        for problem in problems:
            print("    " + problem)
        failures += bool(problems)

    def runs_of(*lists):
        runs = [list(records) for records in lists]
        return runs + [[] for _ in range(RUNS - len(runs))]

    a, f, g, h, m, z = 1, 6, 7, 8, 13, 26

    # Review case R1: stripe 0 key inside a stacked fragment
    settings = settings_with([70], run_mask=0x3, tomb_enable=1)
    tombs = [Tombstone(a, f, 100), Tombstone(f, m, 100), Tombstone(f, m, 50), Tombstone(m, z, 100)]
    runs = runs_of([Record(g, 40, PUT, 1), Record(h, 80, PUT, 2), Record(z, 5, PUT, 3)],
                   [Record(a, 60, PUT, 4), Record(3, 90, PUT, 5), Record(9, 120, PUT, 6)])
    result = run_job(settings, runs, tombs)
    check("fragments: g@40 in stripe 0", result,
          [Record(a, 60, PUT, 4), Record(9, 120, PUT, 6), Record(z, 5, PUT, 3)],
          covered=3, out=3, tomb_count=4, order_error=False)

    # Same deletes generated by the fragmenter
    generated = fragment([Tombstone(f, m, 50), Tombstone(a, z, 100)], settings.stripe)
    ok = generated == tombs
    print("%-40s %s" % ("fragmenter: review list", "ok  " if ok else "FAIL"))
    failures += not ok

    # One entry per fragment cannot express the stripe-0 delete
    flat = [Tombstone(a, z, 100), Tombstone(f, m, 50)]
    result = run_job(settings, runs, flat)
    check("unfragmented list is flagged", result,
          [Record(a, 60, PUT, 4), Record(3, 90, PUT, 5), Record(g, 40, PUT, 1), Record(h, 80, PUT, 2),
           Record(9, 120, PUT, 6), Record(z, 5, PUT, 3)],
          covered=0, out=6, tomb_count=1, order_error=True)

    # Cover bounds and equal sequence numbers
    settings = settings_with([], run_mask=0x1, tomb_enable=1)
    runs = runs_of([Record(9, 5, PUT), Record(10, 29, PUT), Record(15, 30, PUT),
                    Record(19, 1, PUT), Record(20, 5, PUT)])
    result = run_job(settings, runs, [Tombstone(10, 20, 30)])
    check("cover: start, end, equal seq", result,
          [Record(9, 5, PUT), Record(15, 30, PUT), Record(20, 5, PUT)], covered=2, out=3)

    # A covered record inside a closed group counts as shadowed
    runs = runs_of([Record(10, 40, PUT, 1), Record(10, 20, PUT, 2), Record(11, 40, COUNTER_ADD, 1),
                    Record(11, 35, DELETE), Record(11, 20, PUT, 2)])
    result = run_job(settings_with([], run_mask=0x1, tomb_enable=1), runs, [Tombstone(10, 20, 30)])
    check("covered after put or delete", result,
          [Record(10, 40, PUT, 1), Record(11, 40, PUT, 1)], out=2, shadowed=2, folded=1, covered=0)

    # Counter-add folds
    settings = settings_with([])
    runs = runs_of([Record(5, 90, COUNTER_ADD, 5), Record(5, 70, PUT, 100)],
                   [Record(5, 80, COUNTER_ADD, 7), Record(5, 60, DELETE)])
    result = run_job(settings, runs, [])
    check("fold ended by put", result, [Record(5, 90, PUT, 112)], out=1, folded=2, shadowed=1)

    runs = runs_of([Record(5, 90, COUNTER_ADD, 5), Record(5, 80, DELETE), Record(5, 70, PUT, 1)])
    result = run_job(settings, runs, [])
    check("fold ended by delete", result, [Record(5, 90, PUT, 5)], out=1, folded=1, shadowed=1)

    runs = runs_of([Record(5, 90, COUNTER_ADD, 2), Record(5, 80, COUNTER_ADD, 3),
                    Record(6, 9, COUNTER_ADD, 4)])
    result = run_job(settings, runs, [])
    check("fold to end of group", result,
          [Record(5, 90, COUNTER_ADD, 5), Record(6, 9, COUNTER_ADD, 4)], out=2, folded=1)

    runs = runs_of([Record(5, 9, COUNTER_ADD, VALUE_MASK - 1), Record(5, 8, COUNTER_ADD, 5),
                    Record(6, 9, COUNTER_ADD, VALUE_MASK - 3), Record(6, 8, COUNTER_ADD, 3),
                    Record(7, 9, COUNTER_ADD, 10), Record(7, 8, PUT, VALUE_MASK)])
    result = run_job(settings, runs, [])
    check("saturating add", result,
          [Record(5, 9, COUNTER_ADD, VALUE_MASK), Record(6, 9, COUNTER_ADD, VALUE_MASK),
           Record(7, 9, PUT, VALUE_MASK)], out=3, folded=3)

    # Fold cut by a range tombstone
    settings = settings_with([], run_mask=0x1, tomb_enable=1)
    runs = runs_of([Record(5, 90, COUNTER_ADD, 5), Record(5, 60, COUNTER_ADD, 7),
                    Record(5, 40, COUNTER_ADD, 11), Record(5, 30, PUT, 1)])
    result = run_job(settings, runs, [Tombstone(5, 6, 50)])
    check("fold ended by covered record", result, [Record(5, 90, PUT, 12)],
          out=1, folded=1, covered=2)

    # Append extents
    settings = settings_with([])
    runs = runs_of([Record(3, 90, APPEND, append_value(100, 10)), Record(3, 80, APPEND, append_value(90, 10)),
                    Record(3, 70, APPEND, append_value(50, 5)), Record(3, 60, PUT, 7), Record(3, 50, PUT, 8)])
    result = run_job(settings, runs, [])
    check("append join and base", result,
          [Record(3, 90, APPEND, append_value(90, 20)), Record(3, 70, APPEND, append_value(50, 5)),
           Record(3, 60, PUT, 7)], out=3, joined=1, shadowed=1)

    top = 1 << 24
    runs = runs_of([Record(3, 9, APPEND, append_value(top, 1 << 23)),
                    Record(3, 8, APPEND, append_value(top - ((1 << 23) - 1), (1 << 23) - 1)),
                    Record(4, 9, APPEND, append_value(top, 1 << 23)),
                    Record(4, 8, APPEND, append_value(top - (1 << 23), 1 << 23))])
    result = run_job(settings, runs, [])
    check("append length limit", result,
          [Record(3, 9, APPEND, append_value(top - ((1 << 23) - 1), LENGTH_MASK)),
           Record(4, 9, APPEND, append_value(top, 1 << 23)),
           Record(4, 8, APPEND, append_value(top - (1 << 23), 1 << 23))], out=3, joined=1)

    runs = runs_of([Record(3, 9, APPEND, append_value(50, 5)), Record(3, 8, COUNTER_ADD, 2),
                    Record(3, 7, COUNTER_ADD, 3), Record(3, 6, APPEND, append_value(40, 4))])
    result = run_job(settings, runs, [])
    check("append, fold, append", result,
          [Record(3, 9, APPEND, append_value(50, 5)), Record(3, 8, COUNTER_ADD, 5),
           Record(3, 6, APPEND, append_value(40, 4))], out=3, folded=1)

    # Reserved types
    runs = runs_of([Record(2, 90, PUT, 1), Record(2, 80, 7, 2), Record(2, 70, PUT, 3), Record(2, 60, DELETE),
                    Record(4, 90, COUNTER_ADD, 1), Record(4, 85, COUNTER_ADD, 2), Record(4, 80, 255, 9),
                    Record(4, 70, COUNTER_ADD, 4)])
    result = run_job(settings, runs, [])
    check("reserved in closed group and fold", result,
          [Record(2, 90, PUT, 1), Record(2, 80, 7, 2), Record(2, 70, PUT, 3),
           Record(4, 90, COUNTER_ADD, 3), Record(4, 80, 255, 9), Record(4, 70, COUNTER_ADD, 4)],
          out=6, shadowed=1, folded=1, reserved=2)

    settings = settings_with([], run_mask=0x1, tomb_enable=1)
    runs = runs_of([Record(5, 40, PUT, 1), Record(5, 30, 4, 2), Record(5, 20, PUT, 3)])
    result = run_job(settings, runs, [Tombstone(5, 6, 50)])
    check("reserved under a tombstone", result, [Record(5, 30, 4, 2)], out=1, covered=2, reserved=1)

    # Stripes: non-live snapshot and the strict compare
    settings = Settings(16, 0x1, 0, 0x1, [50, 60] + [0] * 14)
    runs = runs_of([Record(8, 70, COUNTER_ADD, 1), Record(8, 55, COUNTER_ADD, 2),
                    Record(8, 50, COUNTER_ADD, 3), Record(8, 40, COUNTER_ADD, 4)])
    result = run_job(settings, runs, [])
    check("stripes split a fold", result,
          [Record(8, 70, COUNTER_ADD, 3), Record(8, 50, COUNTER_ADD, 7)], out=2, folded=2)

    # Equal key and sequence number in several runs
    settings = settings_with([])
    runs = runs_of([Record(1, 5, COUNTER_ADD, 1)], [], [Record(1, 5, COUNTER_ADD, 2)],
                   [Record(1, 5, PUT, 3)])
    result = run_job(settings, runs, [])
    check("equal key and seq", result, [Record(1, 5, PUT, 6)], out=1, folded=2)

    # Masked runs take no part
    settings = settings_with([], run_mask=0x2)
    runs = runs_of([Record(1, 5, PUT, 1)], [Record(2, 5, PUT, 2)])
    result = run_job(settings, runs, [])
    check("masked run", result, [Record(2, 5, PUT, 2)], out=1, **{"in": 1})

    # Order rules of the list
    settings = settings_with([70, 120], run_mask=0x1, tomb_enable=1)
    base = [Tombstone(10, 20, 100), Tombstone(10, 20, 50)]
    faults = [
        ("start = end", base + [Tombstone(30, 30, 5)]),
        ("start > end", base + [Tombstone(31, 30, 5)]),
        ("unsorted start", base + [Tombstone(5, 8, 5)]),
        ("overlapping fragments", base + [Tombstone(15, 25, 5)]),
        ("same start, other end", base + [Tombstone(10, 25, 5)]),
        ("equal stripe in fragment", base + [Tombstone(10, 20, 40)]),
        ("ascending seq in fragment", [Tombstone(10, 20, 100), Tombstone(10, 20, 50), Tombstone(10, 20, 130)]),
    ]
    runs = runs_of([Record(12, 30, PUT), Record(40, 1, PUT)])
    for name, tombs in faults:
        result = run_job(settings, runs, tombs + [Tombstone(40, 50, 9)])
        check("order error: " + name, result, [Record(12, 30, PUT), Record(40, 1, PUT)],
              covered=0, tomb_count=2, order_error=True, overflow=False)

    tombs = base + [Tombstone(20, 40, 5)]
    result = run_job(settings, runs, tombs)
    check("valid list, adjacent fragments", result, [Record(40, 1, PUT)],
          covered=1, tomb_count=3, order_error=False)

    tombs = [Tombstone(2 * n, 2 * n + 1, 9) for n in range(TOMB_CAPACITY + 1)]
    runs = runs_of([Record(0, 1, PUT), Record(2 * TOMB_CAPACITY, 1, PUT)])
    result = run_job(settings_with([], run_mask=0x1, tomb_enable=1), runs, tombs)
    check("overflow at 513 entries", result, [Record(0, 1, PUT), Record(2 * TOMB_CAPACITY, 1, PUT)],
          covered=0, tomb_count=TOMB_CAPACITY, overflow=True, order_error=False)

    result = run_job(settings_with([], run_mask=0x1, tomb_enable=1), runs, tombs[:TOMB_CAPACITY])
    check("full list of 512 entries", result, [Record(2 * TOMB_CAPACITY, 1, PUT)],
          covered=1, tomb_count=TOMB_CAPACITY, overflow=False)

    # Register rules
    block = Block(16)
    block.write(RUN_MASK, 0x1FF)
    block.write(CONTROL, START | MBIST_START)
    block.write(RUN_MASK, 0x3)
    block.write(CONTROL, START)
    expected = BUSY | SETTING_IGNORED | START_REFUSED | MBIST_REFUSED
    ok = block.read(RUN_MASK) == 0xFF and block.read(STATUS) == expected
    block.end_job(run_job(block.settings(), runs_of(*[[Record(1, 1, PUT)]] * 8), []))
    block.write(CONTROL, MBIST_START)
    block.write(CONTROL, START)
    block.write(RUN_MASK, 0x3)
    ok = ok and block.read(RUN_MASK) == 0x3
    ok = ok and block.read(STATUS) == DONE | SETTING_IGNORED | START_REFUSED | MBIST_BUSY
    block.end_mbist(1 << 3)
    block.write(CONTROL, START)
    ok = ok and block.read(STATUS) == BUSY | MBIST_DONE | MBIST_FAIL and block.read(MBIST_FAIL_MAP) == 8
    print("%-40s %s" % ("register rules", "ok  " if ok else "FAIL"))
    failures += not ok

    print("self-test: %s, %d failure(s)" % ("PASS" if failures == 0 else "FAIL", failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Quanzhou-CMP reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
