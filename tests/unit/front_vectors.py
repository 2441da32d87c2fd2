#!/usr/bin/env python3
"""Vectors for the ingress, spatial, accumulator and beam store benches."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import prach_model as model


def plane_wave(amplitude, elevation_frequency, azimuth_frequency, phase):
    samples = np.zeros((model.ANTENNAS, 2), dtype=np.int64)
    for e in range(4):
        for c in range(8):
            angle = phase + 2 * math.pi * (elevation_frequency * e + azimuth_frequency * c)
            samples[8 * e + c] = [math.floor(amplitude * math.cos(angle) + 0.5),
                                  math.floor(amplitude * math.sin(angle) + 0.5)]
    return model.sat(samples)


def times_w4(value, power):
    """value times (-j)^power, exact."""
    re, im = int(value[0]), int(value[1])
    for _ in range(power % 4):
        re, im = im, -re
    return re, im


def full_scale_tone(rng):
    """Extreme samples, half of the time lined up on one row so that its
    fold reaches the limit."""
    extremes = np.array([-32768, 32767], dtype=np.int64)
    samples = extremes[rng.integers(0, 2, size=(model.ANTENNAS, 2))]
    if rng.integers(0, 2):
        row = rng.integers(0, 4)
        direction = rng.choice([-1, 1])
        choices = [(i, q) for i in (-32768, 32767) for q in (-32768, 32767)]
        for e in range(4):
            for c in range(8):
                power = e * (row - 2)
                best = max(choices, key=lambda v: direction * sum(times_w4(v, power)))
                samples[8 * e + c] = best
    return samples


def beam_peak_tone(rng):
    """Full-scale columns phased so that one beam's real or imaginary part
    comes near its largest size."""
    p = rng.integers(0, 4)
    q = rng.integers(0, 16)
    part = rng.integers(0, 2)
    direction = rng.choice([-1, 1])
    choices = [(i, v) for i in (-32768, 32767) for v in (-32768, 32767)]
    samples = np.zeros((model.ANTENNAS, 2), dtype=np.int64)
    for c in range(8):
        coefficient = model.AZIMUTH_TABLE[(c * (q - 8)) % 16]
        column = max(choices, key=lambda v: direction * model.cmul(v, coefficient)[part])
        for e in range(4):
            samples[8 * e + c] = times_w4(column, -e * (p - 2))
    return model.sat(samples)


def spatial_tones(rng, count):
    """A mix of random, full-scale, plane-wave and beam-peak tones."""
    tones = []
    for index in range(count):
        kind = index % 5
        if kind == 0:
            tones.append(rng.integers(-32768, 32768, size=(model.ANTENNAS, 2), dtype=np.int64))
        elif kind == 1:
            tones.append(full_scale_tone(rng))
        elif kind == 2:
            p = rng.integers(0, 4)
            q = rng.integers(0, 16)
            amplitude = rng.choice([32767.0, 32768.0, 23170.0, 1000.0])
            tones.append(plane_wave(amplitude, (p - 2) / 4.0, (q - 8) / 16.0, rng.uniform(0, 2 * math.pi)))
        elif kind == 3:
            tones.append(beam_peak_tone(rng))
        else:
            tones.append(plane_wave(rng.uniform(100, 40000), rng.uniform(-0.5, 0.5),
                                    rng.uniform(-0.5, 0.5), rng.uniform(0, 2 * math.pi)))
    return np.stack(tones)


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('{:0{}x}\n'.format(int(value) & ((1 << (4 * digits)) - 1), digits))


def spatial_case(folder, repetitions, seed):
    rng = np.random.default_rng(seed)
    samples = spatial_tones(rng, repetitions * model.TONES)
    beats = []
    for tone in samples:
        beats += model.tone_to_beats(tone)
    beams = model.spatial_tone(samples)
    words = [model.pack_sample(beam) for tone in beams for beam in tone]
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, 'beats.hex'), beats, 16)
    write_hex(os.path.join(folder, 'beams.hex'), words, 8)


def accumulator_case(folder, repetitions, shift, kind, seed):
    rng = np.random.default_rng(seed)
    shape = (repetitions, model.TONES, model.BEAMS, 2)
    if kind == 'random':
        beams = rng.integers(-32768, 32768, size=shape, dtype=np.int64)
    elif kind == 'full':
        # mostly one sign per beam across repetitions, so that with a small
        # shift the sums saturate
        sign = rng.integers(0, 2, size=shape[1:])
        beams = np.where(sign, 32767, -32768) * np.ones(shape, dtype=np.int64)
        flips = rng.random(shape) < 0.1
        beams = np.where(flips, -beams - 1, beams)
    else:
        beams = spatial_tones(rng, repetitions * model.TONES).reshape(repetitions, model.TONES,
                                                                      model.ANTENNAS, 2)
        beams = model.spatial_tone(beams)
    # store words after every repetition, repetition by repetition
    accumulated = None
    sums = []
    for repetition in range(repetitions):
        accumulated = model.accumulate(accumulated, beams[repetition], shift, repetition == 0)
        sums += model.beam_store_words(accumulated)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, 'beams.hex'),
              [model.pack_sample(beam) for beam in beams.reshape(-1, 2)], 8)
    write_hex(os.path.join(folder, 'sums.hex'), sums, 64)
    with open(os.path.join(folder, 'config.txt'), 'w') as handle:
        handle.write('{} {}\n'.format(repetitions, shift))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder')
    arguments = parser.parse_args()

    spatial_case(os.path.join(arguments.folder, 'spatial'), 2, 11)

    cases = [
        ('acc_r1_s0', 1, 0, 'random'),
        ('acc_r3_s1', 3, 1, 'beams'),
        ('acc_r12_s0', 12, 0, 'full'),
        ('acc_r5_s7', 5, 7, 'random'),
        ('acc_r4_s3', 4, 3, 'full'),
        ('acc_r2_s2', 2, 2, 'random'),
        ('acc_r12_s1', 12, 1, 'full'),
    ]
    for seed, (name, repetitions, shift, kind) in enumerate(cases):
        accumulator_case(os.path.join(arguments.folder, name), repetitions, shift, kind, 100 + seed)


if __name__ == '__main__':
    main()
