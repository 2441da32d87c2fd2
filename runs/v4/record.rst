V4: leakage recovery of release 1.3
===================================

The recovery ECO (``make eco``) on a copy of run R6's routed database, in
the same ``make signoff RECORD=--record`` as R6 (commit eb71653), then
``make signoff-vt signoff-fast-vt RECORD=--record`` (one make each,
``signoff run`` on 6 threads), started side by side, and the own checks on
the recovered netlist. The recovery took 125 s
on 8 threads. It works against 813.8 ps, the period that the layout is
built for, with the guard band of runs V1 to V3 (10 ps of setup and 5 ps
of hold).

.. image:: final.png
   :width: 640
   :alt: routed layout of run V4, the same wires as R6

The recovery swapped 15,198 LVT cells to their RVT twins in eight passes.

.. code-block:: none

   pass  eligible  tried   kept taken_back rounds setup_func setup_shift  hold_func hold_shift  leakage
   closure        -      -      -          -      -      21.79     628.85      11.98      11.98   36.336
   1        20683   4000   3765        235      6      10.03     628.85      11.98      11.98   30.633
   2        15099   4000   3121        879      8      10.02     628.85      11.98      11.98   27.187
   3        10462   4000   2874       1126     11      10.02     628.85      11.98      11.98   25.307
   4         6645   4000   3035        965     11      10.00     628.85      11.98      11.98   23.859
   5         2820   2820   2346        474      7      10.00     611.92      11.95      11.95   23.263
   6          219    219     54        165      3      10.00     611.92      11.95      11.95   23.248
   7            6      6      2          4      1      10.00     611.92      11.95      11.95   23.247
   8            2      2      1          1      1      10.00     611.92      11.95      11.95   23.246
   all candidates at RVT at once: setup func -208.76 shift 611.92

Slack is the recovery's own in ps at 813.8 ps, and leakage the standard
cells' Liberty sum at TT in uW. Sign-off reads the block's leakage at
1.1883 mW before and 1.1791 mW after, against the budget of 1.1874 mW.

The first lines below are ``signoff/prach_vt.toml`` at 904 ps, the others
``signoff/prach_fast_vt.toml`` at 813.8 ps. The 904 ps configuration still
held release 1.2's leakage goal (1.178 mW), which the recovery of a faster
closure can't meet and which release 1.3 replaces by the budget of
1.1874 mW (design review R-24). Every other check passed. The goal was
corrected (commit f3b8457) and the configuration run again, which gave:

.. code-block:: none

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS prach_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 904 ps column below is that run's.

.. code-block:: none

   PASS  frozen       24 of 24 items passed, 562 s
   PASS  slack        48 of 48 items passed, 944 s
   PASS  ir           2 of 2 items passed, 2878 s
   PASS  drc          3 of 3 items passed, 3923 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail leakage_power_mw: 1.1791 (at most 1.178)
   SIGNOFF FAIL prach_vt (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       24 of 24 items passed, 550 s
   PASS  slack        48 of 48 items passed, 1151 s
   PASS  ir           2 of 2 items passed, 2774 s
   PASS  drc          3 of 3 items passed, 3914 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS prach_fast_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  =============  =============  =============  =============
figure (sign-off)                   R5 / V3        R6             V4             V4
                                    904 ps         813.8 ps       813.8 ps       904 ps
==================================  =============  =============  =============  =============
clk setup, func, SS                 +14.2 ps (V3)  +24.7 ps       +2.1 ps        +92.3 ps
clk setup, func, TT                 +169.9 ps      +134.6 ps      +128.3 ps      +218.5 ps
clk setup, func, FF                 +251.3 ps      +187.8 ps      +185.6 ps      +275.8 ps
clk hold, FF                        +7.9 ps        +11.9 ps       +11.8 ps       +11.8 ps
hclk setup, func, SS                +224.3 ps      +181.2 ps      +60.0 ps       +60.0 ps
clock-gating setup, SS              +56.5 ps       +41.4 ps       +27.1 ps       +117.3 ps
clock-gating hold, FF               +74.6 ps       +77.2 ps       +80.1 ps       +80.1 ps
static IR drop                      1.91%          1.59%          1.59%          1.48%
workload power                      62.75 mW       67.40 mW       67.25 mW       62.57 mW
standard cells' part                18.49 mW       20.31 mW       20.16 mW       18.32 mW
workload energy                     not recorded   6,370 nJ       6,356 nJ       6,495 nJ
leakage (TT)                        1.1775 mW      1.1883 mW      1.1791 mW      1.1791 mW
RVT, LVT, SLVT share (%)            91.6, 8.4, 0   60.9, 39.1, 0  86.6, 13.4, 0  86.6, 13.4, 0
==================================  =============  =============  =============  =============

The RVT, LVT and SLVT shares come from the own Vt check. Hold, skew,
insertion and port skew did not move, since the clock network, the clock
gates and the flip-flops keep their cells, and the placed cells (59,160),
hold cells (772), cell and die area are R6's.

No SLVT cell is used. ``vt_report.txt`` of the hand-off lists every one of
the 7,915 cells left at LVT with the setup path that holds it, or the
reason it was never a candidate: 1,115 clock-tree cells and the clock
gates, the flip-flops (clock sinks), and the cells that slack held, most
of them in the correlator (3,319), the spatial unit (1,384) and the
detector (592), whose worst paths sit at the guard band.

The flow's and sign-off's extraction
------------------------------------

The recovery kept 12.8 ps on the bank-select path that reads +2.1 ps at
sign-off. ``make extraction-compare`` (commit 498ecd1, on this build)
times the recovered database at SS and 813.8 ps in the layout tool twice,
with the flow's parasitics and with sign-off's from the 813.8 ps run, and
compares every endpoint under 30 ps at sign-off:

.. code-block:: none

   # setup slack at SS, flow's extraction less sign-off's, in ps, on the 814 endpoints of build/extraction/signoff.txt
   endpoints 814  median -7.8  least -19.3  most +10.6
   slack lower at sign-off by more than 10 ps: 2; by more than 5 ps: 3
   endpoint                                                        flow signoff  lower arrive require
   u_beam_store.corr_select[19]$_DFF_P_                            12.8     2.2   10.6   16.0    -5.5
   u_beam_store.channel_word_0[54]$_DFF_P_                         30.8    20.7   10.1   18.3    -8.2
   u_beam_store.corr_select[17]$_DFF_P_                            17.6     9.1    8.5   13.5    -5.0

On sign-off's parasitics the layout tool reads +2.2 ps where sign-off
reads +2.1 ps, so the gap lies in the extraction, not in the timer. On
most endpoints the flow is the more pessimistic, as in runs R2 to R5. The
three above sit behind long buffered wires in the beam store, where
sign-off's wires are slower: on ``corr_select[19]`` the launch clock
arrives 8.1 ps later and the data path takes 7.9 ps longer, and the
capture clock arrives 5.4 ps later.
