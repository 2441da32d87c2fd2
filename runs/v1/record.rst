V1: leakage recovery of the closure layout
==========================================

The recovery ECO (``make eco``, commit 77dd1f4) on a copy of run R3's routed
database, then ``signoff run signoff/prach_vt.toml --record`` on 6 threads
(37 minutes) and the own checks on the recovered netlist. The recovery took
about two minutes on 8 threads, and its GDS 14 s.

.. image:: final.png
   :width: 640
   :alt: routed layout of run V1, the same wires as R3

The recovery swapped 18,547 LVT cells to their RVT twins in nine passes.
Each pass timed both modes at SS and FF after its swaps and took back those
on paths under the guard band (10 ps of setup, 5 ps of hold).

.. code-block:: none

   pass  eligible  tried   kept taken_back rounds setup_func setup_shift  hold_func  leakage
   closure        -      -      -          -      -      29.53     398.39       8.04   53.420
   1        26076   4000   3776        224      6      10.17     398.39       8.04   46.087
   2        20883   4000   3286        714     12      10.01     398.39       8.04   41.406
   3        15733   4000   3090        910     20      10.03     368.75       8.04   37.568
   4        10908   4000   3099        901     18      10.08     322.02       8.04   34.043
   5         6381   4000   3002        998     11      10.00     321.97       8.04   31.258
   6         2601   2601   2229        372      7      10.00     322.38       8.04   29.826
   7          128    128     65         63      2      10.00     322.38       8.04   29.777
   8            5      5      0          5      1      10.00     322.38       8.04   29.777
   9            1      1      0          1      1      10.00     322.38       8.04   29.777

Slack is the recovery's own in ps, and leakage the standard cells' Liberty
sum at TT in uW. Sign-off weighs leakage by signal state and reads the cells
at 38.4 uW before and 22.1 uW after, 42% less. The nine macros' 1.160 mW
stay.

.. code-block:: none

   PASS  frozen       24 of 24 items passed, 300 s
   PASS  slack        48 of 48 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 404 s
   PASS  ir           2 of 2 items passed, 1547 s
   PASS  drc          3 of 3 items passed, 2141 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS prach_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen: cells_added 0, cells_removed 0, cells_resized 18547, cells_moved 0, nets_rerouted 0
   SCAN SHIFT PASS                   (recovered netlist)
   XCHECK PASS                       (recovered netlist)
   RVT 75812 89.0%, LVT 9374 11.0%, SLVT 0: RVT at least 30% after recovery: met

=============================  ==============  ==============
figure (sign-off)              R3              V1
=============================  ==============  ==============
clk setup, func, SS            +38.7 ps        +7.5 ps
clk setup, func, TT            +189.9 ps       +166.3 ps
clk setup, func, FF            +253.1 ps       +240.7 ps
clk setup, shift, SS           +423.5 ps       +350.0 ps
clk setup, shift, FF           +1,110.7 ps     +1,089.7 ps
clk hold, SS                   +28.1 ps        +28.1 ps
clk hold, TT                   +16.7 ps        +16.7 ps
clk hold, FF                   +7.7 ps         +7.7 ps
hclk setup, func, SS           +214.7 ps       +63.7 ps
hclk setup, shift, SS          +1,423.9 ps     +1,424.6 ps
hclk hold, FF                  +10.5 ps        +10.5 ps
clock skew                     43.3 ps         43.3 ps
port skew                      21.7 ps         21.7 ps
static IR drop                 1.49%           1.49%
workload power                 73.81 mW        73.63 mW
leakage (TT)                   1.1985 mW       1.1822 mW
RVT share                      67.2%           89.0%
LVT share                      32.8%           11.0%
SLVT share                     0%              0%
=============================  ==============  ==============

Hold, skew, insertion and port skew did not move, since the clock network
and the flip-flops keep their cells. Setup at SS came out 2.5 ps below the
recovery's own 10.0 ps, inside the guard band, whose derivation is in the
integration notes (*Leakage recovery*). The leakage goal of 1.186 mW is met
with 3.8 uW to spare.

The Vt-mix report (``make vt-report``) gives the cells that stay at LVT by
unit, with the worst path that holds each group:

.. code-block:: none

   unit             held left_out    worst  startpoint -> endpoint
   clock_tree          0      496        -  -
   u_correlator     1606      529    10.00  u_correlator.u_ifft.u_t2.u_multiply.im_code[20] -> ...re_sum_q[17]
   u_detector        688      110    10.17  u_detector.g_window[8].peak_offset[0] -> ...held_peak[26]
   u_merge           174      125    10.55  u_merge.u_azimuth.remainder[12] -> ...remainder[24]
   u_spatial        4945      317    10.04  u_spatial.coefficient[2].column_table.k_q[0] -> multiply[2].imag_high_q[18]

Most of what stays LVT is in the complex multipliers of the spatial
transform and of the inverse transform's twiddle stages, as the requirements
expected. The left-out cells are the clock tree and the flip-flops.

Not checked: the DRC deck's other windows beyond this run's draw (the four
further draws are in the release record), and a recovery that also swaps the
flip-flops, which would leave the clock tree's sinks unchanged in place but
change their clock-to-output and hold; we kept them as built.
