Release 1.4: sign-off from a clean checkout
===========================================

A fresh clone of commit fbfcb1f, beside the project's lock so that the
sign-off command compares it, with ``build`` linked to an empty folder,
ran ``make signoff THREADS=8 RELEASE=--release`` in an empty environment
(only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM``, a new
``HOME`` and ``TMPDIR`` set). It rebuilt synthesis, placement P7 with the
spare cells, the closure R7 to GDS and views, the leakage recovery V5 and
its GDS, the hand-off views of the recovered layout and the Vt report, then
ran the sign-off command on the four configurations with the release bars,
the closure and the recovery at 904 ps and at 813.8 ps, and the project's
own checks and the spare check on both netlists. It took 6,987 s (1 h
56 min) and ended with exit status 0. Four further DRC draws and a CI run
shared the machine with it for part of that time.

An earlier release run of the same commit, from a clone that lay where the
lock could not be found, passed the same way with ``lock`` not applicable
(7,200 s). Its build and this one, and a third build of the commit in a
working folder, have the same synthesized netlist, routed and recovered
DEF and netlists and extracted SPEF, byte for byte (md5); their GDS files
differ in their time stamps only. Every figure of the two release runs'
reports is the same.

.. image:: ../v5/spares.png
   :width: 640
   :alt: recovered layout of run V5 with the spare clusters, which this run rebuilt byte for byte

.. code-block:: none

   synth: 7 s        5_cts: 61 s        7_finish: 11 s   eco: 52 s
   4_place: 26 s     6_route: 23 s      Liberty views SS and FF: 4 s and 4 s
   signoff run signoff/prach.toml -j 6 -D build=build --out build/signoff  --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_vt.toml -j 6 -D build=build --out build/signoff-vt  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       24 of 24 items passed, 204 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  mutants      2 of 2 items passed, 1777 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/prach_fast.toml -j 6 -D build=build --out build/signoff-fast  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  mutants      2 of 2 items passed, 1647 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_fast_vt.toml -j 6 -D build=build --out build/signoff-fast-vt  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       24 of 24 items passed, 202 s
   PASS  drc          3 of 3 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1567 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks, closure: SCAN SHIFT PASS (8 chains, longest 1,989 flops), XCHECK PASS (RTL and
     routed netlist), vt mix: passed (65.5% RVT, no SLVT), gate check: 11 runs passed,
     101 gates, 2,026 idle clk edges (compute_reset), SPARE CHECK PASS (60 clusters,
     1,020 cells, worst reach 22.33 um)
   own checks, recovery: SCAN SHIFT PASS, XCHECK PASS (recovered netlist),
     vt mix: passed with the recovery's RVT share (86.3% RVT, no SLVT), SPARE CHECK PASS
   EXIT 0 after 6987 s

Each configuration's ``rtl`` check passed with a note that 140 of 45,217
compare points rest on 20,000 random cycles (the README's *Open items*).

Further DRC draws
-----------------

The deck checks 99 of the die's 494 windows of 10 um in a sign-off run.
Four more draws on V5's GDS, ``signoff run signoff/prach_vt.toml --only drc
--seed N`` for seeds 11 to 14 (the seeds of ``make drc-draws``), each with
its own ``--out`` on 2 threads side by side on the first release run's
build, passed:

.. code-block:: none

   seed 11: PASS  drc          3 of 3 items passed, 1439 s
   seed 12: PASS  drc          3 of 3 items passed, 1529 s
   seed 13: PASS  drc          3 of 3 items passed, 1539 s
   seed 14: PASS  drc          3 of 3 items passed, 1452 s
   build/signoff-vt/drc: 99 windows, 99 not in an earlier draw
   build/drc-seed-11/drc: 99 windows, 55 not in an earlier draw
   build/drc-seed-12/drc: 99 windows, 33 not in an earlier draw
   build/drc-seed-13/drc: 99 windows, 24 not in an earlier draw
   build/drc-seed-14/drc: 99 windows, 17 not in an earlier draw
   all draws: 228 of 494 windows (46.2%), 266 unchecked

The other 266 windows were not checked by the deck in this release.

Not run here: a rebuild of release 1.3 from its own checkout (release
1.3's record has one, byte for byte), and the ECO qualifications, which
have records of their own (``runs/e1``, ``runs/e2``).
