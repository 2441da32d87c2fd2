Release 1.0: sign-off from a clean checkout
===========================================

A fresh clone of commit 10a30de, with ``build`` linked to an empty folder,
ran ``make signoff THREADS=8 RELEASE=--release`` in an empty environment
(only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, a new ``HOME``
and ``TMPDIR`` set). It rebuilt synthesis, the closure layout to GDS and
views, the leakage recovery and its GDS, the hand-off views of the
recovered layout and the Vt-mix report, then ran the sign-off command on
both configurations with the release bars, and the project's own checks on
both netlists. It took 4,425 s (1 h 14 min) and ended with exit status 0.

.. code-block:: none

   synth: 13 s          5_cts: 37 s          eco: 98 s
   4_place: 25 s        6_route: 38 s        handoff views: 15 s
   signoff run signoff/prach.toml -j 6 -D build=build --out build/signoff --release
   PASS  drc          3 of 3 items passed, 1988 s
   PASS  mutants      2 of 2 items passed, 2053 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_vt.toml -j 6 -D build=build --out build/signoff-vt --release
   PASS  frozen       24 of 24 items passed, 251 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS, XCHECK PASS (RTL and routed netlist), vt mix: passed, gate check: 11 runs passed
   SCAN SHIFT PASS, XCHECK PASS (recovered netlist), vt mix: passed with the recovery's RVT share

The record check compared every main figure with ``runs/signoff.csv``,
which runs R3 and V1 wrote, and found them within its 2%. The closure's and
the recovery's DEF and netlists are byte for byte those of runs R3 and V1;
the GDS files differ only in the date of their header, and KLayout's layout
comparison finds them equal. The layout work is therefore repeatable from
the committed files.

DRC draws
---------

The deck checks a fifth of the die's 560 windows of 10 um in each draw.
``make drc-draws`` ran four further draws on the recovered layout of run V1,
which is the released one, each with its own ``--out``. Every draw passed.

.. code-block:: none

   signoff-vt (the sign-off run's own draw)   112 windows
   seed 11: PASS  drc  3 of 3 items passed    112 windows, 67 not in an earlier draw
   seed 12: PASS  drc  3 of 3 items passed    112 windows, 36 not in an earlier draw
   seed 13: PASS  drc  3 of 3 items passed    112 windows, 29 not in an earlier draw
   seed 14: PASS  drc  3 of 3 items passed    112 windows, 20 not in an earlier draw
   all draws: 264 of 560 windows (47.1%), 296 unchecked

Together the five draws checked 264 windows (47.1% of the die), and 296
windows were never checked by the deck. Later draws found fewer new windows
(67, 36, 29, 20), so the draw favours some windows over others, and more
draws would add coverage only slowly. The router's own rule check, which
found no violation, covers the whole die but not every rule of the deck.

Not checked: the windows named above, and anything that the sign-off
command leaves out in its notes (macro timing views are typical only, 575
compare points rest on random cycles, and the macros are black boxes in the
GDS).
