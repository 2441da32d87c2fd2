R5: closure of release 1.2
==========================

Commit ccf6ba3, ``make signoff RECORD=--record`` from an empty build folder:
synthesis, the flow to GDS and views on 8 threads, the leakage recovery
(run V3), the hand-off views, the sign-off command on 6 threads for each
configuration, then the project's own checks. The flow from synthesis to
the views took about 6 minutes, and the whole run 73 minutes, most of it
in the two sign-off runs (four further DRC draws of run V3 ran beside the
second).

.. image:: final.png
   :width: 640
   :alt: routed layout of run R5

Against R4 the registers that load under an enable take their clock through
99 new clock gates instead of hold muxes, the outline is 371.520 x
123.660 um, and the route stage mends the scan enable's tree with the enable
free. Run P5 gives the placement.

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 266 s
   PASS  slack        48 of 48 items passed, 268 s
   PASS  power        4 of 4 items passed, 768 s
   PASS  clocks       16 of 16 items passed, 822 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  routing      6 of 6 items passed, 1404 s
   PASS  gatesim      22 of 22 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1756 s
         note: the deck ran on 99 of the die's 494 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1960 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   XCHECK PASS                      (RTL, then the routed netlist)
   SLVT at most 35%: met
   gate check: all eleven runs passed, 101 gates probed, 2,026 idle clk edges

Workload power
--------------

The standard cells' part of the ``workload`` run (``power_mw -
macro_power_mw``) fell from 26.56 to 18.66 mW, inside the goal of 21.0 mW
that both sign-off configurations now hold. The per-instance tables of both
runs are in ``r4/power.rst`` and ``power.rst`` (``scripts/power_table.py``
on each run's sign-off folder). R4's table chose the banks: every enabled
bank of eight or more flip-flops whose enable is a register, a decode or a
strobe.

===========================  ==========  ==========
class (mW)                   R4          R5
===========================  ==========  ==========
flip-flops                   16.24       9.95
clock gates                  0.00        0.04
clock tree                   5.24        3.76
data logic                   5.08        4.90
standard cells               26.56       18.66
macros                       44.25       44.26
workload power               70.80       62.92
===========================  ==========  ==========

===========================  ==========  ==========
unit (mW, flip-flops, gates  R4          R5
and their data logic)
===========================  ==========  ==========
ingress                      2.74        0.14
report FIFO                  1.49        0.03
registers                    0.77        0.05
sequencer                    0.26        0.01
root store                   0.59        0.25
detector                     1.73        1.23
merge                        0.70        0.32
accumulator                  0.52        0.30
spatial transform            1.48        1.40
correlator                   7.67        7.86
beam store                   3.36        3.28
clock tree                   5.24        3.76
===========================  ==========  ==========

The plan's estimate was about 4 mW from the ingress, the report FIFO and the
register sets, about 1.5 mW from the clock buffers below the new gates, and
the rest from the other units' holding registers. Measured, the first group
gave 5.0 mW (with the sequencer's snapshot), the clock tree 1.5 mW and the
other units 1.0 mW, 7.9 mW in all. The correlator and the beam store load on
every edge of their phase and were left as they were. The detector's
running peaks (640 flip-flops) keep their muxes, because their enable is the
new-maximum compare of the same cycle; they load on about 1% of the drain's
edges, so a gate would save about 0.4 mW more if the compare could be
registered.

Clock gates and the tree
------------------------

The clock-gating checks are timed with the other setup and hold checks, at
every corner and in both modes, with the specification's uncertainty. From
sign-off's timing tables (111 gate enable and test enable pins):

==========================================  =========  =========
clock-gating check                          SS         FF
==========================================  =========  =========
setup, functional mode                      +88.8 ps   +272.9 ps
hold, functional mode                       +162.2 ps  +74.6 ps
==========================================  =========  =========

The worst enable is the report's output register gate, whose enable carries
``m_axis_tready`` from the port (410 ps of input delay). The tree builder
put a subtree under each gate. Each gate's registers, its distance from
them and its subtree's insertion at SS are in ``gates_final.txt`` of the
flow's reports: the median gate sits 2.3 um from its registers' centre, and
the new gates' subtrees take 58 to 180 ps, the phase gates' about 210 ps.

================================  =============  =============
figure                            R4             R5
================================  =============  =============
synthesized cells                 56,625         50,613
placed cells (no taps or fill)    64,561         58,946
of which clock gates              2              101
clock buffers                     550            1,048
hold cells                        1,169          2,458
other repair buffers              3,539          3,339
repair inverters                  2,544          1,399
OAI22 cells (most hold muxes)     9,566          7,205
flip-flops                        14,148         14,148
cell area                         9,923 um2      9,467 um2
die area                          47,031 um2     45,942 um2
utilization, final                58.1%          58.5%
clk setup, func, SS               +39.5 ps       +54.4 ps
clk setup, func, TT               +179.3 ps      +199.6 ps
clk setup, func, FF               +239.4 ps      +269.8 ps
clk setup, shift, SS              +462.4 ps      +727.2 ps
clk hold, SS                      +29.5 ps       +27.2 ps
clk hold, FF                      +7.3 ps        +7.9 ps
hclk setup, func, SS              +197.3 ps      +288.9 ps
hclk hold, FF                     +9.1 ps        +16.8 ps
clock skew                        32.7 ps        28.6 ps
port skew                         10.6 ps        13.5 ps
clk insertion, SS                 352 ps         382 ps
hclk insertion, SS                127 ps         193 ps
clock slew (TT)                   40.1 ps        41.7 ps
static IR drop                    1.56%          1.91% (13.4 mV)
wire length                       676,566 um     667,891 um
leakage (TT)                      1.1826 mW      1.1874 mW
DRC (deck, router)                0, 0           0, 0
compare points on random cycles   85             79
mutants, control mutants          93.3%, 90.0%   86.7%, 90.0%
run time, make signoff            62 min         73 min
================================  =============  =============

The hclk figures are those of the bus side's registers. Hold at FF is the
worst of the block, again a write-data pin of bank 2.

The gated subtrees add insertion: ``clk`` arrives at the registers 30 ps
later than in R4 and ``hclk`` 66 ps later, where the register unit's bus
side now sits behind eight gates. Skew stayed within R4's. Hold cells
doubled, 2,458 against 1,169:

=================================  ======  ======
hold cells, by the pin they feed   R4      R5
=================================  ======  ======
macro inputs                       223     841
flip-flop scan inputs              336     669
flip-flop data inputs              391     564
other cells                        219     384
=================================  ======  ======

The tree has more and shorter leaves, so the re-stitching of the scan
chains by leaf after the tree left 1,324 steps of a chain between leaves,
and each such step may need a hold cell. The macros keep the clock of their
phase on a buffer of their own, but the registers that feed them now reach
them through subtrees of a different depth: 582 of the macro hold cells sit
on the beam-store banks' write data (99 in R4) and 190 on the root store's
(37 in R4), whose write data register is now behind a gate of its own. The hold margin was not
changed. Fewer hold cells would need the macros' buffers balanced against
the gated subtrees, which is left for a later release.

The leakage of the closure rose by 4.8 uW of cells (27.2 against 22.5 uW),
since the gated subtrees' clock buffers are LVT like the rest of the tree.
The Vt shares of R5 before the recovery are 66.2% RVT, 33.8% LVT and 0%
SLVT of the logic cells (``vt_report.txt`` of the hand-off), against 69.3%,
30.7% and 0% in R4. The recovery's leakage goal was derived again from R5
(integration notes, *Leakage recovery*).

Routing
-------

Global routing left 1,051 gcells over the adjusted capacity, by 634 tracks
in all, and 301 after the repair on the global routes (R4: 132 and 100).
None is over the real capacity at global route, and one is after the
repair. Nearly all lie in the band above the banks, now 39.7 um tall: 1,037
of the 1,051 gcells lie between y = 47 and 119 um and x = 91 and 274 um,
which is the banks' span. The router finished with no violation, and
sign-off's routing and DRC checks passed. The gated nets and the 500 extra
clock buffers sit in the same band as the bank registers.

The scan enable
---------------

A first trial of the flow on this RTL (trial T1, commit c1779ce) signed
off but for the electrical check: 54 pins at up to 347 ps of slew at SS
against the library's 320 ps, all on the scan enable's buffer tree. Timing
repair runs with ``scan_en`` held low, as in the functional mode, and a
constant net has no slew, so no repair after placement saw the tree, whose
loads had grown at the clock tree and hold repairs. Growing the tree's
drivers in place on the global routes left 16 pins over, since a few nets
are long, and a buffer after a BUFx24 made it worse. The route stage now
runs design repair once with the enable free, after the repairs on the
global routes: 54 slew violations were mended by 166 resizes and 14
buffers, and the electrical check passes. Setup and hold moved by under
1 ps.

Not checked: the DRC deck's other 395 windows of the die in this run (run
V3 has four more draws), the 79 RTL compare points that rest on random
cycles (all in the spatial multiplier's product registers), and the macros'
timing beyond their typical-only views. The surviving mutants are named in
the testbench notes, with the unit bench that sees each.
