R3: closure with pins in bus order and the fixed outline
========================================================

Commit ff62488 (RTL of commit b38fd5c), ``make signoff RECORD=--record``
from an empty build folder: synthesis, the flow to GDS and views on 8
threads, the sign-off command on 6, then the project's own checks. It took
42 minutes. The own checks of that run also took in the gate check and the
four-state check on the routed netlist, which landed while it ran (commits
cee8623 and acafbf3) and change no file that the layout reads.

.. image:: final.png
   :width: 640
   :alt: routed layout of run R3

Against R2 the layout has three changes: the fixed outline, every pin in the
order of its bus (integration notes, *Pins*), and the placement repairs of
run P3. The floorplan, grid, clock tree and route scripts are as in R2.

.. code-block:: none

   PASS  slack        48 of 48 items passed, 557 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  clocks       16 of 16 items passed, 1334 s
   PASS  routing      6 of 6 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 2219 s
         note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2282 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   XCHECK PASS                      (RTL, then the routed netlist)
   SLVT at most 35%: met
   gate check: all eleven runs passed

The sign-off figures of both runs. Slack is the worst of each clock, from
the sign-off run's timing tables, and hold is the same in both modes.

===========================  ============  ============
figure                       R2            R3
===========================  ============  ============
clk setup, func, SS          +33.2 ps      +38.7 ps
clk setup, func, TT          +177.0 ps     +189.9 ps
clk setup, func, FF          +249.8 ps     +253.1 ps
clk setup, shift, SS         +358.0 ps     +423.5 ps
clk hold, SS                 +27.0 ps      +28.1 ps
clk hold, TT                 +16.2 ps      +16.7 ps
clk hold, FF                 +8.4 ps       +7.7 ps
hclk setup, func, SS         +190.9 ps     +214.7 ps
hclk setup, shift, SS        +1,471.4 ps   +1,423.9 ps
hclk hold, FF                +12.6 ps      +10.5 ps
clock skew                   36.3 ps       43.3 ps
port skew                    18.9 ps       21.7 ps
clk insertion, SS            378 ps        365 ps
clk insertion, FF            228 ps        230 ps
clock slew (TT)              39.6 ps       36.5 ps
static IR drop               1.47%         1.49%
wire length                  781,126 um    781,976 um
placed cells                 81,216        85,186
cell area                    12,394 um2    12,676 um2
utilization, final           58.1%         58.7%
workload power               73.4 mW       73.8 mW
leakage (TT)                 1.197 mW      1.198 mW
RVT, LVT, SLVT               66.5, 33.5,   67.2, 32.8,
                             0%            0%
===========================  ============  ============

The worst shift-mode setup of R2 in its run record (+271.5 ps) was a
recovery check; the table compares register setup in both runs.

Setup gained 5.5 ps at SS. Hold at FF lost 0.7 ps and skew grew by 7 ps
with the new placement. The placement's 150 ps slew limit added about 4,000
buffers and inverters and 0.6 points of utilization. Port skew stays inside the 30 ps that the clock tree's
settings aim at. The flow's own last slack was +29.5 ps (setup, SS) and
+8.0 ps (hold, FF), against sign-off's +38.7 and +7.7 ps. In R2 the pairs
were +20.1 and +33.2 ps, and +8.5 and +8.4 ps. Global routing left 124
gcell edges over the adjusted capacity and none over the real one (R2: 161),
and the router finished with no violation.

Not checked: the DRC deck's other 448 windows of the die, the 574 RTL
compare points that rest on random cycles, and the macros' timing beyond
their typical-only views, whose figures are estimates. The surviving
mutants (9, 27 and, in the control draw, 104) are the same as in R2, and the
testbench notes give their reasons.
