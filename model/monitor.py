"""Bit-accurate model of the spectral monitor."""

from gen_twiddle_rom import TWIDDLE_FRACTION, twiddle_table
from gen_window_rom import window_table

BINS = 256
TAPS = 8
BURST = TAPS * BINS
POINT_LIMIT = (1 << 14) - 1
SUM_LIMIT = (1 << 32) - 1
MAX_ACC_LOG2 = 8

WINDOW = window_table()
TWIDDLE = twiddle_table()


def bit_reverse(value, width=8):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def check16(value):
    if not -(1 << 15) <= value < (1 << 15):
        raise OverflowError(f"{value} leaves the 16-bit range")
    return value


def unpack_word(word):
    """Split a 48-bit sample word {Q1, I1, Q0, I0} into two (I, Q) samples."""
    fields = []
    for index in range(4):
        field = (word >> (12 * index)) & 0xFFF
        fields.append(field - 4096 if field & 0x800 else field)
    return [(fields[0], fields[1]), (fields[2], fields[3])]


def polyphase(samples):
    """256 filtered points from the 2,048 samples of one burst."""
    assert len(samples) == BURST
    points = []
    for k in range(BINS):
        total_re = 0
        total_im = 0
        for t in range(TAPS):
            n = BINS * t + k
            total_re += WINDOW[n] * samples[n][0]
            total_im += WINDOW[n] * samples[n][1]
        point = []
        for total in (total_re, total_im):
            value = (total + 128) >> 8
            point.append(max(-POINT_LIMIT, min(POINT_LIMIT, value)))
        points.append(tuple(point))
    return points


def butterfly(data, delay, rotate):
    """One radix-2 stage of the SDF pipeline, halving every output."""
    out = list(data)
    for base in range(0, BINS, 2 * delay):
        for i in range(delay):
            a_re, a_im = data[base + i]
            b_re, b_im = data[base + i + delay]
            if rotate and (base >> 1) & delay:
                b_re, b_im = b_im, -b_re
            out[base + i] = (check16((a_re + b_re + 1) >> 1), check16((a_im + b_im + 1) >> 1))
            out[base + i + delay] = (check16((a_re - b_re + 1) >> 1), check16((a_im - b_im + 1) >> 1))
    return out


def twiddle(data, pair):
    """Twiddle after the stage pair `pair` (block of 256 / 4^pair points)."""
    block = BINS >> (2 * pair)
    quarter = block // 4
    half = 1 << (TWIDDLE_FRACTION - 1)
    out = []
    for position, (a_re, a_im) in enumerate(data):
        quadrant = (position % block) // quarter
        n3 = position % quarter
        exponent = (n3 * (0, 2, 1, 3)[quadrant] << (2 * pair)) % BINS
        w_re, w_im = TWIDDLE[exponent]
        re = (a_re * w_re - a_im * w_im + half) >> TWIDDLE_FRACTION
        im = (a_re * w_im + a_im * w_re + half) >> TWIDDLE_FRACTION
        out.append((check16(re), check16(im)))
    return out


def fft(points):
    """Radix-2^2 SDF transform; returns the bins in natural order."""
    data = [(check16(re), check16(im)) for re, im in points]
    for stage in range(8):
        delay = BINS >> (stage + 1)
        data = butterfly(data, delay, rotate=stage % 2 == 1)
        if stage in (1, 3, 5):
            data = twiddle(data, stage // 2)
    bins = [None] * BINS
    for position, value in enumerate(data):
        bins[bit_reverse(position)] = value
    return bins


def power(bins, power_shift):
    return [(re * re + im * im) >> power_shift for re, im in bins]


def burst_power(samples, power_shift):
    """The 256 shifted bin powers of one burst of (I, Q) samples."""
    return power(fft(polyphase(samples)), power_shift)


def samples_from_words(words):
    """Samples of a burst given as its 1,024 48-bit words."""
    samples = []
    for word in words:
        samples.extend(unpack_word(word))
    return samples


class Accumulation:
    """Sums of 2^m bursts, with saturation and a restart on reselect."""

    def __init__(self):
        self.sums = None
        self.bursts = 0
        self.completed = []

    def restart(self):
        self.sums = None
        self.bursts = 0

    def add_burst(self, samples, acc_log2, power_shift, chain=0):
        powers = burst_power(samples, power_shift)
        if self.bursts == 0:
            self.sums = powers
        else:
            self.sums = [min(SUM_LIMIT, s + p) for s, p in zip(self.sums, powers)]
        self.bursts += 1
        if self.bursts == 1 << min(acc_log2, MAX_ACC_LOG2):
            self.completed.append((chain, list(self.sums)))
            self.restart()
            return self.completed[-1]
        return None
