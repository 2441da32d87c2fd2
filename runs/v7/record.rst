V7: leakage recovery of release 1.6
===================================

The recovery (``make eco``) on a copy of run R9's routed database, in the
same build as R9 (commit 0a5ba37, 8 threads), with release 1.4's settings:
a guard band of 21 ps of setup and 5 ps of hold at 813.8 ps, and each
setup endpoint held at the band or at its own closure slack where that is
lower. The sign-off figures are from ``make signoff THREADS=8
RECORD=--record`` on that build.

The recovery swapped 11,718 LVT cells to their RVT twins in seven passes,
against 14,914 on V6, because the closure R9 starts with about 1,700
fewer LVT cells. No endpoint was under the band at closure.

.. code-block:: none

   pass  eligible  tried   kept taken_back rounds setup_func setup_shift  hold_func hold_shift  leakage
   closure        -      -      -          -      -      24.83     555.95      11.38      11.38   32.013
   1        18067   4000   3066        934      9      21.17     512.54      11.29      11.29   27.676
   2        12371   4000   2454       1546     14      21.03     512.72      11.29      11.29   25.356
   3         8200   4000   2876       1124     12      21.01     512.72      11.29      11.29   23.742
   4         4295   4000   2858       1142     10      21.00     465.25      11.29      11.29   22.808
   5          854    854    463        391      5      21.02     465.25      11.29      11.29   22.744
   6            7      7      1          6      1      21.02     465.25      11.29      11.29   22.744
   7            1      1      0          1      1      21.02     465.25      11.29      11.29   22.744
   all candidates at RVT at once: setup func -205.65 shift 439.86

Slack is the recovery's own in ps at 813.8 ps, and leakage the standard
cells' Liberty sum at TT in uW.

.. code-block:: none

   SIGNOFF PASS prach_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_fast_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       24 of 24 items passed
   PASS  goals        10 of 10 items passed
   SCAN SHIFT PASS, XCHECK PASS (recovered netlist)
   vt mix: passed with the recovery's RVT share
   SPARE CHECK PASS (worst reach 22.57 um, XNOR2)

==================================  =============  =============  =============  =============
figure (sign-off)                   V6, 813.8 ps   V7, 813.8 ps   V6, 904 ps     V7, 904 ps
==================================  =============  =============  =============  =============
clk setup, func, SS                 +20.4 ps       +20.8 ps       +110.6 ps      +111.0 ps
clk setup, func, TT                 +128.9 ps      +133.9 ps      +219.1 ps      +224.1 ps
clk setup, func, FF                 +186.7 ps      +188.5 ps      +276.9 ps      +278.7 ps
clk hold, FF                        +11.6 ps       +11.2 ps       +11.6 ps       +11.2 ps
hclk setup, func, SS                +277.0 ps      +229.7 ps      +277.0 ps      +229.7 ps
clock-gating setup, SS              +39.7 ps       +21.9 ps       +129.9 ps      +112.1 ps
clock-gating hold, FF               +75.5 ps       +73.6 ps       +75.5 ps       +73.6 ps
port skew (SS)                      12.9 ps        17.6 ps        12.9 ps        17.6 ps
static IR drop                      1.59%          1.59%          1.48%          1.48%
workload power                      67.58 mW       67.16 mW       62.88 mW       62.49 mW
standard cells' part                20.49 mW       20.07 mW       18.62 mW       18.24 mW
leakage (TT)                        1.1800 mW      1.1787 mW      1.1800 mW      1.1787 mW
RVT, LVT, SLVT share (%)            87.4, 12.6, 0  85.3, 14.7, 0  87.4, 12.6, 0  85.3, 14.7, 0
cells swapped to RVT                14,914         11,718         14,914         11,718
placed cells, hold cells            60,018, 566    61,779, 1,243  60,018, 566    61,779, 1,243
==================================  =============  =============  =============  =============

V6's columns are its record's. The setup target after the recovery, at
least +10 ps at SS at 813.8 ps, is met with +20.8 ps on the report FIFO's
``ring_count[2]``, fed from ``m_axis_tready``. The leakage budget is
1.1874 mW and V7 has 1.1787 mW. The clock-gating setup at 813.8 ps is the
report output register's gate, as on V6, and ``hclk`` setup is the bus
side's read data from ``ahb_haddr``, within the 1.1 ns AHB-Lite input
budget. The RVT share is
lower than V6's because 1,243 hold cells, which the recovery keeps, take
a larger part of the cells.

Sign-off's rtl check left 144 compare points to 20,000 random cycles on
the closure and recovery netlists in three configurations, and 226 in
``prach_fast`` on the same closure netlist as ``prach``, including 32 of
the spatial unit's ring registers and IFFT delay-line write data. The
check's proof does not give the same result for the same netlist from one
configuration to the next, which fits the 0 points of release 1.3's
record. Those registers are proved by the equiv check and by
``make equivalence``.

The hand-off views of V7 (``make handoff``, in ``make signoff``) give a
``clk`` minimum period of 792.8 ps at SS and 521.4 ps at FF, against
792.8 and 506.5 ps for V6 (integration notes, *Timing at the top*).

Not checked: the DRC deck's windows outside this run's own draw and the
release record's four further draws (266 of 494), the
macros' timing beyond their typical-only views, and ``make
extraction-compare`` on V7.
