Release 1.2: sign-off from a clean checkout
===========================================

A fresh clone of commit 87a6dbf, with ``build`` linked to an empty folder,
ran ``make signoff THREADS=8 RELEASE=--release`` in an empty environment
(only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TERM``, a new
``HOME`` and ``TMPDIR`` set). It rebuilt synthesis, the closure layout to
GDS and views, the leakage recovery and its GDS, the hand-off views of the
recovered layout and the Vt-mix report, then ran the sign-off command on
both configurations with the release bars, and the project's own checks on
both netlists. It took 6,790 s (1 h 53 min) and ended with exit status 0.
The sign-off runs took longer than in run R5 (73 min in all), because the
four DRC draws below ran beside them on the same machine.

.. code-block:: none

   synth: 15 s          5_cts: 52 s          eco: 80 s
   4_place: 35 s        6_route: 43 s        handoff views: 14 s
   signoff run signoff/prach.toml -j 6 -D build=build --out build/signoff --release
   PASS  drc          3 of 3 items passed, 2739 s
   PASS  mutants      2 of 2 items passed, 2872 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/prach_vt.toml -j 6 -D build=build --out build/signoff-vt --release
   PASS  frozen       24 of 24 items passed, 516 s
   PASS  drc          3 of 3 items passed, 3140 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS, XCHECK PASS (RTL and routed netlist), vt mix: passed,
   gate check: 11 runs passed, 101 gates, 2,026 idle clk edges (compute_reset)
   SCAN SHIFT PASS, XCHECK PASS (recovered netlist), vt mix: passed with the recovery's RVT share

The record check compared every main figure with ``runs/signoff.csv``,
which runs R5 and V3 wrote, and found them within its 2%. Every figure
that the sign-off command printed equals R5's and V3's in that table to the
digits printed: setup +54.4 ps and +14.2 ps at SS, hold +7.9 ps at FF,
workload power 62.922 mW and 62.752 mW, of which the standard cells take
18.657 mW and 18.488 mW, and 9,467.3 um2 of cells in a die of 45,942 um2.

The build folder of the record run was not kept, so this release was
compared with a second build instead: ``make gds eco-gds THREADS=8`` in the
working checkout of the same commit, started beside the release run. The
netlist of synthesis, the closure's and the recovery's databases, DEF,
netlists and SPEF files of both corners are byte for byte equal in the two
builds. The GDS files differ only in the dates of their cells' headers, and
KLayout's layout comparison (``LayoutDiff``) finds them equal. Commits after
ccf6ba3, the record run's, change documents only, none of which the layout
or the sign-off command reads.

Release 1.1 from its own checkout
---------------------------------

A clone of commit 44055fb (release 1.1), with its own empty build folder
and the same empty environment, ran ``make gds eco-gds THREADS=8``, the flow
to GDS and the leakage recovery without the sign-off command, in 408 s with
exit status 0. Synthesis gave 56,625 cells, the routed layout 64,561 placed
cells (no taps, fill or decap), and the flow's last slack was +30.84 ps
(setup, SS) and +9.52 ps (hold, FF), the figures of run R4's record. The
sign-off command was not run on that build.

On that build the sign-off command also ran the workload power and the
drop analysis alone (``signoff run signoff/prach_vt.toml -j 4 -D build=build
--only power,ir``, 839 s, SIGNOFF PARTIAL as any such run): 70.653 mW and
1.56% on ``VDD``, run V2's recorded figures. Its drop map, against the
release run's, gives the cause of release 1.2's higher drop at the inverse
transform's register files, which the integration notes (*Supply*) give:

.. code-block:: none

   64 x 64 register file          release 1.1 (V2)   release 1.2 (V3)
   left edge                      316.224 um         314.496 um
   M5 straps of each rail over it 2                  1
   M4 to M5 vias, VDD and VSS     35 and 37          17 and 18
   M5 to M6 vias, VDD and VSS     10 and 10          5 and 5
   drop, VDD and VSS              10.9 and 9.0 mV    13.4 and 11.6 mV

DRC draws
---------

The deck checks a fifth of the die's 494 windows of 10 um in each draw.
``make drc-draws THREADS=4`` ran four further draws on the recovered layout
of the second build, which is byte for byte the released one (run V3), each
with its own ``--out``, beside the release run. Every draw passed. The
target's last step, which counts the windows, then stopped with exit
status 2, because that build had no sign-off run of its own to count with
(``drc windows: no window layouts in build/signoff-vt/drc``).
``scripts/drc_windows.py`` was then run by hand on the release run's own
draw and the four draws, with the die of 371.520 x 123.660 um, and gave
the table below.

.. code-block:: none

   release run's signoff-vt (the sign-off run's own draw)   99 windows
   seed 11: PASS  drc  3 of 3 items passed, 1783 s   99 windows, 59 not in an earlier draw
   seed 12: PASS  drc  3 of 3 items passed, 2158 s   99 windows, 27 not in an earlier draw
   seed 13: PASS  drc  3 of 3 items passed, 2196 s   99 windows, 27 not in an earlier draw
   seed 14: PASS  drc  3 of 3 items passed, 1907 s   99 windows, 17 not in an earlier draw
   all draws: 229 of 494 windows (46.4%), 265 unchecked

Together the five draws checked 229 windows (46.4% of the die), and 265
windows were never checked by the deck. As in releases 1.0 and 1.1, later
draws found fewer new windows (59, 27, 27, 17), so more draws would add
coverage only slowly. The router's own rule check, which found no
violation, covers the whole die but not every rule of the deck.

Not checked: the windows named above, and anything that the sign-off
command leaves out in its notes (macro timing views are typical only, 79
compare points of the closure's netlist and 120 of the recovery's rest on
random cycles, all in the spatial multipliers' product registers, and the
macros are black boxes in the GDS). The surviving mutants are named in the
testbench notes.
