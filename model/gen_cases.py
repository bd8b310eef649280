#!/usr/bin/env python3
# Bench vector generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qcmp_model as model
from qcmp_model import (APPEND, COUNTER_ADD, DELETE, PUT, KEY_MASK, SEQ_MASK, VALUE_MASK, LENGTH_MASK,
                        Record, Tombstone, append_value)

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_RUN_BEAT = 0x03
OP_TOMB_BEAT = 0x04
OP_EXPECT_BEAT = 0x05
OP_WAIT_DONE = 0x06
OP_WAIT = 0x07

# One register access is about four reg_clk cycles plus four clk cycles
ACCESS_CYCLES = 48
MBIST_WAIT = 3000
FILL_CYCLES = 16


class Case:
    def __init__(self, name, snap_depth):
        self.name = name
        self.snap_depth = snap_depth
        self.block = model.Block(snap_depth)
        self.lines = []
        self.cycles = 0
        self.records = 0
        self.output_beats = 0
        self.jobs = 0
        self.unsure_status = 0
        self.read(model.CONFIG)

    def command(self, opcode, argument, data):
        assert 0 <= argument < (1 << 24) and 0 <= data < (1 << 128)
        self.lines.append("%02x%06x%032x" % (opcode, argument, data))

    def write(self, address, data):
        if address == model.CONTROL and data & model.MBIST_START:
            occupied = self.block.status & (model.BUSY | model.MBIST_BUSY)
            if occupied:
                self.unsure_status &= ~model.MBIST_REFUSED
            elif data & model.START:
                # Refused in the same write as an accepted START: the flag is not defined
                self.unsure_status |= model.MBIST_REFUSED
            else:
                self.unsure_status &= ~model.MBIST_REFUSED
        self.block.write(address, data)
        self.command(OP_WRITE, address, data)
        self.cycles += ACCESS_CYCLES

    def read(self, address, mask=None, expected=None):
        if mask is None:
            mask = self.block.defined_bits(address)
        if address == model.STATUS:
            mask &= ~self.unsure_status
        if expected is None:
            expected = self.block.read(address)
        self.command(OP_READ, address, (mask << 32) | (expected & mask))
        self.cycles += ACCESS_CYCLES

    def wait(self, cycles):
        self.command(OP_WAIT, cycles, 0)
        self.cycles += cycles

    # Write the settings that differ from the block's, or all of them
    def configure(self, run_mask, tomb_enable, snapshots=None, live=None, force=False):
        block = self.block
        if snapshots is not None:
            for n, value in enumerate(snapshots):
                low = value & 0xFFFFFFFF
                high = value >> 32
                if force or block.snap_lo[n] != low:
                    self.write(model.SNAP_BASE + 2 * n, low)
                if force or block.snap_hi[n] != high:
                    self.write(model.SNAP_BASE + 2 * n + 1, high)
        if live is not None and (force or block.snap_live != live):
            self.write(model.SNAP_LIVE, live)
        if force or block.run_mask != run_mask:
            self.write(model.RUN_MASK, run_mask)
        if force or block.tomb_enable != tomb_enable:
            self.write(model.TOMB_ENABLE, tomb_enable)

    def queue(self, result, runs, tombs, run_mask, tomb_enable, tomb_junk=None, beat0_last=(), stray_last=()):
        if tomb_enable:
            for index, entry in enumerate(tombs):
                last = 0x100 if index == len(tombs) - 1 else 0
                junk = tomb_junk(index) if tomb_junk else 0
                self.command(OP_TOMB_BEAT, 0x100 if (index, 0) in stray_last else 0, entry.start)
                self.command(OP_TOMB_BEAT, 0x100 if (index, 1) in stray_last else 0, entry.end)
                self.command(OP_TOMB_BEAT, last, (junk << 56) | entry.seq)
        for run in range(model.RUNS):
            if not (run_mask >> run) & 1:
                continue
            records = runs[run]
            for index, record in enumerate(records):
                high, low = record.beats()
                early = 0x100 if (run, index) in beat0_last else 0
                self.command(OP_RUN_BEAT, run | early, high)
                self.command(OP_RUN_BEAT, run | (0x100 if index == len(records) - 1 else 0), low)
        for index, record in enumerate(result.outputs):
            high, low = record.beats()
            self.command(OP_EXPECT_BEAT, 0, high)
            self.command(OP_EXPECT_BEAT, 0x100 if index == len(result.outputs) - 1 else 0, low)

    def job_cycles(self, result, tombs, tomb_enable):
        entries = len(tombs) if tomb_enable else 0
        stalls = sum(math.ceil((size - 2) / 2) for size in result.fragment_sizes if size > 2)
        records = len(result.merged)
        return 3 * entries + (FILL_CYCLES + 2 * records if records else 0) + stalls + 20

    def check_job(self, cycles):
        timeout = max(20, math.ceil(cycles * 8 / 1000) + 10)
        self.command(OP_WAIT_DONE, timeout, 0)
        self.read(model.STATUS)
        self.read(model.TOMB_COUNT)
        for address in model.COUNTERS:
            self.read(address)

        # CNT_CYCLES cannot be modelled: check only that it stays below the time-out
        bound = 1 << (timeout * 1000).bit_length()
        self.read(model.CNT_CYCLES, mask=~(bound - 1) & 0xFFFFFFFF, expected=0)

    def job(self, label, runs, tombs=(), run_mask=None, snapshots=None, live=None, force=False,
            tomb_junk=None, beat0_last=(), stray_last=(), control=model.START, while_busy=None):
        runs = [list(records) for records in runs] + [[] for _ in range(model.RUNS - len(runs))]
        tombs = list(tombs)
        tomb_enable = 1 if tombs else 0
        if run_mask is None:
            run_mask = sum(1 << run for run in range(model.RUNS) if runs[run])
        check_runs(runs, run_mask)
        self.configure(run_mask, tomb_enable, snapshots, live, force)

        result = model.run_job(self.block.settings(), runs, tombs)

        # Queue, then start, unless the case needs the job busy without data
        if while_busy is None:
            self.queue(result, runs, tombs, run_mask, tomb_enable, tomb_junk, beat0_last, stray_last)
            self.write(model.CONTROL, control)
        else:
            self.write(model.CONTROL, control)
            while_busy()
            self.queue(result, runs, tombs, run_mask, tomb_enable, tomb_junk, beat0_last, stray_last)
        assert self.block.busy()

        cycles = self.job_cycles(result, tombs, tomb_enable)
        self.cycles += cycles
        self.block.end_job(result)
        self.check_job(cycles)

        self.jobs += 1
        self.records += len(result.merged)
        self.output_beats += 2 * len(result.outputs)
        counters = result.counters
        flags = ("order_error " if result.order_error else "") + ("overflow" if result.overflow else "")
        print("  %-44s in %5d  out %4d  shadowed %4d  folded %4d  joined %3d  covered %4d  reserved %3d"
              "  tombs %3d/%3d  %s" % (
                  label, counters["in"], counters["out"], counters["shadowed"], counters["folded"],
                  counters["joined"], counters["covered"], counters["reserved"], result.tomb_count,
                  len(tombs), flags))
        return result

    def save(self, directory):
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/gen_cases.py for SNAP_DEPTH %d; do not edit\n" % self.snap_depth)
            for line in self.lines:
                handle.write(line + "\n")
            handle.write("%040x\n" % 0)
        return path


def check_runs(runs, run_mask):
    for run, records in enumerate(runs):
        if not (run_mask >> run) & 1:
            continue
        assert records, "run %d is in the mask but has no records" % run
        order = [(r.key, -r.seq) for r in records]
        assert order == sorted(order), "run %d is not in merge order" % run


def sort_run(records):
    return sorted(records, key=lambda r: (r.key, -r.seq))


def spread(versions, runs, rng, count=model.RUNS):
    """Deal (key, version) records to random runs and keep each run sorted."""
    lists = [[] for _ in range(count)]
    for record in versions:
        lists[rng.choice(runs)].append(record)
    return [sort_run(records) for records in lists]


def distinct(rng, low, high, count):
    values = set()
    while len(values) < count:
        values.add(rng.randrange(low, high))
    return sorted(values)


def bit_steps(width):
    """Values 2^t - 1 and 2^t for every bit t, ascending: neighbours first differ at each bit in turn."""
    return sorted({(1 << t) - 1 for t in range(width + 1)} | {1 << t for t in range(width)})


def stripe_bounds(snapshots):
    """Sequence number ranges of consecutive stripes for sorted distinct snapshots."""
    bounds = []
    low = 0
    for value in sorted(snapshots):
        bounds.append((low, value))
        low = value + 1
    bounds.append((low, SEQ_MASK))
    return bounds


# Workload

def case_workload(depth):
    case = Case("workload", depth)
    rng = random.Random(1001)

    snapshots = [0] * depth
    stripe_points = [(SEQ_MASK // 5) * (n + 1) + rng.randrange(1 << 40) for n in range(4)]
    slots = rng.sample(range(depth), 6)
    live = 0
    for n, slot in enumerate(slots):
        if n < 4:
            snapshots[slot] = stripe_points[n]
            live |= 1 << slot
        else:
            snapshots[slot] = rng.randrange(1, SEQ_MASK)

    keys = distinct(rng, 1 << 127, KEY_MASK, 430)
    runs = [[] for _ in range(model.RUNS)]
    for key in keys:
        present = rng.sample(range(model.RUNS), rng.randint(5, 8))
        owners = present + rng.sample(present, rng.choice([0, 0, 1, 2]))
        seqs = distinct(rng, 1, SEQ_MASK, len(owners))[::-1]
        rng.shuffle(owners)
        for owner, seq in zip(owners, seqs):
            runs[owner].append(Record(key, seq, COUNTER_ADD, rng.randrange(1 << 60)))
    runs = [sort_run(records) for records in runs]

    settings = model.Settings(depth, 0xFF, 1, live, snapshots)
    deletes = []
    for _ in range(5):
        first = rng.randrange(len(keys) - 20)
        span = rng.randint(3, 15)
        deletes.append(Tombstone(keys[first], keys[first + span], rng.randrange(1, SEQ_MASK)))
    deletes.append(Tombstone(deletes[0].start, deletes[0].end, rng.randrange(1, SEQ_MASK)))
    tombs = model.fragment(deletes, settings.stripe)

    case.job("counter-add chains, 8 runs", runs, tombs, snapshots=snapshots, live=live)
    return case


# Random merges

def random_value(rng, kind, previous):
    if kind == COUNTER_ADD:
        return rng.choice([rng.randrange(1 << 16), rng.randrange(1 << 64), VALUE_MASK - rng.randrange(1 << 8)])
    if kind == APPEND:
        length = rng.choice([rng.randint(1, 4096), rng.randint(1, LENGTH_MASK), (1 << 23) + rng.randint(-2, 2)])
        if previous is not None and previous.kind == APPEND and rng.random() < 0.7:
            offset = previous.offset - length
            if offset >= 0:
                return append_value(offset, length)
        return append_value(rng.randrange(1 << 39, 1 << 40), length)
    return rng.randrange(1 << 64)


def random_kind(rng, previous):
    if previous is not None and previous.kind < 4 and rng.random() < 0.55:
        return previous.kind
    return rng.choices([DELETE, PUT, COUNTER_ADD, APPEND, 4], weights=[10, 22, 30, 28, 10])[0]


def random_seq(rng):
    return rng.randrange(3000) if rng.random() < 0.9 else rng.randrange(SEQ_MASK)


def random_job(rng, depth, target, snapshots):
    live_count = rng.choice([0, 1, rng.randint(2, depth), depth])
    slots = rng.sample(range(depth), live_count)
    live = sum(1 << slot for slot in slots)
    snapshots = list(snapshots)
    for slot in rng.sample(range(depth), 2):
        snapshots[slot] = random_seq(rng)
    if live_count >= 2:
        snapshots[slots[1]] = snapshots[slots[0]]

    mask = rng.randrange(1, 256)
    members = [run for run in range(model.RUNS) if (mask >> run) & 1]
    pool = [0] + distinct(rng, 1, KEY_MASK, 60) + [KEY_MASK]

    # Versions of each key, newest first, dealt to the runs afterwards
    versions = []
    used = set()
    while len(versions) < target:
        key = rng.choice(pool)
        if key in used:
            continue
        used.add(key)
        seqs = sorted((random_seq(rng) for _ in range(rng.randint(1, 14))), reverse=True)
        previous = None
        for seq in seqs:
            kind = random_kind(rng, previous)
            if kind == 4:
                kind = rng.randint(4, 255)
            record = Record(key, seq, kind, random_value(rng, kind, previous))
            versions.append(record)
            previous = record
    runs = spread(versions, members, rng)
    for run in members:
        if not runs[run]:
            runs[run] = [Record(rng.randrange(KEY_MASK), random_seq(rng), PUT, rng.randrange(1 << 64))]

    settings = model.Settings(depth, mask, 1, live, snapshots)
    tombs = []
    if rng.random() < 0.8:
        deletes = []
        for _ in range(rng.randint(1, 10)):
            start = rng.choice(pool[:-1])
            end = rng.choice([k for k in pool if k > start] + [min(start + rng.randint(1, 3), KEY_MASK)])
            deletes.append(Tombstone(start, end, random_seq(rng) + 1))
        tombs = model.fragment(deletes, settings.stripe)
    return runs, tombs, mask, snapshots, live


def case_random(depth):
    case = Case("random", depth)
    rng = random.Random(2002)
    snapshots = [random_seq(rng) for _ in range(depth)]
    for job in range(5):
        runs, tombs, mask, snapshots, live = random_job(rng, depth, 300, snapshots)
        junk = (lambda index, job=job: (index * 0x9E3779B97F4A7C15 + job) & ((1 << 72) - 1))
        case.job("random job %d, mask %02x, %d live" % (job, mask, bin(live).count("1")),
                 runs, tombs, run_mask=mask, snapshots=snapshots, live=live, tomb_junk=junk)
    return case


# Snapshot depths

def stripe_records(rng, key_base, bounds, per_key):
    """Records over every stripe, with the boundary sequence numbers themselves."""
    versions = []
    for k in range(per_key[0]):
        key = key_base + k
        seqs = set()
        for low, high in bounds:
            seqs.add(rng.randint(low, high))
            seqs.add(high)
        seqs = sorted(seqs, reverse=True)[:per_key[1]]
        previous = None
        for seq in seqs:
            kind = rng.choice([PUT, DELETE, COUNTER_ADD, COUNTER_ADD, APPEND])
            record = Record(key, seq, kind, random_value(rng, kind, previous))
            versions.append(record)
            previous = record
    return versions


def case_snapshots(depth):
    case = Case("snapshots", depth)
    rng = random.Random(3003)

    # No live snapshot, with values left in the registers
    snapshots = [rng.randrange(1, 1000) for _ in range(depth)]
    versions = stripe_records(rng, 0x100, [(0, 1000)], (12, 8))
    runs = spread(versions, list(range(8)), rng)
    tombs = [Tombstone(0x102, 0x105, 600), Tombstone(0x108, 0x109, 300)]
    case.job("0 live snapshots", runs, tombs, snapshots=snapshots, live=0)

    # One live snapshot in register 9, records at and around it
    slot = min(9, depth - 1)
    snapshots[slot] = 500
    versions = stripe_records(rng, 0x200, [(400, 500), (501, 600)], (12, 8))
    versions += [Record(0x2F0, 500, COUNTER_ADD, 1), Record(0x2F0, 499, COUNTER_ADD, 2),
                 Record(0x2F1, 501, PUT, 3), Record(0x2F1, 500, PUT, 4)]
    runs = spread(versions, [0, 2, 5, 7], rng)
    settings = model.Settings(depth, 0, 1, 1 << slot, snapshots)
    deletes = [Tombstone(0x200, 0x206, 550), Tombstone(0x203, 0x20A, 480), Tombstone(0x2F0, 0x2F2, 501)]
    tombs = model.fragment(deletes, settings.stripe)
    case.job("1 live snapshot", runs, tombs, snapshots=snapshots, live=1 << slot)

    # Every snapshot live, unsorted
    values = [100 * (n + 1) for n in range(depth)]
    rng.shuffle(values)
    full = (1 << depth) - 1
    bounds = stripe_bounds(values)
    versions = stripe_records(rng, 0x300, bounds, (10, depth + 4))
    runs = spread(versions, list(range(8)), rng)
    settings = model.Settings(depth, 0, 1, full, values)
    deletes = [Tombstone(0x300, 0x304, rng.randint(low, high)) for low, high in bounds]
    deletes += [Tombstone(0x306, 0x30A, rng.randint(low, high)) for low, high in bounds[::3]]
    tombs = model.fragment(deletes, settings.stripe)
    case.job("%d live snapshots, unsorted" % depth, runs, tombs, snapshots=values, live=full)

    # Every snapshot live, with equal values and both extremes
    values = [0, SEQ_MASK, 700, 700] + [rng.randrange(1, 2000) for _ in range(depth - 4)]
    rng.shuffle(values)
    bounds = stripe_bounds(sorted(set(values)))
    versions = stripe_records(rng, 0x400, [b for b in bounds if b[0] <= b[1]], (10, depth))
    versions += [Record(0x4F0, 0, PUT, 5), Record(0x4F1, SEQ_MASK, COUNTER_ADD, 6),
                 Record(0x4F1, SEQ_MASK - 1, COUNTER_ADD, 7)]
    runs = spread(versions, list(range(8)), rng)
    case.job("%d live snapshots, equal and extreme" % depth, runs, snapshots=values, live=full)
    return case


# Tombstone fragments and list lengths

def case_tombstones(depth):
    case = Case("tombstones", depth)
    rng = random.Random(4004)

    # Stacked fragments over all stripes
    values = [100 * (n + 1) for n in range(depth)]
    full = (1 << depth) - 1
    bounds = stripe_bounds(values)

    def stripe_seq(stripe):
        low, high = bounds[stripe]
        return rng.randint(low + 10, high - 10) if high - low > 40 else rng.randint(low, high)

    sizes = [1, 2, 3, depth + 1, 4, 1, 7, 2, depth // 2, 1, 1, 1, 3, 1, depth + 1, 5]
    tombs = []
    fragments = []
    key = 0x1000
    for size in sizes:
        start = key
        end = key + rng.randint(2, 6)
        stripes = sorted(rng.sample(range(depth + 1), size), reverse=True)
        seqs = [stripe_seq(stripe) for stripe in stripes]
        for seq in seqs:
            tombs.append(Tombstone(start, end, seq))
        fragments.append((start, end, stripes))
        key = end + rng.choice([0, 0, 1, 3])

    versions = []
    chosen = [0, 1, 2, 3, 6, 8, 14, 15]
    for index in chosen:
        start, end, stripes = fragments[index]
        for k in sorted({start, end - 1, rng.randrange(start, end)}):
            for stripe in sorted(set(stripes) | {rng.randrange(depth + 1)}, reverse=True):
                low, high = bounds[stripe]
                for seq in sorted({rng.randint(low, high), high, low}, reverse=True):
                    versions.append(Record(k, seq, rng.choice([PUT, COUNTER_ADD, COUNTER_ADD, APPEND]),
                                           rng.randrange(1 << 64)))
    gap = fragments[-1][1] + 1
    versions += [Record(fragments[3][1], 5, PUT, 1), Record(gap, 5, PUT, 2), Record(0x0FFF, 5, PUT, 3)]
    versions = list({(r.key, r.seq): r for r in versions}.values())
    runs = spread(versions, list(range(8)), rng)
    case.job("stacked fragments, %d entries" % len(tombs), runs, tombs, snapshots=values, live=full)

    # A full list, then a shorter one over the same memories
    long_tombs = []
    for n in range(model.TOMB_CAPACITY):
        long_tombs.append(Tombstone(0x10000 + 16 * n, 0x10000 + 16 * n + 8, 1500 + (n % 100)))
    versions = []
    for n in sorted(rng.sample(range(model.TOMB_CAPACITY), 40)):
        versions.append(Record(0x10000 + 16 * n + rng.randrange(8), 1400 + rng.randrange(100), PUT, n))
        versions.append(Record(0x10000 + 16 * n + 9, 1400, PUT, n))
    runs = spread(versions, list(range(8)), rng)
    case.job("full list of %d entries" % len(long_tombs), runs, long_tombs, live=0)

    short_tombs = [Tombstone(0x10000 + 16 * n + 4, 0x10000 + 16 * n + 12, 1550) for n in range(100)]
    versions = []
    for n in sorted(rng.sample(range(100), 20)):
        versions.append(Record(0x10000 + 16 * n + 4 + rng.randrange(8), 1450, COUNTER_ADD, n))
    for n in sorted(rng.sample(range(100, model.TOMB_CAPACITY), 60)):
        versions.append(Record(0x10000 + 16 * n + rng.randrange(8), 1400 + rng.randrange(99), PUT, n))
    runs = spread(versions, list(range(8)), rng)
    result = case.job("shorter list of %d entries" % len(short_tombs), runs, short_tombs)
    assert result.counters["covered"] == 20

    # A list of one entry
    runs = [[Record(0x20000, 10, PUT, 1), Record(0x20001, 10, PUT, 2)], [Record(0x20001, 11, PUT, 3)]]
    case.job("list of one entry", runs, [Tombstone(0x20001, 0x20002, 1550)])

    # Stripes one bit apart in stacked fragments. The first record to reach each fragment is met by
    # an entry beyond the fragment's first two, which the checker reads while the cursor enters it:
    # an entry in the record's own stripe that covers it, or one in the stripe with a bit set that
    # the record's stripe has clear, which must not cover it.
    tombs = []
    versions = []
    key = 0x30000
    for bit in range(depth.bit_length()):
        for own_stripe in (False, True):
            for bank in (0, 1):
                # Choose the record's stripe and the stripe of the entry that meets it, which needs
                # two higher stripes ahead of it
                if own_stripe:
                    choices = [s for s in range(depth - 1) if (s >> bit) & 1]
                else:
                    choices = [s for s in range(depth - 1) if not (s >> bit) & 1 and s | (1 << bit) <= depth - 2]
                if not choices:
                    continue
                stripe = rng.choice(choices)
                met = stripe | (1 << bit)
                higher = rng.sample(range(met + 1, depth + 1), rng.randint(2, min(4, depth - met)))
                lower = [s for s in range(met) if s != stripe and rng.random() < 0.4]
                stripes = sorted(set(higher + lower + [met] + ([stripe] if rng.random() < 0.5 else [])), reverse=True)

                # Put the meeting entry in the bank asked for, after a fragment of one entry if needed
                if (len(tombs) + len(higher)) % 2 != bank:
                    tombs.append(Tombstone(key, key + 1, stripe_seq(rng.randrange(depth + 1))))
                    versions.append(Record(key, 5, PUT, bank))
                    key += 2

                # Give the entry in the record's own stripe a sequence number above the record's only
                # when that entry is the one that meets it
                low, high = bounds[stripe]
                record_seq = rng.randint(low, high - 20) if own_stripe else rng.randint(low + 20, high)
                seqs = {}
                for s in stripes:
                    entry_low, entry_high = bounds[s]
                    if s == stripe:
                        seqs[s] = rng.randint(record_seq + 1, entry_high) if own_stripe else rng.randint(entry_low, record_seq - 1)
                    else:
                        seqs[s] = rng.randint(entry_low, entry_high)
                start = key
                end = key + 4
                for s in stripes:
                    tombs.append(Tombstone(start, end, seqs[s]))

                # Add the first record at the start key, then records in each stripe of the fragment
                versions.append(Record(start, record_seq, rng.choice([PUT, COUNTER_ADD]), rng.randrange(1 << 64)))
                for s in stripes + [stripe]:
                    entry_low, entry_high = bounds[s]
                    versions.append(Record(start + 1 + rng.randrange(3), rng.randint(entry_low, entry_high), PUT, s))
                key = end + rng.choice([0, 1])
    versions = list({(r.key, r.seq): r for r in versions}.values())
    runs = spread(versions, list(range(8)), rng)
    case.job("stripes one bit apart, %d entries" % len(tombs), runs, tombs, snapshots=values, live=full)
    return case


# Order errors and overflow

def case_tomb_errors(depth):
    case = Case("tomb_errors", depth)
    rng = random.Random(5005)
    values = [200, 400, 600] + [0] * (depth - 3)
    live = 0x7
    settings = model.Settings(depth, 0, 1, live, values)

    good = model.fragment([Tombstone(0x100, 0x140, 450), Tombstone(0x110, 0x120, 300),
                           Tombstone(0x110, 0x118, 150), Tombstone(0x160, 0x170, 700),
                           Tombstone(0x180, 0x190, 100)], settings.stripe)

    def job_records():
        versions = []
        for entry in good:
            for _ in range(2):
                versions.append(Record(rng.randrange(entry.start, entry.end), entry.seq - 1 - rng.randrange(40),
                                       PUT, rng.randrange(1 << 64)))
        versions = list({(r.key, r.seq): r for r in versions}.values())
        return spread(versions, list(range(8)), rng)

    def faulty(position, entry):
        return good[:position] + [entry] + good[position:]

    def stacked(position, seq):
        entry = good[position - 1]
        return faulty(position, Tombstone(entry.start, entry.end, seq))

    # Each list breaks one rule at the given entry
    cases = [
        ("start = end on the first entry", 0, faulty(0, Tombstone(0x100, 0x100, 450))),
        ("start > end", 3, faulty(3, Tombstone(0x150, 0x14F, 450))),
        ("unsorted start", 5, faulty(5, Tombstone(0x0F0, 0x0F8, 300))),
        ("overlapping fragments", 4, faulty(4, Tombstone(0x114, 0x130, 450))),
        ("same start, other end", 4, faulty(4, Tombstone(0x110, 0x11C, 100))),
        ("equal stripe in a fragment", 3, stacked(3, good[2].seq - 5)),
        ("ascending seq in a fragment", 2, stacked(2, good[1].seq + 250)),
    ]
    for label, position, tombs in cases:
        result = case.job(label, job_records(), tombs, snapshots=values, live=live)
        assert result.order_error and result.tomb_count == position and result.counters["covered"] == 0

    # 513 entries
    long_tombs = [Tombstone(0x1000 + 4 * n, 0x1000 + 4 * n + 2, 300) for n in range(model.TOMB_CAPACITY + 1)]
    versions = [Record(0x1000 + 4 * n, 250, PUT, n) for n in (0, 1, 255, 511, 512)]
    runs = spread(versions, [0, 3, 6], rng)
    result = case.job("513 entries", runs, long_tombs)
    assert result.overflow and result.tomb_count == model.TOMB_CAPACITY

    # A valid list clears the flags
    runs = job_records()
    runs[1] = sort_run(runs[1] + [Record(0x150, 5, PUT, 1), Record(0x190, 5, PUT, 2)])
    runs[6] = sort_run(runs[6] + [Record(0x0FF, 5, PUT, 3), Record(0x110, 160, COUNTER_ADD, 4)])
    result = case.job("valid list after the errors", runs, good)
    assert not result.order_error and result.counters["covered"] > 0
    return case


# Edge cases

def case_edges(depth):
    case = Case("edges", depth)
    rng = random.Random(6006)
    base = 0x5000

    def filler(first_key, count, run):
        return [Record(first_key + 16 * i + run, 20 + run, PUT, run * 100 + i) for i in range(count)]

    for lead in range(model.RUNS):
        runs = [filler(base + 32, rng.randint(2, 4), run) for run in range(model.RUNS)]
        runs[lead] = [Record(base + 1, 30, PUT, 0xA0 + lead)] + runs[lead]
        tombs = ()
        label = "run %d leads" % lead
        extra = []
        tail_key = base + 0x400
        beat0_last = ()
        stray_last = ()
        snapshots = live = None
        if lead == 0:
            # Last records shadowed, with key 0 and the top sequence number first
            runs[lead][0] = Record(0, SEQ_MASK, PUT, 0xA0)
            extra = [(1, Record(tail_key, 9, PUT, 1)), (2, Record(tail_key, 8, PUT, 2)),
                     (5, Record(tail_key, 7, COUNTER_ADD, 3)), (7, Record(tail_key, 6, APPEND, 4))]
            label += ", ends shadowed"
        elif lead == 1:
            # Last records folded, with saturation
            extra = [(0, Record(tail_key, 9, COUNTER_ADD, VALUE_MASK - 10)),
                     (3, Record(tail_key, 8, COUNTER_ADD, 10)),
                     (4, Record(tail_key, 7, COUNTER_ADD, 1)),
                     (6, Record(tail_key, 6, COUNTER_ADD, 5)),
                     (2, Record(tail_key + 1, 9, COUNTER_ADD, 1 << 63)),
                     (2, Record(tail_key + 1, 8, PUT, 1 << 63)),
                     (5, Record(tail_key + 2, 9, COUNTER_ADD, 7)),
                     (6, Record(tail_key + 2, 8, COUNTER_ADD, 8))]
            label += ", ends folded"
        elif lead == 2:
            # Last records covered
            extra = [(0, Record(tail_key, 40, PUT, 1)), (1, Record(tail_key + 1, 20, PUT, 2)),
                     (3, Record(tail_key + 1, 10, COUNTER_ADD, 3)), (4, Record(tail_key + 2, 5, APPEND, 4))]
            tombs = [Tombstone(tail_key + 1, tail_key + 3, 30)]
            beat0_last = ((3, 0),)
            label += ", ends covered"
        elif lead == 3:
            # Append joins at and just over the length limit
            top = 1 << 30
            extra = [(0, Record(tail_key, 9, APPEND, append_value(top, 1 << 23))),
                     (1, Record(tail_key, 8, APPEND, append_value(top - ((1 << 23) - 1), (1 << 23) - 1))),
                     (2, Record(tail_key, 7, APPEND, append_value(top - (1 << 23), 1))),
                     (3, Record(tail_key + 1, 9, APPEND, append_value(top, 1 << 23))),
                     (4, Record(tail_key + 1, 8, APPEND, append_value(top - (1 << 23), 1 << 23))),
                     (5, Record(tail_key + 2, 9, APPEND, append_value(top, LENGTH_MASK))),
                     (6, Record(tail_key + 2, 8, APPEND, append_value(top - 1, 1))),
                     (7, Record(tail_key + 3, 9, APPEND, append_value(top, 1))),
                     (7, Record(tail_key + 3, 8, APPEND, append_value(top - LENGTH_MASK + 1, LENGTH_MASK - 1))),
                     (0, Record(tail_key + 3, 7, DELETE, 0)), (1, Record(tail_key + 3, 6, PUT, 5))]
            label += ", append length limit"
        elif lead == 4:
            # Reserved types in closed groups, folds, extents and under a tombstone
            extra = [(0, Record(tail_key, 9, PUT, 1)), (1, Record(tail_key, 8, 4, 2)),
                     (2, Record(tail_key, 7, PUT, 3)), (3, Record(tail_key, 6, DELETE, 0)),
                     (4, Record(tail_key + 1, 9, COUNTER_ADD, 1)), (5, Record(tail_key + 1, 8, COUNTER_ADD, 2)),
                     (6, Record(tail_key + 1, 7, 255, 3)), (7, Record(tail_key + 1, 6, COUNTER_ADD, 4)),
                     (0, Record(tail_key + 2, 9, APPEND, append_value(100, 10))),
                     (1, Record(tail_key + 2, 8, 0x80, 5)),
                     (2, Record(tail_key + 2, 7, APPEND, append_value(90, 10))),
                     (3, Record(tail_key + 3, 9, 4, 6)), (4, Record(tail_key + 3, 8, PUT, 7)),
                     (5, Record(tail_key + 3, 7, 5, 8)), (6, Record(tail_key + 3, 6, PUT, 9))]
            tombs = [Tombstone(tail_key + 3, tail_key + 4, 10)]
            label += ", reserved types"
        elif lead == 5:
            # Equal key and sequence number in several runs
            extra = [(run, Record(tail_key, 9, COUNTER_ADD, run + 1)) for run in (1, 3, 4)]
            extra += [(6, Record(tail_key, 9, PUT, 100)), (7, Record(tail_key, 9, DELETE, 0))]
            extra += [(0, Record(tail_key + 2, 3, PUT, 1)), (2, Record(tail_key + 2, 3, DELETE, 0))]
            extra += [(run, Record(tail_key + 1, 5, APPEND, append_value(50 - 10 * run, 10))) for run in range(4)]
            label += ", equal key and seq"
        elif lead == 6:
            # Largest key, sequence 0, and stripes at the extremes
            snapshots = [0, SEQ_MASK] + [0] * (depth - 2)
            live = 0x3
            extra = [(0, Record(KEY_MASK, 0, PUT, 1)), (3, Record(KEY_MASK, SEQ_MASK, COUNTER_ADD, 2)),
                     (5, Record(KEY_MASK, 1, COUNTER_ADD, 3)), (6, Record(KEY_MASK - 1, 0, DELETE, 0)),
                     (2, Record(KEY_MASK - 1, 5, PUT, 4))]
            tombs = [Tombstone(KEY_MASK - 1, KEY_MASK, SEQ_MASK)]
            label += ", extreme keys"
        else:
            # Ends with a reserved record, list with a stray tomb_last
            extra = [(4, Record(tail_key, 9, PUT, 1)), (4, Record(tail_key, 8, 9, 2))]
            tombs = [Tombstone(base + 1, base + 2, 29), Tombstone(base + 40, base + 48, 25),
                     Tombstone(tail_key, tail_key + 1, 10)]
            stray_last = ((0, 0), (1, 1))
            label += ", ends reserved"
        for run, record in extra:
            runs[run].append(record)
        runs = [sort_run(records) for records in runs]
        case.job(label, runs, tombs, snapshots=snapshots, live=live, beat0_last=beat0_last,
                 stray_last=stray_last)

    # Masked runs, tombstones disabled after a job that had them
    runs = [filler(base + 0x800, 3, run) for run in range(model.RUNS)]
    runs[2].append(Record(base + 0x900, 5, COUNTER_ADD, 1))
    runs[5].append(Record(base + 0x900, 4, COUNTER_ADD, 2))
    case.job("masked runs 1, 3, 4, 6", runs, run_mask=0xA5)

    # Every record dropped
    runs = []
    for run in range(model.RUNS):
        kinds = [rng.choice([PUT, COUNTER_ADD, APPEND]) for _ in range(3)]
        runs.append([Record(base + 0xA00 + 4 * i + run % 3, 8 - run % 4, kinds[i], i) for i in range(3)])
    runs = [sort_run(list({(r.key, r.seq): r for r in records}.values())) for records in runs]
    result = case.job("every record covered", runs, [Tombstone(base + 0xA00, base + 0xB00, 9)])
    assert not result.outputs

    # Keys and sequence numbers that first differ at each bit in turn. The records have reserved
    # types, so every one of them leaves in merge order and a misordered pair shows at the output.
    def reserved(key, seq, run, index):
        return Record(key, seq, rng.randint(4, 255), (run << 56) | index)

    keys = bit_steps(128)
    runs = [[reserved(key, 0x123456, run, i) for i, key in enumerate(keys)] for run in range(model.RUNS)]
    case.job("keys one bit apart", runs)

    # Sequence numbers that first differ at each bit in turn, then a pair of records that differ in
    # the lowest key bit and the top sequence number bit, across the boundary of the two fields
    seqs = [SEQ_MASK ^ value for value in bit_steps(56)]
    runs = []
    for run in range(model.RUNS):
        records = [reserved(0x77, seq, run, i) for i, seq in enumerate(seqs)]
        records += [reserved(0x78, 5, run, 0), reserved(0x79, (1 << 55) | 5, run, 1)]
        runs.append(records)
    case.job("sequence numbers one bit apart", runs)

    # Equal keys and sequence numbers in changing sets of runs, so that run indices meet in every
    # place of the tree
    runs = [[] for _ in range(model.RUNS)]
    for k in range(48):
        members = [run for run in range(model.RUNS) if rng.random() < 0.5] or [rng.randrange(model.RUNS)]
        for run in members:
            runs[run].append(reserved(0x80 + k, 9, run, k))
    case.job("equal key and seq in sets of runs", runs)

    # No run
    result = case.job("RUN_MASK 0", [], run_mask=0)
    assert not result.merged
    return case


# Register port

def case_registers(depth):
    case = Case("registers", depth)
    rng = random.Random(7007)

    case.read(model.ID)
    case.read(model.STATUS)
    for address in (0x09, 0x0F, 0x18, 0x3F, 0xFF) + ((model.SNAP_BASE + 2 * depth,) if depth < 32 else ()):
        case.read(address)
    case.read(model.CONTROL)

    # Settings read back
    for address, value in ((model.RUN_MASK, 0xFFFFFF5A), (model.TOMB_ENABLE, 0xFFFFFFFF),
                           (model.SNAP_LIVE, 0xFFFFFFFF), (model.SNAP_LIVE, 0x5A5A5A5A & ((1 << depth) - 1))):
        case.write(address, value)
        case.read(address)
    for n in range(depth):
        case.write(model.SNAP_BASE + 2 * n, rng.randrange(1 << 32))
        case.write(model.SNAP_BASE + 2 * n + 1, rng.randrange(1 << 32))
    for n in range(depth):
        case.read(model.SNAP_BASE + 2 * n)
        case.read(model.SNAP_BASE + 2 * n + 1)

    # Read-only and unmapped writes
    for address in (model.ID, model.CONFIG, model.STATUS, model.TOMB_COUNT, model.MBIST_FAIL_MAP,
                    model.CNT_IN, model.CNT_RESERVED, model.CNT_CYCLES, 0x09, 0x20):
        case.write(address, 0xFFFFFFFF)
        case.read(address, expected=0 if address == model.CNT_CYCLES else None)
    case.write(model.CONTROL, 0)
    case.read(model.STATUS)

    # START and MBIST_START in one write, then requests while the job waits for data
    values = [(case.block.snap_hi[n] << 32) | case.block.snap_lo[n] for n in range(depth)]
    runs = [[Record(0x100 + run, 10, PUT, run)] for run in range(model.RUNS)]
    runs[3] += [Record(0x200, 5, COUNTER_ADD, 1), Record(0x201, 5, PUT, 2)]

    def while_busy():
        case.read(model.STATUS)
        case.write(model.RUN_MASK, 0x01)
        case.write(model.SNAP_BASE, 0x12345678)
        case.write(model.SNAP_LIVE, 0)
        case.write(model.TOMB_ENABLE, 0)
        case.read(model.RUN_MASK)
        case.read(model.SNAP_BASE)
        case.read(model.SNAP_LIVE)
        case.read(model.STATUS)
        case.write(model.CONTROL, model.START)
        case.read(model.STATUS)
        case.write(model.CONTROL, model.MBIST_START)
        case.read(model.STATUS)
        case.read(model.CNT_IN)

    tombs = [Tombstone(0x104, 0x106, 500)]
    case.job("START with MBIST_START, requests while busy", runs, tombs, snapshots=values, live=0x00F0,
             control=model.START | model.MBIST_START, while_busy=while_busy)

    # START while MBIST runs, and a setting written during MBIST
    case.write(model.CONTROL, model.MBIST_START)
    case.write(model.CONTROL, model.START)
    case.write(model.RUN_MASK, 0x0F)
    case.read(model.RUN_MASK)
    case.write(model.CONTROL, model.MBIST_START)
    case.read(model.STATUS)
    case.wait(MBIST_WAIT)
    case.block.end_mbist(0)
    case.read(model.STATUS)
    case.read(model.MBIST_FAIL_MAP)
    for address in model.COUNTERS:
        case.read(address)

    # A normal job clears the flags of the job side
    runs = [[Record(0x300 + run, 7, COUNTER_ADD, run)] for run in range(4)]
    case.job("job after MBIST", runs, snapshots=values, live=0)
    return case


# Memory BIST

def case_mbist(depth, name, fail_map):
    case = Case(name, depth)
    case.write(model.CONTROL, model.MBIST_START)
    case.read(model.STATUS)
    case.wait(MBIST_WAIT)
    case.block.end_mbist(fail_map)
    case.read(model.STATUS)
    case.read(model.MBIST_FAIL_MAP)

    base = 0x7000
    runs = [[Record(base + 4 * i + run % 4, 30 - run, PUT if i % 2 else COUNTER_ADD, i) for i in range(4)]
            for run in range(model.RUNS)]
    if fail_map:
        # The faulty memory holds tombstone entries, so only a job without a list runs
        case.job("job without tombstones", runs)
    else:
        tombs = [Tombstone(base + 1, base + 3, 28), Tombstone(base + 5, base + 12, 29),
                 Tombstone(base + 5, base + 12, 26)]
        case.job("job with tombstones", runs, tombs, snapshots=[27] + [0] * (depth - 1), live=1)

    # Check that the job's memory reads leave the MBIST result as it was
    case.read(model.MBIST_FAIL_MAP)
    return case


# Traffic for the reset runs

def case_reset(depth):
    case = Case("reset", depth)
    rng = random.Random(9009)
    snapshots = [400, 800]
    versions = []
    for k in range(10):
        key = 0x9000 + 3 * k
        previous = None
        for seq in sorted(rng.sample(range(1, 1200), 4), reverse=True):
            kind = rng.choice([PUT, COUNTER_ADD, COUNTER_ADD, APPEND, DELETE])
            record = Record(key, seq, kind, random_value(rng, kind, previous))
            versions.append(record)
            previous = record
    runs = spread(versions, list(range(8)), rng)
    for run in range(model.RUNS):
        if not runs[run]:
            runs[run] = [Record(0x9100 + run, 50, PUT, run)]
    settings = model.Settings(depth, 0xFF, 1, 0x3, snapshots + [0] * (depth - 2))
    tombs = model.fragment([Tombstone(0x9003, 0x900C, 900), Tombstone(0x9006, 0x9010, 300),
                            Tombstone(0x9018, 0x901B, 700)], settings.stripe)
    for copy in range(3):
        # Every setting is written again, because a core reset clears them
        case.job("copy %d" % copy, runs, tombs, snapshots=snapshots, live=0x3, force=True)
    return case


def main():
    parser = argparse.ArgumentParser(description="Generate the bench's vector files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("--snap-depth", type=int, default=12)
    arguments = parser.parse_args()
    depth = arguments.snap_depth
    if not 8 <= depth <= 32:
        parser.error("SNAP_DEPTH must lie between 8 and 32")
    os.makedirs(arguments.out, exist_ok=True)

    builders = [
        ("workload", case_workload),
        ("random", case_random),
        ("snapshots", case_snapshots),
        ("tombstones", case_tombstones),
        ("tomb_errors", case_tomb_errors),
        ("edges", case_edges),
        ("registers", case_registers),
        ("mbist", lambda d: case_mbist(d, "mbist", 0)),
        ("mbist_fault", lambda d: case_mbist(d, "mbist_fault", 1 << 3)),
        ("reset", case_reset),
    ]
    summary = []
    for name, builder in builders:
        print("%s:" % name)
        case = builder(depth)
        case.save(arguments.out)
        summary.append((name, case))
    print()
    print("%-12s %5s %8s %12s %6s %10s" % ("case", "jobs", "records", "output beats", "lines", "est. cycles"))
    for name, case in summary:
        print("%-12s %5d %8d %12d %6d %10d" % (name, case.jobs, case.records, case.output_beats,
                                               len(case.lines) + 1, case.cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
