#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_top_cases.py  Case files of the top-level testbench
# ----------------------------------------------------------------------------
"""Writes tests/cases/top_<test>.hex for tb/top_tb.sv.

Each file holds 64-bit words for $readmemh:

    word 0          {16'h5052, 16'd1, 16'(tables), 16'(occasions)}
    word 1+j        address of occasion record j
    then            64 entries per table
    record word 0   [31:0] CFG value, [33:32] partition, [35:34] table, [39:36] noise shift,
                    [47:40] plants, [63:48] report words
    record word 1   [31:0] seed, [35:32] framing fault, [41:36] profile, [51:42] beat or extra beats,
                    [57:52] tag of a tag fault, [59:58] flags [5:4] of the summary word when the test
                    aborts the occasion, [60] flag 5 of that word may also be set
    then            plants {bin[41:32], aq[31:16], ai[15:0]}
    then            the partition's expected report words, summary last

Framing faults: 1 early tlast on the given beat, 2 no tlast on beat 511 and the given number of
extra beats (tlast on the last of them), 3 the given tag instead of the expected one, 4 the given
tag on beats 1 to 511 only, then no tlast and extra beats as in 2 with the tag of beat 0, 5 the
given tag on every beat, no tlast on beat 511 and extra beats as in 2.

Release 1.1 files (suffix _r11) hold the same records with release 1.1's summary flags. An abort
in the accumulate phase reports the power flag of the beats counted before it, and an abort in
the window pass may or may not report an energy clip, which word 1 [60] marks.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prach_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
MAGIC          = 0x5052
FORMAT         = 1
FAULT_NONE     = 0
FAULT_EARLY    = 1
FAULT_MISS     = 2
FAULT_TAG      = 3
FAULT_SPLIT    = 4
FAULT_TAG_MISS = 5


def config(antennas, repetitions, input_shift, window_shift, noise_rank):
    return {'antennas': antennas - 1, 'repetitions': repetitions - 1, 'input_shift': input_shift,
            'window_shift': window_shift, 'noise_rank': noise_rank}


class Occasion:
    def __init__(self, dest, cfg, seed, ns, plants, table=0, fault=(FAULT_NONE, 0, 0, 0), abort=None):
        self.dest = dest
        self.cfg = cfg
        self.seed = seed & 0xFFFFFFFF
        self.ns = ns
        self.plants = plants
        self.table = table
        self.fault = fault
        self.abort = abort
        self.words = []
        self.abort_flags = 0
        self.abort_open = 0

    def port_beats(self):
        """Every beat the sample port carries for this occasion, faults included."""
        kind, fault_profile, value, tag = self.fault
        antennas = self.cfg['antennas'] + 1
        plants = model.plant_map(self.plants)
        beats = []
        for k in range(model.profiles_of(self.cfg)):
            count = model.BEATS
            last = model.BEATS - 1
            tuser = (self.dest << 6) | model.profile_tag(k, antennas)
            if k == fault_profile and kind == FAULT_EARLY:
                count = value + 1
                last = value
            elif k == fault_profile and kind in (FAULT_MISS, FAULT_SPLIT, FAULT_TAG_MISS):
                count = model.BEATS + value
                last = count - 1 if value else -1
            if k == fault_profile and kind in (FAULT_TAG, FAULT_TAG_MISS):
                tuser = (self.dest << 6) | tag
            for b in range(count):
                user = tuser
                if k == fault_profile and kind == FAULT_SPLIT and 0 < b < model.BEATS:
                    user = (self.dest << 6) | tag
                beats.append((model.beat_data(self.seed, k, b, self.ns, plants), user, b == last))
        return beats

    def partition_beats(self):
        """Beats forwarded to the partition: the port's framer drops the missing-tlast discards."""
        framer = model.Framer(model.profiles_of(self.cfg), self.cfg['antennas'] + 1)
        forwarded = []
        for tdata, tuser, tlast in self.port_beats():
            if framer.done and not framer.discarding:
                break
            if framer.accept(tuser & 0x3F, tlast).counted:
                forwarded.append((tdata, tuser, tlast))
        return forwarded

    def solve(self, tables, revision='A', release='1.0'):
        beats = self.partition_beats()
        self.words = model.occasion(beats, self.cfg, tables[self.table], revision=revision, release=release)
        if self.abort is not None:
            partition = model.Partition(revision=revision, release=release)
            allowed = partition.run(beats, self.cfg, tables[self.table], abort_after=self.abort).flags_allowed
            self.abort_flags = (min(allowed) >> 4) & 3
            self.abort_open = int(len({flags >> 4 for flags in allowed}) > 1)
        return self

    def summary_flags(self):
        return model.decode_word(self.words[-1])['flags']

    def record(self):
        kind, fault_profile, value, tag = self.fault
        head = (model.cfg_register(self.cfg) | (self.dest << 32) | (self.table << 34) | (self.ns << 36)
                | (len(self.plants) << 40) | (len(self.words) << 48))
        fault = (self.seed | (kind << 32) | (fault_profile << 36) | (value << 42) | (tag << 52)
                 | (self.abort_flags << 58) | (self.abort_open << 60))
        plants = [((n & 0x3FF) << 32) | ((aq & 0xFFFF) << 16) | (ai & 0xFFFF) for n, ai, aq in self.plants]
        return [head, fault] + plants + list(self.words)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def random_plants(rng, count, strong=30000):
    bins = rng.sample(range(model.BINS), count)
    plants = []
    for n in sorted(bins):
        ai = rng.choice([-1, 1]) * rng.randint(1500, strong)
        aq = rng.choice([-1, 1]) * rng.randint(0, strong)
        plants.append((n, ai, aq))
    return plants


def table_mixed(rng):
    """Type A entries with Doppler offsets 0, 16, 32, 48 and others, a few unrestricted or disabled."""
    offsets = [0, 16, 32, 48, 5, 10, 21, 63]
    table = []
    for s in range(model.SIGNATURES):
        set_type = model.SET_TYPE_A
        if s % 16 == 11:
            set_type = model.SET_TYPE_B
        elif s % 16 == 15:
            set_type = 3
        elif s % 16 == 3:
            set_type = model.SET_UNRESTRICTED
        scale = 0x600 if s % 16 == 7 else rng.randint(0x0A0, 0x0E0)
        enable = 0 if s in (13, 44) else 1
        table.append(model.table_entry(enable, set_type, offsets[s % 8], scale, mask=rng.randint(0, 31)))
    return table


def table_every(rng):
    """Every signature enabled with scale 0, so every window with energy reports."""
    offsets = [0, 16, 32, 48, 1, 7, 30, 62]
    return [model.table_entry(1, model.SET_TYPE_A if s % 3 else model.SET_UNRESTRICTED, offsets[s % 8], 0)
            for s in range(model.SIGNATURES)]


def table_ignored_bits(table, rng):
    """Same detections in revision A: only the mask and reserved bits differ."""
    return [(entry & ~((3 << 26) | (31 << 20))) | (rng.randint(0, 3) << 26) | (rng.randint(0, 31) << 20)
            for entry in table]


def small(rng, dest, antennas=1, repetitions=1, table=0, fault=(FAULT_NONE, 0, 0, 0), rank=None):
    cfg = config(antennas, repetitions, rng.randint(0, 2), rng.randint(1, 3),
                 rng.randint(12, 40) if rank is None else rank)
    return Occasion(dest, cfg, rng.getrandbits(32), 4, random_plants(rng, rng.randint(4, 12)), table, fault)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
def test_workload(rng):
    tables = [table_mixed(rng)]
    ranks = [6, 10, 14, 18]
    occasions = [Occasion(p, config(16, 4, 6, 6, ranks[p]), rng.getrandbits(32), 3, random_plants(rng, 24))
                 for p in range(4)]
    return tables, occasions


def test_contention(rng):
    tables = [table_mixed(rng)]
    occasions = [small(rng, 2, antennas=2),
                 small(rng, 2, rank=100),
                 small(rng, 2, repetitions=2),
                 small(rng, 0, rank=0),
                 small(rng, 0, antennas=2)]
    return tables, occasions


def test_abort(rng):
    tables = [table_mixed(rng)]
    occasions = [small(rng, (p + 1) % 4, antennas=2) for p in range(4)]
    occasions += [small(rng, (p + 1) % 4, antennas=1 + p % 2) for p in range(4)]
    occasions += [small(rng, 1, rank=4), small(rng, 1), small(rng, 3), small(rng, 0), small(rng, 2)]

    # where the bench aborts: after beat 200 of profile p % 2, in the window pass, before any beat
    for p in range(4):
        occasions[p].abort = ('accum', model.BEATS * (p % 2) + 201)
    occasions[10].abort = ('window',)
    occasions[12].abort = ('accum', 0)
    return tables, occasions


def test_framing(rng):
    tables = [table_mixed(rng)]
    faults = [
        [(2, 1, (FAULT_EARLY, 1, 300, 0)), (2, 2, (FAULT_EARLY, 2, 0, 0)),
         (1, 2, (FAULT_EARLY, 1, 510, 0)), (3, 1, (FAULT_EARLY, 1, 100, 0))],
        [(2, 1, (FAULT_MISS, 0, 1, 0)), (2, 1, (FAULT_MISS, 1, 1, 0)),
         (1, 1, (FAULT_MISS, 0, 3, 0)), (2, 2, (FAULT_MISS, 2, 1, 0))],
        [(2, 1, (FAULT_TAG, 1, 0, 0x03)), (2, 1, (FAULT_MISS, 0, 0, 0)),
         (2, 1, (FAULT_TAG, 1, 0, 0x00)), (2, 1, (FAULT_MISS, 1, 0, 0))],
        [(2, 2, (FAULT_SPLIT, 1, 2, 0x3F)), (2, 2, (FAULT_SPLIT, 2, 1, 0x11)),
         (3, 1, (FAULT_SPLIT, 1, 3, 0x00)), (2, 2, (FAULT_SPLIT, 1, 1, 0x2A))],
    ]
    occasions = []
    for row in faults:
        occasions += [small(rng, 3 - p, antennas, repetitions, fault=fault)
                      for p, (antennas, repetitions, fault) in enumerate(row)]
        occasions += [small(rng, 3 - p, antennas=1 + p % 2) for p in range(4)]
    return tables, occasions


def test_fifo(rng):
    tables = [table_every(rng)]
    occasions = [small(rng, (p + r) % 4) for r in range(3) for p in range(4)]
    return tables, occasions


def test_regs(rng):
    first = table_mixed(rng)
    tables = [first, table_ignored_bits(first, rng)]
    occasions = [small(rng, p) for p in range(4)]
    occasions += [small(rng, p, antennas=2) for p in range(4)]
    before = Occasion(1, config(2, 1, 2, 3, 5), rng.getrandbits(32), 4, random_plants(rng, 8))
    after = Occasion(1, config(1, 2, 0, 1, 25), rng.getrandbits(32), 4, random_plants(rng, 8))
    occasions += [before, after]
    occasions += [small(rng, p) for p in range(4)]
    return tables, occasions


def test_reset_core(rng):
    tables = [table_mixed(rng)]
    occasions = [small(rng, p, antennas=2) for p in range(4)]
    occasions += [small(rng, p) for p in range(4)]
    occasions += [small(rng, (p + 1) % 4) for p in range(4)]
    return tables, occasions


def test_reset_apb(rng):
    tables = [table_mixed(rng)]
    occasions = [small(rng, p, antennas=2) for p in range(4)]
    occasions += [small(rng, (p + 3) % 4) for p in range(4)]
    return tables, occasions


def test_reset_both(rng):
    tables = [table_mixed(rng)]
    occasions = [small(rng, p, antennas=2) for p in range(4)]
    occasions += [small(rng, p) for p in range(4)]
    return tables, occasions


# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
def clip_plants(rng, bins, amplitude=30000):
    return [(n, rng.choice([-1, 1]) * amplitude, rng.choice([-1, 1]) * amplitude) for n in sorted(bins)]


def window_bins(s):
    return range(model.SIGNATURE_BINS * s, model.SIGNATURE_BINS * (s + 1))


def clipped_small(rng, dest):
    """A=1, R=1 with one clipped bin power and nothing else clipped."""
    plants = random_plants(rng, 5, 2000) + clip_plants(rng, [rng.randrange(model.BINS)])
    plants = sorted({n: (n, ai, aq) for n, ai, aq in plants}.values())
    return Occasion(dest, config(1, 1, 1, 2, 12), rng.getrandbits(32), 4, plants)


def test_overload(rng):
    """Each flag alone, both, neither; a pair of equal clipped occasions; one clipped and one clean."""
    tables = [table_mixed(rng)]
    power = clipped_small(rng, 0)
    energy = Occasion(1, config(2, 2, 8, 0, 20), rng.getrandbits(32), 4, clip_plants(rng, window_bins(40)))
    neither = Occasion(2, config(1, 1, 2, 2, 20), rng.getrandbits(32), 4, random_plants(rng, 8, 3000))
    both = Occasion(3, config(2, 2, 0, 0, 20), rng.getrandbits(32), 4, clip_plants(rng, window_bins(21)))
    first = clipped_small(rng, 2)
    second = Occasion(3, first.cfg, first.seed, first.ns, first.plants)
    sweep = clipped_small(rng, 2)
    clean = Occasion(2, config(1, 1, 2, 2, 12), rng.getrandbits(32), 4, random_plants(rng, 8, 3000))
    occasions = [power, energy, neither, both, first, second, sweep, clean]

    wanted = [model.FLAG_POWER_SATURATED, model.FLAG_ENERGY_SATURATED, 0,
              model.FLAG_POWER_SATURATED | model.FLAG_ENERGY_SATURATED,
              model.FLAG_POWER_SATURATED, model.FLAG_POWER_SATURATED, model.FLAG_POWER_SATURATED, 0]
    for occasion, flags in zip(occasions, wanted):
        assert occasion.solve(tables, 'A', '1.1').summary_flags() == flags
    return tables, occasions


# ----------------------------------------------------------------------------
# Re-arm, merger drain and core reset edges
# ----------------------------------------------------------------------------
NEIGHBOUR_TAIL = 16


def test_tail_rearm(rng):
    """Tails of repetition 0 and antenna 0 that the port drops, each followed by re-armed occasions.

    Occasions 0 to 2 are for partition 2, 3 and 4 for partition 1, 5 and 6 for partition 3.

    Occasions 7 to 22 come in eight rounds of two, one on each port of a pair, while the two
    partitions that no occasion of the round names are armed. Ports 0 and 1 take partitions 0 and
    3, ports 2 and 3 partitions 1 and 2, the pairs alternate from round to round and every second
    pair of rounds swaps the partitions between the ports. The partitions of a pair differ in both
    destination bits, so the armed ones are those that differ from a tail's partition in one bit.
    Rounds 0 to 3 hold one profile without tlast and a tail of NEIGHBOUR_TAIL beats, rounds 4 to 7
    two profiles with the same fault on profile 0, aborted after its last beat. Occasions 23 to 26
    follow on ports 0 to 3 for the partition of each port's last round.
    """
    tables = [table_mixed(rng)]
    occasions = [small(rng, 2, fault=(FAULT_MISS, 0, 0, 0)), small(rng, 2), small(rng, 2),
                 small(rng, 1, antennas=2, fault=(FAULT_TAG_MISS, 1, 0, 0x00)), small(rng, 1, antennas=2),
                 small(rng, 3, antennas=2, fault=(FAULT_MISS, 0, 0, 0)), small(rng, 3, antennas=2)]

    # the bench aborts occasion 5 after beat 200 of profile 0
    occasions[5].abort = ('accum', 201)
    wanted = [model.FLAG_MISSING_TLAST, 0, 0, model.FLAG_MISSING_TLAST | model.FLAG_TAG_MISMATCH, 0,
              model.FLAG_MISSING_TLAST, 0]

    # rounds with the other two partitions armed
    fault = (FAULT_MISS, 0, NEIGHBOUR_TAIL, 0)
    for number in range(8):
        pair = [(0, 3), (1, 2)][number % 2]
        if number // 2 % 2:
            pair = pair[::-1]
        for dest in pair:
            if number < 4:
                occasions.append(small(rng, dest, fault=fault))
            else:
                occasions.append(small(rng, dest, antennas=2, fault=fault))
                occasions[-1].abort = ('accum', model.BEATS)
            wanted.append(model.FLAG_MISSING_TLAST)
    occasions += [small(rng, occasions[19 + port].dest) for port in range(4)]
    wanted += [0] * 4

    for occasion, flags in zip(occasions, wanted):
        assert occasion.solve(tables, 'A', '1.1').summary_flags() & 0x0F == flags
    return tables, occasions


def test_abort_rearm(rng):
    """Aborts of a held partition followed by a re-armed occasion.

    Occasions 0 and 1 are for partition 2, 2 and 3 for partition 3, 4 and 5 for partition 0.
    Occasion 4 is aborted at many points, so none of its beats may clip.
    """
    tables = [table_mixed(rng)]
    unclipped = Occasion(0, config(2, 1, 2, 2, 20), rng.getrandbits(32), 4, random_plants(rng, 8, 3000))
    occasions = [small(rng, 2, antennas=3), small(rng, 2, antennas=3),
                 small(rng, 3, antennas=3, fault=(FAULT_MISS, 0, 40, 0)), small(rng, 3, antennas=3),
                 unclipped, small(rng, 0)]
    occasions[0].abort = ('accum', model.BEATS)
    occasions[2].abort = ('accum', model.BEATS)
    occasions[4].abort = ('accum', 0)
    wanted = [0, 0, model.FLAG_MISSING_TLAST, 0, 0, 0]
    for occasion, flags in zip(occasions, wanted):
        assert occasion.solve(tables, 'A', '1.1').summary_flags() & 0x0F == flags
    assert unclipped.summary_flags() == 0
    return tables, occasions


def test_fifo_drain(rng):
    """Every signature detected on four one-profile occasions: 260 words."""
    tables = [table_every(rng)]
    occasions = [small(rng, p) for p in range(4)]
    for occasion in occasions:
        assert len(occasion.solve(tables, 'A', '1.1').words) == model.SIGNATURES + 1
    return tables, occasions


def test_reset_edges(rng):
    """A round on the four partitions, and occasion 4 for partition 0, aborted while armed."""
    tables = [table_mixed(rng)]
    occasions = [small(rng, p) for p in range(4)] + [small(rng, 0)]
    occasions[4].abort = ('accum', 0)
    return tables, occasions


RELEASE_TESTS = {
    'overload':    (test_overload, 1101),
    'tail_rearm':  (test_tail_rearm, 1102),
    'abort_rearm': (test_abort_rearm, 1103),
    'fifo_drain':  (test_fifo_drain, 1104),
    'reset_edges': (test_reset_edges, 1105),
}


# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
FIVE_WINDOW_OFFSETS = [d for d in range(1, 64) if d % 16]


def table_five_windows(rng):
    """Type B with five distinct windows for every signature, the detection time's worst case."""
    return [model.table_entry(1, model.SET_TYPE_B, rng.choice(FIVE_WINDOW_OFFSETS), rng.randint(0x200, 0x380),
                              reserved=rng.randint(0, 3))
            for _ in range(model.SIGNATURES)]


def full_rate_typeb(rng, table=0):
    ranks = [6, 10, 14, 18]
    return [Occasion(p, config(16, 4, 6, 6, ranks[p]), rng.getrandbits(32), 3, random_plants(rng, 24), table)
            for p in range(4)]


def workload_b(rng, tables, occasions):
    """Revision A's workload round, then four partitions on type-B tables of five windows."""
    tables = tables + [table_five_windows(rng)]
    return tables, occasions + full_rate_typeb(rng, len(tables) - 1)


def test_typeb_full_rate(rng):
    tables = [table_five_windows(rng)]
    return tables, full_rate_typeb(rng)


def table_write_plants(rng, signatures, offsets):
    """A strong preamble in w3 of each rewritten entry's old d and in w4 of its new d."""
    plants = random_plants(rng, 6, 3000)
    for s in signatures:
        for code, d in zip((3, 4), offsets[s]):
            n = 16 * model.code_window(s, d, code) + rng.randrange(16)
            plants.append((n, rng.choice([-1, 1]) * rng.randint(20000, 30000), rng.randint(-3000, 3000)))
    return plants


def rewrite_offsets(rng, signatures):
    """Old and new d of each rewritten entry, with the planted windows apart from every rewritten signature."""
    used = set(signatures)
    offsets = {}
    for s in signatures:
        while True:
            pair = (rng.choice(FIVE_WINDOW_OFFSETS), rng.choice(FIVE_WINDOW_OFFSETS))
            windows = {model.code_window(s, pair[0], 3), model.code_window(s, pair[1], 4)}
            if len(windows) == 2 and not windows & used:
                break
        used |= windows
        offsets[s] = pair
    return offsets


def test_typeb_table_write(rng):
    """Tables 0 and 1 for a write before detection, tables 2 and 3 for writes during it.

    Table 1 is table 0 with entries 0 to 11 rewritten, and table 3 is table 2
    with entries 40 to 47 rewritten to another d and mask.  Occasions 0 to 3
    expect table 1, 4 to 7 table 2 and 8 to 11 the same beats with table 3.
    """
    first = table_five_windows(rng)
    second = list(first)
    for s in range(12):
        second[s] = model.table_entry(1, model.SET_TYPE_B, rng.choice(FIVE_WINDOW_OFFSETS), rng.randint(0x100, 0x300),
                                      mask=rng.randint(0, 31))
    rewritten = list(range(40, 48))
    offsets = rewrite_offsets(rng, rewritten)
    third = table_five_windows(rng)
    fourth = list(third)
    for s in rewritten:
        third[s] = model.table_entry(1, model.SET_TYPE_B, offsets[s][0], 0x180)
        fourth[s] = model.table_entry(1, model.SET_TYPE_B, offsets[s][1], 0x180, mask=1 << rng.randint(0, 2))
    tables = [first, second, third, fourth]

    before = [Occasion(p, config(2, 1, 1, 2, 12), rng.getrandbits(32), 4, random_plants(rng, 12), 1)
              for p in range(4)]
    during = []
    for p in range(4):
        plants = table_write_plants(rng, rewritten, offsets)
        during.append(Occasion(p, config(1, 2, 1, 2, 12), rng.getrandbits(32), 4, plants, 2))
    again = [Occasion(o.dest, o.cfg, o.seed, o.ns, o.plants, 3) for o in during]
    codes = set()
    for occasion in during + again:
        occasion.solve(tables, 'B')
        planted = {n for n, _, _ in occasion.plants}
        sent = {model.decode_word(word)['signature']: word for word in occasion.words[:-1]}
        for s in rewritten:
            assert s in sent and model.peak_bin(sent[s], tables[occasion.table][s]) in planted
            codes.add(model.decode_word(sent[s])['code'])
    assert 0 not in codes and {3, 4} <= codes
    return tables, before + during + again


REVISION_B_CHANGES = {'workload': workload_b}

TYPEB_TESTS = {
    'typeb_full_rate':  (test_typeb_full_rate, 1201),
    'typeb_table_write': (test_typeb_table_write, 1202),
}


TESTS = {
    'workload':   (test_workload, 101),
    'contention': (test_contention, 202),
    'abort':      (test_abort, 303),
    'framing':    (test_framing, 404),
    'fifo':       (test_fifo, 505),
    'regs':       (test_regs, 606),
    'reset_core': (test_reset_core, 707),
    'reset_apb':  (test_reset_apb, 808),
    'reset_both': (test_reset_both, 909),
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def case_words(tables, occasions):
    records = [occasion.record() for occasion in occasions]
    address = 1 + len(occasions) + 64 * len(tables)
    index = []
    for record in records:
        index.append(address)
        address += len(record)
    words = [(MAGIC << 48) | (FORMAT << 32) | (len(tables) << 16) | len(occasions)] + index
    for table in tables:
        words += table
    for record in records:
        words += record
    return words


def case_text(tables, occasions, revision='A', release='1.0'):
    for occasion in occasions:
        occasion.solve(tables, revision, release)
    lines = ['// generated by model/gen_top_cases.py']
    lines += ['%016x' % word for word in case_words(tables, occasions)]
    return '\n'.join(lines) + '\n'


def case_name(name, revision, release):
    return 'top_%s%s%s.hex' % (name, '_b' if revision == 'B' and name not in TYPEB_TESTS else '',
                               '_r11' if release == '1.1' else '')


def case_files(revision, names, release='1.0'):
    """(file name, text, occasions) of each test; revision B leaves out tests whose words equal A's."""
    for name in names:
        if name in TYPEB_TESTS:
            if revision == 'B':
                build, seed = TYPEB_TESTS[name]
                tables, occasions = build(random.Random(seed))
                yield case_name(name, 'B', release), case_text(tables, occasions, 'B', release), occasions
            continue
        build, seed = (RELEASE_TESTS if name in RELEASE_TESTS else TESTS)[name]
        tables, occasions = build(random.Random(seed))
        text = case_text(tables, occasions, 'A', release)
        if revision == 'A':
            yield case_name(name, 'A', release), text, occasions
            continue
        if name in REVISION_B_CHANGES:
            tables, occasions = REVISION_B_CHANGES[name](random.Random(seed + 1000), tables, occasions)
        if name == 'regs':
            # a type-B entry's mask counts in revision B, so the rewrite keeps it
            tables[1] = [(entry & ~(31 << 20)) | (tables[0][s] & (31 << 20))
                         if model.decode_entry(entry)['set_type'] == model.SET_TYPE_B else entry
                         for s, entry in enumerate(tables[1])]
        text_b = case_text(tables, occasions, 'B', release)
        if text_b != text:
            yield case_name(name, 'B', release), text_b, occasions


def release_names(revision, release):
    names = sorted(TESTS) + (sorted(TYPEB_TESTS) if revision == 'B' else [])
    return names + (sorted(RELEASE_TESTS) if release == '1.1' else [])


def main():
    parser = argparse.ArgumentParser(description='Write the case files of the top-level testbench.')
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument('--out', default=os.path.join(root, 'tests', 'cases'), help='output directory')
    parser.add_argument('--check', action='store_true', help='compare with the files instead of writing them')
    parser.add_argument('--revision', choices=('A', 'B'), default='A',
                        help='revision whose results the files hold; B writes top_*_b.hex and top_typeb_*.hex')
    parser.add_argument('--release', choices=('1.0', '1.1'),
                        help='release whose results the files hold; 1.1 writes top_*_r11.hex (default 1.0, '
                             'and both for --check)')
    parser.add_argument('tests', nargs='*', help='tests to write (default all)')
    args = parser.parse_args()
    releases = [args.release] if args.release else (['1.0', '1.1'] if args.check else ['1.0'])

    stale = []
    for release in releases:
        names = args.tests or release_names(args.revision, release)
        for file_name, text, occasions in case_files(args.revision, names, release):
            path = os.path.join(args.out, file_name)
            if args.check:
                if not os.path.exists(path):
                    stale.append(path)
                    continue
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(path)
                continue
            with open(path, 'w') as out:
                out.write(text)
            flags = ' '.join('%02x' % occasion.summary_flags() for occasion in occasions)
            print('%-28s %3d occasions, summary flags %s' % (os.path.basename(path), len(occasions), flags))
    if stale:
        print('out of date: %s' % ' '.join(stale))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
