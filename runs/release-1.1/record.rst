Release 1.1: sign-off from a clean checkout
===========================================

A fresh clone of commit 44055fb, with ``build`` linked to an empty folder,
ran ``make signoff THREADS=8 RELEASE=--release`` in an empty environment
(only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM``, a new
``HOME`` and ``TMPDIR`` set). It rebuilt synthesis, the closure layout to
GDS and views, the leakage recovery and its GDS, the hand-off views of the
recovered layout and the Vt-mix report, then ran the sign-off command on
both configurations with the release bars, and the project's own checks on
both netlists. It took 4,434 s (1 h 14 min) and ended with exit status 0.

.. code-block:: none

   synth: 10 s          5_cts: 36 s          eco: 73 s
   4_place: 33 s        6_route: 27 s        handoff views: 14 s
   signoff run signoff/prach.toml -j 6 -D build=build --out build/signoff --release
   PASS  drc          3 of 3 items passed, 1926 s
   PASS  mutants      2 of 2 items passed, 2030 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_vt.toml -j 6 -D build=build --out build/signoff-vt --release
   PASS  frozen       24 of 24 items passed, 202 s
   PASS  drc          3 of 3 items passed, 1939 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS, XCHECK PASS (RTL and routed netlist), vt mix: passed, gate check: 11 runs passed
   SCAN SHIFT PASS, XCHECK PASS (recovered netlist), vt mix: passed with the recovery's RVT share

The record check compared every main figure with ``runs/signoff.csv``,
which runs R4 and V2 wrote, and found them within its 2%. The closure's and
the recovery's DEF and netlists are byte for byte those of runs R4 and V2.
The GDS files differ only in the date of their header, and KLayout's layout
comparison finds them equal. Commits after 44055fb change documents, the
inverse transform's unit bench and its notes, none of which the layout or
the sign-off command reads.

DRC draws
---------

The deck checks a fifth of the die's 494 windows of 10 um in each draw.
``make drc-draws`` ran four further draws on the recovered layout of run V2,
which is the released one, each with its own ``--out``. Every draw passed.

.. code-block:: none

   signoff-vt (the sign-off run's own draw)   99 windows
   seed 11: PASS  drc  3 of 3 items passed    99 windows, 57 not in an earlier draw
   seed 12: PASS  drc  3 of 3 items passed    99 windows, 31 not in an earlier draw
   seed 13: PASS  drc  3 of 3 items passed    99 windows, 24 not in an earlier draw
   seed 14: PASS  drc  3 of 3 items passed    99 windows, 16 not in an earlier draw
   all draws: 227 of 494 windows (46.0%), 267 unchecked

Together the five draws checked 227 windows (46.0% of the die), and 267
windows were never checked by the deck. As in release 1.0, later draws found
fewer new windows, so more draws would add coverage only slowly. The
router's own rule check, which found no violation, covers the whole die but
not every rule of the deck.

Not checked: the windows named above, and anything that the sign-off
command leaves out in its notes (macro timing views are typical only, 85
compare points rest on random cycles, and the macros are black boxes in the
GDS).
