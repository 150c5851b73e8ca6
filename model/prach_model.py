# ----------------------------------------------------------------------------
# prach_model.py  Bit-exact reference model of Shandong-PRACH
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
MASK32            = 0xFFFFFFFF
BINS              = 1024
BEATS             = 512
SIGNATURES        = 64
SIGNATURE_BINS    = 16
POWER_MAX         = 0xFFFFFF
ENERGY_MAX        = 0xFFFFFFF
SORT_DEPTH        = 32

CODE_SUMMARY      = 7
FLAG_ABORTED      = 1 << 0
FLAG_EARLY_TLAST  = 1 << 1
FLAG_MISSING_TLAST = 1 << 2
FLAG_TAG_MISMATCH = 1 << 3
FLAG_POWER_SATURATED  = 0x10
FLAG_ENERGY_SATURATED = 0x20

SET_UNRESTRICTED  = 0
SET_TYPE_A        = 1
SET_TYPE_B        = 2

WINDOW_STEPS      = (0, 1, -1, 2, -2)

REVISION_CODE     = {'A': 0x0A, 'B': 0x0B}
RELEASES          = ('1.0', '1.1')
RELEASE_CODE      = {'1.0': 0x00, '1.1': 0x10}


# ----------------------------------------------------------------------------
# Test signal
# ----------------------------------------------------------------------------
def xs32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def noise_bin(seed, k, n, ns):
    """Noise sample (i, q) of bin n in profile k, scaled down by ns bits."""
    x0 = (seed ^ (k * 0x9E3779B9) ^ (n * 0x85EBCA6B)) & MASK32
    x1 = xs32(xs32(x0))
    return signed16(x1 & 0xFFFF) >> ns, signed16(x1 >> 16) >> ns


def plant_map(plants):
    table = {}
    for n, ai, aq in plants:
        i, q = table.get(n, (0, 0))
        table[n] = (i + ai, q + aq)
    return table


def sample(seed, k, n, ns, plants):
    """Sample (i, q) of bin n in profile k with the planted preambles added."""
    i, q = noise_bin(seed, k, n, ns)
    ai, aq = plants.get(n, (0, 0)) if isinstance(plants, dict) else plant_map(plants).get(n, (0, 0))
    if ai == 0 and aq == 0:
        return i, q
    return sat16(i + ai), sat16(q + aq)


def pack_bin(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_bin(word):
    return signed16(word), signed16(word >> 16)


def beat_data(seed, k, b, ns, plants):
    """tdata of beat b of profile k: {Q(2b+1), I(2b+1), Q(2b), I(2b)}."""
    lower = pack_bin(*sample(seed, k, 2 * b, ns, plants))
    upper = pack_bin(*sample(seed, k, 2 * b + 1, ns, plants))
    return (upper << 32) | lower


def profile_tag(k, antennas):
    """Tag {repetition[1:0], antenna[3:0]} of profile k; antennas = A."""
    return ((k // antennas) << 4) | (k % antennas)


def profile_beats(seed, k, ns, plants, cfg, dest):
    """The 512 beats (tdata, tuser, tlast) of profile k."""
    plants = plants if isinstance(plants, dict) else plant_map(plants)
    tuser = ((dest & 3) << 6) | profile_tag(k, cfg['antennas'] + 1)
    return [(beat_data(seed, k, b, ns, plants), tuser, b == BEATS - 1) for b in range(BEATS)]


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------
class FrameResult:
    __slots__ = ('counted', 'profile', 'beat', 'profile_end', 'occasion_end', 'errors')

    def __init__(self, counted, profile=None, beat=None, profile_end=False, occasion_end=False, errors=0):
        self.counted = counted
        self.profile = profile
        self.beat = beat
        self.profile_end = profile_end
        self.occasion_end = occasion_end
        self.errors = errors

    def __repr__(self):
        return ('FrameResult(counted=%r, profile=%r, beat=%r, profile_end=%r, occasion_end=%r, errors=%#x)'
                % (self.counted, self.profile, self.beat, self.profile_end, self.occasion_end, self.errors))


class Framer:
    """Profile and beat counting with the early-tlast, missing-tlast and tag checks.

    After a missing tlast the framer discards beats that carry the ended profile's
    tag, up to and including the first of them with tlast.  The discard state
    survives the end of the occasion so that a crossbar port can drain such beats.
    The partition itself accepts nothing after the occasion has ended.
    """

    def __init__(self, profiles=1, antennas=1):
        self.start(profiles, antennas)

    def start(self, profiles, antennas):
        self.profiles = profiles
        self.antennas = antennas
        self.profile = 0
        self.beat = 0
        self.tag = None
        self.discarding = False
        self.discard_tag = None
        self.done = False
        self.flags = 0
        self.events = 0

    def expected_tag(self, k):
        return profile_tag(k, self.antennas)

    def accept(self, tag, tlast):
        tag &= 0x3F
        if self.discarding:
            if tag == self.discard_tag:
                if tlast:
                    self.discarding = False
                return FrameResult(False)
            self.discarding = False
        if self.done:
            raise ValueError('beat accepted after the end of the occasion')

        errors = 0
        if self.beat == 0:
            self.tag = tag
            if tag != self.expected_tag(self.profile):
                errors |= FLAG_TAG_MISMATCH
        result = FrameResult(True, self.profile, self.beat)

        if tlast or self.beat == BEATS - 1:
            if tlast and self.beat < BEATS - 1:
                errors |= FLAG_EARLY_TLAST
            if not tlast:
                errors |= FLAG_MISSING_TLAST
                self.discarding = True
                self.discard_tag = self.tag
            result.profile_end = True
            self.profile += 1
            self.beat = 0
            if self.profile == self.profiles:
                self.done = True
                result.occasion_end = True
        else:
            self.beat += 1

        result.errors = errors
        self.flags |= errors
        self.events += bin(errors).count('1')
        return result


# ----------------------------------------------------------------------------
# Partition datapath
# ----------------------------------------------------------------------------
def bin_power(i, q, input_shift):
    return min((i * i + q * q) >> input_shift, POWER_MAX)


def power_clipped(i, q, input_shift):
    return (i * i + q * q) >> input_shift > POWER_MAX


def peak_shift(profiles):
    """ceil(log2(P))"""
    return (profiles - 1).bit_length()


def noise_window_bins(sort_depth):
    return 2 * (BEATS // sort_depth)


def noise_scale(sort_depth):
    width = noise_window_bins(sort_depth)
    return (2 * 16 * 4096 + width) // (2 * width)


def window_pass(acc, profiles, window_shift, sort_depth=SORT_DEPTH):
    """Signature energies, stored peaks {offset, value} and noise-window energies."""
    if any(value is None for value in acc):
        raise ValueError('accumulator holds undefined (stale) bins')
    shift = peak_shift(profiles)
    energy = []
    peak_offset = []
    peak_value = []
    for s in range(SIGNATURES):
        bins = acc[SIGNATURE_BINS * s:SIGNATURE_BINS * (s + 1)]
        energy.append(min(sum(bins) >> window_shift, ENERGY_MAX))
        offset = 0
        for j in range(1, SIGNATURE_BINS):
            if bins[j] > bins[offset]:
                offset = j
        value = bins[offset] >> shift
        assert value <= POWER_MAX
        peak_offset.append(offset)
        peak_value.append(value)

    width = noise_window_bins(sort_depth)
    scale = noise_scale(sort_depth)
    noise = []
    for j in range(sort_depth):
        total = sum(acc[j * width:(j + 1) * width])
        noise.append(min(((total * scale) >> 12) >> window_shift, ENERGY_MAX))
    return energy, peak_offset, peak_value, noise


def window_clips(acc, window_shift, sort_depth=SORT_DEPTH):
    """Last bin of every window whose energy or noise value the window pass clips, in pass order."""
    clips = []
    for s in range(SIGNATURES):
        if sum(acc[SIGNATURE_BINS * s:SIGNATURE_BINS * (s + 1)]) >> window_shift > ENERGY_MAX:
            clips.append(SIGNATURE_BINS * s + SIGNATURE_BINS - 1)
    width = noise_window_bins(sort_depth)
    scale = noise_scale(sort_depth)
    for j in range(sort_depth):
        if (sum(acc[j * width:(j + 1) * width]) * scale) >> (12 + window_shift) > ENERGY_MAX:
            clips.append(j * width + width - 1)
    return sorted(clips)


def sort_insert(entries, value):
    """One sorter insertion; an equal value goes after the entries it equals."""
    position = len(entries)
    for index, entry in enumerate(entries):
        if value < entry:
            position = index
            break
    if position < len(entries):
        entries.insert(position, value)
        entries.pop()
    return entries


def noise_floor(noise, rank, sort_depth=SORT_DEPTH):
    entries = [ENERGY_MAX] * sort_depth
    for value in noise:
        sort_insert(entries, value)
    return entries[min(rank, sort_depth - 1)]


# ----------------------------------------------------------------------------
# Table entries and report words
# ----------------------------------------------------------------------------
def table_entry(enable=1, set_type=SET_UNRESTRICTED, d=0, scale=0, mask=0, reserved=0):
    return (((reserved & 3) << 26) | ((enable & 1) << 25) | ((mask & 31) << 20)
            | ((set_type & 3) << 18) | ((d & 63) << 12) | (scale & 0xFFF))


def decode_entry(entry):
    return {'reserved': (entry >> 26) & 3, 'enable': (entry >> 25) & 1, 'mask': (entry >> 20) & 31,
            'set_type': (entry >> 18) & 3, 'd': (entry >> 12) & 63, 'scale': entry & 0xFFF}


def check_revision(revision):
    if revision not in REVISION_CODE:
        raise ValueError('revision must be A or B, not %r' % (revision,))


def check_release(release):
    if release not in RELEASES:
        raise ValueError('release must be 1.0 or 1.1, not %r' % (release,))


def id_register(revision='A', sort_depth=SORT_DEPTH, release='1.0'):
    check_revision(revision)
    check_release(release)
    return (0x5052 << 16) | ((sort_depth & 0xFF) << 8) | REVISION_CODE[revision] | RELEASE_CODE[release]


def code_window(s, d, code):
    """Window number that window code 0 to 4 names for signature s."""
    return (s + WINDOW_STEPS[code] * d) % SIGNATURES


def signature_windows(s, entry, revision='A'):
    """Taken windows of signature s, in order, each with its window code."""
    check_revision(revision)
    fields = decode_entry(entry)
    set_type = fields['set_type']
    type_b = revision == 'B' and set_type == SET_TYPE_B
    codes = [0]
    if set_type == SET_TYPE_A or type_b:
        codes += [1, 2]
    if type_b:
        codes += [3, 4]

    # Repeats are dropped before the mask, so a masked window also removes
    # a later window with the same number.
    seen = set()
    taken = []
    for code in codes:
        window = code_window(s, fields['d'], code)
        if window in seen:
            continue
        seen.add(window)
        if type_b and (fields['mask'] >> code) & 1:
            continue
        taken.append((window, code))
    return taken


def signature_reads(s, entry, revision='A'):
    """Buffer reads of signature s, 0 for a disabled entry or one with no window left."""
    if not decode_entry(entry)['enable']:
        return 0
    return len(signature_windows(s, entry, revision))


def detection_cycles(table, revision='A', latency=2):
    """Detector cycles from the use of entry 0 to the last buffer read.

    Each signature takes one cycle a read and at least one.  latency counts
    from a request's acceptance to its response at the partition pins, and
    with two requests in flight entry k + 2 is ready latency + 3 cycles after
    entry k is taken.
    """
    cycles = [max(1, signature_reads(s, table[s], revision)) for s in range(SIGNATURES)]
    start = [0, cycles[0]]
    for k in range(2, SIGNATURES):
        start.append(max(start[k - 1] + cycles[k - 1], start[k - 2] + latency + 3))
    return start[-1] + cycles[-1]


def detection_word(window_code, signature, timing_advance, combined):
    return (((window_code & 7) << 41) | ((signature & 63) << 35) | ((timing_advance & 15) << 31)
            | (combined & 0x7FFFFFFF))


def summary_word(detections, flags, floor):
    return (CODE_SUMMARY << 41) | ((detections & 0x7F) << 34) | ((flags & 0x3F) << 28) | (floor & ENERGY_MAX)


def decode_word(word):
    code = (word >> 41) & 7
    if code == CODE_SUMMARY:
        return {'code': code, 'detections': (word >> 34) & 0x7F, 'flags': (word >> 28) & 0x3F,
                'noise_floor': word & ENERGY_MAX}
    return {'code': code, 'signature': (word >> 35) & 63, 'timing_advance': (word >> 31) & 15,
            'combined': word & 0x7FFFFFFF}


def signature_word(s, entry, energy, peak_offset, peak_value, floor, revision='A'):
    """Detection word of signature s, or None if it sends none."""
    fields = decode_entry(entry)
    if not fields['enable']:
        return None
    taken = signature_windows(s, entry, revision)
    if not taken:
        return None
    combined = sum(energy[w] for w, _ in taken)
    if combined * 256 <= fields['scale'] * floor:
        return None
    best_window, best_code = taken[0]
    for window, code in taken[1:]:
        if peak_value[window] > peak_value[best_window]:
            best_window, best_code = window, code
    window_code = best_code if revision == 'B' else 0
    return detection_word(window_code, s, peak_offset[best_window], combined)


def detect(energy, peak_offset, peak_value, floor, table, revision='A'):
    words = []
    for s in range(SIGNATURES):
        word = signature_word(s, table[s], energy, peak_offset, peak_value, floor, revision)
        if word is not None:
            words.append(word)
    return words


def peak_bin(word, entry):
    """Bin of the peak behind a revision B detection word, from the d of the entry read."""
    fields = decode_word(word)
    if fields['code'] > 4:
        raise ValueError('window code %d names no window' % fields['code'])
    window = code_window(fields['signature'], decode_entry(entry)['d'], fields['code'])
    return SIGNATURE_BINS * window + fields['timing_advance']


def detections_allowed(words, energy, peak_offset, peak_value, floor, entries, revision='A'):
    """Check detection words when entries[s] lists every value entry s held while it could be read.

    A signature whose entry was written in that time may report what any of
    its values gives, a word or none.
    """
    signatures = [decode_word(word)['signature'] for word in words]
    if signatures != sorted(set(signatures)):
        return False
    sent = dict(zip(signatures, words))
    for s in range(SIGNATURES):
        allowed = {signature_word(s, entry, energy, peak_offset, peak_value, floor, revision)
                   for entry in entries[s]}
        if sent.get(s) not in allowed:
            return False
    return True


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
class OccasionResult:
    def __init__(self):
        self.words = []
        self.detections = []
        self.flags = 0
        self.flags_allowed = set()
        self.error_events = 0
        self.noise_floor = None
        self.energy = None
        self.peak_offset = None
        self.peak_value = None
        self.noise = None
        self.clips = []
        self.accepted = 0
        self.profiles = 0

    def summary_allowed(self, word):
        """True if a summary word differs from the expected one at most in flags that timing leaves open."""
        expected = self.words[-1]
        flags_field = 0x3F << 28
        return ((word & ~flags_field) == (expected & ~flags_field)
                and decode_word(word)['flags'] in self.flags_allowed)


def parse_abort(abort_after):
    """(phase, count, high) of an abort.

    For the window phase count and high bound the bin below which windows
    have been judged, so ('window', n) is exact and ('window', low, high)
    leaves any bound from low to high open.  ('window',) leaves it open over
    the whole pass.
    """
    if abort_after is None:
        return None, None, None
    if isinstance(abort_after, int):
        return 'accum', abort_after, None
    phase = abort_after[0]
    if phase not in ('accum', 'window', 'detect'):
        raise ValueError('unknown abort phase %r' % (phase,))
    if phase != 'window':
        return phase, (abort_after[1] if len(abort_after) > 1 else None), None
    low = abort_after[1] if len(abort_after) > 1 else 0
    high = abort_after[2] if len(abort_after) > 2 else (low if len(abort_after) > 1 else BINS)
    if not 0 <= low <= high:
        raise ValueError('window abort bounds %r' % (abort_after,))
    return phase, low, high


def energy_flag(clips, judged):
    """Flag [5] when the windows whose last bin lies below judged have been written."""
    return FLAG_ENERGY_SATURATED if any(last < judged for last in clips) else 0


class Partition:
    """One prach_occ with its accumulator contents kept from occasion to occasion.

    Bins that are undefined (after reset or after an abort in the accumulate
    phase) are None.  They matter only when profile 0 ends with an early tlast.
    """

    def __init__(self, sort_depth=SORT_DEPTH, revision='A', release='1.0'):
        if sort_depth % 2 or not 32 <= sort_depth <= 96:
            raise ValueError('SORT_DEPTH must be even and within 32..96')
        check_revision(revision)
        check_release(release)
        self.sort_depth = sort_depth
        self.revision = revision
        self.release = release
        self.acc = [None] * BINS
        self.framer = Framer()

    def reset(self):
        self.acc = [None] * BINS

    def run(self, beats, cfg, table, abort_after=None):
        """beats: every beat the partition accepts, (tdata, tuser, tlast).

        abort_after: None, ('accum', n) (abort after n accepted beats, or just n),
        ('window',), ('window', n) or ('window', low, high) (abort in the window
        pass, see parse_abort) or ('detect', m) (abort after m detection words
        have been offered).
        """
        phase, count, high = parse_abort(abort_after)
        saturation = self.release != '1.0'
        antennas = cfg['antennas'] + 1
        profiles = antennas * (cfg['repetitions'] + 1)
        result = OccasionResult()
        result.profiles = profiles
        framer = self.framer
        framer.start(profiles, antennas)
        acc = list(self.acc)

        power_flag = 0
        for index, (tdata, tuser, tlast) in enumerate(beats):
            if phase == 'accum' and index == count:
                break
            frame = framer.accept(tuser & 0x3F, tlast)
            result.accepted += 1
            if not frame.counted:
                continue
            for lane in range(2):
                n = 2 * frame.beat + lane
                i, q = unpack_bin(tdata >> (32 * lane))
                power = bin_power(i, q, cfg['input_shift'])
                if saturation and power_clipped(i, q, cfg['input_shift']):
                    power_flag = FLAG_POWER_SATURATED
                if frame.profile == 0:
                    acc[n] = power
                elif acc[n] is not None:
                    acc[n] += power
        result.flags = framer.flags | power_flag
        result.error_events = framer.events

        if phase == 'accum':
            self.acc = [None] * BINS
            result.flags_allowed = {result.flags | FLAG_ABORTED}
            result.words = [summary_word(0, result.flags | FLAG_ABORTED, 0)]
            return result
        if not framer.done:
            raise ValueError('occasion incomplete: %d of %d profiles' % (framer.profile, profiles))
        if result.accepted != len(beats):
            raise ValueError('%d beats given after the end of the occasion' % (len(beats) - result.accepted))
        self.acc = acc

        energy, peak_offset, peak_value, noise = window_pass(acc, profiles, cfg['window_shift'], self.sort_depth)
        result.energy, result.peak_offset, result.peak_value, result.noise = energy, peak_offset, peak_value, noise
        if saturation:
            result.clips = window_clips(acc, cfg['window_shift'], self.sort_depth)
        if phase == 'window':
            aborted = result.flags | FLAG_ABORTED
            result.flags_allowed = {aborted | energy_flag(result.clips, count),
                                    aborted | energy_flag(result.clips, high)}
            result.flags = aborted | energy_flag(result.clips, count)
            result.words = [summary_word(0, result.flags, 0)]
            result.flags &= ~FLAG_ABORTED
            return result

        result.flags |= energy_flag(result.clips, BINS)
        floor = noise_floor(noise, cfg['noise_rank'], self.sort_depth)
        result.noise_floor = floor
        detections = detect(energy, peak_offset, peak_value, floor, table, self.revision)
        result.detections = detections
        if phase == 'detect':
            sent = detections[:count]
            result.flags_allowed = {result.flags | FLAG_ABORTED}
            result.words = sent + [summary_word(len(sent), result.flags | FLAG_ABORTED, floor)]
            return result
        result.flags_allowed = {result.flags}
        result.words = detections + [summary_word(len(detections), result.flags, floor)]
        return result


def occasion(beats, cfg, table, sort_depth=SORT_DEPTH, revision='A', abort_after=None, acc=None, release='1.0'):
    """Report words (detections, then the summary) of one occasion."""
    partition = Partition(sort_depth, revision, release)
    if acc is not None:
        partition.acc = list(acc)
    return partition.run(beats, cfg, table, abort_after).words


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def cfg_register(cfg):
    """CFG_p register value of a configuration."""
    return ((cfg['antennas'] & 15) | ((cfg['repetitions'] & 3) << 4) | ((cfg['input_shift'] & 15) << 8)
            | ((cfg['window_shift'] & 15) << 12) | ((cfg['noise_rank'] & 0x7F) << 16))


def cfg_fields(value):
    return {'antennas': value & 15, 'repetitions': (value >> 4) & 3, 'input_shift': (value >> 8) & 15,
            'window_shift': (value >> 12) & 15, 'noise_rank': (value >> 16) & 0x7F}


def profiles_of(cfg):
    return (cfg['antennas'] + 1) * (cfg['repetitions'] + 1)


def top_report(partition, word):
    """(rpt_tdata, rpt_tid, rpt_tlast) of a partition's report word at the top."""
    return ((partition & 3) << 44) | (word & ((1 << 44) - 1)), partition & 3, (word >> 41) & 7 == CODE_SUMMARY


def top_packets(beats):
    """Split a stream of (rpt_tdata, rpt_tid, rpt_tlast) into packets per TID."""
    packets = {tid: [] for tid in range(4)}
    open_packets = {tid: [] for tid in range(4)}
    for tdata, tid, tlast in beats:
        open_packets[tid].append(tdata & ((1 << 44) - 1))
        if tlast:
            packets[tid].append(open_packets[tid])
            open_packets[tid] = []
    return packets, open_packets


class CrossbarPort:
    """Grant and discard rules of one sample port, beat by beat.

    offer() is called with the head beat of the port.  It answers 'wait' (tready
    low), or the beat is taken and the answer tells where it went.  armed(p)
    reports whether partition p is armed and not held, cfg_of(p) its active
    configuration.  The caller owns the grant table shared by the ports.
    """

    def __init__(self, number):
        self.number = number
        self.framer = Framer()
        self.grant = None
        self.stray_beats = 0
        self.stray_dest = None
        self.abort_discard = False
        self.local_beat = 0
        self.trailing = False

    def offer(self, tuser, tlast, armed, cfg_of):
        tag = tuser & 0x3F
        dest = (tuser >> 6) & 3

        if self.abort_discard:
            self.abort_discard = not tlast
            return ('discard', None, None)

        if self.grant is not None:
            frame = self.framer.accept(tag, tlast)
            errors = frame.errors
            if frame.occasion_end:
                granted = self.grant
                self.grant = None
                self.trailing = self.framer.discarding
                return ('forward', granted, errors)
            return ('forward' if frame.counted else 'discard', self.grant, errors)

        if self.trailing and self.framer.discarding:
            if self.framer.discard_tag == tag:
                self.framer.accept(tag, tlast)
                return ('discard', None, None)
            self.framer.discarding = False
        self.trailing = False

        if self.stray_dest is not None:
            self.stray_beats += 1
            if tlast or self.stray_beats == BEATS:
                self.stray_dest = None
            return ('discard', None, None)

        if tag == 0:
            if not armed(dest):
                return ('wait', dest, None)
            cfg = cfg_of(dest)
            self.framer.start(profiles_of(cfg), cfg['antennas'] + 1)
            self.grant = dest
            return self.offer(tuser, tlast, armed, cfg_of)

        self.stray_dest = dest
        self.stray_beats = 1
        if tlast:
            self.stray_dest = None
        return ('stray', dest, None)

    def abort(self, partition):
        """Abort of a partition this port holds: drain to the next tlast."""
        if self.grant == partition:
            self.grant = None
            self.abort_discard = True
            return True
        return False
