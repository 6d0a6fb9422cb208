import numpy as np

SYNC_PATTERN = 0x1ACFFC1D
MARK_BITS = 32
LSB_PER_UNIT = 10.0              # y = 8 gives 80 LSB, 20 LSB per level step
ANALOG_STEPS = 16                # analog values are written in 1/16 LSB
LEAD_SAMPLES = 40                # silence ahead of the first symbol, longer than the pulse's reach
PULSE_REACH = 32                 # symbols on each side of the windowed sinc
IDLE_PATTERN = (1, 1, 1, 1, 0, 0, 0, 0)


# BIT SEQUENCES

def mark_bits(pattern=SYNC_PATTERN):
    return np.array([(pattern >> (31 - i)) & 1 for i in range(MARK_BITS)], dtype=np.uint8)


def idle_bits(count, start=0, pattern=None):
    pattern = IDLE_PATTERN if pattern is None else pattern
    period = len(pattern)
    return np.array([pattern[(start + i) % period] for i in range(count)], dtype=np.uint8)


def words_from_bits(bits):
    """Pack data bits into 32-bit words, bit 0 of each word first."""
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, 32)
    weights = np.left_shift(np.uint64(1), np.arange(32, dtype=np.uint64))
    return [int(value) for value in (bits * weights).sum(axis=1)]


def find_pattern(bits, pattern=SYNC_PATTERN):
    """Bit index after every place where the last 32 bits equal the pattern."""
    value = 0
    found = []
    for index, bit in enumerate(np.asarray(bits, dtype=np.uint8).tolist()):
        value = ((value << 1) | bit) & 0xFFFFFFFF
        if index >= MARK_BITS - 1 and value == pattern:
            found.append(index + 1)
    return found


def detected_marks(bits, rest_bits, pattern=SYNC_PATTERN):
    """Mark ends that a detector finds when it rests for rest_bits after each mark."""
    marks = []
    for end in find_pattern(bits, pattern):
        if not marks or end > marks[-1] + rest_bits:
            marks.append(end)
    return marks


class Track:
    """One track: idle preamble, then sectors of a mark and data, then idle to the end."""

    def __init__(self, rng, sector_words, sectors, preamble, gaps=None, broken_marks=(),
                 pattern=SYNC_PATTERN, planted=()):
        self.sector_words = sector_words
        parts = [idle_bits(preamble)]
        self.mark_ends = []
        self.data = []
        position = preamble
        for sector in range(sectors):
            gap = gaps[sector] if gaps else 0
            if gap:
                parts.append(idle_bits(gap, position))
                position += gap
            mark = mark_bits(pattern)
            if sector in broken_marks:
                mark = mark.copy()
                for bit in (3, 12, 21, 30):
                    mark[bit] ^= 1
            parts.append(mark)
            position += MARK_BITS
            self.mark_ends.append(position)
            data = rng.integers(0, 2, 32 * sector_words, dtype=np.uint8)
            for start in planted:
                data[start:start + MARK_BITS] = mark_bits(pattern)
            parts.append(data)
            self.data.append(data)
            position += len(data)
        self.bits = np.concatenate(parts)
        self.broken = set(broken_marks)

    def extend(self, length):
        if length > len(self.bits):
            self.bits = np.concatenate([self.bits, idle_bits(length - len(self.bits), len(self.bits))])

    def sector_words_of(self, sector):
        return words_from_bits(self.data[sector])


# SIGNAL

def pr_levels(bits):
    """PR(1,2,2,2,1) target y[k] for NRZ symbols a = 2b - 1, with no symbols before bit 0."""
    symbols = 2.0 * np.asarray(bits, dtype=np.float64) - 1.0
    padded = np.concatenate([np.zeros(4), symbols])
    weights = (1.0, 2.0, 2.0, 2.0, 1.0)
    count = len(symbols)
    y = np.zeros(count)
    for delay, weight in enumerate(weights):
        y += weight * padded[4 - delay:4 - delay + count]
    return y


def pulse(offset):
    """Sinc at a distance in symbols, with a Hann window out to PULSE_REACH."""
    window = 0.5 + 0.5 * np.cos(np.pi * offset / (PULSE_REACH + 1))
    window[np.abs(offset) > PULSE_REACH] = 0.0
    return np.sinc(offset) * window


def symbol_position(times, period, phase, changes=()):
    """Symbol index at each time. Symbol k lies at LEAD + phase + k * period until the first change
    (symbol, period), from which the symbols are spaced by the new period."""
    position = (times - LEAD_SAMPLES - phase) / period
    start_symbol = 0.0
    start_time = LEAD_SAMPLES + phase
    for symbol, new_period in changes:
        start_time += (symbol - start_symbol) * period
        start_symbol, period = symbol, new_period
        later = times >= start_time
        position[later] = start_symbol + (times[later] - start_time) / period
    return position


def symbol_time(symbol, period, phase, changes=()):
    """Sample time of a symbol, the inverse of symbol_position."""
    start_symbol = 0.0
    start_time = LEAD_SAMPLES + phase
    for change_symbol, new_period in changes:
        if symbol < change_symbol:
            break
        start_time += (change_symbol - start_symbol) * period
        start_symbol, period = change_symbol, new_period
    return start_time + (symbol - start_symbol) * period


def track_signal(y, samples, period, phase, changes=()):
    """Band-limited signal in LSB, sampled once a cycle."""
    times = np.arange(samples, dtype=np.float64)
    position = symbol_position(times, period, phase, changes)
    nearest = np.floor(position).astype(np.int64)
    out = np.zeros(samples)
    for step in range(-PULSE_REACH, PULSE_REACH + 1):
        index = nearest + step
        valid = (index >= 0) & (index < len(y))
        weight = pulse(position - index)
        out[valid] += LSB_PER_UNIT * y[index[valid]] * weight[valid]
    return out


class LaneImpairment:
    def __init__(self, period=1.0, phase=0.3, noise=1.0, dc=0.0, gain=1.0, xt_north=0.0, xt_south=0.0,
                 changes=()):
        self.period = period             # samples per symbol, 1.0 to 1.005
        self.phase = phase               # samples
        self.changes = tuple(changes)    # (symbol, period) from which the spacing changes
        self.gain = gain                 # of the lane's own signal
        self.noise = noise               # rms, LSB
        self.dc = dc                     # LSB
        self.xt_north = xt_north         # share of the north neighbor's signal
        self.xt_south = xt_south


def channel(tracks, impairments, samples, rng):
    """Analog value of each lane in every cycle, as integers in 1/16 LSB."""
    clean = []
    for track, impairment in zip(tracks, impairments):
        y = pr_levels(track.bits)
        clean.append(track_signal(y, samples, impairment.period, impairment.phase, impairment.changes))

    lanes = len(tracks)
    analog = np.zeros((lanes, samples), dtype=np.int64)
    for lane, impairment in enumerate(impairments):
        value = impairment.gain * clean[lane] + impairment.dc + rng.normal(0.0, impairment.noise, samples)
        if lane > 0:
            value += impairment.xt_north * clean[lane - 1]
        if lane < lanes - 1:
            value += impairment.xt_south * clean[lane + 1]
        analog[lane] = np.rint(value * ANALOG_STEPS).astype(np.int64)
    return np.clip(analog, -32768, 32767)


# AFE RESPONSE
# Gain G scales by G / 2048 and offset O subtracts (O - 2048) / 8 LSB. With x in 1/16 LSB the
# sum is taken in units of 1/32768 LSB and rounded half up to one LSB.

def afe_sample(analog, gain, offset):
    total = analog * gain - (offset - 2048) * 4096 + 16384
    value = total >> 15
    return min(127, max(-128, value))
