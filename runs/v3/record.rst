V3: leakage recovery of release 1.2
===================================

The recovery ECO (``make eco``) on a copy of run R5's routed database, in
the same ``make signoff RECORD=--record`` as R5 (commit ccf6ba3), then
``signoff run signoff/prach_vt.toml --record`` on 6 threads and the own
checks on the recovered netlist. The recovery took 71 s on 8 threads. The
script and its guard band are those of runs V1 and V2.

.. image:: final.png
   :width: 640
   :alt: routed layout of run V3, the same wires as R5

The recovery swapped 14,967 LVT cells to their RVT twins in six passes.
Each pass timed both modes at SS and FF after its swaps and took back those
on paths under the guard band (10 ps of setup, 5 ps of hold).

.. code-block:: none

   pass  eligible  tried   kept taken_back rounds setup_func setup_shift  hold_func hold_shift  leakage
   closure        -      -      -          -      -      44.42     710.17       9.25       9.25   36.014
   1        17933   4000   3789        211      9      10.08     710.17       9.25       9.25   29.649
   2        13656   4000   3471        529     13      10.07     710.17       9.25       9.25   25.580
   3         9057   4000   3084        916     12      10.08     710.17       9.25       9.25   22.747
   4         5165   4000   3402        598     14      10.01     710.17       9.25       9.25   21.078
   5         1388   1388   1213        175      8      10.01     710.17       9.25       9.25   20.819
   6           27     27      8         19      1      10.01     710.17       9.25       9.25   20.818
   all candidates at RVT at once: setup func -214.26 shift 710.17

Slack is the recovery's own in ps, and leakage the standard cells' Liberty
sum at TT in uW. Sign-off reads the cells at 27.2 uW before and 17.4 uW
after, 36% less. The nine macros' 1.160 mW stay.

.. code-block:: none

   PASS  frozen       24 of 24 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 405 s
   PASS  slack        48 of 48 items passed, 427 s
   PASS  ir           2 of 2 items passed, 1689 s
   PASS  drc          3 of 3 items passed, 1907 s
         note: the deck ran on 99 of the die's 494 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS prach_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 14967, cells_moved 0, nets_rerouted 0
   SCAN SHIFT PASS                   (recovered netlist)
   XCHECK PASS                       (recovered netlist)
   RVT 53997 91.6%, LVT 4949 8.4%, SLVT 0: RVT at least 30% after recovery: met

====================================  ==============  ==============  ==============  ==============
figure (sign-off)                     R4              V2              R5              V3
====================================  ==============  ==============  ==============  ==============
clk setup, func, SS                   +39.5 ps        +11.8 ps        +54.4 ps        +14.2 ps
clk setup, func, TT                   +179.3 ps       +153.9 ps       +199.6 ps       +169.9 ps
clk setup, func, FF                   +239.4 ps       +224.8 ps       +269.8 ps       +251.3 ps
clk setup, shift, SS                  +462.4 ps       +462.4 ps       +727.2 ps       +727.2 ps
clk hold, SS                          +29.5 ps        +29.3 ps        +27.2 ps        +27.0 ps
clk hold, FF                          +7.3 ps         +7.3 ps         +7.9 ps         +7.9 ps
hclk setup, func, SS                  +197.3 ps       +114.3 ps       +288.9 ps       +224.3 ps
hclk setup, shift, SS                 +1,449.9 ps     +1,434.0 ps     +1,388.2 ps     +1,388.2 ps
hclk hold, FF                         +9.1 ps         +9.1 ps         +16.8 ps        +16.8 ps
clock-gating setup, SS                not recorded    not recorded    +88.8 ps        +56.5 ps
clock-gating hold, FF                 not recorded    not recorded    +74.6 ps        +74.6 ps
clock skew, port skew                 32.7, 10.6 ps   32.7, 10.6 ps   28.6, 13.5 ps   28.6, 13.5 ps
static IR drop                        1.56%           1.56%           1.91%           1.91%
workload power                        70.80 mW        70.65 mW        62.92 mW        62.75 mW
standard cells' part                  26.56 mW        26.41 mW        18.66 mW        18.49 mW
leakage (TT)                          1.1826 mW       1.1732 mW       1.1874 mW       1.1775 mW
RVT, LVT, SLVT share                  69.3, 30.7, 0%  92.2, 7.8, 0%   66.2, 33.8, 0%  91.6, 8.4, 0%
placed cells                          64,561          64,561          58,946          58,946
synthesized cells                     56,625          56,625          50,613          50,613
hold cells                            1,169           1,169           2,458           2,458
cell area                             9,923 um2       9,923 um2       9,467 um2       9,467 um2
die area                              47,031 um2      47,031 um2      45,942 um2      45,942 um2
DRC (deck, router)                    0, 0            0, 0            0, 0            0, 0
====================================  ==============  ==============  ==============  ==============

The RVT, LVT and SLVT shares come from the own Vt check. Hold, skew,
insertion and port skew did not move, since the clock network, the clock
gates and the flip-flops keep their cells. Setup at SS came out 4.2 ps above
the recovery's own 10.0 ps, inside the guard band (integration notes,
*Leakage recovery*). The leakage goal, derived again from R5, is at most
1.178 mW and is met with 0.5 uW to spare, which is the rounding of the goal
down from 1.1783 mW. ``hclk`` setup at SS falls by 65 ps with the swaps on
its paths and stays at +224.3 ps, and the worst clock-gating setup (the
report's output register gate, from ``m_axis_tready``) falls by 32 ps to
+56.5 ps. In R4 and V2 the two phase gates' enables were timed as well, but
not recorded apart.

``make drc-draws`` ran four further DRC draws on this layout (seeds 11 to
14). The release record gives each draw and the share of the die they
covered.

Not checked: the DRC deck's windows outside the draws, the macros'
timing beyond their typical-only views, whose figures are estimates, and
120 of the 44,449 compare points between the RTL and the recovered netlist
(all in the spatial multipliers' product registers), which rest on 20,000
random cycles, not on proof (the release run's figure).
