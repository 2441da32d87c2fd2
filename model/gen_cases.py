#!/usr/bin/env python3
"""Generate the test cases in tests/cases from the reference model."""

import argparse
import filecmp
import math
import sys
import tempfile
from pathlib import Path

import numpy as np

import prach_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / 'tests' / 'cases'

ROOT_SCALE = 0.7
SEQUENCE_ROOTS = (1, 25, 64, 113)


class User:
    """A preamble from one direction.

    elevation and azimuth are the phase slopes in cycles per element, so
    beam (p, q) is hit by (p - 2)/4 and (q - 8)/16.
    """

    def __init__(self, root, elevation, azimuth, lag, amplitude, phase=0.0):
        self.root = root
        self.elevation = elevation
        self.azimuth = azimuth
        self.lag = lag
        self.amplitude = amplitude
        self.phase = phase

    def nearest_beam(self):
        p = int(round(self.elevation * 4 + 2))
        q = int(round(self.azimuth * 16 + 8)) % 16
        return p, q


def zadoff_chu(u):
    k = np.arange(model.TONES)
    return np.exp(-1j * math.pi * u * k * (k + 1) / model.TONES)


def quantize_complex(values, scale):
    return np.array([[model.quantize(scale * v.real), model.quantize(scale * v.imag)]
                     for v in values], dtype=np.int64)


def zadoff_chu_roots(scale=ROOT_SCALE):
    """Root table (139, 4, 2) with one sequence in each of the four slots."""
    return np.stack([quantize_complex(zadoff_chu(u), scale)
                     for u in SEQUENCE_ROOTS], axis=1)


def diagonal_roots():
    """Roots at odd multiples of 45 degrees, (23170, 23170) and rotations."""
    slots = []
    for u in SEQUENCE_ROOTS:
        quadrant = np.floor(np.angle(zadoff_chu(u)) / (math.pi / 2))
        values = np.exp(1j * (math.pi / 4 + quadrant * math.pi / 2))
        slots.append(quantize_complex(values, 1.0))
    return np.stack(slots, axis=1)


def tone_signal(users, sequences):
    """Noiseless antenna signal, complex (139, 32)."""
    element = np.arange(model.ANTENNAS)
    row = element // 8
    column = element % 8
    tone = np.arange(model.TONES)
    signal = np.zeros((model.TONES, model.ANTENNAS), dtype=complex)
    for user in users:
        steering = np.exp(2j * math.pi * (user.elevation * row + user.azimuth * column))
        delay = np.exp(-2j * math.pi * tone * user.lag / model.FRAME)
        spectrum = user.amplitude * np.exp(1j * user.phase) * sequences[user.root] * delay
        signal += spectrum[:, None] * steering[None, :]
    return signal


def to_samples(signal):
    """Round half up and saturate to 16-bit I and Q, (..., 2)."""
    parts = np.stack([signal.real, signal.imag], axis=-1)
    return model.sat(np.floor(parts + 0.5).astype(np.int64))


def build_beats(users, repetitions, noise, seed, sequences):
    """Beats with a fresh noise draw in every repetition, and their tlast bits."""
    generator = np.random.RandomState(seed)
    clean = tone_signal(users, sequences)
    beats = []
    for _ in range(repetitions):
        disturbance = noise * (generator.standard_normal(clean.shape)
                               + 1j * generator.standard_normal(clean.shape))
        samples = to_samples(clean + disturbance)
        for tone in samples:
            beats += model.tone_to_beats(tone)
    last = [0] * len(beats)
    for repetition in range(repetitions):
        last[(repetition + 1) * model.BEATS_PER_REPETITION - 1] = 1
    return beats, last


def candidates(result, config):
    """Reports with a threshold of zero, as (energy, word) pairs."""
    words = []
    for root in range(config['roots']):
        words += model.evaluate_root(result.peaks[root], result.offsets[root], 0,
                                     config['windows'], root)
    return [(model.unpack_report(word)['energy'], word) for word in words]


def user_matches(user, fields, config):
    """Whether a report belongs to this user: root, beam within one, lag within two."""
    p, q = user.nearest_beam()
    beam_p, beam_q = divmod(fields['beam'], 16)
    lag = (config['starts'][fields['window']] + fields['lag']) % model.FRAME
    lag_error = min((lag - user.lag) % model.FRAME, (user.lag - lag) % model.FRAME)
    azimuth_error = min((beam_q - q) % 16, (q - beam_q) % 16)
    return (fields['root'] == user.root and abs(beam_p - p) <= 1
            and azimuth_error <= 1 and lag_error <= 2)


def weakest_user_threshold(found, users, config):
    """Threshold halfway in dB between the weakest user and the next lower local maximum."""
    weakest = None
    for user in users:
        energies = [energy for energy, word in found
                    if user_matches(user, model.unpack_report(word), config)]
        if not energies:
            raise CaseError('user at lag {} gives no candidate'.format(user.lag))
        strongest = max(energies)
        weakest = strongest if weakest is None else min(weakest, strongest)
    lower = [energy for energy, _ in found if energy < weakest]
    if not lower:
        return weakest
    return max(1, math.isqrt(weakest * max(lower)))


def count_threshold(found, count):
    """Threshold that passes the `count` strongest candidates."""
    energies = sorted({energy for energy, _ in found}, reverse=True)
    if len(energies) <= count:
        raise CaseError('only {} candidates'.format(len(energies)))
    return math.isqrt(energies[count - 1] * energies[count])


class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, beats, last, roots, config, users):
        self.name = name
        self.beats = beats
        self.last = last
        self.roots = roots
        self.config = config
        self.users = users
        self.result = None
        self.notes = []

    def run(self):
        self.result = model.simulate_occasion(self.beats, self.roots, self.config)
        return self.result.reports

    def require(self, condition, message):
        if not condition:
            raise CaseError('{}: {}'.format(self.name, message))

    def require_users(self):
        fields = [model.unpack_report(word) for word in self.result.reports]
        for user in self.users:
            self.require(any(user_matches(user, f, self.config) for f in fields),
                         'no report for the user at root {} lag {}'.format(user.root, user.lag))

    def butterfly_excursions(self):
        """Butterfly results outside 16 bits over every frame of the occasion."""
        frames = model.correlate_frame(
            np.transpose(self.result.accumulated, (1, 0, 2))[None, :, :, :],
            np.transpose(model.roots_array(self.roots), (1, 0, 2))[:, None, :, :])
        return model.butterfly_out_of_range(frames[:self.config['roots']])


def wrapped_product_reports(case):
    """Reports of the occasion if the correlator wrapped its products to 16 bits."""
    config = case.config
    beams = np.transpose(case.result.accumulated, (1, 0, 2))
    roots = model.roots_array(case.roots)
    reports = []
    for root in range(config['roots']):
        exact = model.rnd(model.cmul_conj(beams, roots[None, :, root]), 15)
        frames = np.zeros((model.BEAMS, model.FRAME, 2), dtype=np.int64)
        frames[:, :model.TONES] = (exact + 32768) % 65536 - 32768
        power = model.energy_by_lag(model.ifft256(frames))
        peaks, offsets = model.window_peaks(power, config['windows'],
                                            config['window_length'], config['starts'])
        reports += model.evaluate_root(peaks, offsets, config['threshold'],
                                       config['windows'], root)
    return reports


def high_bit_offsets(case, bits):
    """(axis, bit, row) of every report whose offset changes when that bit of D is cleared."""
    found = []
    for word in case.result.reports:
        f = model.unpack_report(word)
        column = case.result.peaks[f['root']][:, f['window']]
        p, q = divmod(f['beam'], 16)

        def peak(row, position):
            return int(column[16 * row + position % 16]) if 0 <= row <= 3 else 0

        center = peak(p, q)
        axes = (('azimuth', peak(p, q - 1), peak(p, q + 1)),
                ('elevation', peak(p - 1, q), peak(p + 1, q)))
        for axis, lower, upper in axes:
            denominator = 2 * center - lower - upper

            # The center lowered by half that bit's weight gives D with the bit cleared.
            for bit in bits:
                cleared = denominator & ~(1 << bit)
                if cleared != denominator and cleared > 0 and \
                        model.interpolate(center, lower, upper) != \
                        model.interpolate(center + (cleared - denominator) // 2, lower, upper):
                    found.append((axis, bit, p))
    return found


def field_swaps(first, second):
    """Configuration fields whose value from the other case alone changes the reports."""
    changed = set()
    for case, other in ((first, second), (second, first)):
        for key in ('shift', 'roots', 'windows', 'window_length', 'threshold', 'starts'):
            config = dict(case.config)
            config[key] = other.config[key]
            if model.run_occasion(case.beats, case.roots, config) != case.result.reports:
                changed.add(key)
    return changed


def row_order_reports(case):
    """Reports of the occasion if beams were evaluated row by row."""
    words = model.run_occasion(case.beats, case.roots, case.config)
    return sorted(words, key=lambda w: ((w >> 50) & 3, (w >> 44) & 0x3F, (w >> 40) & 0xF))


def configuration(repetitions, shift, roots, windows, length, starts, threshold=0):
    starts = list(starts) + [0] * (16 - len(starts))
    return {'repetitions': repetitions, 'shift': shift, 'roots': roots,
            'windows': windows, 'window_length': length, 'threshold': threshold,
            'starts': starts}


def finish_by_users(case, low, high):
    case.config['threshold'] = 0
    case.run()
    case.config['threshold'] = weakest_user_threshold(candidates(case.result, case.config),
                                                      case.users, case.config)
    reports = case.run()
    case.require(low <= len(reports) <= high,
                 '{} reports, expected {} to {}'.format(len(reports), low, high))
    case.require_users()
    return case


# Cases

def workload_case():
    users = [
        User(0, 0.25, 5 / 16 - 0.5, 20, 3000, 0.4),
        User(0, -0.20, 9.5 / 16 - 0.5, 100, 3500, 1.1),
        User(0, 0.0, 12 / 16 - 0.5, 103, 2500, 2.0),
        User(1, 0.23, 12 / 16 - 0.5, 70, 3200, 0.7),
        User(1, 0.0, 0.47, 150, 3000, 2.5),
        User(2, 0.25, -0.5, 200, 3000, 0.2),
        User(2, -0.5, 7 / 16 - 0.5, 33, 2800, 1.9),
        User(2, 0.24, 14 / 16 - 0.5, 121, 2600, 0.9),
        User(3, 0.0, 3.5 / 16 - 0.5, 250, 3000, 3.0),
        User(3, -0.25, 15 / 16 - 0.5, 5, 3300, 1.3),
        User(1, -0.25, 4.4 / 16 - 0.5, 230, 2700, 0.5),
        User(3, -0.5, 10 / 16 - 0.5, 180, 2900, 2.8),
    ]
    sequences = [zadoff_chu(u) for u in SEQUENCE_ROOTS]
    beats, last = build_beats(users, 2, 2500.0, 11, sequences)
    config = configuration(2, 1, 4, 16, 16, range(0, 256, 16))
    case = Case('workload', beats, last, zadoff_chu_roots(), config, users)
    finish_by_users(case, 10, 40)
    rows = [model.unpack_report(w) for w in case.result.reports]
    for root in range(3):
        case.require(any(f['root'] == root and f['beam'] >= 48 for f in rows),
                     'no row 3 report for root {}'.format(root))
    case.require(any(f['beam'] % 16 in (0, 15) for f in rows), 'no report in the azimuth wrap')
    case.require(row_order_reports(case) != case.result.reports,
                 'row-by-row evaluation gives the same report order')
    return case


def single_case():
    users = [User(0, -0.1, 3.3 / 16 - 0.5, 77, 5000, 0.5)]
    sequences = [zadoff_chu(u) for u in SEQUENCE_ROOTS]
    beats, last = build_beats(users, 1, 2000.0, 12, sequences)
    config = configuration(1, 0, 1, 1, 256, [0])
    return finish_by_users(Case('single', beats, last, zadoff_chu_roots(), config, users), 1, 4)


def fullscale_case():
    # The user is driven far beyond full scale, so almost every sample
    # saturates. Two repetitions at shift 0 let the accumulated beam exceed
    # the magnitude of 23,170 that one repetition can reach.
    roots = diagonal_roots()
    diagonal = [(r[:, 0] + 1j * r[:, 1]) / 32767.0 for r in np.transpose(roots, (1, 0, 2))]
    users = [User(0, 0.0, 0.0, 50, 70000, 0.0)]
    beats, last = build_beats(users, 2, 300.0, 13, diagonal)
    config = configuration(2, 0, 1, 2, 128, [0, 128])
    case = finish_by_users(Case('fullscale', beats, last, roots, config, users), 1, 8)

    samples = model.beats_to_samples(beats)
    full = np.count_nonzero((samples >= 32767) | (samples <= -32768))
    case.require(full > samples.size // 2, 'only {} full-scale components'.format(full))
    exact = model.rnd(model.cmul_conj(case.result.accumulated[:, 40, :], roots[:, 0]), 15)
    saturated = np.count_nonzero(np.abs(exact) > 32767)
    case.require(saturated > 0, 'no correlator product saturates')
    case.require(wrapped_product_reports(case) != case.result.reports,
                 'wrapping the products instead of saturating leaves the reports unchanged')
    case.notes = ['{} of {} input components at full scale'.format(full, samples.size),
                  '{} correlator products of beam 40 saturate, largest {}'.format(
                      saturated, int(np.abs(exact).max()))]
    return case


def twelve_case():
    users = [User(0, 0.1, -2.2 / 16, 140, 16000, 0.3)]
    sequences = [zadoff_chu(u) for u in SEQUENCE_ROOTS]
    beats, last = build_beats(users, 12, 6000.0, 14, sequences)
    config = configuration(12, 7, 1, 4, 64, [0, 64, 128, 192])
    return finish_by_users(Case('twelve', beats, last, zadoff_chu_roots(), config, users), 1, 6)


def elevation_case():
    # Two users sit between rows 0 and 1 and between rows 2 and 3, the others
    # off center in rows 1 and 2. They are strong and the roots are at full
    # scale, so the interpolation divides by denominators of 2^24 and more.
    users = [
        User(0, -0.40, 4.5 / 16 - 0.5, 30, 10600, 0.6),
        User(1, 0.16, 10.8 / 16 - 0.5, 180, 8100, 1.7),
        User(0, -0.145, 9.2 / 16 - 0.5, 100, 11300, 2.4),
        User(1, 0.086, 1.7 / 16 - 0.5, 75, 7700, 0.3),
        User(0, 0.06, 13.5 / 16 - 0.5, 200, 7800, 1.1),
        User(1, -0.31, 6.4 / 16 - 0.5, 140, 6700, 2.9),
        User(0, -0.10, 2.3 / 16 - 0.5, 160, 5700, 0.9),
        User(1, -0.09, 14.2 / 16 - 0.5, 230, 8300, 2.0),
    ]
    sequences = [zadoff_chu(u) for u in SEQUENCE_ROOTS]
    beats, last = build_beats(users, 4, 1500.0, 15, sequences)
    config = configuration(4, 0, 2, 4, 64, [0, 64, 128, 192])
    case = finish_by_users(Case('elevation', beats, last, zadoff_chu_roots(1.0), config, users), 6, 12)
    fields = [model.unpack_report(w) for w in case.result.reports]
    case.require(any(f['root'] == 0 and f['beam'] // 16 == 0 and f['elevation'] > 0
                     for f in fields), 'no one-sided report in row 0')
    case.require(any(f['root'] == 1 and f['beam'] // 16 == 3 and f['elevation'] < 0
                     for f in fields), 'no one-sided report in row 3')

    # Bits 24 to 26 of both denominators each decide some offset, bit 24 of
    # the elevation also with both neighbors present.
    found = high_bit_offsets(case, range(24, 27))
    for axis in ('azimuth', 'elevation'):
        for bit in range(24, 27):
            case.require(any(f[:2] == (axis, bit) for f in found),
                         'no {} offset depends on bit {} of its denominator'.format(axis, bit))
    case.require(any(f == ('elevation', 24, row) for f in found for row in (1, 2)),
                 'no offset in rows 1 and 2 depends on bit 24 of the elevation denominator')
    case.notes = ['{} pairs of an offset and one of bits 24 to 26 of its denominator '
                  'that decides it'.format(len(found))]
    return case


def many_case():
    users = [
        User(0, 0.0, 0.1, 60, 2000, 0.2),
        User(1, -0.25, -0.2, 190, 2000, 1.2),
    ]
    sequences = [zadoff_chu(u) for u in SEQUENCE_ROOTS]
    beats, last = build_beats(users, 1, 4000.0, 16, sequences)
    config = configuration(1, 1, 2, 16, 16, range(0, 256, 16))
    case = Case('many', beats, last, zadoff_chu_roots(), config, users)
    case.config['threshold'] = 0
    case.run()
    case.config['threshold'] = count_threshold(candidates(case.result, case.config), 48)
    reports = case.run()
    case.require(len(reports) >= 40, 'only {} reports'.format(len(reports)))
    case.require_users()
    return case


def race_cases():
    users = [
        User(0, 0.0, 0.2, 40, 3000, 0.1),
        User(0, -0.25, -0.3, 130, 2000, 2.2),
        User(0, 0.25, 0.0, 210, 1200, 1.4),
        User(1, -0.1, 0.35, 90, 2500, 0.8),
    ]
    sequences = [zadoff_chu(u) for u in SEQUENCE_ROOTS]
    beats, last = build_beats(users, 1, 2000.0, 17, sequences)
    first = finish_by_users(Case('race_a', beats, last, zadoff_chu_roots(),
                                 configuration(1, 1, 1, 4, 64, [0, 64, 128, 192]),
                                 users[:3]), 3, 10)

    # Only the two stronger users of root 0 clear the second threshold, and
    # the second root adds the fourth user.
    second = Case('race_b', beats, last, zadoff_chu_roots(),
                  configuration(1, 0, 2, 8, 32, range(16, 256, 32)), users[:2] + users[3:])
    finish_by_users(second, 2, 10)
    first.require(first.result.reports != second.result.reports,
                  'race_a and race_b give the same reports')

    # A field that leaked from the other set into an occasion must show.
    missing = {'shift', 'roots', 'windows', 'window_length', 'threshold', 'starts'} - \
        field_swaps(first, second)
    first.require(not missing, 'taking {} from the other set changes no report'.format(
        ', '.join(sorted(missing))))
    return [first, second]


# Files

def hex_lines(values, digits):
    return ''.join('{:0{}x}\n'.format(v, digits) for v in values)


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    reports = case.result.reports
    beat_lines = [(last << 64) | beat for beat, last in zip(case.beats, case.last)]
    report_lines = [((1 if n == len(reports) - 1 else 0) << 64) | word
                    for n, word in enumerate(reports)]
    meta = [len(beat_lines), len(report_lines), case.config['repetitions'],
            case.config['roots'], case.config['windows']]
    files = {
        'config.hex': hex_lines(model.config_to_registers(case.config), 8),
        'roots.hex': hex_lines(model.roots_to_ahb_words(case.roots), 8),
        'beats.hex': hex_lines(beat_lines, 17),
        'reports.hex': hex_lines(report_lines, 17),
        'meta.hex': hex_lines(meta, 8),
    }
    for name, text in files.items():
        (folder / name).write_text(text)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(folder):
    """Beats, beat tlast bits, roots, configuration, report lines and meta of a case folder."""
    lines = read_hex(folder / 'beats.hex')
    return {
        'beats': [line & ((1 << 64) - 1) for line in lines],
        'last': [line >> 64 for line in lines],
        'roots': model.ahb_words_to_roots(read_hex(folder / 'roots.hex')),
        'root_lines': len(read_hex(folder / 'roots.hex')),
        'config_lines': len(read_hex(folder / 'config.hex')),
        'config': model.registers_to_config(read_hex(folder / 'config.hex')),
        'reports': read_hex(folder / 'reports.hex'),
        'meta': read_hex(folder / 'meta.hex'),
    }


def check_folder(folder):
    """Run the model again from the written files and compare with reports.hex."""
    case = read_case(folder)
    config = case['config']
    reports = model.run_occasion(case['beats'], case['roots'], config)
    marks = [1 if n == len(reports) - 1 else 0 for n in range(len(reports))]
    tlast = [n for n, bit in enumerate(case['last']) if bit]
    expected = case['reports']
    problems = []
    if [line & ((1 << 64) - 1) for line in expected] != reports:
        problems.append('reports differ from the model')
    if [line >> 64 for line in expected] != marks:
        problems.append('report tlast marks are wrong')
    if tlast != [(r + 1) * model.BEATS_PER_REPETITION - 1
                 for r in range(config['repetitions'])]:
        problems.append('beat tlast marks are wrong')
    if case['meta'] != [len(case['beats']), len(expected), config['repetitions'],
                        config['roots'], config['windows']]:
        problems.append('meta.hex does not match')
    if case['root_lines'] != 4 * model.TONES or case['config_lines'] != 7:
        problems.append('wrong number of root or config lines')
    return problems


def build_cases():
    cases = [workload_case(), single_case(), fullscale_case(), twelve_case(),
             elevation_case(), many_case()]
    cases += race_cases()
    for case in cases:
        excursions = case.butterfly_excursions()
        case.require(excursions == 0,
                     '{} butterfly results outside 16 bits'.format(excursions))
        case.require(case.result.reports, 'no reports')
    return cases


def describe(case):
    config = case.config
    print('{:10s} repetitions {:2d}  shift {}  roots {}  windows {:2d}  '
          'threshold {:10d}  reports {:3d}'.format(
              case.name, config['repetitions'], config['shift'], config['roots'],
              config['windows'], config['threshold'], len(case.result.reports)))
    for note in case.notes:
        print('           ' + note)
    if case.name == 'elevation':
        for word in case.result.reports:
            f = model.unpack_report(word)
            print('           root {} row {} column {:2d} lag {:3d} window {} '
                  'azimuth {:3d} elevation {:3d}'.format(
                      f['root'], f['beam'] // 16, f['beam'] % 16, f['lag'], f['window'],
                      f['azimuth'], f['elevation']))


def compare_trees(left, right):
    comparison = filecmp.dircmp(left, right)
    differences = comparison.left_only + comparison.right_only + comparison.diff_files
    for name in comparison.common_dirs:
        differences += [name + '/' + d for d in compare_trees(left / name, right / name)]
    return differences


def main():
    parser = argparse.ArgumentParser(description='generate the prach test cases')
    parser.add_argument('--output', type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a scratch folder and compare with --output')
    arguments = parser.parse_args()

    try:
        cases = build_cases()
    except CaseError as error:
        print('error:', error)
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        target = Path(scratch) if arguments.check else arguments.output
        problems = []
        for case in cases:
            describe(case)
            write_case(case, target / case.name)
            problems += [case.name + ': ' + p for p in check_folder(target / case.name)]
        if arguments.check:
            problems += ['differs from the generated case: ' + d
                         for d in compare_trees(arguments.output, target)
                         if d != 'README.rst']

    for problem in problems:
        print('error:', problem)
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
