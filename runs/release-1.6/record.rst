Release 1.6: sign-off from a clean checkout
===========================================

A fresh clone of commit f0467bc, beside the project's lock so that the
sign-off command compares it, with ``build`` linked to an empty folder,
ran ``make signoff THREADS=8 RELEASE=--release`` in an empty environment
(only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM``, a new
``HOME`` and ``TMPDIR`` set). It rebuilt synthesis, placement P9, the
closure R9 to GDS and views, the leakage recovery V7 and its GDS, the
hand-off views of the recovered layout and the Vt report, then ran the
sign-off command on the four configurations with the release bars and
the project's own checks and the spare check on both netlists. It took
7,564 s (2 h 6 min) and ended with exit status 0. It shared the machine
with a CI run of the same commit (``.ci/run`` on a clean clone in an
empty environment, 18 passed in 688 s) and with the DRC draws below, so
its run time is not comparable with release 1.5's.

Its build and the working build of runs R9 and V7 have the same
synthesized netlist, placed DEF, routed and recovered DEF and netlists and
extracted SPEF, byte for byte (compared with ``cmp``).

.. image:: ../r9/final.png
   :width: 640
   :alt: routed layout of run R9, which this run rebuilt byte for byte

.. code-block:: none

   synth: 9 s        4_place: 26 s     6_route: 18 s     eco: 50 s
   5_cts: 52 s       7_finish: 8 s     8_gds: 7 s        9_views: 8 s
   signoff run signoff/prach.toml -j 6 -D build=build --out build/signoff  --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1467 s
   PASS  mutants      2 of 2 items passed, 1626 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_vt.toml -j 6 -D build=build --out build/signoff-vt  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       24 of 24 items passed, 188 s
   PASS  drc          3 of 3 items passed, 1701 s
   PASS  mutants      2 of 2 items passed, 1862 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/prach_fast.toml -j 6 -D build=build --out build/signoff-fast  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  mutants      2 of 2 items passed, 1899 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_fast_vt.toml -j 6 -D build=build --out build/signoff-fast-vt  --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       24 of 24 items passed, 268 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  mutants      2 of 2 items passed, 1824 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks, closure: SCAN SHIFT PASS, XCHECK PASS (RTL and routed netlist),
     vt mix: passed, gate check: 11 runs passed, 101 gates,
     2,026 idle clk edges (compute_reset), SPARE CHECK PASS
   own checks, recovery: SCAN SHIFT PASS, XCHECK PASS (recovered netlist),
     vt mix: passed with the recovery's RVT share, SPARE CHECK PASS
   EXIT 0 after 7564 s

The figures are those of the R9 and V7 records, which the record check
compared. Each configuration's ``rtl`` check passed with a note that 144
of 45,220 compare points rest on 20,000 random cycles. The recording run
had 226 on ``prach_fast`` for the same netlist, so the check's proof is
not repeatable from run to run (the README's *Open items*).

Further DRC draws
-----------------

The deck checks 99 of the die's 494 windows of 10 um in a sign-off run.
Four more draws on V7's GDS (``signoff run signoff/prach_vt.toml --only
drc --seed N`` with its own ``--out``, at 2 threads, seed 24 by ``make
drc-draws`` and seeds 23, 25 and 26 side by side) ran beside this run and
passed. A first run of seed 23 passed too (1,479 s), but its folder was
emptied when a second ``make drc-draws`` was started by mistake and
stopped, so seed 23 was drawn again.

.. code-block:: none

   seed 23: PASS  drc          3 of 3 items passed, 1805 s
   seed 24: PASS  drc          3 of 3 items passed, 1771 s
   seed 25: PASS  drc          3 of 3 items passed, 1838 s
   seed 26: PASS  drc          3 of 3 items passed, 1713 s
   build/signoff-vt/drc: 99 windows, 99 not in an earlier draw
   build/drc-seed-23/drc: 99 windows, 59 not in an earlier draw
   build/drc-seed-24/drc: 99 windows, 28 not in an earlier draw
   build/drc-seed-25/drc: 99 windows, 22 not in an earlier draw
   build/drc-seed-26/drc: 99 windows, 20 not in an earlier draw
   all draws: 228 of 494 windows (46.2%), 266 unchecked

The count is ``scripts/drc_windows.py`` over the recording run's own draw
and the four. The other 266 windows were not checked by the deck in this
release. Release 1.5's draws (seeds 15 to 22) were on V6's GDS and are not
counted.

Not run here: the ECO qualifications, whose change lists run at their
own commits (``runs/e1``, ``runs/e2``, ``runs/e3``), ``make
extraction-compare`` on V7, and a rebuild of release 1.5 beyond the
closure and recovery flow that R9's record compares against.
