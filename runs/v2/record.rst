V2: leakage recovery of release 1.1
===================================

The recovery ECO (``make eco``) on a copy of run R4's routed database, in
the same ``make signoff RECORD=--record`` as R4 (commit 72f01dd), then
``signoff run signoff/prach_vt.toml --record`` on 6 threads and the own
checks on the recovered netlist. The recovery took 55 s on 8 threads, and
its GDS 8 s. The script and its guard band are those of run V1.

.. image:: final.png
   :width: 640
   :alt: routed layout of run V2, the same wires as R4

The recovery swapped 14,777 LVT cells to their RVT twins in seven passes.
Each pass timed both modes at SS and FF after its swaps and took back those
on paths under the guard band (10 ps of setup, 5 ps of hold).

.. code-block:: none

   pass  eligible  tried   kept taken_back rounds setup_func setup_shift  hold_func  leakage
   closure        -      -      -          -      -      30.84     415.82       9.52   30.642
   1        18540   4000   3739        261     11      10.27     415.82       9.52   24.485
   2        14151   4000   3331        669     16      10.01     415.82       9.52   20.601
   3         9337   4000   3075        925     15      10.02     415.82       9.52   18.380
   4         5433   4000   3283        717     17      10.01     415.82       9.52   16.921
   5         1592   1592   1325        267      6      10.00     415.82       9.52   16.661
   6           66     66     23         43      2      10.00     415.82       9.52   16.655
   7            2      2      1          1      1      10.00     415.82       9.52   16.654

Slack is the recovery's own in ps, and leakage the standard cells' Liberty
sum at TT in uW. Sign-off weighs leakage by signal state and reads the cells
at 22.5 uW before and 13.1 uW after, 42% less. The nine macros' 1.160 mW
stay.

.. code-block:: none

   PASS  frozen       24 of 24 items passed, 303 s
   PASS  slack        48 of 48 items passed, 353 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 1802 s
         note: the deck ran on 99 of the die's 494 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS prach_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 14777, cells_moved 0, nets_rerouted 0
   SCAN SHIFT PASS                   (recovered netlist)
   XCHECK PASS                       (recovered netlist)
   RVT 59532 92.2%, LVT 5029 7.8%, SLVT 0: RVT at least 30% after recovery: met

====================================  ==============  ==============  ==============  ==============
figure (sign-off)                     R3              V1              R4              V2
====================================  ==============  ==============  ==============  ==============
clk setup, func, SS                   +38.7 ps        +7.5 ps         +39.5 ps        +11.8 ps
clk setup, func, TT                   +189.9 ps       +166.3 ps       +179.3 ps       +153.9 ps
clk setup, func, FF                   +253.1 ps       +240.7 ps       +239.4 ps       +224.8 ps
clk setup, shift, SS                  +423.5 ps       +350.0 ps       +462.4 ps       +462.4 ps
clk hold, SS                          +28.1 ps        +28.1 ps        +29.5 ps        +29.3 ps
clk hold, FF                          +7.7 ps         +7.7 ps         +7.3 ps         +7.3 ps
hclk setup, func, SS                  +214.7 ps       +63.7 ps        +197.3 ps       +114.3 ps
hclk setup, shift, SS                 +1,423.9 ps     +1,424.6 ps     +1,449.9 ps     +1,434.0 ps
hclk hold, FF                         +10.5 ps        +10.5 ps        +9.1 ps         +9.1 ps
clock skew, port skew                 43.3, 21.7 ps   43.3, 21.7 ps   32.7, 10.6 ps   32.7, 10.6 ps
static IR drop                        1.49%           1.49%           1.56%           1.56%
workload power                        73.81 mW        73.63 mW        70.80 mW        70.65 mW
leakage (TT)                          1.1985 mW       1.1822 mW       1.1826 mW       1.1732 mW
RVT, LVT, SLVT share                  67.2, 32.8, 0%  89.0, 11.0, 0%  69.3, 30.7, 0%  92.2, 7.8, 0%
placed cells                          85,186          85,186          64,561          64,561
synthesized cells                     71,425          71,425          56,625          56,625
hold cells                            3,546           3,546           1,169           1,169
cell area                             12,676 um2      12,676 um2      9,923 um2       9,923 um2
die area                              51,260 um2      51,260 um2      47,031 um2      47,031 um2
DRC (deck, router)                    0, 0            0, 0            0, 0            0, 0
====================================  ==============  ==============  ==============  ==============

The RVT, LVT and SLVT shares come from the own Vt check. Hold, skew,
insertion and port skew did not move, since the clock network and the
flip-flops keep their cells. Setup at SS came out 1.8 ps above the
recovery's own 10.0 ps, inside the guard band (integration notes, *Leakage
recovery*). The leakage goal, derived again from R4, is at most 1.176 mW and
is met with 2.8 uW to spare. ``hclk`` setup at SS falls by 83 ps with the
swaps on its paths and stays at +114.3 ps.

The Vt-mix report (``make vt-report``) gives the cells that stay at LVT by
unit. Most of them are in the correlator's and the spatial transform's
multipliers, where setup at SS holds them.

``make drc-draws`` ran four further DRC draws on this layout (seeds 11 to
14), and each passed. With the sign-off run's own draw they covered 227 of
the die's 494 windows (the release record gives each draw).

Not checked: the DRC deck's other 267 windows, and the macros' timing
beyond their typical-only views, whose figures are estimates.
