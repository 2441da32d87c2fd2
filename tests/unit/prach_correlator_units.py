#!/usr/bin/env python3
"""Unit benches of the IFFT, the correlator and the detector, on Verilator."""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

IFFT = ['rtl/prach_correlator_ifft.v', 'rtl/prach_correlator_stage.v',
        'rtl/prach_correlator_twiddle.v', 'rtl/prach_correlator_multiply.v',
        'rtl/prach_correlator_dot.v', 'rtl/prach_correlator_cosine.v',
        'rtl/regfile_128x64.v', 'rtl/regfile_64x64.v',
        'tests/models/fakeregfile_128x64.v', 'tests/models/fakeregfile_64x64.v']

GATE = ['rtl/clock_gate.v',
        os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v')]

BENCHES = [
    ('ifft', 'prach_correlator_ifft_tb', IFFT, ['+frames=18']),
    ('correlator', 'prach_correlator_tb',
     IFFT + ['rtl/prach_correlator.v', 'rtl/prach_detector.v'] + GATE, ['+drains=4']),
    ('detector', 'prach_detector_tb',
     ['rtl/prach_detector.v', 'rtl/prach_correlator_dot.v'] + GATE, ['+groups=11']),
]


def run(command, log=None):
    with open(log, 'w') if log else open(os.devnull, 'w') as output:
        return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    default = Path(tempfile.gettempdir()) / 'prach_correlator_units'
    build = Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else default
    build.mkdir(parents=True, exist_ok=True)
    vectors = build / 'vectors'

    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE='1')
    for command in (['prach_correlator_vectors.py', 'ifft', str(vectors)],
                    ['prach_correlator_vectors.py', 'correlator', str(vectors)],
                    ['prach_detector_vectors.py', str(vectors)]):
        subprocess.run([sys.executable, str(HERE / command[0])] + command[1:],
                       check=True, env=environment)

    passed = 0
    failed = 0
    for name, top, sources, arguments in BENCHES:
        log = build / (name + '.build.log')
        bench = 'tests/unit/{}.sv'.format(top)
        # The kit's cell model brings a timescale, which our sources leave at
        # the default, and timing checks, which Verilator ignores.
        built = run(['verilator', '--binary', '--timing', '-j', '2', '-Wno-TIMESCALEMOD', '-Wno-SPECIFYIGN',
                     '--top-module', top, '-Mdir', str(build / name), '-o', name, bench] + sources, log)
        if built != 0:
            print(log.read_text())
            failed += 1
            continue
        result = subprocess.run([str(build / name / name), '+vectors=' + str(vectors)] + arguments,
                                cwd=build, capture_output=True, text=True)
        summary = [line for line in result.stdout.splitlines() if line.startswith(name + ':')]
        print('\n'.join(summary) if summary else result.stdout)
        if result.returncode == 0 and summary:
            passed += 1
        else:
            print(result.stdout[-3000:])
            failed += 1

    print('correlator units: {} passed, {} failed'.format(passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
