# ----------------------------------------------------------------------------
# test_model.py  Unit tests of the reference model
# ----------------------------------------------------------------------------
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))
import prach_model as pm  # noqa: E402


def windows(s, **fields):
    return [w for w, _ in pm.signature_windows(s, pm.table_entry(**fields))]


def flat_acc(value):
    return [value] * pm.BINS


# ----------------------------------------------------------------------------
# Test signal
# ----------------------------------------------------------------------------
def test_noise_bin_by_hand():
    # x0 = 1, xs32(1) = 0x00042021, xs32(0x00042021) = 0x04080601
    assert pm.xs32(1) == 0x00042021
    assert pm.xs32(0x00042021) == 0x04080601
    assert pm.noise_bin(1, 0, 0, 0) == (0x0601, 0x0408)
    assert pm.noise_bin(1, 0, 0, 4) == (0x0060, 0x0040)
    # x0 = 0x8000: xs32 gives 0x10118800, then 0x03228988
    assert pm.noise_bin(0x8000, 0, 0, 0) == (0x8988 - 0x10000, 0x0322)
    assert pm.noise_bin(0x8000, 0, 0, 3) == (-3791, 100)


def test_noise_shift_is_arithmetic():
    for n in range(64):
        i, q = pm.noise_bin(0xCAFE, 3, n, 0)
        assert pm.noise_bin(0xCAFE, 3, n, 15) == (-1 if i < 0 else 0, -1 if q < 0 else 0)


def test_beat_layout():
    cfg = {'antennas': 3, 'repetitions': 1, 'input_shift': 0, 'window_shift': 0, 'noise_rank': 0}
    beats = pm.profile_beats(7, 5, 3, [(11, 100, -100)], cfg, 2)
    assert len(beats) == 512
    assert [b[2] for b in beats].count(True) == 1 and beats[511][2]
    assert beats[0][1] == (2 << 6) | (1 << 4) | 1
    i, q = pm.noise_bin(7, 5, 11, 3)
    word = beats[5][0] >> 32
    assert (pm.signed16(word), pm.signed16(word >> 16)) == (pm.sat16(i + 100), pm.sat16(q - 100))


# ----------------------------------------------------------------------------
# Input stage, windows and peaks
# ----------------------------------------------------------------------------
def test_bin_power_saturation():
    assert pm.bin_power(-32768, -32768, 0) == 0xFFFFFF
    assert pm.bin_power(-32768, -32768, 7) == 0xFFFFFF
    assert pm.bin_power(-32768, -32768, 8) == 1 << 23
    assert pm.bin_power(3, -4, 0) == 25
    assert pm.bin_power(3, -4, 2) == 6


@pytest.mark.parametrize('profiles, shift', [(1, 0), (2, 1), (3, 2), (4, 2), (5, 3), (8, 3), (9, 4),
                                             (33, 6), (64, 6)])
def test_peak_shift(profiles, shift):
    assert pm.peak_shift(profiles) == shift


def test_energy_saturation_and_shift():
    full = 4 * 0xFFFFFF
    energy, _, peak_value, _ = pm.window_pass(flat_acc(full), 4, 0)
    assert energy[0] == 0xFFFFFFF
    assert peak_value[0] == 0xFFFFFF
    energy, _, _, noise = pm.window_pass(flat_acc(full), 4, 2)
    assert energy[17] == 16 * full >> 2 == 268435440
    assert noise[17] == 268435440


def test_peak_tie_takes_lowest_offset():
    acc = flat_acc(100)
    acc[3 * 16 + 5] = 4 * 0xFFFFFF
    acc[3 * 16 + 9] = 4 * 0xFFFFFF
    _, offset, value, _ = pm.window_pass(acc, 4, 0)
    assert offset[3] == 5 and value[3] == 0xFFFFFF
    assert offset[4] == 0 and value[4] == 25


def test_noise_window_normalization():
    assert (pm.noise_window_bins(64), pm.noise_scale(64)) == (16, 4096)
    assert (pm.noise_window_bins(96), pm.noise_scale(96)) == (10, 6554)
    assert (pm.noise_window_bins(32), pm.noise_scale(32)) == (32, 2048)
    _, _, _, noise = pm.window_pass(flat_acc(1000), 1, 0, sort_depth=96)
    assert len(noise) == 96 and noise[0] == (10 * 1000 * 6554) >> 12 == 16000


def test_noise_windows_span_two_signature_windows():
    assert pm.SORT_DEPTH == 32
    acc = flat_acc(0)
    acc[2 * 16 + 15] = 301
    acc[3 * 16 + 0] = 400
    acc[31 * 16] = 7
    acc[992:] = [16 * 0xFFFFFF] * 32
    energy, _, _, noise = pm.window_pass(acc, 16, 0)
    assert len(noise) == 32
    assert (energy[2], energy[3], noise[1]) == (301, 400, 350)
    assert noise[15] == 3 and noise[0] == 0
    assert noise[31] == pm.ENERGY_MAX and noise[30] == 0
    _, _, _, noise = pm.window_pass(acc, 16, 1)
    assert noise[1] == 175 and noise[15] == 1


# ----------------------------------------------------------------------------
# Sorter
# ----------------------------------------------------------------------------
def test_sorter_order_and_rank():
    entries = [pm.ENERGY_MAX] * 4
    for value in (7, 3, 7, 1, 9):
        pm.sort_insert(entries, value)
    assert entries == [1, 3, 7, 7]
    noise = list(range(32, 0, -1))
    assert pm.noise_floor(noise, 0) == 1
    assert pm.noise_floor(noise, 17) == 18
    assert pm.noise_floor(noise, 31) == 32
    assert pm.noise_floor(noise, 32) == 32
    assert pm.noise_floor(noise, 127) == 32
    assert pm.noise_floor(list(range(64, 0, -1)), 63, sort_depth=64) == 64


def test_sorter_keeps_the_smallest_entries():
    entries = [pm.ENERGY_MAX] * 32
    for value in range(100, 0, -3):
        pm.sort_insert(entries, value)
    assert entries == sorted(range(100, 0, -3))[:32]
    entries = [pm.ENERGY_MAX] * 32
    for value in [5] * 40:
        pm.sort_insert(entries, value)
    assert entries == [5] * 32


# ----------------------------------------------------------------------------
# Combined windows and detection
# ----------------------------------------------------------------------------
def test_windows_combined_once():
    assert windows(5, set_type=pm.SET_TYPE_A, d=0) == [5]
    assert windows(5, set_type=pm.SET_TYPE_A, d=32) == [5, 37]
    assert windows(5, set_type=pm.SET_TYPE_A, d=16) == [5, 21, 53]
    assert windows(5, set_type=pm.SET_TYPE_A, d=48) == [5, 53, 21]
    assert windows(63, set_type=pm.SET_TYPE_A, d=1) == [63, 0, 62]
    for code in (0, 2, 3):
        assert windows(5, set_type=code, d=16, mask=31) == [5]


def test_threshold_is_strict():
    energy = [pm.ENERGY_MAX] * 64
    offsets = [0] * 64
    values = [0] * 64
    floor = pm.ENERGY_MAX
    table = [pm.table_entry(enable=0)] * 64
    table[1] = pm.table_entry(set_type=pm.SET_TYPE_A, d=16, scale=0x2FF)
    table[2] = pm.table_entry(set_type=pm.SET_TYPE_A, d=16, scale=0x300)
    table[3] = pm.table_entry(set_type=pm.SET_TYPE_A, d=32, scale=0x1FF)
    table[4] = pm.table_entry(set_type=pm.SET_TYPE_A, d=32, scale=0x200)
    words = pm.detect(energy, offsets, values, floor, table)
    assert words == [pm.detection_word(0, 1, 0, 3 * pm.ENERGY_MAX), pm.detection_word(0, 3, 0, 2 * pm.ENERGY_MAX)]
    assert words[0] == (1 << 35) | 805306365


def test_zero_floor_detects_any_energy():
    energy = [0] * 64
    energy[9] = 1
    table = [pm.table_entry(scale=0xFFF)] * 64
    words = pm.detect(energy, [0] * 64, [0] * 64, 0, table)
    assert words == [pm.detection_word(0, 9, 0, 1)]


def test_timing_advance_from_largest_peak_c1():
    # signature 5, d = 10: the preamble sits in window 15 at offset 9, window 5 holds noise
    acc = flat_acc(1000)
    acc[5 * 16 + 2] = 3000
    acc[15 * 16 + 9] = 900000
    acc[59 * 16 + 4] = 2000
    energy, offset, value, noise = pm.window_pass(acc, 2, 0)
    table = [pm.table_entry(enable=0)] * 64
    table[5] = pm.table_entry(set_type=pm.SET_TYPE_A, d=10, scale=0x300)
    floor = pm.noise_floor(noise, 16)
    assert floor == 16000
    assert pm.noise_floor(noise, 31) == (31 * 1000 + 900000) >> 1
    combined = 3 * 16000 + 2000 + 899000 + 1000
    assert pm.detect(energy, offset, value, floor, table) == [pm.detection_word(0, 5, 9, combined)]


def test_peak_tie_between_windows_keeps_order():
    energy = [100] * 64
    offsets = list(range(64))
    offsets = [o % 16 for o in offsets]
    values = [10] * 64
    values[20], values[36], values[4] = 50, 50, 50
    table = [pm.table_entry(enable=0)] * 64
    table[20] = pm.table_entry(set_type=pm.SET_TYPE_A, d=16, scale=0)
    values_w1 = list(values)
    values_w1[20] = 49
    assert pm.detect(energy, offsets, values, 1, table) == [pm.detection_word(0, 20, 4, 300)]
    assert pm.detect(energy, offsets, values_w1, 1, table) == [pm.detection_word(0, 20, 4, 300)]
    values_w1[36] = 48
    assert pm.detect(energy, offsets, values_w1, 1, table) == [pm.detection_word(0, 20, 4, 300)]
    values_w1[4] = 47
    assert pm.detect(energy, offsets, values_w1, 1, table) == [pm.detection_word(0, 20, 4, 300)]
    values_w1[36] = 49
    values_w1[4] = 49
    assert pm.detect(energy, offsets, values_w1, 1, table) == [pm.detection_word(0, 20, 4, 300)]


def test_word_layouts():
    assert pm.summary_word(3, 0b1001, 0x1234567) == 0xE0C91234567
    assert pm.detection_word(0, 63, 15, 0x7FFFFFFF) == 0x1FFFFFFFFFF
    assert pm.decode_word(0xE0C91234567) == {'code': 7, 'detections': 3, 'flags': 9, 'noise_floor': 0x1234567}


# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
def windows_b(s, **fields):
    return pm.signature_windows(s, pm.table_entry(set_type=pm.SET_TYPE_B, **fields), 'B')


def single_detection(table, energy, offsets, values, floor=1, revision='B'):
    words = pm.detect(energy, offsets, values, floor, table, revision)
    assert len(words) == 1
    return pm.decode_word(words[0])


def one_entry_table(s, entry):
    table = [pm.table_entry(enable=0)] * 64
    table[s] = entry
    return table


@pytest.mark.parametrize('d, expected', [
    (0, [(5, 0)]),
    (1, [(5, 0), (6, 1), (4, 2), (7, 3), (3, 4)]),
    (63, [(5, 0), (4, 1), (6, 2), (3, 3), (7, 4)]),
    (15, [(5, 0), (20, 1), (54, 2), (35, 3), (39, 4)]),
    (16, [(5, 0), (21, 1), (53, 2), (37, 3)]),
    (17, [(5, 0), (22, 1), (52, 2), (39, 3), (35, 4)]),
    (31, [(5, 0), (36, 1), (38, 2), (3, 3), (7, 4)]),
    (32, [(5, 0), (37, 1)]),
    (33, [(5, 0), (38, 1), (36, 2), (7, 3), (3, 4)]),
    (48, [(5, 0), (53, 1), (21, 2), (37, 3)]),
])
def test_type_b_windows_by_offset(d, expected):
    assert windows_b(5, d=d) == expected


@pytest.mark.parametrize('s, d, expected', [
    (60, 3, [60, 63, 57, 2, 54]),
    (2, 3, [2, 5, 63, 8, 60]),
    (63, 1, [63, 0, 62, 1, 61]),
    (1, 40, [1, 41, 25, 17, 49]),
    (0, 31, [0, 31, 33, 62, 2]),
])
def test_type_b_windows_wrap(s, d, expected):
    assert [w for w, _ in windows_b(s, d=d)] == expected


def test_type_b_five_distinct_windows_unless_d_divides_by_16():
    for s in range(64):
        for d in range(64):
            taken = windows_b(s, d=d)
            indices = [w for w, _ in taken]
            assert len(set(indices)) == len(indices)
            assert [code for _, code in taken] == sorted(code for _, code in taken)
            assert len(taken) == {0: 1, 16: 4, 32: 2, 48: 4}.get(d, 5)


def test_type_b_repeats_taken_before_the_mask():
    # d = 16: w4 = s - 32 repeats w3 = s + 32
    assert windows_b(5, d=16, mask=0b10000) == [(5, 0), (21, 1), (53, 2), (37, 3)]
    assert windows_b(5, d=16, mask=0b01000) == [(5, 0), (21, 1), (53, 2)]
    # d = 32: w2 repeats w1, and w3, w4 repeat w0
    assert windows_b(5, d=32, mask=0b11100) == [(5, 0), (37, 1)]
    assert windows_b(5, d=32, mask=0b00001) == [(37, 1)]
    assert windows_b(5, d=32, mask=0b00010) == [(5, 0)]
    # d = 0: every window is s
    assert windows_b(5, d=0, mask=0b11110) == [(5, 0)]
    assert windows_b(5, d=0, mask=0b00001) == []


def test_type_b_all_masked_sends_nothing():
    energy = [pm.ENERGY_MAX] * 64
    values = [100] * 64
    for d, mask in ((7, 31), (0, 1), (32, 3), (16, 0b01111)):
        entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=d, mask=mask, scale=0)
        assert pm.signature_windows(9, entry, 'B') == []
        assert pm.signature_reads(9, entry, 'B') == 0
        assert pm.detect(energy, [0] * 64, values, 0, one_entry_table(9, entry), 'B') == []


@pytest.mark.parametrize('code', range(5))
def test_type_b_single_window_left(code):
    s, d = 10, 5
    window = [10, 15, 5, 20, 0][code]
    energy = [1000 + w for w in range(64)]
    offsets = [w % 16 for w in range(64)]
    values = [100] * 64
    entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=d, mask=31 ^ (1 << code), scale=0)
    assert pm.signature_windows(s, entry, 'B') == [(window, code)]
    assert pm.signature_reads(s, entry, 'B') == 1
    word = single_detection(one_entry_table(s, entry), energy, offsets, values)
    assert word == {'code': code, 'signature': s, 'timing_advance': window % 16, 'combined': energy[window]}


def test_type_b_mask_removes_one_window():
    s, d = 10, 5
    energy = [1 << w % 20 for w in range(64)]
    offsets = [0] * 64
    values = [0] * 64
    for code, window in enumerate([10, 15, 5, 20, 0]):
        entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=d, mask=1 << code, scale=0)
        combined = sum(energy[w] for w in (10, 15, 5, 20, 0)) - energy[window]
        word = single_detection(one_entry_table(s, entry), energy, offsets, values)
        assert word['combined'] == combined
        assert word['code'] == (1 if code == 0 else 0)


def test_type_b_timing_advance_from_2d_window():
    # signature 10, d = 5: w3 = 20 and w4 = 0
    acc = flat_acc(1000)
    acc[10 * 16 + 3] = 5000
    acc[20 * 16 + 11] = 700000
    acc[0 * 16 + 6] = 600000
    energy, offset, value, noise = pm.window_pass(acc, 2, 0)
    floor = pm.noise_floor(noise, 16)
    assert floor == 16000
    table = one_entry_table(10, pm.table_entry(set_type=pm.SET_TYPE_B, d=5, scale=0x500))
    combined = 5 * 16000 + 4000 + 699000 + 599000
    assert pm.detect(energy, offset, value, floor, table, 'B') == [pm.detection_word(3, 10, 11, combined)]
    assert pm.detect(energy, offset, value, floor, table, 'A') == []

    table[10] = pm.table_entry(set_type=pm.SET_TYPE_B, d=5, scale=0x500, mask=0b01000)
    assert pm.detect(energy, offset, value, floor, table, 'B') == [
        pm.detection_word(4, 10, 6, combined - 16000 - 699000)]


def test_type_b_peak_ties_go_to_the_earlier_window():
    s, d = 10, 5
    energy = [100] * 64
    offsets = [w % 16 for w in range(64)]
    values = [10] * 64
    values[20], values[0] = 50, 50
    entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=d, scale=0)
    assert single_detection(one_entry_table(s, entry), energy, offsets, values)['code'] == 3
    values[15] = 50
    assert single_detection(one_entry_table(s, entry), energy, offsets, values)['code'] == 1
    values[10] = 50
    assert single_detection(one_entry_table(s, entry), energy, offsets, values)['code'] == 0
    entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=d, scale=0, mask=0b00011)
    word = single_detection(one_entry_table(s, entry), energy, offsets, values)
    assert (word['code'], word['timing_advance']) == (3, 4)


def test_type_a_reports_its_window_in_revision_b():
    energy = [100] * 64
    offsets = [w % 16 for w in range(64)]
    values = [10] * 64
    values[53] = 60
    table = one_entry_table(5, pm.table_entry(set_type=pm.SET_TYPE_A, d=16, scale=0, mask=31))
    assert pm.detect(energy, offsets, values, 1, table, 'B') == [pm.detection_word(2, 5, 5, 300)]
    assert pm.detect(energy, offsets, values, 1, table, 'A') == [pm.detection_word(0, 5, 5, 300)]


def test_mask_ignored_outside_type_b():
    for revision in ('A', 'B'):
        for code in (0, 1, 3):
            entry = pm.table_entry(set_type=code, d=16, mask=31)
            plain = pm.table_entry(set_type=code, d=16)
            assert pm.signature_windows(5, entry, revision) == pm.signature_windows(5, plain, revision)
            assert pm.signature_windows(5, entry, revision) != []


def test_set_type_b_in_revision_a():
    energy = [100 + w for w in range(64)]
    offsets = [w % 16 for w in range(64)]
    values = [10] * 64
    values[25] = 90
    for mask in (0, 1, 31):
        entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=7, mask=mask, scale=0, reserved=2)
        assert pm.signature_windows(11, entry) == [(11, 0)]
        assert pm.signature_reads(11, entry) == 1
        table = one_entry_table(11, entry)
        assert pm.detect(energy, offsets, values, 1, table) == [pm.detection_word(0, 11, 11, 111)]
    assert pm.id_register('A') == 0x5052200A
    assert pm.id_register('B') == 0x5052200B


def test_detection_reads_of_a_full_type_b_table():
    type_b = [pm.table_entry(set_type=pm.SET_TYPE_B, d=1)] * 64
    type_a = [pm.table_entry(set_type=pm.SET_TYPE_A, d=1)] * 64
    assert sum(pm.signature_reads(s, type_b[s], 'B') for s in range(64)) == 320
    assert sum(pm.signature_reads(s, type_b[s], 'A') for s in range(64)) == 64
    assert sum(pm.signature_reads(s, type_a[s], 'B') for s in range(64)) == 192


def test_revision_b_occasion():
    cfg = {'antennas': 0, 'repetitions': 0, 'input_shift': 0, 'window_shift': 0, 'noise_rank': 16}
    plants = [(20 * 16 + 11, 2000, 0), (10 * 16 + 3, 300, 0)]
    beats = pm.profile_beats(0x5EED, 0, 8, plants, cfg, 0)
    table = one_entry_table(10, pm.table_entry(set_type=pm.SET_TYPE_B, d=5, scale=0x300))
    words = pm.occasion(beats, cfg, table, revision='B')
    assert len(words) == 2
    assert pm.decode_word(words[0])['code'] == 3 and pm.decode_word(words[0])['timing_advance'] == 11
    assert pm.decode_word(words[1]) == {'code': 7, 'detections': 1, 'flags': 0,
                                        'noise_floor': pm.decode_word(words[1])['noise_floor']}
    assert pm.occasion(beats, cfg, table) == [pm.summary_word(0, 0, pm.decode_word(words[1])['noise_floor'])]
    with pytest.raises(ValueError):
        pm.occasion(beats, cfg, table, revision='C')


def random_buffers(rng):
    energy = [rng.randrange(1 << 20) for _ in range(64)]
    offsets = [rng.randrange(16) for _ in range(64)]
    values = [rng.randrange(32) for _ in range(64)]
    return energy, offsets, values


def test_revision_a_table_in_revision_b():
    rng = random.Random(11)
    codes = set()
    for _ in range(40):
        energy, offsets, values = random_buffers(rng)
        table = [pm.table_entry(enable=rng.random() < 0.9, set_type=rng.choice((0, 1, 3)), d=rng.randrange(64),
                                scale=rng.randrange(0x1000), mask=rng.randrange(32), reserved=rng.randrange(4))
                 for _ in range(64)]
        floor = rng.randrange(1 << 18)
        words_a = pm.detect(energy, offsets, values, floor, table, 'A')
        words_b = pm.detect(energy, offsets, values, floor, table, 'B')
        assert [word & ~(7 << 41) for word in words_b] == words_a
        for word in words_b:
            fields = pm.decode_word(word)
            set_type = pm.decode_entry(table[fields['signature']])['set_type']
            assert fields['code'] in ((0, 1, 2) if set_type == pm.SET_TYPE_A else (0,))
            codes.add(fields['code'])
    assert codes == {0, 1, 2}
    entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=5)
    assert pm.signature_windows(10, entry, 'A') != pm.signature_windows(10, entry, 'B')


@pytest.mark.parametrize('d, mask, reads', [(5, 0, 5), (5, 0b00110, 3), (5, 0b11110, 1), (16, 0b10000, 4),
                                            (16, 0b01000, 3), (32, 0b11100, 2), (32, 0b00001, 1), (0, 0b00001, 0)])
def test_type_b_masked_windows_not_read(d, mask, reads):
    entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=d, mask=mask)
    assert pm.signature_reads(9, entry, 'B') == len(pm.signature_windows(9, entry, 'B')) == reads
    if reads >= 2:
        assert pm.detection_cycles([entry] * 64, 'B', latency=1) == 64 * reads


def test_type_b_entry_in_revision_a():
    # signature 10, d = 5: windows 10, 15, 5, 20, 0
    offsets = [w % 16 for w in range(64)]
    values = [10] * 64
    main_only = [0] * 64
    main_only[10] = 1000
    shifted_only = [0] * 64
    shifted_only[20] = 1000
    for mask, energy, in_a, in_b in ((0, shifted_only, False, True), (0b00001, main_only, True, False),
                                     (31, main_only, True, False)):
        table = one_entry_table(10, pm.table_entry(set_type=pm.SET_TYPE_B, d=5, mask=mask, scale=0x100))
        assert bool(pm.detect(energy, offsets, values, 1, table, 'A')) == in_a
        assert bool(pm.detect(energy, offsets, values, 1, table, 'B')) == in_b

    # With w0 kept, revision B detects every signature that revision A detects
    rng = random.Random(5)
    for _ in range(100):
        energy, offsets, values = random_buffers(rng)
        mask = rng.randrange(0, 32, 2)
        table = [pm.table_entry(set_type=pm.SET_TYPE_B, d=rng.randrange(64), mask=mask, scale=rng.randrange(0x1000))
                 for _ in range(64)]
        floor = rng.randrange(1 << 18)
        sent = [{pm.decode_word(word)['signature'] for word in pm.detect(energy, offsets, values, floor, table, rev)}
                for rev in ('A', 'B')]
        assert sent[0] <= sent[1]


def test_detection_time_table_limit():
    type_a = [pm.table_entry(set_type=pm.SET_TYPE_A, d=1)] * 64
    type_b = [pm.table_entry(set_type=pm.SET_TYPE_B, d=1)] * 64
    disabled = [pm.table_entry(enable=0)] * 64

    # Reads set the pace while the table keeps up
    assert pm.detection_cycles(type_a, 'B', latency=3) == 192
    assert pm.detection_cycles(type_b, 'B', latency=2) == 320
    assert pm.detection_cycles(type_b, 'B', latency=7) == 320

    # A type-B table in revision A makes one read a signature, so the table paces it
    assert pm.detection_cycles(type_b, 'A', latency=2) == 157

    # From latency 8 the table sets the pace, (latency + 3) / 2 cycles a signature
    for latency in (8, 20, 45):
        pace = 64 * (latency + 3) / 2
        for table, revision in ((type_a, 'A'), (type_b, 'B'), (disabled, 'A')):
            assert pace - (latency + 3) <= pm.detection_cycles(table, revision, latency) <= pace
    assert abs(pm.detection_cycles(type_a, 'A', 8) - pm.detection_cycles(type_b, 'B', 8)) <= 4


def test_peak_bin_from_window_code():
    # signature 10, d = 5, largest peak at offset 11 of window 20
    entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=5, scale=0)
    word = pm.detection_word(3, 10, 11, 0)
    assert pm.peak_bin(word, entry) == 20 * 16 + 11
    assert pm.peak_bin(word, pm.table_entry(set_type=pm.SET_TYPE_B, d=6)) == 22 * 16 + 11
    with pytest.raises(ValueError):
        pm.peak_bin(pm.summary_word(0, 0, 0), entry)

    rng = random.Random(3)
    for _ in range(200):
        acc = rng.sample(range(1 << 20), pm.BINS)
        energy, offset, value, _ = pm.window_pass(acc, 1, 0)
        s, d = rng.randrange(64), rng.randrange(64)
        entry = pm.table_entry(set_type=pm.SET_TYPE_B, d=d, mask=rng.randrange(32), scale=0)
        word = pm.signature_word(s, entry, energy, offset, value, 0, 'B')
        taken = pm.signature_windows(s, entry, 'B')
        if not taken:
            assert word is None
            continue
        largest = max((16 * w + j for w, _ in taken for j in range(16)), key=lambda n: acc[n])
        assert pm.peak_bin(word, entry) == largest


def test_table_write_during_detection():
    energy = [100] * 64
    offsets = [w % 16 for w in range(64)]
    values = [10] * 64
    values[21], values[19] = 50, 50
    old = [pm.table_entry(set_type=pm.SET_TYPE_B, d=5, scale=0)] * 64
    new = list(old)
    new[10] = pm.table_entry(enable=0)
    new[11] = pm.table_entry(set_type=pm.SET_TYPE_B, d=4, scale=0)
    entries = [sorted({old[s], new[s]}) for s in range(64)]

    def allowed(words):
        return pm.detections_allowed(words, energy, offsets, values, 1, entries, 'B')

    def words_of(table):
        return pm.detect(energy, offsets, values, 1, table, 'B')

    mixed = list(old)
    mixed[11] = new[11]
    assert allowed(words_of(old)) and allowed(words_of(new)) and allowed(words_of(mixed))

    # Signature 11 reports code 3 either way, at bin 21 x 16 + 5 or 19 x 16 + 3
    word_old, word_new = words_of(old)[11], words_of(new)[10]
    assert pm.decode_word(word_old)['code'] == pm.decode_word(word_new)['code'] == 3
    assert (pm.peak_bin(word_old, old[11]), pm.peak_bin(word_new, new[11])) == (341, 307)

    # Signatures whose entry was not written must match exactly
    words = words_of(old)
    assert not allowed(words[:30] + [words[30] + 1] + words[31:])
    assert not allowed(words[:12] + words[13:])
    assert not allowed([words[1], words[0]] + words[2:])


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------
def test_framer_errors_and_discard():
    framer = pm.Framer(2, 2)
    for b in range(511):
        assert framer.accept(0x00, False).counted
    end = framer.accept(0x00, False)
    assert end.profile_end and end.errors == pm.FLAG_MISSING_TLAST
    assert not framer.accept(0x00, False).counted
    assert not framer.accept(0x00, True).counted
    first = framer.accept(0x10, False)
    assert (first.profile, first.beat, first.errors) == (1, 0, pm.FLAG_TAG_MISMATCH)
    last = framer.accept(0x10, True)
    assert last.occasion_end and last.errors == pm.FLAG_EARLY_TLAST
    assert framer.flags == pm.FLAG_MISSING_TLAST | pm.FLAG_TAG_MISMATCH | pm.FLAG_EARLY_TLAST
    assert framer.events == 3


def test_framer_discard_ends_at_other_tag():
    framer = pm.Framer(2, 2)
    for b in range(512):
        framer.accept(0x00, False)
    assert not framer.accept(0x00, False).counted
    start = framer.accept(0x01, False)
    assert start.counted and (start.profile, start.beat, start.errors) == (1, 0, 0)


def test_occasion_early_tlast_keeps_stale_bins():
    cfg = {'antennas': 0, 'repetitions': 0, 'input_shift': 0, 'window_shift': 0, 'noise_rank': 0}
    stale = flat_acc(7)
    beats = [(pm.pack_bin(2, 0) | (pm.pack_bin(0, 3) << 32), 0, b == 9) for b in range(10)]
    table = [pm.table_entry(enable=0)] * 64
    table[0] = pm.table_entry(scale=0)
    table[1] = pm.table_entry(scale=0)
    words = pm.occasion(beats, cfg, table, acc=stale)
    assert words[0] == pm.detection_word(0, 0, 1, 8 * 4 + 8 * 9)
    assert words[1] == pm.detection_word(0, 1, 1, 2 * 4 + 2 * 9 + 12 * 7)
    assert words[2] == pm.summary_word(2, pm.FLAG_EARLY_TLAST, (10 * 4 + 10 * 9 + 12 * 7) >> 1)
    with pytest.raises(ValueError):
        pm.occasion(beats, cfg, table)


def test_abort_summaries():
    cfg = {'antennas': 0, 'repetitions': 0, 'input_shift': 0, 'window_shift': 0, 'noise_rank': 0}
    beats = pm.profile_beats(1, 0, 4, [], cfg, 0)
    table = [pm.table_entry(scale=0)] * 64
    assert pm.occasion(beats, cfg, table, abort_after=100) == [pm.summary_word(0, pm.FLAG_ABORTED, 0)]
    assert pm.occasion(beats, cfg, table, abort_after=('window',)) == [pm.summary_word(0, pm.FLAG_ABORTED, 0)]
    full = pm.occasion(beats, cfg, table)
    floor = pm.decode_word(full[-1])['noise_floor']
    words = pm.occasion(beats, cfg, table, abort_after=('detect', 2))
    assert words == full[:2] + [pm.summary_word(2, pm.FLAG_ABORTED, floor)]


# ----------------------------------------------------------------------------
# Release 1.1 saturation flags
# ----------------------------------------------------------------------------
SATURATED = pm.FLAG_POWER_SATURATED | pm.FLAG_ENERGY_SATURATED


def one_profile_cfg(input_shift=2, window_shift=0, antennas=1):
    return {'antennas': antennas - 1, 'repetitions': 0, 'input_shift': input_shift, 'window_shift': window_shift,
            'noise_rank': 0}


def quiet_beats(bins=None, tag=0, count=pm.BEATS):
    """Beats of one profile, every bin (1, 0) except those given as {bin: (i, q)}."""
    bins = bins or {}
    beats = []
    for b in range(count):
        lower = pm.pack_bin(*bins.get(2 * b, (1, 0)))
        upper = pm.pack_bin(*bins.get(2 * b + 1, (1, 0)))
        beats.append(((upper << 32) | lower, tag, b == count - 1))
    return beats


def flags_of(beats, cfg, release='1.1', **options):
    table = [pm.table_entry(enable=0)] * 64
    partition = pm.Partition(release=release)
    partition.acc = flat_acc(0)
    return pm.decode_word(partition.run(beats, cfg, table, **options).words[-1])['flags']


def test_release_codes():
    assert (pm.FLAG_POWER_SATURATED, pm.FLAG_ENERGY_SATURATED) == (0x10, 0x20)
    assert pm.id_register('A') == 0x5052200A and pm.id_register('B') == 0x5052200B
    assert pm.id_register('A', release='1.1') == 0x5052201A
    assert pm.id_register('B', 32, '1.1') == 0x5052201B
    with pytest.raises(ValueError):
        pm.Partition(release='1.2')


def test_power_clip_above_the_saturation_value_only():
    # 181^2 + 8190^2 = 67,108,861, shifted by 2 gives exactly 2^24 - 1
    assert (181 * 181 + 8190 * 8190) >> 2 == pm.POWER_MAX
    assert not pm.power_clipped(181, 8190, 2)
    assert pm.power_clipped(8192, 0, 2) and pm.bin_power(8192, 0, 2) == pm.POWER_MAX
    cfg = one_profile_cfg()
    assert flags_of(quiet_beats({300: (181, 8190)}), cfg) == 0
    assert flags_of(quiet_beats({301: (8192, 0)}), cfg) == pm.FLAG_POWER_SATURATED


def test_power_clip_on_the_last_counted_beat():
    cfg = one_profile_cfg()
    assert flags_of(quiet_beats({1023: (-32768, -32768)}), cfg) == pm.FLAG_POWER_SATURATED
    assert flags_of(quiet_beats({1022: (8192, 0)}), cfg) == pm.FLAG_POWER_SATURATED


def test_release_1_0_sets_no_saturation_flag():
    cfg = one_profile_cfg(input_shift=0)
    beats = quiet_beats({n: (-32768, -32768) for n in range(pm.BINS)})
    assert flags_of(beats, cfg, release='1.0') == 0
    assert flags_of(beats, cfg) == pm.FLAG_POWER_SATURATED


def test_uncounted_beats_set_nothing():
    # a missing tlast, then beats of the ended profile's tag, discarded up to the tlast
    cfg = dict(one_profile_cfg(), antennas=1)
    profile0 = quiet_beats()
    profile0[-1] = (profile0[-1][0], 0x00, False)
    discarded = quiet_beats({0: (8192, 0), 1: (-32768, -32768)}, tag=0x00, count=2)
    profile1 = quiet_beats(tag=0x01)
    beats = profile0 + discarded + profile1
    assert flags_of(beats, cfg) == pm.FLAG_MISSING_TLAST
    assert flags_of(profile0[:511] + [(profile0[511][0], 0x00, True)] + profile1, cfg) == 0


def test_abort_in_accumulation_counts_beats_before_the_strobe():
    cfg = one_profile_cfg()
    beats = quiet_beats({2 * 299: (8192, 0)})
    # the clipped beat is the 300th, so an abort after 300 beats keeps it and one after 299 does not
    assert flags_of(beats, cfg, abort_after=('accum', 300)) == pm.FLAG_ABORTED | pm.FLAG_POWER_SATURATED
    assert flags_of(beats, cfg, abort_after=('accum', 303)) == pm.FLAG_ABORTED | pm.FLAG_POWER_SATURATED
    assert flags_of(beats, cfg, abort_after=299) == pm.FLAG_ABORTED


def energy_beats(total, window, profiles=2):
    """Profiles whose bins sum to total in signature window window and hold nothing elsewhere."""
    bins = {}
    full = pm.POWER_MAX * profiles
    for offset in range(pm.SIGNATURE_BINS):
        share = min(total, full)
        bins[16 * window + offset] = share
        total -= share
    assert total == 0
    return bins


def test_energy_clip_above_the_saturation_value_only():
    acc = flat_acc(0)
    acc[16 * 5:16 * 6] = [pm.ENERGY_MAX // 16] * 15 + [pm.ENERGY_MAX - 15 * (pm.ENERGY_MAX // 16)]
    assert sum(acc) == pm.ENERGY_MAX
    assert pm.window_clips(acc, 0) == []
    acc[16 * 5] += 1
    assert pm.window_clips(acc, 0) == [16 * 5 + 15]
    assert pm.window_clips(acc, 1) == []

    # signature window 5 and noise window 2 both end at bin 95; the noise value is half the sum
    acc[16 * 5:16 * 6] = [pm.POWER_MAX * 64] * 16
    assert pm.window_clips(acc, 4) == [95, 95]
    assert pm.window_clips(acc, 5) == [95]
    assert pm.window_clips(acc, 6) == []


def test_noise_value_clip():
    # W = 32: signature windows 14 and 15 at 2^28 - 1 give a noise value of exactly 2^28 - 1
    acc = flat_acc(0)
    acc[16 * 14:16 * 16] = [pm.ENERGY_MAX // 16] * 15 + [pm.ENERGY_MAX - 15 * (pm.ENERGY_MAX // 16)] * 1 \
        + [pm.ENERGY_MAX // 16] * 15 + [pm.ENERGY_MAX - 15 * (pm.ENERGY_MAX // 16)]
    assert pm.window_pass(acc, 64, 0)[3][7] == pm.ENERGY_MAX
    assert pm.window_clips(acc, 0) == []

    # at this depth a clipped noise value always comes with a clipped signature window
    acc[16 * 14] += 1
    assert pm.window_clips(acc, 0) == [16 * 14 + 15]
    acc[16 * 14] += 1
    assert pm.window_clips(acc, 0) == [16 * 14 + 15, 16 * 16 - 1]

    # with W = 16 the noise windows are the signature windows, and each clip is one window
    acc = flat_acc(0)
    acc[16 * 9] = 1 << 28
    assert pm.window_clips(acc, 0, 64) == [16 * 9 + 15, 16 * 9 + 15]


def accumulated_occasion(acc_bins, window_shift=0):
    """An occasion of one profile whose accumulator ends as acc_bins, by powers of (i, 0) beats."""
    cfg = one_profile_cfg(input_shift=0, window_shift=window_shift)
    bins = {}
    for n, value in acc_bins.items():
        i = int(value ** 0.5)
        assert i * i == value
        bins[n] = (i, 0)
    return quiet_beats(bins), cfg


def test_energy_flag_through_an_occasion():
    # 16 bins of 4095^2 sum to 268,304,400, below 2^28 - 1; two profiles of them clip
    beats, cfg = accumulated_occasion({16 * 3 + j: 4095 * 4095 for j in range(16)})
    assert flags_of(beats, cfg) == 0
    cfg['antennas'] = 1
    cfg['repetitions'] = 0
    two = dict(cfg, antennas=1)
    profile1 = [(tdata, 0x01, tlast) for tdata, _, tlast in beats]
    assert flags_of(beats + profile1, two) == pm.FLAG_ENERGY_SATURATED


def test_abort_in_the_window_pass():
    beats, cfg = accumulated_occasion({16 * 3 + j: 4095 * 4095 for j in range(16)})
    cfg = dict(cfg, antennas=1)
    beats = beats + [(tdata, 0x01, tlast) for tdata, _, tlast in beats]
    table = [pm.table_entry(enable=0)] * 64

    def result(abort):
        partition = pm.Partition(release='1.1')
        partition.acc = flat_acc(0)
        return partition.run(beats, cfg, table, abort)

    # window 3 ends at bin 63: judged once the pass has written bins 0 to 63
    assert result(('window', 64)).flags_allowed == {pm.FLAG_ABORTED | pm.FLAG_ENERGY_SATURATED}
    assert result(('window', 63)).flags_allowed == {pm.FLAG_ABORTED}
    early = result(('window', 40, 100))
    assert early.flags_allowed == {pm.FLAG_ABORTED, pm.FLAG_ABORTED | pm.FLAG_ENERGY_SATURATED}
    assert early.words == [pm.summary_word(0, pm.FLAG_ABORTED, 0)]
    assert early.summary_allowed(pm.summary_word(0, pm.FLAG_ABORTED | pm.FLAG_ENERGY_SATURATED, 0))
    assert not early.summary_allowed(pm.summary_word(0, pm.FLAG_ENERGY_SATURATED, 0))
    assert len(result(('window',)).flags_allowed) == 2
    assert result(('accum', 600)).flags_allowed == {pm.FLAG_ABORTED}
    detect = result(('detect', 0))
    assert detect.words[-1] == pm.summary_word(0, pm.FLAG_ABORTED | pm.FLAG_ENERGY_SATURATED, detect.noise_floor)


def test_flags_cleared_between_occasions():
    cfg = one_profile_cfg()
    table = [pm.table_entry(enable=0)] * 64
    partition = pm.Partition(release='1.1')
    partition.acc = flat_acc(0)
    first = partition.run(quiet_beats({7: (8192, 0)}), cfg, table)
    second = partition.run(quiet_beats(), cfg, table)
    assert first.flags == pm.FLAG_POWER_SATURATED and second.flags == 0
    assert pm.occasion(quiet_beats({7: (8192, 0)}), cfg, table, acc=flat_acc(0), release='1.1')[-1] == \
        pm.summary_word(0, pm.FLAG_POWER_SATURATED, first.noise_floor)


# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
@pytest.mark.parametrize('revision', ['A', 'B'])
@pytest.mark.parametrize('generator', ['gen_cases.py', 'gen_top_cases.py'])
def test_case_files_match_the_model(generator, revision):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    result = subprocess.run([sys.executable, os.path.join(root, 'model', generator), '--check',
                             '--revision', revision],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
