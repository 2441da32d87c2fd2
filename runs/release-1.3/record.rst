Release 1.3: sign-off from a clean checkout
===========================================

A fresh clone of commit 399ea72, with ``build`` linked to an empty folder,
ran ``make signoff THREADS=8 RELEASE=--release`` in an empty environment
(only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM``, a new
``HOME`` and ``TMPDIR`` set). It rebuilt synthesis, the closure layout to
GDS and views, the leakage recovery and its GDS, the hand-off views of the
recovered layout and the Vt report, then ran the sign-off command on the
four configurations with the release bars, the closure and the recovery at
904 ps and at 813.8 ps, and the project's own checks on both netlists. It
took 12,296 s (3 h 25 min) and ended with exit status 0. Each sign-off run
took 43 to 52 minutes, most of it in the DRC deck and the mutants. Further
DRC draws (below), trials T4 and T5, and a CI run shared the machine with it
for part of that time.

.. image:: ../v4/final.png
   :width: 640
   :alt: routed layout of run V4, the released recovery, which this run rebuilt byte for byte

.. code-block:: none

   synth: 15 s          5_cts: 114 s          7_finish: 24 s   eco: 128 s
   4_place: 50 s        6_route: 53 s        Liberty views SS and FF: 10 s and 9 s
   signoff run signoff/prach.toml -j 6 -D build=build --out build/signoff --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 3007 s
   PASS  mutants      2 of 2 items passed, 3115 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_vt.toml -j 6 -D build=build --out build/signoff-vt --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       24 of 24 items passed, 389 s
   PASS  drc          3 of 3 items passed, 2765 s
   PASS  mutants      2 of 2 items passed, 2932 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/prach_fast.toml -j 6 -D build=build --out build/signoff-fast --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2766 s
   PASS  mutants      2 of 2 items passed, 2882 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_fast_vt.toml -j 6 -D build=build --out build/signoff-fast-vt --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       24 of 24 items passed, 316 s
   PASS  drc          3 of 3 items passed, 2468 s
   PASS  mutants      2 of 2 items passed, 2581 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_fast_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks, closure: SCAN SHIFT PASS (8 chains, longest 1,989 flops), XCHECK PASS (RTL and
     routed netlist), vt mix: passed (60.9% RVT, no SLVT), gate check: 11 runs passed,
     101 gates, 2,026 idle clk edges (compute_reset)
   own checks, recovery: SCAN SHIFT PASS, XCHECK PASS (recovered netlist),
     vt mix: passed with the recovery's RVT share (86.6% RVT, no SLVT)
   EXIT 0 after 12296 s

Every configuration compared the locked limits (``lock``) and passed the
record check, which compares every main figure with ``runs/signoff.csv``,
written by runs R6 and V4, within its 2%. The figures of all four runs equal
R6's and V4's in that table to the digits that it holds: over the 17
figures of each configuration the largest relative difference is 2.4e-6,
the table's rounding. Setup at SS reads +114.9 ps and +24.7 ps on the
closure (904 ps and 813.8 ps) and +60.0 ps (``hclk``) and +2.1 ps on the
recovery, hold at FF +11.9 ps and +11.8 ps, and the standard cells' part of
the workload power 18.451, 20.312, 18.315 and 20.163 mW.

Equal to runs R6 and V4
-----------------------

The build folder of runs R6 and V4 (commit eb71653) was kept, so the
release build was compared with it file by file. The netlist of
synthesis, the closure's and the recovery's databases, DEF files and
netlists, the SPEF files of both corners, and the Liberty views of the
closure are byte for byte equal. The GDS files differ only in the dates in
their library and cell headers (GDS records BGNLIB and BGNSTR, compared
record by record), and KLayout's layout comparison (``LayoutDiff``) finds
them equal. Commits after eb71653 up to 399ea72 change documents, records
and the recovery's 904 ps leakage goal, none of which the layout reads.
Commits after 399ea72 add a report target (``make extraction-compare``)
and its script, trial records and documents, which no stage of ``make
signoff`` reads.
The hand-off folder equals V4's file by file, byte for byte, apart
from its GDS (the recovery's, equal as above) and ``views.txt``, whose
lines name the checkout's folder.

Attempts before this one
------------------------

Two release runs were started before this one and stopped. The first ran
from a clone in a folder where the sign-off command found no locked limits
to compare (``N/A lock``), and was stopped during its first configuration
so that the release would compare them. The second, in a new folder,
gave SIGNOFF PASS on ``signoff/prach.toml`` (29 passed), but its
``signoff-vt`` folder already held files that the stopped first run had
written into the same path, so the sign-off command refused it
(``SIGNOFF ERROR: ... holds files that signoff did not write``); it was
stopped, and this run was made from a third clone and an empty folder of
its own.

Release 1.2 from its own checkout
---------------------------------

A clone of commit 87a6dbf (release 1.2), with its own empty build folder
and the same empty environment, ran ``make gds eco-gds THREADS=4``, the flow
to GDS and the leakage recovery without the sign-off command, in 419 s with
exit status 0. Synthesis gave 50,613 cells, the flow's last slack was
+44.42 ps (setup, SS) and +9.25 ps (hold, FF), and the recovery ended at
+10.01 ps, the figures of runs R5 and V3. The netlist of synthesis, the
closure's and the recovery's DEF files and netlists and the closure's slow
SPEF are byte for byte equal to those of release 1.2's release run, whose
build folder was kept. The sign-off command was not run on that build.

DRC draws
---------

The deck checks a fifth of the die's 494 windows of 10 um in each draw.
Eight further draws ran on the recovered layout of run V4, in the build
folder of runs R6 and V4, which the release build equals byte for byte:
seeds 11 to 14, the four of ``make drc-draws``, and seeds 15 to 18 beside
the release run. Each was ``signoff run signoff/prach_vt.toml --only drc
--seed N`` with its own ``--out``, on 2 or 3 threads. Every draw passed.
``scripts/drc_windows.py`` then counted the windows of V4's own sign-off
draw and of the further draws, with the die of 372.816 x 124.200 um:

.. code-block:: none

   V4's sign-off run (signoff-vt, default draw)     99 windows, 99 not in an earlier draw
   seed 11: PASS  drc          3 of 3 items passed, 2039 s   99 windows, 56 not in an earlier draw
   seed 12: PASS  drc          3 of 3 items passed, 2370 s   99 windows, 32 not in an earlier draw
   seed 13: PASS  drc          3 of 3 items passed, 2369 s   99 windows, 24 not in an earlier draw
   seed 14: PASS  drc          3 of 3 items passed, 3459 s   99 windows, 18 not in an earlier draw
   seed 15: PASS  drc          3 of 3 items passed, 3792 s   99 windows, 19 not in an earlier draw
   seed 16: PASS  drc          3 of 3 items passed, 3651 s   99 windows, 15 not in an earlier draw
   seed 17: PASS  drc          3 of 3 items passed, 3298 s   99 windows, 15 not in an earlier draw
   seed 18: PASS  drc          3 of 3 items passed, 3444 s   99 windows, 6 not in an earlier draw
   all draws: 284 of 494 windows (57.5%), 210 unchecked

Together the nine draws checked 284 windows (57.5% of the die), and 210
windows were never checked by the deck. Later draws found fewer new
windows (56, 32, 24, 18, 19, 15, 15, 6), so further draws add coverage
only slowly. The router's own rule check, which found no violation, covers
the whole die but not every rule of the deck.

Not checked: the 210 windows above, and anything that the sign-off
command leaves out in its notes (macro timing views are typical only, and
the macros are black boxes in the GDS). The surviving mutants are named in
the testbench notes.
