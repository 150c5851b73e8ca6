# ----------------------------------------------------------------------------
# test_model.py  Unit tests of the reference model
# ----------------------------------------------------------------------------
import os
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
# Generated files
# ----------------------------------------------------------------------------
@pytest.mark.parametrize('generator', ['gen_cases.py', 'gen_top_cases.py'])
def test_case_files_match_the_model(generator):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    result = subprocess.run([sys.executable, os.path.join(root, 'model', generator), '--check'],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
