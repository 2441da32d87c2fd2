#!/usr/bin/env python3
"""Vectors of the detector bench, from the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / 'model'))

import prach_model as model  # noqa: E402


def frame_with_lags(values):
    """Output-order frame, zero but for the given {lag: (I, Q)}."""
    y = np.zeros((model.FRAME, 2), dtype=np.int64)
    for lag, sample in values.items():
        y[model.bitrev8(lag)] = sample
    return y


def groups(seed):
    generator = np.random.RandomState(seed)
    result = []

    def random_frames(count, low=-32768, high=32768):
        return [generator.randint(low, high, size=(model.FRAME, 2)) for _ in range(count)]

    # sixteen windows of 16 over random frames
    result.append(dict(windows=16, length=16, starts=list(range(0, 256, 16)),
                       frames=random_frames(6), reset_after=0))

    # ties: equal energies at lags that arrive in the opposite order of
    # their offsets, equal magnitudes of different signs, a flat frame
    ties = [
        frame_with_lags({128: (300, 400), 1: (-400, 300), 2: (500, 0)}),
        frame_with_lags({255: (-32768, 0), 127: (0, -32768), 64: (0, 32767)}),
        np.tile([[1000, -1000]], (model.FRAME, 1)),
        np.zeros((model.FRAME, 2), dtype=np.int64),
        frame_with_lags({lag: (7, 7) for lag in range(0, 256, 3)}),
    ]
    flat = np.tile([[1000, 1000]], (model.FRAME, 1)) * generator.choice((-1, 1), size=(model.FRAME, 2))
    ties.append(flat)
    result.append(dict(windows=4, length=200, starts=[0, 1, 255, 100] + [0] * 12,
                       frames=ties, reset_after=0))

    # extremes of the energy, one window of one lag, a window wrapping past 255
    extremes = [
        frame_with_lags({10: (-32768, -32768), 11: (-32768, 32767), 250: (32767, 32767)}),
        frame_with_lags({3: (-32768, -32768), 250: (-32768, -32768)}),
        frame_with_lags({0: (-1, 0), 255: (0, -1)}),
    ]
    result.append(dict(windows=3, length=1, starts=[10, 250, 3] + [0] * 13,
                       frames=extremes + random_frames(2), reset_after=0))
    result.append(dict(windows=2, length=20, starts=[250, 240] + [0] * 14,
                       frames=extremes + random_frames(3), reset_after=0))

    # one window over the whole frame, then seven of 256 with scattered starts
    result.append(dict(windows=1, length=256, starts=[77] + [0] * 15,
                       frames=random_frames(3, -3000, 3000) + ties[:2], reset_after=0))
    result.append(dict(windows=7, length=256,
                       starts=list(generator.randint(0, 256, size=16)),
                       frames=random_frames(4), reset_after=0))

    # a reset part-way into a frame; the frames after it start afresh
    result.append(dict(windows=16, length=128, starts=list(generator.randint(0, 256, size=16)),
                       frames=random_frames(3), reset_after=100))

    # boundary sweeps: one loud lag per frame, at every lag in turn over a
    # quiet background, so each frame tests that lag against all 16 windows
    sweep = []
    for lag in range(model.FRAME):
        frame = generator.randint(-40, 41, size=(model.FRAME, 2))
        frame[model.bitrev8(lag)] = (20000, -15000)
        sweep.append(frame)
    for length, starts in ((37, [(16 * w + 250) % 256 for w in range(16)]),
                           (200, [(97 * w + 13) % 256 for w in range(16)]),
                           (1, [(17 * w + 255) % 256 for w in range(16)]),
                           (129, list(generator.randint(0, 256, size=16)))):
        result.append(dict(windows=16, length=length, starts=starts, frames=sweep, reset_after=0))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', type=Path)
    parser.add_argument('--seed', type=int, default=2)
    arguments = parser.parse_args()
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)

    all_groups = groups(arguments.seed)
    for index, group in enumerate(all_groups):
        Y = np.stack(group['frames']).astype(np.int64)
        peaks, offsets = model.window_peaks(model.energy_by_lag(Y), group['windows'],
                                            group['length'], group['starts'])
        name = 'group{}_'.format(index)
        (folder / (name + 'stream.hex')).write_text(
            ''.join('{:08x}\n'.format(model.pack_sample(s)) for s in Y.reshape(-1, 2)))
        values = np.concatenate([peaks, offsets], axis=-1).reshape(-1)
        (folder / (name + 'expected.hex')).write_text(
            ''.join('{:08x}\n'.format(int(v)) for v in values))
        config = ([group['windows'], group['length']] + [int(s) for s in group['starts']]
                  + [len(Y), group['reset_after']])
        (folder / (name + 'config.hex')).write_text(''.join('{:08x}\n'.format(v) for v in config))
    print('detector: {} groups, {} frames'.format(
        len(all_groups), sum(len(g['frames']) for g in all_groups)))


if __name__ == '__main__':
    main()
