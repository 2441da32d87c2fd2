#!/usr/bin/env python3
"""Bit-exact reference model of the prach block.

Complex values are int64 arrays whose last axis holds (I, Q). Every
datapath function also accepts leading batch axes, so a whole repetition
or a whole root can be computed in one call.
"""

import argparse
import math
import sys

import numpy as np

TONES = 139
ANTENNAS = 32
BEAMS = 64
FRAME = 256
MAX_WINDOWS = 16
BEATS_PER_TONE = 16
BEATS_PER_REPETITION = TONES * BEATS_PER_TONE
STORE_WORDS = 8 * TONES

CONFIG_ADDRESSES = (0xC04, 0xC08, 0xC0C, 0xC10, 0xC14, 0xC18, 0xC1C)


# Rounding and limiting

def rnd(x, s):
    """Shift right by s bits, rounding half up."""
    x = np.asarray(x, dtype=np.int64)
    if s == 0:
        return x
    return (x + (np.int64(1) << (s - 1))) >> s


def sat(x):
    """Limit to the signed 16-bit range."""
    return np.clip(np.asarray(x, dtype=np.int64), -32768, 32767)


def quantize(value):
    """Q(v): 16-bit coefficient with 15 fraction bits."""
    return min(32767, max(-32767, math.floor(32768.0 * value + 0.5)))


def cmul(a, b):
    """Full-precision complex product of (..., 2) arrays."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    real = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    imag = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([real, imag], axis=-1)


def cmul_conj(a, b):
    """Full-precision a * conj(b)."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    real = a[..., 0] * b[..., 0] + a[..., 1] * b[..., 1]
    imag = a[..., 1] * b[..., 0] - a[..., 0] * b[..., 1]
    return np.stack([real, imag], axis=-1)


# Coefficient tables

def azimuth_table():
    """C(k) = Q(cos(2 pi k/16)) + j Q(-sin(2 pi k/16)), shape (16, 2)."""
    return np.array([[quantize(math.cos(2 * math.pi * k / 16)),
                      quantize(-math.sin(2 * math.pi * k / 16))]
                     for k in range(16)], dtype=np.int64)


def twiddle_table():
    """T(m) = Q(cos(2 pi m/256)) + j Q(sin(2 pi m/256)), shape (256, 2)."""
    return np.array([[quantize(math.cos(2 * math.pi * m / FRAME)),
                      quantize(math.sin(2 * math.pi * m / FRAME))]
                     for m in range(FRAME)], dtype=np.int64)


AZIMUTH_TABLE = azimuth_table()
TWIDDLE_TABLE = twiddle_table()


def azimuth_index_table():
    """Index (c (q - 8)) mod 16 into C, shape (16 beams q, 8 columns c)."""
    return np.array([[(c * (q - 8)) % 16 for c in range(8)]
                     for q in range(16)], dtype=np.int64)


AZIMUTH_INDEX = azimuth_index_table()


def bitrev8(n):
    return int('{:08b}'.format(n)[::-1], 2)


BITREV8 = np.array([bitrev8(n) for n in range(FRAME)], dtype=np.int64)


# Spatial transform

def _times_w4_power(x, power):
    """x * (-j)^power for (..., 2) arrays."""
    power %= 4
    if power == 0:
        return x
    if power == 1:
        return np.stack([x[..., 1], -x[..., 0]], axis=-1)
    if power == 2:
        return -x
    return np.stack([-x[..., 1], x[..., 0]], axis=-1)


def elevation_tone(samples):
    """E[p][c] from antenna samples (..., 32, 2) with a = 8e + c.

    Returns (..., 4, 8, 2).
    """
    x = np.asarray(samples, dtype=np.int64)
    grid = x.reshape(x.shape[:-2] + (4, 8, 2))
    rows = []
    for p in range(4):
        total = np.zeros(grid.shape[:-3] + (8, 2), dtype=np.int64)
        for e in range(4):
            total = total + _times_w4_power(grid[..., e, :, :], e * (p - 2))
        rows.append(sat(rnd(total, 2)))
    return np.stack(rows, axis=-3)


def azimuth_tone(elevation):
    """B[p][q] from E (..., 4, 8, 2). Returns beams (..., 64, 2), b = 16p + q."""
    e = np.asarray(elevation, dtype=np.int64)
    coefficients = AZIMUTH_TABLE[AZIMUTH_INDEX]
    products = cmul(e[..., :, None, :, :], coefficients[None, :, :, :])
    exact = products.sum(axis=-2)
    beams = sat(rnd(exact, 19))
    return beams.reshape(beams.shape[:-3] + (BEAMS, 2))


def spatial_tone(samples):
    """64 beams (..., 64, 2) from the 32 antenna samples (..., 32, 2)."""
    return azimuth_tone(elevation_tone(samples))


# Accumulation

def accumulate(previous, beams, shift, first):
    """One repetition's update of the accumulated beams."""
    scaled = rnd(np.asarray(beams, dtype=np.int64), shift)
    if first:
        return sat(scaled)
    return sat(np.asarray(previous, dtype=np.int64) + scaled)


# Correlation and inverse transform

def correlate_frame(beam_samples, root):
    """X (..., 256, 2) from a beam's 139 tones and one root's 139 values."""
    products = sat(rnd(cmul_conj(beam_samples, root), 15))
    pad = np.zeros(products.shape[:-2] + (FRAME - TONES, 2), dtype=np.int64)
    return np.concatenate([products, pad], axis=-2)


def _ifft_pair(x, pair, stages):
    length = FRAME >> (2 * pair)
    half = length // 2
    quarter = length // 4
    blocks = x.reshape(x.shape[:-2] + (FRAME // length, length, 2))

    # first butterfly
    u = blocks[..., :half, :]
    v = blocks[..., half:, :]
    blocks = np.concatenate([sat(rnd(u + v, 1)), sat(rnd(u - v, 1))], axis=-2)
    stages.append(blocks.reshape(x.shape))

    # second butterfly, +j in the second half
    quads = blocks.reshape(blocks.shape[:-2] + (2, 2, quarter, 2))
    u = quads[..., :, 0, :, :]
    v = quads[..., :, 1, :, :]
    v_rotated = np.stack([v[..., 0, :, :],
                          np.stack([-v[..., 1, :, 1], v[..., 1, :, 0]],
                                   axis=-1)], axis=-3)
    quads = np.stack([sat(rnd(u + v_rotated, 1)), sat(rnd(u - v_rotated, 1))], axis=-3)
    x = quads.reshape(x.shape)
    stages.append(x)

    # twiddle
    if pair < 3:
        i = np.arange(quarter)
        factor = np.array([[0, 2], [1, 3]])
        index = ((4 ** pair) * factor[:, :, None] * i[None, None, :]) % FRAME
        twiddles = TWIDDLE_TABLE[index]
        quads = x.reshape(x.shape[:-2] + (FRAME // length, 2, 2, quarter, 2))
        quads = sat(rnd(cmul(quads, twiddles), 15))
        x = quads.reshape(x.shape)
        stages.append(x)
    return x


def ifft256_stages(X):
    """Every intermediate of the inverse transform.

    Returns a list of 11 arrays: for pairs 0 to 2 the results of the first
    butterfly, the second butterfly and the twiddle, and for pair 3 the two
    butterflies. The last entry is the output in output order.
    """
    x = np.asarray(X, dtype=np.int64)
    if x.shape[-2:] != (FRAME, 2):
        raise ValueError('expected (..., 256, 2)')
    stages = []
    for pair in range(4):
        x = _ifft_pair(x, pair, stages)
    return stages


def ifft256(X):
    """Inverse transform in output order: position n holds lag bitrev8(n)."""
    return ifft256_stages(X)[-1]


def to_lag_order(y):
    """Reorder (..., 256, ...) output-order samples by lag."""
    y = np.asarray(y)
    result = np.empty_like(y)
    result[..., BITREV8, :] = y
    return result


def butterfly_out_of_range(X):
    """Number of butterfly results outside the signed 16-bit range."""
    stages = ifft256_stages(X)
    count = 0
    for stage in stages:
        count += int(np.count_nonzero((stage > 32767) | (stage < -32768)))
    return count


# Detector

def energy(y):
    """I^2 + Q^2 per sample, (..., 256) int64 holding unsigned 32-bit values."""
    y = np.asarray(y, dtype=np.int64)
    return y[..., 0] * y[..., 0] + y[..., 1] * y[..., 1]


def energy_by_lag(y):
    """Energies of output-order samples, rearranged by lag."""
    power = energy(y)
    result = np.empty_like(power)
    result[..., BITREV8] = power
    return result


def window_peaks(P_by_lag, windows, length, starts):
    """Peak energy and lag offset of each window.

    P_by_lag is (..., 256). Returns (peaks, offsets), each (..., 16), with
    zeros for windows at or above `windows`.
    """
    power = np.asarray(P_by_lag, dtype=np.int64)
    peaks = np.zeros(power.shape[:-1] + (MAX_WINDOWS,), dtype=np.int64)
    offsets = np.zeros(power.shape[:-1] + (MAX_WINDOWS,), dtype=np.int64)
    span = np.arange(length)
    for w in range(windows):
        lags = (int(starts[w]) + span) % FRAME
        values = power[..., lags]

        # argmax returns the first maximum, which is the smallest offset
        best = np.argmax(values, axis=-1)
        peaks[..., w] = np.take_along_axis(values, best[..., None], -1)[..., 0]
        offsets[..., w] = best
    return peaks, offsets


# Merge

def evaluation_order():
    """Beams (p, q) of one root in the order that the merge evaluates them."""
    order = [(0, q) for q in range(16)]
    order += [(1, q) for q in range(16)]
    order += [(2, 0), (2, 1)]
    for q in range(2, 15):
        order += [(2, q), (3, q - 1)]
    order += [(2, 15), (3, 0), (3, 14), (3, 15)]
    return order


EVALUATION_ORDER = evaluation_order()


def _peak(peaks, p, q):
    if p < 0 or p > 3:
        return 0
    return int(peaks[16 * p + (q % 16)])


def is_detection(peaks, p, q, threshold):
    """Neighbor test on one window's peaks, indexed by beam (64,)."""
    center = _peak(peaks, p, q)
    if center < threshold:
        return False
    if not center > _peak(peaks, p, q - 1):
        return False
    if not center >= _peak(peaks, p, q + 1):
        return False
    if p > 0 and not center > _peak(peaks, p - 1, q):
        return False
    if p < 3 and not center >= _peak(peaks, p + 1, q):
        return False
    return True


def interpolate(center, lower, upper):
    """Parabolic offset in 1/32 beam, -16 to 16."""
    denominator = 2 * center - lower - upper
    if denominator == 0:
        return 0
    numerator = abs(upper - lower)
    quotient = (16 * numerator) // denominator
    return quotient if upper >= lower else -quotient


def offsets_of(peaks, p, q):
    """(azimuth, elevation) offsets of beam (p, q) from one window's peaks."""
    center = _peak(peaks, p, q)
    azimuth = interpolate(center, _peak(peaks, p, q - 1), _peak(peaks, p, q + 1))
    elevation = interpolate(center, _peak(peaks, p - 1, q),
                            _peak(peaks, p + 1, q))
    return azimuth, elevation


def evaluate_root(peaks, offsets, threshold, W, root):
    """Report words of one root in the order of evaluation.

    peaks and offsets are indexed [beam][window].
    """
    peaks = np.asarray(peaks, dtype=np.int64)
    offsets = np.asarray(offsets, dtype=np.int64)
    words = []
    for p, q in EVALUATION_ORDER:
        beam = 16 * p + q
        for w in range(W):
            column = peaks[:, w]
            if not is_detection(column, p, q, threshold):
                continue
            azimuth, elevation = offsets_of(column, p, q)
            words.append(pack_report(int(column[beam]), int(offsets[beam, w]),
                                     w, beam, root, azimuth, elevation))
    return words


# Word packing

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    """32-bit word with I in 15:0 and Q in 31:16."""
    return (int(sample[0]) & 0xFFFF) | ((int(sample[1]) & 0xFFFF) << 16)


def unpack_sample(word):
    return np.array([to_signed(word, 16), to_signed(word >> 16, 16)],
                    dtype=np.int64)


def pack_beat(first, second):
    """Beat of antennas 2j (first) and 2j + 1 (second)."""
    return pack_sample(first) | (pack_sample(second) << 32)


def unpack_beat(word):
    """(2, 2) array: antennas 2j and 2j + 1, each (I, Q)."""
    return np.stack([unpack_sample(word & 0xFFFFFFFF),
                     unpack_sample(word >> 32)])


def tone_to_beats(samples):
    """16 beats from one tone's (32, 2) antenna samples."""
    samples = np.asarray(samples, dtype=np.int64)
    return [pack_beat(samples[2 * j], samples[2 * j + 1])
            for j in range(BEATS_PER_TONE)]


def beats_to_samples(beats):
    """(tones, 32, 2) array from a list of beats, 16 a tone."""
    words = np.asarray([int(b) for b in beats], dtype=np.uint64)
    if words.size % BEATS_PER_TONE:
        raise ValueError('beats do not fill whole tones')
    halves = np.stack([(words >> np.uint64(16 * k)) & np.uint64(0xFFFF)
                       for k in range(4)], axis=-1).astype(np.int64)
    halves = np.where(halves >= 32768, halves - 65536, halves)
    return halves.reshape(-1, ANTENNAS, 2)


def root_address(k, r):
    """AHB byte address of root r of tone k."""
    return 16 * k + 4 * r


def pack_root_word(value):
    """32-bit AHB value of one root coefficient: Q in 31:16, I in 15:0."""
    return pack_sample(value)


def unpack_root_word(word):
    return unpack_sample(word)


def root_store_word(tone_roots):
    """128-bit root store word of one tone from its (4, 2) coefficients."""
    word = 0
    for r in range(4):
        word |= pack_sample(tone_roots[r]) << (32 * r)
    return word


def roots_array(roots):
    """Normalize roots to an int64 (139, 4, 2) array."""
    roots = np.asarray(roots)
    if np.iscomplexobj(roots):
        roots = np.stack([roots.real, roots.imag], axis=-1)
    roots = np.rint(roots).astype(np.int64)
    if roots.shape != (TONES, 4, 2):
        raise ValueError('expected roots of shape (139, 4) complex or (139, 4, 2)')
    return roots


def roots_to_ahb_words(roots):
    """556 AHB values, line 4k + r for address 16k + 4r."""
    roots = roots_array(roots)
    return [pack_root_word(roots[k, r]) for k in range(TONES) for r in range(4)]


def ahb_words_to_roots(words):
    roots = np.zeros((TONES, 4, 2), dtype=np.int64)
    for index, word in enumerate(words):
        roots[index // 4, index % 4] = unpack_root_word(word)
    return roots


def beam_store_address(t, b):
    """Word address of beam b of tone t."""
    return 8 * t + b // 8


def beam_store_location(address):
    """(bank, row) of a beam store word."""
    return address // 256, address % 256


def pack_beam_word(beams):
    """256-bit store word from 8 beams (8, 2), beam b mod 8 in slot b mod 8."""
    word = 0
    for slot in range(8):
        word |= pack_sample(beams[slot]) << (32 * slot)
    return word


def unpack_beam_word(word):
    return np.stack([unpack_sample(word >> (32 * slot)) for slot in range(8)])


def beam_store_words(accumulated):
    """The 1,112 store words, by address, from beams (139, 64, 2)."""
    accumulated = np.asarray(accumulated, dtype=np.int64)
    return [pack_beam_word(accumulated[t, 8 * m:8 * m + 8])
            for t in range(TONES) for m in range(8)]


def pack_report(peak, lag, window, beam, root, azimuth, elevation):
    if not -16 <= azimuth <= 16 or not -16 <= elevation <= 16:
        raise ValueError('offset out of range')
    return ((peak & 0xFFFFFFFF)
            | (lag & 0xFF) << 32
            | (window & 0xF) << 40
            | (beam & 0x3F) << 44
            | (root & 0x3) << 50
            | (azimuth & 0x3F) << 52
            | (elevation & 0x3F) << 58)


def unpack_report(word):
    return {
        'energy': word & 0xFFFFFFFF,
        'lag': (word >> 32) & 0xFF,
        'window': (word >> 40) & 0xF,
        'beam': (word >> 44) & 0x3F,
        'root': (word >> 50) & 0x3,
        'azimuth': to_signed(word >> 52, 6),
        'elevation': to_signed(word >> 58, 6),
    }


# Configuration

def default_config():
    return {'repetitions': 1, 'shift': 1, 'roots': 1, 'windows': 1,
            'window_length': 256, 'threshold': 0xFFFFFFFF, 'starts': [0] * 16}


def config_to_registers(config):
    """Seven values for CONFIG, WINDOW_LENGTH, THRESHOLD, WINDOW_START[0..3]."""
    check_config(config)
    control = (config['repetitions'] | config['shift'] << 4
               | config['roots'] << 8 | config['windows'] << 16)
    starts = list(config['starts']) + [0] * (16 - len(config['starts']))
    words = [control, config['window_length'], config['threshold']]
    for i in range(4):
        words.append(sum((starts[4 * i + n] & 0xFF) << (8 * n) for n in range(4)))
    return words


def registers_to_config(words):
    control = words[0]
    config = {
        'repetitions': control & 0xF,
        'shift': (control >> 4) & 0x7,
        'roots': (control >> 8) & 0x7,
        'windows': (control >> 16) & 0x1F,
        'window_length': words[1] & 0x1FF,
        'threshold': words[2] & 0xFFFFFFFF,
        'starts': [(words[3 + w // 4] >> (8 * (w % 4))) & 0xFF
                   for w in range(16)],
    }
    check_config(config)
    return config


def check_config(config):
    limits = {'repetitions': (1, 12), 'shift': (0, 7), 'roots': (1, 4),
              'windows': (1, 16), 'window_length': (1, 256),
              'threshold': (0, 0xFFFFFFFF)}
    for key, (low, high) in limits.items():
        if not low <= config[key] <= high:
            raise ValueError('{} out of range: {}'.format(key, config[key]))
    if any(not 0 <= s <= 255 for s in config['starts']):
        raise ValueError('window start out of range')


# Occasion

class OccasionResult:
    """Everything an occasion leaves behind.

    accumulated  beams after the last repetition, (139 tones, 64 beams, 2)
    peaks        window peaks, (roots, 64 beams, 16 windows)
    offsets      lag offsets of the peaks, same shape
    reports      report words in the order they leave
    """

    def __init__(self, accumulated, peaks, offsets, reports):
        self.accumulated = accumulated
        self.peaks = peaks
        self.offsets = offsets
        self.reports = reports

    def store_words(self):
        return beam_store_words(self.accumulated)


def accumulate_beats(beats, repetitions, shift):
    """Accumulated beams (139, 64, 2) after all repetitions."""
    samples = beats_to_samples(beats)
    if samples.shape[0] != repetitions * TONES:
        raise ValueError('expected {} beats'.format(
            repetitions * BEATS_PER_REPETITION))
    samples = samples.reshape(repetitions, TONES, ANTENNAS, 2)
    accumulated = None
    for repetition in range(repetitions):
        beams = spatial_tone(samples[repetition])
        accumulated = accumulate(accumulated, beams, shift, repetition == 0)
    return accumulated


def root_peaks(accumulated, root_values, config):
    """Window peaks and offsets (64, 16) of one root."""
    frames = correlate_frame(np.transpose(accumulated, (1, 0, 2)),
                             root_values[None, :, :])
    power = energy_by_lag(ifft256(frames))
    return window_peaks(power, config['windows'], config['window_length'],
                        config['starts'])


def simulate_occasion(beats, roots, config):
    check_config(config)
    roots = roots_array(roots)
    accumulated = accumulate_beats(beats, config['repetitions'], config['shift'])
    peaks = np.zeros((config['roots'], BEAMS, MAX_WINDOWS), dtype=np.int64)
    offsets = np.zeros_like(peaks)
    reports = []
    for root in range(config['roots']):
        peaks[root], offsets[root] = root_peaks(accumulated, roots[:, root], config)
        reports += evaluate_root(peaks[root], offsets[root], config['threshold'],
                                 config['windows'], root)
    return OccasionResult(accumulated, peaks, offsets, reports)


def run_occasion(beats, roots, config):
    """Report words of one occasion, in the order they leave the block."""
    return simulate_occasion(beats, roots, config).reports


# Self-test

def _plane_wave(amplitude, elevation_frequency, azimuth_frequency, phase=0.0):
    samples = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for e in range(4):
        for c in range(8):
            angle = phase + 2 * math.pi * (elevation_frequency * e
                                           + azimuth_frequency * c)
            samples[8 * e + c] = [math.floor(amplitude * math.cos(angle) + 0.5),
                                  math.floor(amplitude * math.sin(angle) + 0.5)]
    return sat(samples)


def _scalar_rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def _scalar_sat(x):
    return min(32767, max(-32768, x))


def _literal_ifft(frame):
    """The inverse transform written out sample by sample, for comparison."""
    x = [(int(i), int(q)) for i, q in frame]
    for pair in range(4):
        length = FRAME >> (2 * pair)
        h1 = length // 2
        h2 = length // 4
        for start in range(0, FRAME, length):
            for i in range(h1):
                u, v = x[start + i], x[start + i + h1]
                x[start + i] = (_scalar_sat(_scalar_rnd(u[0] + v[0], 1)), _scalar_sat(_scalar_rnd(u[1] + v[1], 1)))
                x[start + i + h1] = (_scalar_sat(_scalar_rnd(u[0] - v[0], 1)), _scalar_sat(_scalar_rnd(u[1] - v[1], 1)))
            for o in (0, h1):
                for i in range(h2):
                    u, v = x[start + o + i], x[start + o + i + h2]
                    if o == h1:
                        v = (-v[1], v[0])
                    x[start + o + i] = (_scalar_sat(_scalar_rnd(u[0] + v[0], 1)), _scalar_sat(_scalar_rnd(u[1] + v[1], 1)))
                    x[start + o + i + h2] = (_scalar_sat(_scalar_rnd(u[0] - v[0], 1)),
                                             _scalar_sat(_scalar_rnd(u[1] - v[1], 1)))
            if pair == 3:
                continue
            for o1 in (0, 1):
                for o2 in (0, 1):
                    for i in range(h2):
                        position = start + o1 * h1 + o2 * h2 + i
                        c, d = TWIDDLE_TABLE[(4 ** pair * i * (o1 + 2 * o2)) % FRAME]
                        a, b = x[position]
                        x[position] = (_scalar_sat(_scalar_rnd(a * int(c) - b * int(d), 15)),
                                       _scalar_sat(_scalar_rnd(a * int(d) + b * int(c), 15)))
    return np.array(x, dtype=np.int64)


def _literal_spatial(samples):
    """The spatial transform written out term by term, for comparison."""
    x = [[(int(samples[8 * e + c][0]), int(samples[8 * e + c][1])) for c in range(8)]
         for e in range(4)]
    powers = [(1, 0), (0, -1), (-1, 0), (0, 1)]
    beams = []
    for p in range(4):
        row = []
        for c in range(8):
            total_i = total_q = 0
            for e in range(4):
                w_i, w_q = powers[(e * (p - 2)) % 4]
                total_i += x[e][c][0] * w_i - x[e][c][1] * w_q
                total_q += x[e][c][0] * w_q + x[e][c][1] * w_i
            row.append((_scalar_sat(_scalar_rnd(total_i, 2)), _scalar_sat(_scalar_rnd(total_q, 2))))
        for q in range(16):
            total_i = total_q = 0
            for c in range(8):
                k = (c * (q - 8)) % 16
                cos_k = quantize(math.cos(2 * math.pi * k / 16))
                sin_k = quantize(-math.sin(2 * math.pi * k / 16))
                total_i += row[c][0] * cos_k - row[c][1] * sin_k
                total_q += row[c][0] * sin_k + row[c][1] * cos_k
            beams.append((_scalar_sat(_scalar_rnd(total_i, 19)),
                          _scalar_sat(_scalar_rnd(total_q, 19))))
    return np.array(beams, dtype=np.int64)


def _self_test():
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    # rounding and limits
    check('rnd(-3, 1)', int(rnd(-3, 1)) == -1)

    # butterfly limit: 32767 - (-32768) halves to 32768 and must saturate
    edge = np.zeros((FRAME, 2), dtype=np.int64)
    edge[0] = (32767, 0)
    edge[128] = (-32768, 0)
    first = ifft256_stages(edge)[0]
    check('butterfly saturates', int(first[128, 0]) == 32767 and int(first[0, 0]) == 0)
    check('literal butterfly saturates', np.array_equal(_literal_ifft(edge), ifft256(edge)))
    check('rnd(-1, 1)', int(rnd(-1, 1)) == 0)
    check('rnd(3, 1)', int(rnd(3, 1)) == 2)
    check('rnd(-5, 2)', int(rnd(-5, 2)) == -1)
    check('rnd(-6, 2)', int(rnd(-6, 2)) == -1)
    check('rnd(-7, 2)', int(rnd(-7, 2)) == -2)
    check('rnd(x, 0)', int(rnd(-7, 0)) == -7)
    check('rnd halves', list(rnd(np.array([-5, -4, -3, -2, -1, 1, 2, 3]), 1))
          == [-2, -2, -1, -1, 0, 1, 1, 2])
    check('sat', list(sat([-40000, -32768, -32769, 32767, 32768, 5]))
          == [-32768, -32768, -32768, 32767, 32767, 5])

    # coefficient tables
    check('azimuth table', list(AZIMUTH_TABLE[:5, 0]) == [32767, 30274, 23170, 12540, 0]
          and list(AZIMUTH_TABLE[:5, 1]) == [0, -12540, -23170, -30274, -32767])
    check('twiddle ends', list(TWIDDLE_TABLE[0]) == [32767, 0]
          and list(TWIDDLE_TABLE[64]) == [0, 32767]
          and list(TWIDDLE_TABLE[128]) == [-32767, 0]
          and list(TWIDDLE_TABLE[32]) == [23170, 23170])
    check('twiddle symmetry', np.array_equal(TWIDDLE_TABLE[1:128, 0], TWIDDLE_TABLE[255:128:-1, 0])
          and np.array_equal(TWIDDLE_TABLE[1:128, 1], -TWIDDLE_TABLE[255:128:-1, 1]))

    # saturated product of a full-scale beam with a 45-degree root
    beam = np.zeros((TONES, 2), dtype=np.int64)
    root = np.zeros((TONES, 2), dtype=np.int64)
    beam[0] = [32767, 32767]
    root[0] = [23170, 23170]
    beam[1] = [-32768, 32767]
    root[1] = [-23170, 23170]
    beam[2] = [1000, -2000]
    root[2] = [3000, 4000]
    frame = correlate_frame(beam, root)
    check('product exact value', int(rnd(cmul_conj(beam[0], root[0]), 15)[0]) == 46339)
    check('product saturates', list(frame[0]) == [32767, 0])
    check('product saturates, second quadrant', list(frame[1]) == [32767, 1])
    check('conjugate root', list(frame[2]) == [-153, -305])
    check('zero pad', not frame[TONES:].any())

    # inverse transform against floating point
    generator = np.random.RandomState(1)
    for tone, amplitude in ((0, 20000), (5, 30000), (77, -25000), (138, 12345)):
        X = np.zeros((FRAME, 2), dtype=np.int64)
        X[tone] = [amplitude, amplitude // 3]
        y = to_lag_order(ifft256(X))
        expected = np.fft.ifft(X[:, 0] + 1j * X[:, 1])
        error = np.abs(y[:, 0] + 1j * y[:, 1] - expected).max()
        check('single tone {}'.format(tone), error < 2.5)
    X = generator.randint(-32768, 32768, size=(FRAME, 2)).astype(np.int64) // 2
    X[TONES:] = 0
    y = ifft256(X)
    reference = np.fft.ifft(X[:, 0] + 1j * X[:, 1])
    error = np.abs(to_lag_order(y)[:, 0] + 1j * to_lag_order(y)[:, 1] - reference).max()
    check('random frame', error < 3.0)
    check('output is bit reversed',
          np.abs(y[:, 0] + 1j * y[:, 1] - reference).max() > 10 * error + 10)
    for trial in range(4):
        X = np.zeros((FRAME, 2), dtype=np.int64)
        X[:TONES] = generator.randint(-32768, 32768, size=(TONES, 2))
        check('literal transform {}'.format(trial), np.array_equal(ifft256(X), _literal_ifft(X)))
    X = np.zeros((FRAME, 2), dtype=np.int64)
    X[:TONES] = [23170, -23170]
    y = to_lag_order(ifft256(X))
    check('flat spectrum peak at lag 0', int(np.argmax(energy(y))) == 0)
    X = np.zeros((FRAME, 2), dtype=np.int64)
    for k in range(TONES):
        angle = -2 * math.pi * k * 40 / FRAME
        X[k] = [math.floor(20000 * math.cos(angle) + 0.5),
                math.floor(20000 * math.sin(angle) + 0.5)]
    check('delay lands on its lag', int(np.argmax(energy_by_lag(ifft256(X)))) == 40)
    check('stage count', len(ifft256_stages(X)) == 11)
    check('batch equals single', np.array_equal(
        ifft256(np.stack([X, -X]))[1], ifft256(-X)))

    # spatial transform
    for p, q in ((2, 8), (0, 0), (3, 15), (1, 3), (0, 9)):
        wave = _plane_wave(12000, (p - 2) / 4, (q - 8) / 16, 0.3)
        beams = spatial_tone(wave)
        power = energy(beams)
        check('plane wave at beam ({}, {})'.format(p, q),
              int(np.argmax(power)) == 16 * p + q)
    wave = _plane_wave(20000, 0.0, 0.0)
    check('broadside gain', spatial_tone(wave)[40].tolist() == [10000, 0])
    check('elevation only adds', elevation_tone(wave).shape == (4, 8, 2))
    samples = generator.randint(-32768, 32768, size=(ANTENNAS, 2)).astype(np.int64)
    grid = (samples[:, 0] + 1j * samples[:, 1]).reshape(4, 8)
    reference = np.fft.fftshift(np.fft.fft(np.fft.fft(grid, axis=0) / 4, n=16, axis=1) / 16)
    beams = spatial_tone(samples)
    error = np.abs(beams[:, 0] + 1j * beams[:, 1] - reference.reshape(64)).max()
    check('spatial against floating point', error < 3.0)
    for trial in range(4):
        samples = generator.randint(-32768, 32768, size=(ANTENNAS, 2)).astype(np.int64)
        if trial == 3:
            samples = np.where(samples < 0, -32768, 32767)
        check('literal spatial {}'.format(trial),
              np.array_equal(spatial_tone(samples), _literal_spatial(samples)))
    full = np.array([[32767, -32768], [-32768, 32767]] * 16, dtype=np.int64)
    full[8:16] = -full[8:16]
    full[24:32] = -full[24:32]
    check('elevation saturates', int(elevation_tone(full).max()) == 32767)

    # accumulation
    first = accumulate(None, np.array([[3, -3], [32767, -32768]]), 1, True)
    check('accumulate first', first.tolist() == [[2, -1], [16384, -16384]])
    later = accumulate(np.array([[32000, -32000]]), np.array([[32767, -32768]]), 1, False)
    check('accumulate saturates', later.tolist() == [[32767, -32768]])

    # windows
    power = np.zeros(FRAME, dtype=np.int64)
    power[[3, 7]] = 500
    peaks, offsets = window_peaks(power, 2, 16, [0, 5] + [0] * 14)
    check('tie goes to the smallest offset', int(offsets[0]) == 3 and int(peaks[0]) == 500)
    check('window starting later', int(offsets[1]) == 2)
    power = np.zeros(FRAME, dtype=np.int64)
    power[[250, 2]] = 900
    peaks, offsets = window_peaks(power, 1, 16, [248] + [0] * 15)
    check('window wraps modulo 256', int(offsets[0]) == 2 and int(peaks[0]) == 900)
    check('unused windows are zero', not peaks[1:].any())

    # neighbor test and interpolation
    flat = np.zeros(BEAMS, dtype=np.int64)
    flat[16 * 1 + 4] = flat[16 * 1 + 5] = 1000
    check('flat pair reported once',
          [is_detection(flat, 1, q, 1) for q in (4, 5)] == [True, False])
    flat[16 * 2 + 4] = 1000
    check('elevation tie goes to the lower row',
          is_detection(flat, 1, 4, 1) and not is_detection(flat, 2, 4, 1))
    wrap = np.zeros(BEAMS, dtype=np.int64)
    wrap[16 * 2 + 0] = 100
    wrap[16 * 2 + 15] = 90
    check('azimuth wraps', is_detection(wrap, 2, 0, 1) and not is_detection(wrap, 2, 15, 1))
    check('threshold inclusive', is_detection(wrap, 2, 0, 100) and not is_detection(wrap, 2, 0, 101))
    check('interpolate centered', interpolate(100, 50, 50) == 0)
    check('interpolate upper edge', interpolate(100, 20, 100) == 16)
    check('interpolate sign', interpolate(100, 80, 20) == -(16 * 60 // 100))
    check('interpolate floor', interpolate(100, 0, 50) == 5)
    edge = np.zeros(BEAMS, dtype=np.int64)
    edge[0 * 16 + 6] = 1000
    edge[1 * 16 + 6] = 600
    check('one-sided at row 0', offsets_of(edge, 0, 6) == (0, 16 * 600 // 1400))

    # evaluation order and reports
    order = EVALUATION_ORDER
    check('order is a permutation', sorted(order) == [(p, q) for p in range(4) for q in range(16)])
    check('order around row 3', order[32:38] == [(2, 0), (2, 1), (2, 2), (3, 1), (2, 3), (3, 2)]
          and order[-4:] == [(2, 15), (3, 0), (3, 14), (3, 15)])
    word = pack_report(0x89ABCDEF, 200, 13, 47, 3, -16, 16)
    check('report round trip', unpack_report(word) == {
        'energy': 0x89ABCDEF, 'lag': 200, 'window': 13, 'beam': 47, 'root': 3,
        'azimuth': -16, 'elevation': 16})
    check('report fields', pack_report(1, 2, 3, 4, 1, -1, 1)
          == 1 | 2 << 32 | 3 << 40 | 4 << 44 | 1 << 50 | 0x3F << 52 | 1 << 58)

    # packing
    tone = generator.randint(-32768, 32768, size=(ANTENNAS, 2)).astype(np.int64)
    beats = tone_to_beats(tone)
    check('beat round trip', np.array_equal(beats_to_samples(beats)[0], tone))
    check('beat layout', beats[0] == pack_sample(tone[0]) | pack_sample(tone[1]) << 32
          and unpack_beat(beats[3]).tolist() == tone[6:8].tolist())
    check('root word', pack_root_word([-2, 5]) == 0x0005FFFE and root_address(138, 3) == 0x8AC)
    check('root store word', root_store_word([[1, 2], [3, 4], [5, 6], [-1, -1]])
          == 0xFFFFFFFF_00060005_00040003_00020001)
    check('beam store address', beam_store_address(138, 63) == 1111
          and beam_store_location(1111) == (4, 87))
    eight = generator.randint(-32768, 32768, size=(8, 2)).astype(np.int64)
    check('beam word round trip', np.array_equal(unpack_beam_word(pack_beam_word(eight)), eight))
    config = {'repetitions': 12, 'shift': 7, 'roots': 4, 'windows': 16,
              'window_length': 256, 'threshold': 0xFFFFFFFF,
              'starts': list(range(0, 256, 16))}
    check('config round trip', registers_to_config(config_to_registers(config)) == config)
    check('config reset value', config_to_registers(default_config())[0] == 0x00010111)

    # one user through an occasion
    p, q, lag = 1, 11, 37
    root = np.zeros((TONES, 4, 2), dtype=np.int64)
    beats = []
    for k in range(TONES):
        chirp = -math.pi * 25 * k * (k + 1) / TONES
        root[k, 0] = [quantize(0.7 * math.cos(chirp)), quantize(0.7 * math.sin(chirp))]
        wave = _plane_wave(9000, (p - 2) / 4, (q - 8) / 16,
                           chirp - 2 * math.pi * k * lag / FRAME)
        beats += tone_to_beats(wave)
    config = {'repetitions': 1, 'shift': 0, 'roots': 1, 'windows': 1,
              'window_length': 256, 'threshold': 500000, 'starts': [0] * 16}
    reports = [unpack_report(w) for w in run_occasion(beats, root, config)]
    check('one user, one report', len(reports) == 1)
    if reports:
        check('one user, beam and lag', reports[0]['beam'] == 16 * p + q
              and reports[0]['lag'] == lag and abs(reports[0]['azimuth']) <= 2
              and abs(reports[0]['elevation']) <= 2)

    for name in failures:
        print('FAIL', name)
    print('self-test: {} failed'.format(len(failures)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description='prach reference model')
    parser.add_argument('--self-test', action='store_true')
    arguments = parser.parse_args()
    if arguments.self_test:
        return _self_test()
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
