#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Case files for the partition testbench
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prach_model as pm  # noqa: E402

# ----------------------------------------------------------------------------
# Bench controls (see tests/cases/README.rst)
# ----------------------------------------------------------------------------
MAGIC          = 0x5052414348
FORMAT         = 1
FORMAT_TIMING  = 2

ABORT_NONE     = 0
ABORT_ACCUM    = 1
ABORT_WINDOW   = 2
ABORT_DETECT   = 3
ABORT_REQUEST  = 4
ABORT_LATE     = 5

RESET_NONE     = 0
RESET_ACCUM    = 1
RESET_WINDOW   = 2
RESET_DETECT   = 3
RESET_LATE     = 4

RPT_READY      = 0
RPT_RANDOM     = 1
RPT_BURST      = 2

IN_FULL        = 0
IN_RANDOM      = 1
IN_BURST       = 2

THR_FIXED      = 0
THR_RANDOM     = 1
THR_SINGLE     = 2
THR_LATENCY    = 3

OPT_IDLE_ABORT = 1 << 0
OPT_BUSY_ARM   = 1 << 1
OPT_ARM_AT_END = 1 << 2
OPT_FIGURE     = 1 << 3
OPT_REUSE      = 1 << 4
OPT_TRAIL      = 1 << 5

RESET_CYCLES   = 16

# Window pass bounds used to judge an abort in it.  Reads take two bins a
# cycle after the last beat, and a window is written well within WINDOW_LAG
# cycles of its last read.
WINDOW_LAG     = 40


# ----------------------------------------------------------------------------
# Occasion description
# ----------------------------------------------------------------------------
class Occasion:
    def __init__(self, note, cfg, seed, noise_shift, plants=(), table=None, segments=None,
                 abort=(ABORT_NONE, 0), reset=(RESET_NONE, 0), rpt=RPT_READY, inflow=IN_FULL,
                 thr=THR_RANDOM, options=0, gap=0, latency=0, paced=False, late_table=None, swap_after=0):
        self.note = note
        self.cfg = dict(cfg)
        self.seed = seed & pm.MASK32
        self.noise_shift = noise_shift
        self.plants = list(plants)
        self.table = list(table) if table is not None else [0] * 64
        antennas = self.cfg['antennas'] + 1
        profiles = pm.profiles_of(self.cfg)
        if segments is None:
            segments = [normal_segment(k, antennas) for k in range(profiles)]
        self.segments = segments
        self.abort = abort
        self.reset = reset
        self.rpt = rpt
        self.inflow = inflow
        self.thr = thr
        self.options = options
        self.gap = gap
        self.dest = seed & 3
        self.latency = latency
        self.paced = paced
        self.late_table = list(late_table) if late_table is not None else None
        self.swap_after = swap_after

    def read_table(self):
        """The table the partition reads: the late one when the bench swaps it in."""
        return self.late_table if self.late_table is not None else self.table


def make_cfg(antennas, repetitions, input_shift, window_shift, noise_rank):
    return {'antennas': antennas - 1, 'repetitions': repetitions - 1, 'input_shift': input_shift,
            'window_shift': window_shift, 'noise_rank': noise_rank}


def normal_segment(k, antennas):
    return (k, pm.profile_tag(k, antennas), 0, pm.BEATS, 1)


def presented_beats(occ):
    """Beats of the segments in order, as the bench presents them."""
    plants = pm.plant_map(occ.plants)
    beats = []
    for k, tag, first, count, tlast in occ.segments:
        tuser = (occ.dest << 6) | tag
        for index in range(count):
            b = first + index
            beats.append((pm.beat_data(occ.seed, k, b, occ.noise_shift, plants), tuser,
                          bool(tlast) and index == count - 1))
    return beats


def accepted_prefix(beats, cfg):
    framer = pm.Framer(pm.profiles_of(cfg), cfg['antennas'] + 1)
    for index, (_, tuser, tlast) in enumerate(beats):
        if framer.accept(tuser & 0x3F, tlast).occasion_end:
            return index + 1
    raise ValueError('segments end before the occasion is complete')


# ----------------------------------------------------------------------------
# Building blocks
# ----------------------------------------------------------------------------
def bin_total(occ, n):
    """Accumulated power of bin n over all profiles of an unframed occasion."""
    plants = pm.plant_map(occ.plants)
    total = 0
    for k in range(pm.profiles_of(occ.cfg)):
        i, q = pm.sample(occ.seed, k, n, occ.noise_shift, plants)
        total += pm.bin_power(i, q, occ.cfg['input_shift'])
    return total


def reference(occ, revision='A', release='1.0', abort_after=None):
    beats = presented_beats(occ)
    count = accepted_prefix(beats, occ.cfg)
    partition = pm.Partition(revision=revision, release=release)
    partition.acc = [0] * pm.BINS
    return partition.run(beats[:count], occ.cfg, occ.table, abort_after)


def random_table(rng, scale_of, enable_rate=0.85):
    table = []
    for s in range(64):
        set_type = rng.choice([0, 1, 1, 1, 2, 3])
        d = rng.choice([0, 1, 5, 10, 16, 21, 32, 48, 63, rng.randrange(64)])
        table.append(pm.table_entry(enable=int(rng.random() < enable_rate), set_type=set_type, d=d,
                                    scale=scale_of(s, set_type, d), mask=rng.randrange(32),
                                    reserved=rng.randrange(4)))
    return table


def scale_for_margin(windows, margin):
    return max(0, min(0xFFF, int(round(256 * windows * margin))))


def windows_of(s, set_type, d):
    entry = pm.table_entry(set_type=set_type, d=d)
    return len(pm.signature_windows(s, entry))


def margin_table(rng, margins, enable_rate=0.85):
    return random_table(rng, lambda s, t, d: scale_for_margin(windows_of(s, t, d), rng.choice(margins)),
                        enable_rate)


def planted_windows(rng, windows, amplitudes):
    plants = []
    for w in windows:
        offset = rng.randrange(16)
        amplitude = rng.choice(amplitudes)
        plants.append((16 * w + offset, amplitude, rng.randrange(-amplitude // 2, amplitude // 2 + 1)))
        if rng.random() < 0.5:
            other = (offset + rng.randrange(1, 16)) % 16
            plants.append((16 * w + other, amplitude // 3, -amplitude // 4))
    return plants


def fit_scales(occ, rng, detect_rate=0.6, revision='A'):
    """Put each enabled scale clearly above or below its own threshold ratio."""
    result = reference(occ, revision)
    table = []
    for s, entry in enumerate(occ.table):
        fields = pm.decode_entry(entry)
        taken = pm.signature_windows(s, entry, revision)
        combined = sum(result.energy[w] for w, _ in taken)
        floor = max(result.noise_floor, 1)
        ratio = combined * 256.0 / floor
        if rng.random() < detect_rate:
            scale = int(ratio * rng.uniform(0.5, 0.95))
        else:
            scale = int(ratio * rng.uniform(1.05, 1.6)) + 1
        fields['scale'] = max(0, min(0xFFF, scale))
        table.append(pm.table_entry(**fields))
    occ.table = table


def detection_count(occ):
    return len(reference(occ).detections)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_workload():
    rng = random.Random(101)
    occasions = []

    cfg = make_cfg(16, 4, 3, 2, 16)
    windows = [2, 9, 15, 22, 23, 30, 37, 41, 46, 50, 57, 62]
    plants = planted_windows(rng, windows, [1500, 2500, 4000, 6000, 8000])
    table = random_table(rng, lambda s, t, d: 0)
    doppler = {5: 10, 20: 16, 40: 32, 53: 48, 60: 0, 27: 1, 33: 63}
    for s, d in doppler.items():
        table[s] = pm.table_entry(set_type=pm.SET_TYPE_A, d=d, mask=rng.randrange(32))
    occ = Occasion('A=16 R=4 at full rate, Doppler groups and type A entries', cfg, 0x1234ABCD, 6,
                   plants, table, rpt=RPT_READY, inflow=IN_FULL, thr=THR_FIXED, options=OPT_FIGURE)
    fit_scales(occ, rng, 0.55)
    occasions.append(occ)

    cfg = make_cfg(1, 1, 2, 1, 8)
    plants = planted_windows(rng, [3, 44], [3000, 9000])
    occ = Occasion('A=1 R=1 after the full occasion', cfg, 0x0BADF00D, 4, plants,
                   margin_table(rng, [0.5, 0.9, 1.2, 2.0]), rpt=RPT_RANDOM, thr=THR_RANDOM)
    fit_scales(occ, rng)
    occasions.append(occ)
    return 'A=16 R=4 occasion at full rate; prints the occasion_cycles figure', occasions


def tie_plant(occ, base_bin, other_window, relation):
    """Plant in other_window whose stored peak relates to base_bin's as asked.

    Both bins carry a saturated I, so their power differs only through Q, which
    gives steps fine enough to place the totals exactly.  relation 'tie': raw
    total larger, stored (scaled) peak equal.  relation 'above': stored peak
    exactly one larger.
    """
    shift = pm.peak_shift(pm.profiles_of(occ.cfg))
    for base_aq in range(0, 40):
        occ.plants.append((base_bin, 40000, base_aq))
        raw_base = bin_total(occ, base_bin)
        for aq in range(0, 101):
            for sign in (1, -1):
                for offset in range(16):
                    n = 16 * other_window + offset
                    occ.plants.append((n, 40000, sign * aq))
                    raw_other = bin_total(occ, n)
                    if relation == 'tie' and raw_other > raw_base and raw_other >> shift == raw_base >> shift:
                        return offset
                    if relation == 'above' and raw_other >> shift == (raw_base >> shift) + 1:
                        return offset
                    occ.plants.pop()
        occ.plants.pop()
    raise ValueError('no plant found for %s' % relation)


def detected(occ, revision='A'):
    result = reference(occ, revision)
    return {pm.decode_word(w)['signature']: pm.decode_word(w) for w in result.detections}


def run_doppler():
    rng = random.Random(202)
    occasions = []

    # C1: signature 5, d = 10, preamble peak in window 15 at offset 9, window 5 noise
    cfg = make_cfg(2, 1, 1, 0, 20)
    plants = [(15 * 16 + 9, 5000, -2000), (15 * 16 + 3, 1500, 800)]
    plants += [(36 * 16 + 4, 3000, 1000), (4 * 16 + 11, 4200, -600)]
    plants += [(8 * 16 + 7, 4500, 0), (40 * 16 + 2, 1200, 300)]
    plants += [(61 * 16 + 14, 3500, 3500), (29 * 16 + 0, 2600, -2600)]
    plants += [(12 * 16 + 5, 3300, 0), (11 * 16 + 5, 1000, 0), (13 * 16 + 6, 1000, 0)]
    plants += [(50 * 16 + 1, 2800, 900)]
    table = [pm.table_entry(enable=0, scale=0xFFF) for _ in range(64)]
    table[5] = pm.table_entry(set_type=pm.SET_TYPE_A, d=10)
    table[20] = pm.table_entry(set_type=pm.SET_TYPE_A, d=16)
    table[40] = pm.table_entry(set_type=pm.SET_TYPE_A, d=32)
    table[8] = pm.table_entry(set_type=pm.SET_TYPE_A, d=32)
    table[45] = pm.table_entry(set_type=pm.SET_TYPE_A, d=48)
    table[12] = pm.table_entry(set_type=pm.SET_TYPE_A, d=0)
    table[13] = pm.table_entry(set_type=pm.SET_TYPE_A, d=1)
    table[11] = pm.table_entry(set_type=pm.SET_TYPE_A, d=63)
    table[50] = pm.table_entry(set_type=0, d=16, mask=31)
    table[29] = pm.table_entry(set_type=2, d=32, mask=5)
    table[61] = pm.table_entry(set_type=3, d=48, mask=17)
    table[0] = pm.table_entry(set_type=pm.SET_TYPE_A, d=32, reserved=3)
    occ = Occasion('C1 and d = 0, 1, 16, 32, 48, 63; set codes 0, 2, 3 unrestricted', cfg, 0x5EED0001, 4,
                   plants, table, rpt=RPT_RANDOM, thr=THR_RANDOM)
    for s in (5, 20, 40, 8, 45, 12, 13, 11, 50, 29, 61, 0):
        fields = pm.decode_entry(occ.table[s])
        fields['scale'] = 0
        occ.table[s] = pm.table_entry(**fields)
    result = reference(occ)
    assert result.peak_offset[5] != 9 and result.peak_value[15] > result.peak_value[5]
    floor = result.noise_floor
    for s in range(64):
        fields = pm.decode_entry(occ.table[s])
        if not fields['enable']:
            continue
        combined = sum(result.energy[w] for w, _ in pm.signature_windows(s, occ.table[s]))
        fields['scale'] = min(0xFFF, combined * 256 // floor - 1)
        occ.table[s] = pm.table_entry(**fields)
    fields = pm.decode_entry(occ.table[40])
    e40, e8 = result.energy[40], result.energy[8]
    fields['scale'] = (e40 + e8) * 256 // floor + 1
    assert (e40 + 2 * e8) * 256 > fields['scale'] * floor
    occ.table[40] = pm.table_entry(**fields)
    words = detected(occ)
    assert words[5]['timing_advance'] == 9
    assert 40 not in words and 8 in words
    occasions.append(occ)

    # peak ties: equal raw totals, equal scaled peaks, scaled peak one larger
    cfg = make_cfg(1, 2, 7, 0, 10)
    occ = Occasion('peak ties between combined windows, A=1 R=2', cfg, 0x5EED0002, 8, [], None,
                   rpt=RPT_BURST, thr=THR_RANDOM)
    occ.plants += [(10 * 16 + 4, 40000, 40000), (15 * 16 + 7, 40000, 40000)]
    occ.plants += [(55 * 16 + 8, 5000, 0), (57 * 16 + 3, 40000, 40000), (53 * 16 + 12, 40000, 40000)]
    tie_plant(occ, 24 * 16 + 6, 27, 'tie')
    above = tie_plant(occ, 45 * 16 + 2, 41, 'above')
    occ.table = margin_table(rng, [0.5, 0.8, 1.3])
    occ.table[10] = pm.table_entry(set_type=pm.SET_TYPE_A, d=5, scale=0)
    occ.table[24] = pm.table_entry(set_type=pm.SET_TYPE_A, d=3, scale=0)
    occ.table[45] = pm.table_entry(set_type=pm.SET_TYPE_A, d=4, scale=0)
    occ.table[55] = pm.table_entry(set_type=pm.SET_TYPE_A, d=2, scale=0)
    words = detected(occ)
    assert words[10]['timing_advance'] == 4 and words[24]['timing_advance'] == 6
    assert words[45]['timing_advance'] == above and words[55]['timing_advance'] == 3
    occasions.append(occ)

    cfg = make_cfg(2, 1, 2, 0, 16)
    plants = planted_windows(rng, [1, 7, 17, 33, 49, 58], [2000, 3000, 5000])
    occ = Occasion('random type A table, A=2 R=1', cfg, 0x5EED0003, 7, plants,
                   margin_table(rng, [0.5, 1.0]), rpt=RPT_READY, thr=THR_SINGLE)
    fit_scales(occ, rng)
    occasions.append(occ)
    return 'combined windows for Doppler offsets and the peak choice', occasions


def run_saturate():
    rng = random.Random(303)
    occasions = []

    cfg = make_cfg(2, 1, 0, 0, 15)
    table = [pm.table_entry(enable=0) for _ in range(64)]
    limits = [(pm.SET_TYPE_A, 16, 0x2FF), (pm.SET_TYPE_A, 16, 0x300), (0, 0, 0xFF), (0, 0, 0x100),
              (pm.SET_TYPE_A, 32, 0x1FF), (pm.SET_TYPE_A, 32, 0x200), (pm.SET_TYPE_A, 0, 0xFF),
              (pm.SET_TYPE_A, 0, 0x100), (3, 32, 0xFF), (2, 16, 0x100), (pm.SET_TYPE_A, 48, 0x2FF),
              (pm.SET_TYPE_A, 48, 0x300)]
    for s in range(64):
        set_type, d, scale = limits[s % len(limits)]
        table[s] = pm.table_entry(set_type=set_type, d=d, scale=scale, mask=rng.randrange(32))
    occ = Occasion('full-scale input, all energies and the floor saturated', cfg, 0x5A7A0001, 0, [], table,
                   rpt=RPT_RANDOM, thr=THR_RANDOM)
    result = reference(occ)
    assert all(e == pm.ENERGY_MAX for e in result.energy) and result.noise_floor == pm.ENERGY_MAX
    assert [pm.decode_word(w)['signature'] for w in result.detections] == list(range(0, 64, 2))
    occasions.append(occ)

    # C3: accumulated peaks above 24 bits, scaled by ceil(log2 P) = 2 for P = 3
    cfg = make_cfg(3, 1, 6, 1, 5)
    occ = Occasion('peak scaling for P = 3, peaks above 2^24', cfg, 0x5A7A0002, 8, [], None,
                   rpt=RPT_BURST, thr=THR_RANDOM)
    occ.plants = [(10 * 16 + 3, 25300, 0), (15 * 16 + 12, 26930, 0), (20 * 16 + 9, 14600, 0)]
    occ.plants += [(16 * w + j, 32767, 32767) for w in (60, 61) for j in range(16)]
    tie_plant(occ, 30 * 16 + 6, 37, 'tie')
    above = tie_plant(occ, 50 * 16 + 0, 46, 'above')
    occ.table = margin_table(rng, [0.6, 1.1])
    occ.table[10] = pm.table_entry(set_type=pm.SET_TYPE_A, d=5, scale=0)
    occ.table[20] = pm.table_entry(set_type=pm.SET_TYPE_A, d=40, scale=0)
    occ.table[30] = pm.table_entry(set_type=pm.SET_TYPE_A, d=7, scale=0)
    occ.table[50] = pm.table_entry(set_type=pm.SET_TYPE_A, d=4, scale=0)
    occ.table[61] = pm.table_entry(set_type=pm.SET_TYPE_A, d=1, scale=0)
    raw10, raw15 = bin_total(occ, 10 * 16 + 3), bin_total(occ, 15 * 16 + 12)
    assert pm.POWER_MAX < raw10 < raw15 and raw10 & pm.POWER_MAX > raw15 & pm.POWER_MAX
    result = reference(occ)
    assert result.energy[60] == pm.ENERGY_MAX and result.energy[61] == pm.ENERGY_MAX
    words = detected(occ)
    assert words[10]['timing_advance'] == 12 and words[20]['timing_advance'] == 0
    assert words[30]['timing_advance'] == 6 and words[50]['timing_advance'] == above
    assert words[61]['timing_advance'] == 0
    occasions.append(occ)

    cfg = make_cfg(5, 1, 1, 3, 25)
    plants = planted_windows(rng, [0, 13, 26, 39, 52, 63], [20000, 32767])
    occ = Occasion('P = 5, peak shift 3, strong plants', cfg, 0x5A7A0003, 2, plants,
                   margin_table(rng, [0.5, 1.0]), rpt=RPT_READY, thr=THR_FIXED)
    fit_scales(occ, rng)
    occasions.append(occ)
    # peak shifts 4 and 5: a raw tie broken by scaling and a scaled peak one larger
    for antennas, repetitions, seed in ((9, 1, 0x5A7A0004), (9, 2, 0x5A7A0005)):
        cfg = make_cfg(antennas, repetitions, 6, 4, 20)
        occ = Occasion('peak scaling for P = %d' % (antennas * repetitions), cfg, seed, 8, [], None,
                       rpt=RPT_RANDOM, thr=THR_RANDOM)
        tie_plant(occ, 7 * 16 + 5, 19, 'tie')
        above = tie_plant(occ, 33 * 16 + 14, 21, 'above')
        occ.table = margin_table(rng, [0.6, 1.1])
        occ.table[7] = pm.table_entry(set_type=pm.SET_TYPE_A, d=12, scale=0)
        occ.table[33] = pm.table_entry(set_type=pm.SET_TYPE_A, d=52, scale=0)
        words = detected(occ)
        assert words[7]['timing_advance'] == 5 and words[33]['timing_advance'] == above
        occasions.append(occ)

    return 'saturated energies and peak scaling', occasions


def run_framing():
    rng = random.Random(404)
    occasions = []
    cfg2 = make_cfg(2, 1, 1, 1, 15)
    cfg1 = make_cfg(1, 2, 4, 1, 15)
    plants = planted_windows(rng, [6, 19, 34, 47, 55], [2500, 4000, 6000])

    def occasion(note, cfg, seed, segments=None):
        occ = Occasion(note, cfg, seed, 6, plants, margin_table(rng, [0.6, 1.0, 1.3]), segments,
                       rpt=RPT_RANDOM, inflow=IN_RANDOM, thr=THR_RANDOM)
        fit_scales(occ, rng)
        return occ

    tag = pm.profile_tag
    occasions.append(occasion('baseline, A=2', cfg2, 0xF0000001))
    occasions.append(occasion('early tlast in profile 1 at beat 300', cfg2, 0xF0000002,
                              [(0, tag(0, 2), 0, 512, 1), (1, tag(1, 2), 0, 301, 1)]))
    occasions.append(occasion('baseline after an early tlast', cfg2, 0xF0000003))
    occasions.append(occasion('C5: tlast on beat 513 of profile 0, two extra beats discarded', cfg2, 0xF0000004,
                              [(0, tag(0, 2), 0, 514, 1), (1, tag(1, 2), 0, 512, 1)]))
    occasions.append(occasion('missing tlast in profile 0, discard ends at the next tag', cfg2, 0xF0000005,
                              [(0, tag(0, 2), 0, 515, 0), (1, tag(1, 2), 0, 512, 1)]))
    occasions.append(occasion('tag mismatch in profile 1, accumulated as profile 1', cfg2, 0xF0000006,
                              [(0, tag(0, 2), 0, 512, 1), (1, 0x23, 0, 512, 1)]))
    occasions.append(occasion('A=1 R=2: tag mismatch in profile 0, missing tlast in the last profile',
                              cfg1, 0xF0000007, [(0, 0x11, 0, 512, 1), (1, tag(1, 1), 0, 512, 0)]))
    occasions.append(occasion('early tlast at beat 200 of profile 0 keeps stale bins', cfg1, 0xF0000008,
                              [(0, tag(0, 1), 0, 201, 1), (1, tag(1, 1), 0, 512, 1)]))
    occasions.append(occasion('tlast on beat 0 of profile 1', cfg1, 0xF0000009,
                              [(0, tag(0, 1), 0, 512, 1), (1, tag(1, 1), 0, 1, 1)]))
    occasions.append(occasion('baseline after the framing errors', cfg2, 0xF000000A))

    # profiles of a few beats rewrite the same rows within the accumulator's pipeline
    cfg8 = make_cfg(8, 1, 1, 1, 15)
    lengths = [512, 1, 1, 2, 3, 1, 4, 512]
    occ = occasion('profiles of 1 to 4 beats back to back, A=8', cfg8, 0xF000000B,
                   [(k, tag(k, 8), 0, n, 1) for k, n in enumerate(lengths)])
    occ.inflow = IN_FULL
    occasions.append(occ)
    cfg4 = make_cfg(2, 2, 1, 1, 15)
    lengths = [512, 2, 1, 512]
    occasions.append(occasion('short profiles with random gaps, A=2 R=2', cfg4, 0xF000000C,
                              [(k, tag(k, 2), 0, n, 1) for k, n in enumerate(lengths)]))
    return 'framing errors, each confined to its own occasion', occasions


def run_abort():
    rng = random.Random(505)
    occasions = []
    cfg = make_cfg(2, 1, 1, 1, 12)
    plants = planted_windows(rng, [3, 12, 21, 30, 39, 48, 57], [3000, 5000])

    def occasion(note, seed, segments=None, **controls):
        occ = Occasion(note, cfg, seed, 6, plants, margin_table(rng, [0.6, 1.0]), segments, **controls)
        fit_scales(occ, rng, 0.8)
        return occ

    tag = pm.profile_tag
    occasions.append(occasion('abort in accumulate at profile 1 beat 188, tag mismatch before it', 0xAB000001,
                              [(0, 0x05, 0, 512, 1), (1, tag(1, 2), 0, 512, 1)],
                              abort=(ABORT_ACCUM, 700), options=OPT_IDLE_ABORT, gap=12,
                              rpt=RPT_RANDOM, thr=THR_RANDOM))
    occasions.append(occasion('complete occasion after an abort', 0xAB000002, rpt=RPT_RANDOM, thr=THR_RANDOM))
    occasions.append(occasion('abort in the window pass', 0xAB000003, abort=(ABORT_WINDOW, 60),
                              rpt=RPT_RANDOM, thr=THR_RANDOM))
    occasions.append(occasion('C6: abort in detection after 2 words, early tlast before it', 0xAB000004,
                              [(0, tag(0, 2), 0, 512, 1), (1, tag(1, 2), 0, 400, 1)],
                              abort=(ABORT_DETECT, 2), rpt=RPT_RANDOM, thr=THR_RANDOM))
    occasions.append(occasion('abort in the cycle after the arm', 0xAB000005, abort=(ABORT_ACCUM, 0),
                              thr=THR_RANDOM))
    occasions.append(occasion('abort in detection after 7 words, table at full speed', 0xAB000006,
                              abort=(ABORT_DETECT, 7), rpt=RPT_READY, thr=THR_SINGLE))
    occasions.append(occasion('complete occasion, arm strobes while busy and at the end', 0xAB000007,
                              options=OPT_IDLE_ABORT | OPT_BUSY_ARM | OPT_ARM_AT_END, gap=5,
                              rpt=RPT_BURST, thr=THR_RANDOM))
    occasions.append(occasion('abort while table request 10 is accepted', 0xAB000008,
                              abort=(ABORT_REQUEST, 9), rpt=RPT_READY, thr=THR_SINGLE))
    occasions.append(occasion('abort while table request 1 is accepted', 0xAB000009,
                              abort=(ABORT_REQUEST, 0), rpt=RPT_RANDOM, thr=THR_FIXED))

    # aborts in the last cycles before detection, timed from the previous occasion
    cfg1 = make_cfg(1, 1, 1, 1, 12)
    for late in range(1, 9):
        occ = Occasion('abort %d cycles before the first table request' % late, cfg1, 0xAB000100 + late, 6,
                       plants, margin_table(rng, [0.6, 1.0]), abort=(ABORT_LATE, late), thr=THR_RANDOM)
        fit_scales(occ, rng, 0.8)
        occasions.append(occ)
    occ = Occasion('complete occasion after the late aborts', cfg1, 0xAB000200, 6, plants,
                   margin_table(rng, [0.6, 1.0]), rpt=RPT_RANDOM, thr=THR_RANDOM)
    fit_scales(occ, rng, 0.8)
    occasions.append(occ)
    for occ in occasions:
        if occ.abort[0] in (ABORT_DETECT, ABORT_REQUEST):
            assert detection_count(occ) > occ.abort[1] + 6
    return 'abort in every phase and the occasions after it', occasions


def run_stalls():
    rng = random.Random(606)
    occasions = []
    cfg = make_cfg(2, 2, 2, 2, 22)
    plants = planted_windows(rng, [2, 11, 25, 38, 44, 59], [2500, 4500, 7000])
    for index, (rpt, inflow) in enumerate([(RPT_BURST, IN_RANDOM), (RPT_RANDOM, IN_BURST),
                                           (RPT_BURST, IN_BURST)]):
        occ = Occasion('random stalls %d' % index, cfg, 0x57A10000 + index, 5, plants,
                       margin_table(rng, [0.5, 0.9, 1.4]), rpt=rpt, inflow=inflow, thr=THR_RANDOM,
                       options=OPT_BUSY_ARM)
        fit_scales(occ, rng, 0.9)
        occasions.append(occ)
    return 'random back-pressure on every interface', occasions


def run_reset():
    rng = random.Random(707)
    occasions = []
    plants = planted_windows(rng, [4, 18, 27, 36, 52], [3000, 5000])

    def occasion(note, cfg, seed, **controls):
        occ = Occasion(note, cfg, seed, 5, plants, margin_table(rng, [0.6, 1.0]), **controls)
        fit_scales(occ, rng, 0.8)
        return occ

    cfg2 = make_cfg(2, 1, 2, 1, 6)
    cfg1 = make_cfg(1, 1, 1, 0, 27)
    occasions.append(occasion('reset in accumulate after 600 beats', cfg2, 0x2E5E0001,
                              reset=(RESET_ACCUM, 600), inflow=IN_RANDOM))
    occasions.append(occasion('arm and first beat in the first cycle out of reset', cfg1, 0x2E5E0002,
                              rpt=RPT_RANDOM, thr=THR_RANDOM))
    occasions.append(occasion('reset in detection after 3 words', cfg2, 0x2E5E0003,
                              reset=(RESET_DETECT, 3), rpt=RPT_RANDOM, thr=THR_RANDOM))
    occasions.append(occasion('complete occasion after a reset in detection', cfg1, 0x2E5E0004,
                              thr=THR_RANDOM))
    occasions.append(occasion('reset in the window pass', cfg2, 0x2E5E0005, reset=(RESET_WINDOW, 100)))
    occasions.append(occasion('complete occasion after a reset in the window pass', cfg2, 0x2E5E0006,
                              rpt=RPT_BURST, thr=THR_RANDOM))
    # resets in the last cycles before detection, each followed by a complete occasion
    for late in range(1, 17):
        occasions.append(Occasion('reset %d cycles before the first table request' % late, cfg1, 0x2E5E0100 + late,
                                  5, plants, occasions[-1].table, [(0, 0, 0, 1, 1)], reset=(RESET_LATE, late),
                                  thr=THR_RANDOM))
        occasions.append(occasion('complete occasion after a late reset', cfg1, 0x2E5E0200 + late,
                                  rpt=RPT_RANDOM, thr=THR_RANDOM))
    for occ in occasions:
        if occ.reset[0] == RESET_DETECT:
            assert detection_count(occ) > occ.reset[1] + 6
    return 'reset at its minimum length in the middle of traffic', occasions


def run_small():
    rng = random.Random(808)
    occasions = []
    plants = planted_windows(rng, [0, 9, 31, 32, 63], [4000, 8000])

    def occasion(note, cfg, seed, margins=(0.6, 1.0, 1.4), rate=0.7, **controls):
        table = [pm.table_entry(enable=int(rng.random() < 0.85), set_type=rng.choice([0, 2, 3]),
                                d=rng.randrange(64), mask=rng.randrange(32), reserved=rng.randrange(4))
                 for _ in range(64)]
        occ = Occasion(note, cfg, seed, 4, plants, table, **controls)
        fit_scales(occ, rng, rate)
        return occ

    occasions.append(occasion('rank 0', make_cfg(1, 1, 0, 0, 0), 0x50000001, thr=THR_RANDOM))
    occasions.append(occasion('rank 31', make_cfg(1, 1, 0, 1, 31), 0x50000002, thr=THR_SINGLE))
    occasions.append(occasion('rank 100 taken as 31', make_cfg(1, 1, 3, 0, 100), 0x50000003, thr=THR_RANDOM,
                              rpt=RPT_RANDOM))
    occasions.append(occasion('rank 127, arm strobe when the summary leaves', make_cfg(1, 1, 1, 2, 127),
                              0x50000004, options=OPT_ARM_AT_END, rpt=RPT_RANDOM))
    occasions.append(occasion('rank 32 taken as 31', make_cfg(1, 1, 2, 2, 32), 0x50000005))

    occ = Occasion('input and window shift 15, zero floor', make_cfg(1, 1, 15, 15, 7), 0x50000006, 4,
                   [(5 * 16 + 1, 32767, 32767), (40 * 16 + 8, 32767, -32768)] +
                   [(16 * 50 + j, 32767, 32767) for j in range(16)],
                   [pm.table_entry(scale=rng.choice([0, 1, 0xFFF]), set_type=rng.choice([0, 2, 3]), d=rng.randrange(64))
                    for _ in range(64)], thr=THR_RANDOM)
    result = reference(occ)
    assert result.noise_floor == 0
    assert [pm.decode_word(w)['signature'] for w in result.detections] == [5, 40, 50]
    occasions.append(occ)

    occ = Occasion('every signature detected', make_cfg(1, 1, 4, 0, 5), 0x50000007, 3, plants,
                   [pm.table_entry(set_type=0, scale=0, d=rng.randrange(64)) for _ in range(64)],
                   rpt=RPT_BURST, thr=THR_RANDOM)
    assert detection_count(occ) == 64
    occasions.append(occ)

    occ = Occasion('every signature disabled', make_cfg(1, 1, 4, 0, 5), 0x50000008, 3, plants,
                   [pm.table_entry(enable=0, set_type=1, d=3, scale=0) for _ in range(64)], thr=THR_RANDOM)
    occasions.append(occ)
    occasions.append(occasion('rank 31 with the table at full speed', make_cfg(1, 1, 0, 0, 31), 0x50000009,
                              thr=THR_FIXED, rpt=RPT_READY))
    occasions.append(occasion('rank 64 taken as 31', make_cfg(1, 1, 1, 1, 64), 0x5000000A, rpt=RPT_RANDOM))

    # noise windows in a chosen order, about 16,000 apart, so the floor shows every sorter entry
    depth = pm.SORT_DEPTH
    width = pm.noise_window_bins(depth)
    shuffled = list(range(depth))
    rng.shuffle(shuffled)
    orders = [('rising', list(range(depth))), ('falling', list(range(depth - 1, -1, -1))), ('shuffled', shuffled)]
    for index, (name, order) in enumerate(orders):
        seed = 0x50000100 + index
        sweep_plants = [(width * j + rng.randrange(width), 1024 + 16 * position, 0) for position, j in enumerate(order)]
        occ = Occasion('sorter, %s energies, rank 0' % name, make_cfg(1, 1, 0, 0, 0), seed, 15, sweep_plants,
                       margin_table(rng, [0.6, 1.0]), thr=THR_SINGLE)
        fit_scales(occ, rng)
        result = reference(occ)
        assert sorted(result.noise) == [result.noise[j] for j in order]
        assert len(set(result.noise)) == depth
        assert {n // 16 % 2 for n, _, _ in sweep_plants} == {0, 1}
        occasions.append(occ)

        # thresholds that the floor crosses at ranks 2, 6, ..., 30, on windows that hold a plant
        crossings = list(range(2, depth, 4))
        table = [pm.table_entry(enable=0, scale=rng.randrange(4096)) for _ in range(64)]
        signatures = rng.sample(sorted({n // 16 for n, _, _ in sweep_plants}), len(crossings))
        for crossing, s in zip(crossings, signatures):
            set_type = rng.choice([0, 1])
            entry = pm.table_entry(set_type=set_type, d=rng.randrange(1, 64))
            combined = sum(result.energy[w] for w, _ in pm.signature_windows(s, entry))
            floor = result.noise[order[crossing]]
            table[s] = pm.table_entry(set_type=set_type, d=pm.decode_entry(entry)['d'],
                                      scale=min(0xFFF, combined * 256 // floor))
        for crossing, s in zip(crossings, signatures):
            below = pm.detect(result.energy, result.peak_offset, result.peak_value, result.noise[order[crossing]],
                              table)
            above = pm.detect(result.energy, result.peak_offset, result.peak_value,
                              result.noise[order[crossing + 1]], table)
            assert s in [pm.decode_word(w)['signature'] for w in below]
            assert s not in [pm.decode_word(w)['signature'] for w in above]

        # a profile of one beat keeps every other bin, so each rank is read from the same energies
        for rank in range(1, depth):
            occasions.append(Occasion('sorter, %s energies, rank %d' % (name, rank), make_cfg(1, 1, 0, 0, rank),
                                      seed, 15, sweep_plants, table, [(0, 0, 0, 1, 1)],
                                      rpt=RPT_RANDOM if rank % 3 == 0 else RPT_READY, thr=THR_SINGLE))

    # sorter cleared at arm, whatever the last occasion left in it
    # Noise window 7 has its energy in bins 254 and 255 alone, because the noise
    # pipeline still holds the sum of that pair when the next arm clears the
    # sorter. The one-beat occasion after it reads rank 31 at a window shift 2
    # lower, so each of its energies lies above every entry left behind.
    for position in range(depth - 1):
        order = [j for j in range(depth) if j != 7]
        rng.shuffle(order)
        order.insert(position, 7)
        clear_plants = []
        for rank, j in enumerate(order):
            n = 254 + rng.randrange(2) if j == 7 else width * j + rng.randrange(width)
            clear_plants.append((n, 1024 + 16 * rank, 0))
        seed = 0x50000300 + position
        full = Occasion('sorter clear, noise window 7 at rank %d' % position,
                        make_cfg(1, 1, 2, 2, rng.randrange(depth)), seed, 15, clear_plants,
                        margin_table(rng, [0.6, 1.0]), rpt=RPT_RANDOM if position % 2 else RPT_READY,
                        thr=THR_SINGLE)
        fit_scales(full, rng)
        result = reference(full)
        assert result.noise[7] == sorted(result.noise)[position]
        assert len(set(result.noise)) == depth
        high = reference(Occasion('', make_cfg(1, 1, 2, 0, 0), seed, 15, clear_plants))
        assert min(high.noise) > max(result.noise)
        occasions.append(full)
        occasions.append(Occasion('sorter clear, rank 31 after rank %d' % position,
                                  make_cfg(1, 1, 2, 0, 31 + 32 * (position % 4)), seed, 15, clear_plants,
                                  full.table, [(0, 0, 0, 1, 1)], thr=THR_SINGLE))

    occasions.append(occasion('complete occasion after the sweeps, rank 14', make_cfg(1, 1, 0, 0, 14),
                              0x50000200))
    return 'A=1 R=1 occasions back to back, noise rank extremes', occasions


# ----------------------------------------------------------------------------
# Release 1.1 runs
# ----------------------------------------------------------------------------
def plain_table(rng, enable_rate=0.85):
    """Unrestricted entries only, so that both revisions give the same words."""
    return [pm.table_entry(enable=int(rng.random() < enable_rate), set_type=rng.choice([0, 3]), d=rng.randrange(64),
                           mask=rng.randrange(32), reserved=rng.randrange(4)) for _ in range(64)]


def profile_samples(occ, n, profiles):
    plants = pm.plant_map(occ.plants)
    return [pm.sample(occ.seed, k, n, occ.noise_shift, plants) for k in profiles]


def clip_plant(occ, n, clipped, clean):
    """Plant on bin n whose power clips in the profiles clipped and in none of clean.

    The profiles differ only in their noise, so the plant is searched along a
    few directions for an amplitude that puts the clipped profiles' samples
    past the saturation value and leaves the others below it.
    """
    shift = occ.cfg['input_shift']
    for di, dq in ((1, 1), (1, -1), (-1, 1), (-1, -1), (1, 0), (-1, 0), (0, 1), (0, -1)):
        for amplitude in range(0, 40000, 17):
            occ.plants.append((n, di * amplitude, dq * amplitude))
            if (all(pm.power_clipped(i, q, shift) for i, q in profile_samples(occ, n, clipped))
                    and not any(pm.power_clipped(i, q, shift) for i, q in profile_samples(occ, n, clean))):
                return
            occ.plants.pop()
    raise ValueError('no plant clips bin %d in profiles %s alone' % (n, clipped))


def exact_plant(occ, n, target, profiles, required=True):
    """Plant on bin n whose powers over the profiles add up to target, none of them clipped."""
    shift = occ.cfg['input_shift']
    noise = [pm.noise_bin(occ.seed, k, n, occ.noise_shift) for k in profiles]
    for ai in range(0, 8192):
        for aq in range(ai, 8192):
            total = 0
            for ni, nq in noise:
                i, q = pm.sat16(ni + ai), pm.sat16(nq + aq)
                if pm.power_clipped(i, q, shift):
                    total = None
                    break
                total += pm.bin_power(i, q, shift)
            if total is None or total > target:
                break
            if total == target:
                occ.plants.append((n, ai, aq))
                return True
    if required:
        raise ValueError('no plant gives %d on bin %d' % (target, n))
    return False


def window_total(occ, window, target):
    """Plants in signature window window whose accumulated bins add up to target exactly.

    Each bin takes the largest plant (181, Q) that leaves some of the total,
    with Q at most 8190, since (181, 8190) at input shift 2 gives exactly
    2^24 - 1 and the noise of 0 or -1 can only lower it.  The last bin makes
    up a remainder below 40,000 exactly, and where it cannot, the bin before
    it steps down.
    """
    assert occ.cfg['input_shift'] == 2 and occ.noise_shift == 15
    profiles = range(pm.profiles_of(occ.cfg))

    def bin_sum(n, q):
        occ.plants.append((n, 181, q))
        total = sum(pm.bin_power(i, qq, 2) for i, qq in profile_samples(occ, n, profiles))
        occ.plants.pop()
        return total

    n = 16 * window
    remaining = target
    chosen = []
    while remaining >= 40000:
        q = min(8190, math.isqrt(4 * remaining // len(profiles)) + 2)
        while bin_sum(n, q) >= remaining:
            q -= 1
        chosen.append((n, q))
        remaining -= bin_sum(n, q)
        n += 1
    last, q = chosen[-1]
    for _ in range(64):
        if exact_plant(occ, n, remaining, profiles, False):
            break
        remaining += bin_sum(last, q)
        q -= 1
        remaining -= bin_sum(last, q)
        chosen[-1] = (last, q)
    else:
        raise ValueError('no plants give %d in window %d' % (target, window))
    occ.plants += [(m, 181, qq) for m, qq in chosen]
    assert n < 16 * window + 16
    assert sum(bin_total(occ, m) for m in range(16 * window, 16 * window + 16)) == target


def fill_window(occ, window):
    """Every bin of signature window window at or just below 2^24 - 1 in every profile."""
    assert occ.cfg['input_shift'] == 2 and occ.noise_shift == 15
    occ.plants += [(16 * window + j, 181, 8190) for j in range(16)]


def expect_flags(occ, flags, revision='A'):
    abort_after = None
    if occ.abort[0] == ABORT_ACCUM:
        abort_after = ('accum', occ.abort[1])
    elif occ.abort[0] == ABORT_WINDOW:
        abort_after = ('window',) + window_abort_bins(occ.abort[1])
    result = reference(occ, revision, '1.1', abort_after)
    assert result.flags_allowed == {flags}, (occ.note, result.flags_allowed, flags)


def run_overload():
    rng = random.Random(1201)
    occasions = []
    tag = pm.profile_tag
    power, energy, aborted = pm.FLAG_POWER_SATURATED, pm.FLAG_ENERGY_SATURATED, pm.FLAG_ABORTED

    def occasion(note, cfg, seed, noise_shift, segments=None, **controls):
        return Occasion(note, cfg, seed, noise_shift, [], plain_table(rng), segments, **controls)

    def finish(occ, flags):
        fit_scales(occ, rng, 0.6)
        expect_flags(occ, flags)
        occasions.append(occ)

    # counted beats: the last one, in either lane, and the exact saturation value
    occ = occasion('power clipped on the last counted beat, upper bin, profile 1 of 2', make_cfg(2, 1, 6, 2, 12),
                   0x0F100001, 1, rpt=RPT_RANDOM, thr=THR_RANDOM)
    clip_plant(occ, 1023, [1], [0])
    finish(occ, power)
    occ = occasion('power clipped on the last counted beat, lower bin', make_cfg(1, 1, 6, 2, 12), 0x0F100002, 1,
                   thr=THR_FIXED)
    clip_plant(occ, 1022, [0], [])
    finish(occ, power)
    occ = occasion('bin powers of exactly 2^24 - 1 in both lanes', make_cfg(1, 1, 2, 0, 20), 0x0F100003, 15,
                   thr=THR_RANDOM)
    exact_plant(occ, 700, pm.POWER_MAX, [0])
    exact_plant(occ, 701, pm.POWER_MAX, [0])
    finish(occ, 0)
    occ = occasion('bin power of 2^24, one above the saturation value', make_cfg(1, 1, 2, 0, 20), 0x0F100004, 15,
                   thr=THR_RANDOM)
    i, q = pm.noise_bin(occ.seed, 0, 700, 15)
    occ.plants.append((700, 8192 - i, -q))
    assert pm.sample(occ.seed, 0, 700, 15, occ.plants) == (8192, 0)
    finish(occ, power)

    # beats that are not counted
    occ = occasion('clipped beats offered after the last beat', make_cfg(1, 1, 6, 2, 12), 0x0F100005, 1,
                   [(0, 0, 0, 512, 1), (5, 0, 100, 2, 1)], options=OPT_TRAIL, thr=THR_FIXED)
    clip_plant(occ, 200, [5], [0])
    clip_plant(occ, 203, [5], [0])
    finish(occ, 0)
    occ = occasion('clipped beat discarded after a missing tlast', make_cfg(2, 1, 6, 2, 12), 0x0F100006, 1,
                   [(0, tag(0, 2), 0, 512, 0), (9, tag(0, 2), 150, 2, 1), (1, tag(1, 2), 0, 512, 1)],
                   thr=THR_RANDOM)
    clip_plant(occ, 300, [9], [0, 1])
    clip_plant(occ, 303, [9], [0, 1])
    finish(occ, pm.FLAG_MISSING_TLAST)

    # window energies and noise values at and above 2^28 - 1
    occ = occasion('signature window energy of exactly 2^28 - 1', make_cfg(2, 1, 2, 0, 31), 0x0F100007, 15,
                   thr=THR_RANDOM)
    window_total(occ, 20, pm.ENERGY_MAX)
    finish(occ, 0)
    occ = occasion('signature window energy of 2^28, one above the saturation value', make_cfg(2, 1, 2, 0, 31),
                   0x0F100008, 15, thr=THR_RANDOM)
    window_total(occ, 20, pm.ENERGY_MAX + 1)
    finish(occ, energy)
    # With W = 32 a noise value is half the sum of two signature windows, so
    # it clips only beside a clipped signature window.
    occ = occasion('noise value 2^28 + 1 and the floor clipped, rank 31', make_cfg(2, 1, 2, 0, 31), 0x0F100009, 15,
                   thr=THR_RANDOM)
    window_total(occ, 14, pm.ENERGY_MAX + 2)
    window_total(occ, 15, pm.ENERGY_MAX + 2)
    result = reference(occ, release='1.1')
    assert result.noise[7] == pm.ENERGY_MAX and result.noise_floor == pm.ENERGY_MAX
    assert result.clips == [16 * 14 + 15, 255, 255]
    finish(occ, energy)
    occ = occasion('energy clipped with a window shift of 3, P = 64', make_cfg(16, 4, 0, 3, 16), 0x0F10000A, 3,
                   thr=THR_FIXED)
    occ.plants += [(16 * 33 + j, 32767, 32767) for j in range(16)]
    finish(occ, power | energy)

    # aborts in the accumulate phase around a clipped beat
    for note, clipped_bin, param, flags in (('abort the cycle after the clipped beat', 598, 300, power),
                                            ('abort 4 cycles after the clipped beat', 593, 300, power),
                                            ('abort in the cycle of the clipped beat', 601, 300, 0)):
        occ = occasion(note, make_cfg(2, 1, 0, 2, 12), 0x0F100010 + clipped_bin, 6, abort=(ABORT_ACCUM, param),
                       thr=THR_RANDOM)
        occ.plants.append((clipped_bin, -40000, -40000))
        finish(occ, aborted | flags)

    # aborts in the window pass, before and after the clipped window is written
    for note, window, param, flags in (('abort 200 cycles into the window pass, window 1 clipped', 1, 200, energy),
                                       ('abort 100 cycles into the window pass, window 60 clipped', 60, 100, 0)):
        occ = occasion(note, make_cfg(2, 1, 2, 0, 12), 0x0F100020 + window, 15, abort=(ABORT_WINDOW, param),
                       rpt=RPT_RANDOM, thr=THR_RANDOM)
        fill_window(occ, window)
        finish(occ, aborted | flags)

    # arms that are ignored keep the flags, the next taken arm clears them
    occ = occasion('arm strobes while busy and as the summary leaves, power clipped', make_cfg(2, 1, 0, 2, 12),
                   0x0F100030, 6, options=OPT_BUSY_ARM | OPT_ARM_AT_END, rpt=RPT_BURST, thr=THR_RANDOM)
    occ.plants.append((10, -40000, -40000))
    finish(occ, power)
    occ = occasion('no clip, right after the arm that clears the flags', make_cfg(2, 1, 0, 2, 12), 0x0F100031, 6,
                   thr=THR_RANDOM)
    finish(occ, 0)
    occ = occasion('both flags, abort strobes while idle before it', make_cfg(2, 1, 0, 0, 12), 0x0F100032, 0,
                   options=OPT_IDLE_ABORT, gap=20, thr=THR_RANDOM)
    finish(occ, power | energy)
    occ = occasion('no clip, after idle cycles with abort strobes', make_cfg(2, 1, 0, 2, 12), 0x0F100033, 6,
                   options=OPT_IDLE_ABORT, gap=30, thr=THR_RANDOM)
    finish(occ, 0)
    occ = occasion('reset in accumulate after a clipped beat', make_cfg(2, 1, 0, 2, 12), 0x0F100034, 6,
                   reset=(RESET_ACCUM, 700))
    occ.plants.append((20, -40000, -40000))
    occasions.append(occ)
    occ = occasion('no clip, after the reset', make_cfg(2, 1, 0, 2, 12), 0x0F100035, 6, thr=THR_RANDOM)
    finish(occ, 0)
    return 'saturation flags of the summary word: clip limits, uncounted beats, aborts and arms', occasions


RELEASE_RUNS = {'overload': run_overload}


# ----------------------------------------------------------------------------
# Revision B runs
# ----------------------------------------------------------------------------
FIVE_WINDOW_OFFSETS = [d for d in range(1, 64) if d % 16]


def typeb_entry(d, mask=0, scale=0, enable=1, reserved=0):
    return pm.table_entry(enable=enable, set_type=pm.SET_TYPE_B, d=d, scale=scale, mask=mask, reserved=reserved)


def five_window_table(rng):
    return [typeb_entry(rng.choice(FIVE_WINDOW_OFFSETS), reserved=rng.randrange(4)) for _ in range(64)]


def mixed_table(rng, enable_rate=0.9):
    """Every set type, with masks, offsets near 0, 16 and 32 and wrapping windows."""
    table = []
    for _ in range(64):
        d = rng.choice([0, 1, 15, 16, 17, 31, 32, 33, 47, 48, 49, 63, rng.randrange(64)])
        table.append(pm.table_entry(enable=int(rng.random() < enable_rate), set_type=rng.choice([0, 1, 2, 2, 2, 3]),
                                    d=d, mask=rng.choice([0, 0, rng.randrange(32)]), reserved=rng.randrange(4)))
    return table


def silent(table):
    """Every scale at its top, so that noise alone makes no detection and no word joins the timing."""
    return [entry | 0xFFF for entry in table]


def sustained_typeb(rng, note, seed, **controls):
    """A=16 R=4 at full rate with five windows read for every signature."""
    cfg = make_cfg(16, 4, 3, 2, 16)
    plants = planted_windows(rng, [2, 9, 15, 22, 23, 30, 37, 41, 46, 50, 57, 62], [1500, 2500, 4000, 6000, 8000])
    occ = Occasion(note, cfg, seed, 6, plants, five_window_table(rng), inflow=IN_FULL, options=OPT_FIGURE,
                   **controls)
    fit_scales(occ, rng, 0.55, 'B')
    assert all(pm.signature_reads(s, entry, 'B') == 5 for s, entry in enumerate(occ.table))
    return occ


def probe_occasion(note, seed, probes, others, rng, cfg=None, noise_shift=6):
    """Signatures whose largest peak is planted in a chosen window.

    probes: (s, entry, window, offset, amplitude).  The other signatures get
    entries from others(rng) with scales fitted on either side of their ratio.
    """
    cfg = cfg or make_cfg(2, 1, 1, 0, 20)
    plants = [(16 * window + offset, amplitude, amplitude // 3) for _, _, window, offset, amplitude in probes]
    occ = Occasion(note, cfg, seed, noise_shift, plants, others(rng), rpt=RPT_RANDOM, thr=THR_RANDOM)
    fit_scales(occ, rng, 0.6, 'B')
    for s, entry, _, _, _ in probes:
        occ.table[s] = entry
    return occ


def expect_codes(occ, wanted):
    """wanted: {s: (code, timing advance)} or {s: None} for no word."""
    words = detected(occ, 'B')
    for s, outcome in wanted.items():
        if outcome is None:
            assert s not in words, (occ.note, s, words.get(s))
            continue
        assert s in words, (occ.note, s)
        assert (words[s]['code'], words[s]['timing_advance']) == outcome, (occ.note, s, words[s])


def run_typeb_window_codes():
    rng = random.Random(1101)
    occasions = []

    def entry(d, mask=0):
        return typeb_entry(d, mask)

    # every code, the 2d example of signature 10 (window 20, offset 11, bin 331)
    probes = [(10, entry(5), 20, 11, 9000), (26, entry(7), 12, 5, 9000), (45, entry(9), 54, 2, 9000),
              (50, entry(6), 44, 14, 9000), (23, entry(1), 23, 7, 9000)]
    occ = probe_occasion('codes 0 to 4, signature 10 peak in window 20 at offset 11', 0x7B000001, probes,
                         mixed_table, rng)
    expect_codes(occ, {10: (3, 11), 26: (4, 5), 45: (1, 2), 50: (2, 14), 23: (0, 7)})
    assert pm.peak_bin(pm.detection_word(3, 10, 11, 0), occ.table[10]) == 331
    occasions.append(occ)

    # windows that wrap past 63 and below 0
    probes = [(60, entry(3), 2, 9, 9000), (1, entry(40), 49, 4, 9000), (30, entry(21), 8, 12, 9000)]
    occ = probe_occasion('wrapping windows, s = 60 d = 3, s = 1 d = 40, s = 30 d = 21', 0x7B000002, probes,
                         mixed_table, rng)
    expect_codes(occ, {60: (3, 9), 1: (4, 4), 30: (3, 12)})
    occasions.append(occ)
    probes = [(2, entry(3), 63, 0, 9000), (40, entry(30), 44, 6, 9000), (22, entry(27), 59, 13, 9000)]
    occ = probe_occasion('wrapping windows, s = 2 d = 3, s = 40 d = 30, s = 22 d = 27', 0x7B000003, probes,
                         mixed_table, rng)
    expect_codes(occ, {2: (2, 0), 40: (4, 6), 22: (2, 13)})
    occasions.append(occ)
    probes = [(63, entry(1), 0, 15, 9000), (33, entry(13), 7, 3, 9000)]
    occ = probe_occasion('wrapping windows, s = 63 d = 1, s = 33 d = 13', 0x7B000004, probes, mixed_table, rng)
    expect_codes(occ, {63: (1, 15), 33: (4, 3)})
    occasions.append(occ)

    # d at and next to 0, 16, 32 and 48, where windows repeat
    probes = [(5, entry(16), 37, 1, 9000),             # w4 repeats w3, so s + 32 is code 3
              (12, entry(16, 0b10000), 44, 2, 9000),   # mask bit of the skipped w4 has no effect
              (40, entry(16, 0b01000), 8, 3, 9000),    # masked w3 also removes the repeat, peak ignored
              (20, entry(32), 52, 4, 9000),            # w2, w3, w4 repeat w1 and w0
              (35, entry(0), 35, 5, 9000),             # w0 alone
              (57, entry(48), 25, 6, 9000)]            # s + 96 = s + 32 is w3
    occ = probe_occasion('d = 0, 16, 32 and 48 with repeated windows', 0x7B000005, probes, mixed_table, rng)
    expect_codes(occ, {5: (3, 1), 12: (3, 2), 20: (1, 4), 35: (0, 5), 57: (3, 6)})
    words = detected(occ, 'B')
    assert 40 not in words or words[40]['code'] != 3
    occasions.append(occ)
    near = [(8, 15, 1), (22, 17, 2), (29, 31, 3), (32, 33, 4), (58, 47, 3), (36, 49, 4), (48, 63, 2)]
    probes = [(s, entry(d), pm.code_window(s, d, code), 8 + index, 9000) for index, (s, d, code) in enumerate(near)]
    occ = probe_occasion('d = 15, 17, 31, 33, 47, 49 and 63', 0x7B000006, probes, mixed_table, rng)
    expect_codes(occ, {s: (code, 8 + index) for index, (s, _, code) in enumerate(near)})
    occasions.append(occ)

    # masks: every single window, none left, the winner masked
    probes = [(4, entry(5, 0b01111), 58, 1, 9000), (14, entry(5, 0b10111), 24, 2, 9000),
              (24, entry(5, 0b11011), 19, 3, 2000), (34, entry(5, 0b11101), 39, 4, 2000),
              (44, entry(5, 0b11110), 44, 5, 2000), (54, entry(5, 0b11111), 54, 6, 9000),
              (61, entry(0, 0b00001), 61, 7, 9000)]
    occ = probe_occasion('single windows left by the mask, and none', 0x7B000007, probes, mixed_table, rng)
    expect_codes(occ, {4: (4, 1), 14: (3, 2), 24: (2, 3), 34: (1, 4), 44: (0, 5), 54: None, 61: None})
    occasions.append(occ)

    # ties: w0 masked, equal stored peaks in w1 and w3 go to w1
    cfg = make_cfg(1, 2, 7, 0, 10)
    occ = Occasion('equal peaks in w1 and w3 with w0 masked, w3 masked with the peak', cfg, 0x7B000008, 8, [],
                   mixed_table(rng), rpt=RPT_BURST, thr=THR_RANDOM)
    tie_plant(occ, 16 * 15 + 4, 20, 'tie')
    occ.plants += [(16 * 40 + 9, 40000, 40000), (16 * 36 + 2, 20000, 0)]
    fit_scales(occ, rng, 0.6, 'B')
    occ.table[10] = typeb_entry(5, 0b00001)
    occ.table[38] = typeb_entry(2, 0b01000)
    occ.table[12] = typeb_entry(14, 0b00000)
    words = detected(occ, 'B')
    assert words[10]['code'] == 1 and words[10]['timing_advance'] == 4
    assert words[38]['code'] != 3 and words[12]['code'] == 3
    occasions.append(occ)

    # thresholds on the sum of five windows, one step either side
    cfg = make_cfg(2, 2, 2, 1, 12)
    plants = planted_windows(rng, [3, 17, 29, 44, 58], [2500, 5000])
    occ = Occasion('scales one step either side of five combined windows', cfg, 0x7B000009, 5, plants,
                   five_window_table(rng), rpt=RPT_READY, thr=THR_FIXED)
    result = reference(occ, 'B')
    for s in range(64):
        fields = pm.decode_entry(occ.table[s])
        combined = sum(result.energy[w] for w, _ in pm.signature_windows(s, occ.table[s], 'B'))
        lowest_miss = -(-combined * 256 // result.noise_floor)
        assert 0 < lowest_miss <= 0xFFF
        fields['scale'] = lowest_miss - s % 2
        occ.table[s] = pm.table_entry(**fields)
    assert [pm.decode_word(w)['signature'] for w in reference(occ, 'B').detections] == list(range(1, 64, 2))
    occasions.append(occ)
    return 'window codes 0 to 4, wrapping windows, repeats, masks and ties of type B', occasions


def run_typeb_rev_a_table():
    rng = random.Random(1102)
    occasions = []
    codes = set()
    for index, (cfg, windows) in enumerate([(make_cfg(2, 1, 1, 0, 14), [4, 14, 24, 37, 50]),
                                            (make_cfg(4, 2, 2, 1, 20), [0, 9, 31, 32, 63]),
                                            (make_cfg(1, 1, 0, 0, 8), [7, 23, 39, 55])]):
        plants = planted_windows(rng, windows, [3000, 6000, 9000])
        table = [pm.table_entry(enable=int(rng.random() < 0.9), set_type=rng.choice([0, 1, 1, 3]),
                                d=rng.choice([0, 1, 10, 16, 32, 48, 63, rng.randrange(64)]), mask=rng.randrange(32),
                                reserved=rng.randrange(4)) for _ in range(64)]
        occ = Occasion('revision A table of set codes 0, 1 and 3, masks and reserved bits set, %d' % index, cfg,
                       0x7A000001 + index, 5, plants, table, rpt=RPT_RANDOM, thr=THR_RANDOM)
        fit_scales(occ, rng, 0.7)
        words_a = reference(occ, 'A').detections
        words_b = reference(occ, 'B').detections
        assert [word & ~(7 << 41) for word in words_b] == words_a
        codes |= {pm.decode_word(word)['code'] for word in words_b}
        occasions.append(occ)
    assert codes == {0, 1, 2}
    return 'a revision A table gives the same detections, with window codes 1 and 2 for type A', occasions


def run_typeb_mask_reads():
    rng = random.Random(1103)
    occasions = []
    cfg = make_cfg(1, 1, 2, 1, 12)
    short = [typeb_entry(5, 0b11111), typeb_entry(7, 0b01111), typeb_entry(32), typeb_entry(16),
             typeb_entry(16, 0b10000), typeb_entry(16, 0b01000), typeb_entry(0),
             pm.table_entry(enable=0, set_type=pm.SET_TYPE_B, d=5), typeb_entry(32, 0b00001),
             typeb_entry(9, 0b10110)]

    def two_masked():
        return typeb_entry(rng.choice(FIVE_WINDOW_OFFSETS), rng.choice([0b00011, 0b00110, 0b01100, 0b11000, 0b10001]))

    tables = [('five windows each', five_window_table(rng)),
              ('two windows masked each', [two_masked() for _ in range(64)]),
              ('five windows beside entries of 0 to 4 reads',
               [typeb_entry(rng.choice(FIVE_WINDOW_OFFSETS)) if s % 2 == 0 else rng.choice(short) for s in range(64)]),
              ('one window left beside five', [typeb_entry(rng.choice(FIVE_WINDOW_OFFSETS),
                                                           0 if s % 2 == 0 else 31 ^ (1 << rng.randrange(5)))
                                               for s in range(64)])]
    for index, (note, table) in enumerate(tables):
        # the last entry reads five windows in every table, so the end of detection is timed alike
        table[63] = table[0]
        occ = Occasion('reads of masked entries: %s' % note, cfg, 0x7C000001 + index, 5, [], silent(table),
                       rpt=RPT_READY, thr=THR_SINGLE, paced=True)
        assert reference(occ, 'B').detections == []
        occasions.append(occ)
    reads = [sum(max(1, pm.signature_reads(s, e, 'B')) for s, e in enumerate(occ.table)) for occ in occasions]
    assert reads[0] == 320 and all(total < 320 for total in reads[1:])
    for occ in occasions:
        cycles = [max(1, pm.signature_reads(s, e, 'B')) for s, e in enumerate(occ.table)]
        assert all(a + b >= 6 for a, b in zip(cycles, cycles[1:]))
        assert pm.detection_cycles(occ.table, 'B', 1) == sum(cycles)
    return 'detection time of partly masked type-B entries, one cycle a taken window', occasions


def run_typeb_table_latency():
    rng = random.Random(1104)
    occasions = []
    cfg = make_cfg(1, 1, 2, 1, 12)
    table = silent(five_window_table(rng))
    for latency in range(1, 9):
        occ = Occasion('five windows at table latency %d' % latency, cfg, 0x7D000001 + latency, 5, [], table,
                       rpt=RPT_READY, thr=THR_LATENCY, latency=latency, paced=True)
        assert reference(occ, 'B').detections == []
        occasions.append(occ)
    occ = sustained_typeb(rng, 'A=16 R=4 at full rate, five windows a signature at table latency 8', 0x7D000100,
                          rpt=RPT_READY, thr=THR_LATENCY, latency=8)
    occasions.append(occ)
    assert pm.detection_cycles(occ.table, 'B', 8) > pm.detection_cycles(occ.table, 'B', 2)
    return 'detection paced by the table at latencies 1 to 8; prints the occasion_cycles figure', occasions


def run_typeb_first_request():
    rng = random.Random(1105)
    occasions = []
    tag = pm.profile_tag
    plants = planted_windows(rng, [1, 12, 27, 40, 54, 63], [3000, 6000])

    def occasion(note, cfg, seed, segments=None, **controls):
        occ = Occasion(note, cfg, seed, 5, plants, mixed_table(rng), segments, swap_after=512, **controls)
        fit_scales(occ, rng, 0.6, 'B')
        late = []
        for s, entry in enumerate(occ.table):
            fields = pm.decode_entry(entry)
            if s % 3 == 0:
                fields['mask'] ^= 1 << rng.randrange(5)
            elif s % 3 == 1:
                fields['d'] = (fields['d'] + rng.randrange(1, 64)) % 64
                fields['set_type'] = pm.SET_TYPE_B
            else:
                fields['enable'] ^= 1
            late.append(pm.table_entry(**fields))
        occ.late_table = late
        before = pm.detect(*reference_buffers(occ), occ.table, 'B')
        after = pm.detect(*reference_buffers(occ), late, 'B')
        assert before != after
        return occ

    occasions.append(occasion('P = 1, table rewritten 512 cycles after the last beat', make_cfg(1, 1, 1, 1, 10),
                              0x7E000001))
    occasions.append(occasion('P = 2, short last profile', make_cfg(2, 1, 1, 1, 10), 0x7E000002,
                              [(0, tag(0, 2), 0, 512, 1), (1, tag(1, 2), 0, 40, 1)], thr=THR_SINGLE))
    occasions.append(occasion('P = 4 with gaps in the input', make_cfg(2, 2, 2, 1, 10), 0x7E000003,
                              inflow=IN_RANDOM, rpt=RPT_RANDOM, thr=THR_RANDOM))
    occasions.append(occasion('P = 1 right after the last, table at full speed', make_cfg(1, 1, 1, 0, 10),
                              0x7E000004, thr=THR_FIXED))
    return 'no table request within 512 cycles of the last beat, shown by a table swapped at 512', occasions


def reference_buffers(occ):
    result = reference(occ, 'B')
    return result.energy, result.peak_offset, result.peak_value, result.noise_floor


def revision_b_workload(description, occasions):
    """Revision B's workload: the type-B sustained occasion prints the figure."""
    rng = random.Random(1100)
    sustained = sustained_typeb(rng, 'A=16 R=4 at full rate, five windows a signature', 0x7B7B0001,
                                rpt=RPT_READY, thr=THR_FIXED)
    for occ in occasions:
        occ.options &= ~OPT_FIGURE
    return ('type-B A=16 R=4 occasion at full rate, then the revision A workload; prints the occasion_cycles figure',
            [sustained] + occasions)


REVISION_B_CHANGES = {'workload': revision_b_workload}

TYPEB_RUNS = {
    'typeb_window_codes': run_typeb_window_codes,
    'typeb_rev_a_table': run_typeb_rev_a_table,
    'typeb_mask_reads': run_typeb_mask_reads,
    'typeb_table_latency': run_typeb_table_latency,
    'typeb_first_request': run_typeb_first_request,
}


RUNS = {
    'workload': run_workload,
    'doppler': run_doppler,
    'saturate': run_saturate,
    'framing': run_framing,
    'abort': run_abort,
    'stalls': run_stalls,
    'reset': run_reset,
    'small': run_small,
}


# ----------------------------------------------------------------------------
# Expected results and file writer
# ----------------------------------------------------------------------------
def window_abort_bins(cycles):
    """Bins below which every window is judged, and below which any can be, for an abort cycles after the last beat."""
    return max(0, 2 * (cycles - WINDOW_LAG)), min(pm.BINS, 2 * (cycles + 2))


def evaluate(partition, occ):
    """Accepted beat count, expected words and framing events of one occasion."""
    table = occ.read_table()
    beats = presented_beats(occ)
    count = accepted_prefix(beats, occ.cfg)
    beats = beats[:count]
    mode, param = occ.abort
    reset_mode, reset_param = occ.reset

    if reset_mode in (RESET_ACCUM, RESET_WINDOW, RESET_LATE):
        partition.reset()
        return count, [], 0
    if reset_mode == RESET_DETECT:
        result = partition.run(beats, occ.cfg, table)
        partition.reset()
        return count, result.detections, 0

    if mode == ABORT_ACCUM:
        result = partition.run(beats, occ.cfg, table, ('accum', param))
    elif mode == ABORT_WINDOW:
        result = partition.run(beats, occ.cfg, table, ('window',) + window_abort_bins(param))
        assert len(result.flags_allowed) == 1, (occ.note, result.flags_allowed)
    elif mode in (ABORT_DETECT, ABORT_REQUEST, ABORT_LATE):
        result = partition.run(beats, occ.cfg, table)
        if mode == ABORT_LATE:
            # the last windows are written within a few cycles of the first request
            assert all(last < pm.BINS - 2 * (param + WINDOW_LAG) for last in result.clips), occ.note
        words = result.detections + [pm.summary_word(len(result.detections), result.flags | pm.FLAG_ABORTED,
                                                     result.noise_floor)]
        return count, words, result.error_events
    else:
        result = partition.run(beats, occ.cfg, table)
    return count, result.words, result.error_events


def case_name(name, revision, release='1.0'):
    return 'occ_%s%s%s.hex' % (name, '_b' if revision == 'B' and not name.startswith('typeb_') else '',
                               '_r11' if release == '1.1' else '')


def render(name, description, occasions, revision='A', release='1.0'):
    partition = pm.Partition(revision=revision, release=release)
    timing = any(occ.latency or occ.paced or occ.late_table is not None for occ in occasions)
    previous = None
    lines = ['// %s  generated by model/gen_cases.py, do not edit' % case_name(name, revision, release),
             '// %s' % description,
             '%016x // magic' % MAGIC,
             '%016x // format' % (FORMAT_TIMING if timing else FORMAT),
             '%016x // occasions' % len(occasions)]
    for index, occ in enumerate(occasions):
        count, words, events = evaluate(partition, occ)
        reuse = (previous is not None and occ.table == previous.table and occ.plants == previous.plants
                 and occ.late_table == previous.late_table)
        previous = occ
        options = occ.options | (OPT_REUSE if reuse else 0)
        lines.append('// occasion %d: %s' % (index, occ.note))
        header = [
            (pm.cfg_register(occ.cfg), 'cfg'),
            (occ.seed, 'seed'),
            (occ.noise_shift, 'noise shift'),
            (len(occ.plants), 'plants'),
            (len(occ.segments), 'segments'),
            (count, 'accepted beats'),
            (len(words), 'expected words'),
            (events, 'framing error events'),
            (occ.abort[0], 'abort mode'),
            (occ.abort[1], 'abort parameter'),
            (occ.reset[0], 'reset mode'),
            (occ.reset[1], 'reset parameter'),
            (occ.rpt, 'report ready mode'),
            (occ.inflow, 'input valid mode'),
            (occ.thr, 'table mode'),
            (options, 'options'),
            (occ.gap, 'idle cycles before the arm'),
            (occ.dest, 'destination'),
        ]
        if timing:
            reference = 0
            if occ.paced:
                latency = occ.latency or {THR_FIXED: 2, THR_SINGLE: 1}[occ.thr]
                reference = pm.detection_cycles(occ.read_table(), revision, latency) + latency
            header += [
                (occ.latency, 'table latency'),
                (reference, 'detection cycles of the model, with the first latency'),
                (occ.swap_after if occ.late_table is not None else 0, 'cycles after the last beat of the table swap'),
            ]
        for value, label in header:
            lines.append('%016x // %s' % (value, label) if index == 0 else '%016x' % value)
        if not reuse:
            lines.append('// table')
            lines += ['%016x' % entry for entry in occ.table]
            if timing and occ.late_table is not None:
                lines.append('// table after the swap')
                lines += ['%016x' % entry for entry in occ.late_table]
            lines.append('// plants')
            for n, ai, aq in occ.plants:
                lines.append('%016x' % (((n & 0xFFFF) << 48) | ((ai & 0xFFFFFF) << 24) | (aq & 0xFFFFFF)))
        lines.append('// segments')
        for k, tag, first, length, tlast in occ.segments:
            lines.append('%016x' % (((tlast & 1) << 56) | ((length & 0xFFFF) << 40) | ((first & 0xFFFF) << 24)
                                    | ((tag & 0x3F) << 8) | (k & 0xFF)))
        lines.append('// expected words')
        lines += ['%016x' % word for word in words]
    return '\n'.join(lines) + '\n'


def case_texts(revision, names, release='1.0'):
    """(file name, text, occasions) of each run; revision B leaves out runs whose words equal A's."""
    for name in names:
        if name in TYPEB_RUNS:
            if revision == 'B':
                description, occasions = TYPEB_RUNS[name]()
                yield (case_name(name, 'B', release), render(name, description, occasions, 'B', release),
                       occasions)
            continue
        description, occasions = (RELEASE_RUNS if name in RELEASE_RUNS else RUNS)[name]()
        text = render(name, description, occasions, 'A', release)
        if revision == 'A':
            yield case_name(name, 'A', release), text, occasions
            continue
        if name in REVISION_B_CHANGES:
            description, occasions = REVISION_B_CHANGES[name](description, occasions)
        text_b = render(name, description, occasions, 'B', release)
        if text_b.split('\n', 1)[1] != text.split('\n', 1)[1]:
            yield case_name(name, 'B', release), text_b, occasions


def release_names(revision, release):
    names = sorted(RUNS) + (sorted(TYPEB_RUNS) if revision == 'B' else [])
    return names + (sorted(RELEASE_RUNS) if release == '1.1' else [])


def main():
    parser = argparse.ArgumentParser(description='Write the case files of the partition testbench.')
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument('--out', default=os.path.join(root, 'tests', 'cases'), help='output directory')
    parser.add_argument('--check', action='store_true', help='compare with the files instead of writing them')
    parser.add_argument('--revision', choices=('A', 'B'), default='A',
                        help='revision whose results the files hold; B writes occ_*_b.hex and occ_typeb_*.hex')
    parser.add_argument('--release', choices=('1.0', '1.1'), default='1.0',
                        help='release whose results the files hold; 1.1 writes occ_*_r11.hex')
    parser.add_argument('runs', nargs='*', help='runs to write (default all)')
    args = parser.parse_args()
    # a check without --release covers both releases
    releases = ['1.0', '1.1'] if args.check and not args.runs and args.release == '1.0' else [args.release]

    stale = []
    files = []
    for release in releases:
        names = args.runs or release_names(args.revision, release)
        files += case_texts(args.revision, names, release)
    for file_name, text, occasions in files:
        path = os.path.join(args.out, file_name)
        if args.check:
            if not os.path.exists(path):
                stale.append(path)
                continue
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(path)
            continue
        with open(path, 'w') as handle:
            handle.write(text)
        print('wrote %s (%d occasions)' % (path, len(occasions)))
    if stale:
        print('out of date: %s' % ' '.join(stale))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
