Release 1.5: sign-off from a clean checkout
===========================================

A fresh clone of commit 1f0b230, beside the project's lock so that the
sign-off command compares it, with ``build`` linked to an empty folder,
ran ``make signoff THREADS=8 RELEASE=--release`` in an empty environment
(only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM``, a new
``HOME`` and ``TMPDIR`` set). It rebuilt synthesis, placement P8, the
closure R8 to GDS and views, the leakage recovery V6 and its GDS, the
hand-off views of the recovered layout and the Vt report, then ran the
sign-off command on the four configurations with the release bars, the
closure and the recovery at 904 ps and at 813.8 ps, and the project's own
checks and the spare check on both netlists. It took 6,705 s (1 h
52 min) and ended with exit status 0. A CI run of the same commit
(``.ci/run`` on a clean clone with an empty environment, 18 passed in
723 s) shared the machine with it for its first 12 minutes.

Its build and the working build of runs R8 and V6 have the same
synthesized netlist, placed DEF, routed and recovered DEF and netlists and
extracted SPEF, byte for byte (compared with ``cmp``), and the four
reports' figures are the same but for the simulator's run time.

.. image:: ../r8/final.png
   :width: 640
   :alt: routed layout of run R8, which this run rebuilt byte for byte

.. code-block:: none

   synth: 7 s        4_place: 26 s     6_route: 21 s     eco: 54 s
   5_cts: 44 s       7_finish: 8 s     8_gds: 10 s       9_views: 9 s
   signoff run signoff/prach.toml -j 6 -D build=build --out build/signoff  --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1528 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_vt.toml -j 6 -D build=build --out build/signoff-vt  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       24 of 24 items passed, 172 s
   PASS  drc          3 of 3 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1572 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/prach_fast.toml -j 6 -D build=build --out build/signoff-fast  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1437 s
   PASS  mutants      2 of 2 items passed, 1565 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_fast_vt.toml -j 6 -D build=build --out build/signoff-fast-vt  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       24 of 24 items passed, 210 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 1570 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks, closure: SCAN SHIFT PASS, XCHECK PASS (RTL and routed netlist),
     vt mix: passed (62.5% RVT, no SLVT), gate check: 11 runs passed,
     101 gates, 2,026 idle clk edges (compute_reset), SPARE CHECK PASS
   own checks, recovery: SCAN SHIFT PASS, XCHECK PASS (recovered netlist),
     vt mix: passed with the recovery's RVT share (87.4% RVT, no SLVT), SPARE CHECK PASS
   EXIT 0 after 6705 s

The figures are those of the R8 and V6 records. Each configuration's
``rtl`` check passed with a note that 140 of 45,217 compare points rest
on 20,000 random cycles (the README's *Open items*). The clocks check read
12.9 ps of port skew on ``clk`` at SS in every configuration.

Further DRC draws
-----------------

The deck checks 99 of the die's 494 windows of 10 um in a sign-off run, and
this run's own draw is the same 99 as that of the recording run. Eight more
draws on V6's GDS, ``make drc-draws DRC_SEEDS="N M" THREADS=2`` for the
seed pairs 15 and 16 up to 21 and 22 (``signoff run
signoff/prach_vt.toml --only drc --seed N``, each with its own ``--out``),
ran two pairs at a time beside the recording run and passed:

.. code-block:: none

   seed 15: PASS  drc          3 of 3 items passed, 1750 s
   seed 16: PASS  drc          3 of 3 items passed, 1756 s
   seed 17: PASS  drc          3 of 3 items passed, 1662 s
   seed 18: PASS  drc          3 of 3 items passed, 1801 s
   seed 19: PASS  drc          3 of 3 items passed, 1750 s
   seed 20: PASS  drc          3 of 3 items passed, 1713 s
   seed 21: PASS  drc          3 of 3 items passed, 1623 s
   seed 22: PASS  drc          3 of 3 items passed, 1574 s
   build/signoff-vt/drc: 99 windows, 99 not in an earlier draw
   build/drc-seed-15/drc: 99 windows, 51 not in an earlier draw
   build/drc-seed-16/drc: 99 windows, 45 not in an earlier draw
   build/drc-seed-17/drc: 99 windows, 27 not in an earlier draw
   build/drc-seed-18/drc: 99 windows, 16 not in an earlier draw
   build/drc-seed-19/drc: 99 windows, 13 not in an earlier draw
   build/drc-seed-20/drc: 99 windows, 8 not in an earlier draw
   build/drc-seed-21/drc: 99 windows, 9 not in an earlier draw
   build/drc-seed-22/drc: 99 windows, 15 not in an earlier draw
   all draws: 283 of 494 windows (57.3%), 211 unchecked

The count is ``scripts/drc_windows.py`` over the recording run's own draw
and the eight. The other 211 windows were not checked by the deck in this
release. The four draws of release 1.4 (seeds 11 to 14) were on V5's GDS
and are not counted.

Release 1.4
-----------

Commit fbfcb1f was built again from its own checkout through the closure
(``make finish THREADS=8``): it gave run R7's flow figures (+18.37 ps of
setup at SS at 813.8 ps, 60,014 placed cells) and the same synthesized
netlist and placed DEF as release 1.5. Its sign-off was not repeated here.

Not run here: the ECO qualifications, which have records of their own
(``runs/e3`` on V6, ``runs/e1`` and ``runs/e2`` on V5).
