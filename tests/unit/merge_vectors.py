#!/usr/bin/env python3
"""Detector frames and expected reports for the merge testbench."""

import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / 'model'))

import prach_model as model  # noqa: E402

BEAMS = 64
WINDOWS = 16
FULL = (1 << 32) - 1

# frame spacing of an occasion
SPACING_EXACT = 0
SPACING_RANDOM = 1
SPACING_RESET = 2


def beam(p, q):
    return 16 * p + (q % 16)


def random_field(rng, roots, top):
    return rng.integers(0, top, size=(roots, BEAMS, WINDOWS), dtype=np.int64)


def plant(peaks, root, window, p, q, center, spread, rng):
    """A peak at (p, q) with lower neighbors around it."""
    peaks[root, beam(p, q), window] = center
    for dp, dq in ((0, -1), (0, 1), (-1, 0), (1, 0)):
        if 0 <= p + dp <= 3:
            peaks[root, beam(p + dp, q + dq), window] = center - int(rng.integers(1, spread))


def planted_field(rng, roots):
    """Low background with peaks in row 3 and at the azimuth wrap."""
    peaks = random_field(rng, roots, 1 << 12)
    places = [(3, q) for q in range(16)] + [(2, 0), (2, 15), (3, 0), (3, 15), (0, 0), (0, 15)]
    for root in range(roots):
        for window in range(WINDOWS):
            for _ in range(3):
                p, q = places[int(rng.integers(len(places)))]
                plant(peaks, root, window, p, q, int(rng.integers(1 << 20, 1 << 31)), 1 << 19, rng)
        # pairs across rows 2 and 3 at the wrapping columns
        for window in range(0, WINDOWS, 3):
            high = int(rng.integers(1 << 24, 1 << 30))
            peaks[root, beam(2, 0), window] = high
            peaks[root, beam(3, 0), window] = high - int(rng.integers(0, 3))
            peaks[root, beam(2, 15), window] = high - 5
            peaks[root, beam(3, 15), window] = high + int(rng.integers(0, 3))
    return peaks


def tie_field(rng, roots):
    """Few distinct values, so that equal energies meet in every direction."""
    levels = np.array([0, 1000, 1000, 2000, 3000, 3000, 3000, 7000], dtype=np.int64)
    return levels[rng.integers(0, len(levels), size=(roots, BEAMS, WINDOWS))]


def checker_field(rng, roots):
    """Every other beam beats its four neighbors, in every window."""
    peaks = np.zeros((roots, BEAMS, WINDOWS), dtype=np.int64)
    for b in range(BEAMS):
        p, q = divmod(b, 16)
        high = (p + q) % 2 == 1
        top = 1 << 31 if high else 1 << 20
        low = 1 << 30 if high else 0
        peaks[:, b, :] = rng.integers(low, top, size=(roots, WINDOWS))
    return peaks


def flat_field(rng, roots):
    peaks = np.full((roots, BEAMS, WINDOWS), 5000, dtype=np.int64)
    for root in range(roots):
        for window in range(WINDOWS):
            p, q = int(rng.integers(4)), int(rng.integers(16))
            peaks[root, beam(p, q), window] = 5001
    return peaks


def occasions(rng):
    """(roots, windows, threshold, spacing, peaks) of every occasion."""
    cases = []

    peaks = random_field(rng, 4, 1 << 31)
    cases.append((4, 16, 1 << 29, SPACING_EXACT, peaks))

    peaks = planted_field(rng, 4)
    planted = np.sort(peaks[peaks >= 1 << 20])
    threshold = int(planted[len(planted) // 2])
    cases.append((4, 16, threshold, SPACING_EXACT, peaks))

    cases.append((4, 7, 0, SPACING_RANDOM, tie_field(rng, 4)))

    cases.append((4, 1, 0, SPACING_EXACT, random_field(rng, 4, 1 << 31)))

    peaks = random_field(rng, 2, 1 << 32)
    peaks[:, :, 0] = FULL - rng.integers(0, 4, size=(2, BEAMS))
    cases.append((2, 16, 1 << 31, SPACING_RANDOM, peaks))

    peaks = flat_field(rng, 1)
    cases.append((1, 5, 5001, SPACING_EXACT, peaks))

    peaks = checker_field(rng, 4)
    cases.append((4, 16, 0, SPACING_EXACT, peaks))

    # reset in mid-drain; the reports before it are checked
    cases.append((4, 16, 0, SPACING_RESET, random_field(rng, 4, 1 << 31)))

    cases.append((3, 2, FULL, SPACING_RANDOM, random_field(rng, 3, 1 << 32)))

    peaks = planted_field(rng, 4)
    cases.append((4, 12, 1 << 20, SPACING_RANDOM, peaks))

    cases.append((4, 16, 0, SPACING_EXACT, tie_field(rng, 4)))

    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('output', type=Path)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    configs = []
    energy_lines = []
    lag_lines = []
    report_lines = []
    covered = set()
    for roots, windows, threshold, spacing, peaks in occasions(rng):
        lags = rng.integers(0, 256, size=peaks.shape, dtype=np.int64)
        reports = []
        for root in range(roots):
            reports += model.evaluate_root(peaks[root], lags[root], threshold, windows, root)
        configs.append(threshold | windows << 32 | roots << 37 | len(reports) << 40 | spacing << 56)
        for root in range(roots):
            for b in range(BEAMS):
                energy = 0
                lag = 0
                for w in range(WINDOWS):
                    energy |= int(peaks[root, b, w]) << (32 * w)
                    lag |= int(lags[root, b, w]) << (8 * w)
                energy_lines.append(f'{energy:0128x}')
                lag_lines.append(f'{lag:032x}')
        report_lines += [f'{word:016x}' for word in reports]
        for word in reports:
            fields = model.unpack_report(word)
            covered.add((fields['root'], fields['beam']))
        print(f'occasion {len(configs) - 1}: {roots} roots, {windows} windows, '
              f'threshold {threshold}, {len(reports)} reports')

    # reports from row 3 of roots 0 to 2, and at both wrapping columns of rows 2 and 3
    wanted = {(root, beam(p, q)) for root in range(4) for p in (2, 3) for q in (0, 15)}
    wanted |= {(root, beam(3, q)) for root in range(3) for q in range(16)}
    missing = sorted(wanted - covered)
    if missing:
        sys.exit(f'no report from (root, beam) {missing}')

    (args.output / 'merge_config.hex').write_text('\n'.join(f'{c:016x}' for c in configs) + '\n')
    (args.output / 'merge_energy.hex').write_text('\n'.join(energy_lines) + '\n')
    (args.output / 'merge_lag.hex').write_text('\n'.join(lag_lines) + '\n')
    (args.output / 'merge_reports.hex').write_text('\n'.join(report_lines) + '\n')


if __name__ == '__main__':
    main()
