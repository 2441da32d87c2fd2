#!/usr/bin/env python3
"""Vectors of the correlator and IFFT benches, from the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / 'model'))

import prach_model as model  # noqa: E402

FULL = (32767, -32768)


def word(sample):
    return '{:08x}'.format(model.pack_sample(sample))


def write_words(path, samples):
    samples = np.asarray(samples).reshape(-1, 2)
    path.write_text(''.join(word(s) + '\n' for s in samples))


def twiddle_saturations(X):
    """Twiddle products that leave 16 bits, over the three twiddle steps."""
    stages = model.ifft256_stages(X)
    count = 0
    for pair in range(3):
        length = model.FRAME >> (2 * pair)
        quarter = length // 4
        x = stages[3 * pair + 1].reshape(-1, 2, 2, quarter, 2)
        i = np.arange(quarter)
        factor = np.array([[0, 2], [1, 3]])
        index = ((4 ** pair) * factor[:, :, None] * i[None, None, :]) % model.FRAME
        exact = model.rnd(model.cmul(x, model.TWIDDLE_TABLE[index]), 15)
        count += int(np.count_nonzero((exact > 32767) | (exact < -32768)))
    return count


def full_scale_frame(generator, fraction):
    """Frame with a share of its components at full scale."""
    X = generator.randint(-32768, 32768, size=(model.FRAME, 2)).astype(np.int64)
    mask = generator.random_sample(X.shape) < fraction
    X[mask] = generator.choice(FULL, size=int(mask.sum()))
    return X


def butterfly_clips(X):
    """Butterfly results that the limiter cuts, over every butterfly."""
    x = np.asarray(X, dtype=np.int64)
    count = 0
    stages = model.ifft256_stages(x)
    inputs = [x] + stages[:-1]
    for pair in range(4):
        step = 3 * pair
        length = model.FRAME >> (2 * pair)
        half = length // 2
        quarter = length // 4
        blocks = inputs[step].reshape(-1, length, 2)
        u = blocks[:, :half]
        v = blocks[:, half:]
        exact = np.concatenate([model.rnd(u + v, 1), model.rnd(u - v, 1)], axis=1)
        count += int(np.count_nonzero(exact > 32767))
        quads = inputs[step + 1].reshape(-1, 2, 2, quarter, 2)
        u = quads[:, :, 0]
        v = quads[:, :, 1].copy()
        v[:, 1] = np.stack([-v[:, 1, :, 1], v[:, 1, :, 0]], axis=-1)
        exact = np.concatenate([model.rnd(u + v, 1), model.rnd(u - v, 1)], axis=1)
        count += int(np.count_nonzero(exact > 32767))
    return count


def ifft_frames(seed):
    generator = np.random.RandomState(seed)
    frames = []

    frames.append(np.zeros((model.FRAME, 2), dtype=np.int64))
    impulse = np.zeros((model.FRAME, 2), dtype=np.int64)
    impulse[0] = [32767, -32768]
    frames.append(impulse)
    for tone, value in ((5, (32767, 32767)), (77, (-32768, 12000)), (200, (1, -1))):
        X = np.zeros((model.FRAME, 2), dtype=np.int64)
        X[tone] = value
        frames.append(X)
    for _ in range(4):
        X = generator.randint(-16384, 16384, size=(model.FRAME, 2)).astype(np.int64)
        X[model.TONES:] = 0
        frames.append(X)
    for _ in range(3):
        frames.append(generator.randint(-32768, 32768, size=(model.FRAME, 2)).astype(np.int64))
    for fraction in (0.5, 0.8, 0.95):
        frames.append(full_scale_frame(generator, fraction))
    constant = np.zeros((model.FRAME, 2), dtype=np.int64)
    constant[:] = [23170, -23170]
    frames.append(constant)

    # butterflies that reach +32768, straight and turned by +j
    clipped = np.zeros((model.FRAME, 2), dtype=np.int64)
    clipped[0] = [32767, -32768]
    clipped[128] = [-32768, 32767]
    clipped[64] = [32767, 32767]
    clipped[192] = [-32768, -32768]
    frames.append(clipped)
    extreme = generator.choice(FULL, size=(model.FRAME, 2)).astype(np.int64)
    frames.append(extreme)
    return np.stack(frames)


def make_ifft(folder, seed):
    X = ifft_frames(seed)
    Y = model.ifft256(X)
    saturated = sum(twiddle_saturations(x) for x in X)
    clips = sum(butterfly_clips(x) for x in X)
    if saturated == 0 or clips == 0:
        sys.exit('ifft vectors: no limiter is reached')
    write_words(folder / 'ifft_in.hex', X)
    write_words(folder / 'ifft_out.hex', Y)
    print('ifft: {} frames, {} saturated twiddle products, {} clipped butterflies'.format(
        len(X), saturated, clips))
    return len(X)


def zadoff_chu(u, scale):
    k = np.arange(model.TONES)
    values = scale * np.exp(-1j * np.pi * u * k * (k + 1) / model.TONES)
    return np.stack([np.floor(32768 * values.real + 0.5),
                     np.floor(32768 * values.imag + 0.5)], axis=-1).astype(np.int64)


def user_beams(generator, roots, users, noise):
    """Beams (139, 64, 2) with a delayed copy of a root in some beams."""
    k = np.arange(model.TONES)
    beams = noise * generator.standard_normal((model.TONES, model.BEAMS, 2))
    for beam, root, lag, amplitude in users:
        sequence = roots[:, root, 0] + 1j * roots[:, root, 1]
        delayed = amplitude / 32768 * sequence * np.exp(-2j * np.pi * k * lag / model.FRAME)
        beams[:, beam, 0] += delayed.real
        beams[:, beam, 1] += delayed.imag
    return model.sat(np.floor(beams + 0.5).astype(np.int64))


def drains(seed):
    """Beams, roots and configuration of each drain of the bench."""
    generator = np.random.RandomState(seed)
    result = []

    # random data, four roots, sixteen windows
    beams = generator.randint(-32768, 32768, size=(model.TONES, model.BEAMS, 2))
    roots = np.stack([zadoff_chu(u, 0.7) for u in (1, 25, 64, 113)], axis=1)
    result.append(dict(beams=beams, roots=roots, roots_used=4, windows=16,
                       length=16, starts=list(range(0, 256, 16)), reset_at=0))

    # full scale beams against diagonal and full-scale roots
    beams = generator.choice(FULL, size=(model.TONES, model.BEAMS, 2))
    mixed = generator.random_sample(beams.shape) < 0.2
    beams[mixed] = generator.randint(-32768, 32768, size=int(mixed.sum()))
    roots = generator.choice((23170, -23170), size=(model.TONES, 4, 2))
    roots[:, 1] = generator.choice(FULL, size=(model.TONES, 2))

    # Beam 5 against the real root of root 1 puts near full-scale products
    # at tones i, i + 64 and i + 128, which drives the first twiddle past
    # full scale.
    roots[:75, 1] = [32767, 0]
    roots[128:, 1] = [32767, 0]
    for i in range(1, 11):
        beams[i, 5] = [32767, 32767]
        beams[i + 64, 5] = [-32768, -32768]
        beams[i + 128, 5] = [32767, 32767]
    result.append(dict(beams=beams, roots=roots, roots_used=2, windows=5,
                       length=100, starts=[200, 0, 255, 128, 60] + [0] * 11, reset_at=0,
                       full_scale=True))

    # users at known lags, overlapping windows, and zero beams whose
    # energies all tie
    roots = np.stack([zadoff_chu(u, 0.9) for u in (7, 31, 90, 130)], axis=1)
    users = [(beam, beam % 3, (37 * beam + 11) % 256, 3000 + 400 * (beam % 7))
             for beam in range(1, 64, 2)]
    beams = user_beams(generator, roots, users, 300.0)
    beams[:, [0, 62]] = 0
    result.append(dict(beams=beams, roots=roots, roots_used=3, windows=3,
                       length=256, starts=[0, 100, 255] + [0] * 13, reset_at=0))

    # one root, reset in mid-drain and drained again
    beams = generator.randint(-20000, 20000, size=(model.TONES, model.BEAMS, 2))
    roots = generator.randint(-32768, 32768, size=(model.TONES, 4, 2))
    result.append(dict(beams=beams, roots=roots, roots_used=1, windows=1,
                       length=1, starts=[77] + [0] * 15, reset_at=3000))
    return result


def make_correlator(folder, seed):
    for index, drain in enumerate(drains(seed)):
        beams = np.asarray(drain['beams'], dtype=np.int64)
        roots = np.asarray(drain['roots'], dtype=np.int64)
        used = drain['roots_used']

        # frames in drain order: root-major, then beam
        X = model.correlate_frame(np.transpose(beams, (1, 0, 2))[None, :, :, :],
                                  np.transpose(roots[:, :used], (1, 0, 2))[:, None, :, :])
        Y = model.ifft256(X)
        peaks, offsets = model.window_peaks(model.energy_by_lag(Y), drain['windows'],
                                            drain['length'], drain['starts'])
        exact = model.rnd(model.cmul_conj(np.transpose(beams, (1, 0, 2))[None],
                                          np.transpose(roots[:, :used], (1, 0, 2))[:, None]), 15)
        saturated = int(np.count_nonzero((exact > 32767) | (exact < -32768)))
        clips = sum(butterfly_clips(x) for x in X.reshape(-1, model.FRAME, 2))
        twiddles = sum(twiddle_saturations(x) for x in X.reshape(-1, model.FRAME, 2))

        name = 'drain{}_'.format(index)
        write_words(folder / (name + 'beams.hex'), beams)
        write_words(folder / (name + 'roots.hex'), roots)
        write_words(folder / (name + 'ifft.hex'), Y)
        detections = np.concatenate([peaks.reshape(-1, 16), offsets.reshape(-1, 16)], axis=-1)
        (folder / (name + 'detector.hex')).write_text(
            ''.join('{:08x}\n'.format(int(v)) for v in detections.reshape(-1)))
        config = [used, drain['windows'], drain['length']] + list(drain['starts']) + [drain['reset_at']]
        (folder / (name + 'config.hex')).write_text(''.join('{:08x}\n'.format(v) for v in config))
        if drain.get('full_scale') and not (saturated and twiddles and clips):
            sys.exit('drain {}: a limiter is not reached'.format(index))
        print('drain {}: {} roots, {} saturated products, {} saturated twiddles, '
              '{} clipped butterflies, {} distinct peak offsets'.format(
                  index, used, saturated, twiddles, clips, len(np.unique(offsets))))
    return len(drains(seed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('kind', choices=['ifft', 'correlator'])
    parser.add_argument('folder', type=Path)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    if arguments.kind == 'ifft':
        make_ifft(arguments.folder, arguments.seed)
    else:
        make_correlator(arguments.folder, arguments.seed)


if __name__ == '__main__':
    main()
