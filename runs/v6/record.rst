V6: leakage recovery of release 1.5
===================================

The recovery (``make eco``) on a copy of run R8's routed database, in the
same build as R8 (commit 1fc8f61, 8 threads), with release 1.4's settings:
a guard band of 21 ps of setup and 5 ps of hold at 813.8 ps, and each
setup endpoint held at the band or at its own closure slack where that is
lower. The sign-off figures are from ``make signoff THREADS=8
RECORD=--record`` on that build.

The recovery swapped 14,914 LVT cells to their RVT twins in seven passes,
against 12,445 on V5, because the closure R8 has 1,812 more LVT cells.

.. code-block:: none

   pass  eligible  tried   kept taken_back rounds setup_func setup_shift  hold_func hold_shift  leakage
   closure        -      -      -          -      -      19.08     680.48      11.73      11.73   38.390
   1        20086   4000   3777        223      5      19.12     680.48      11.73      11.73   31.697
   2        14516   4000   3213        787      9      19.12     680.48      11.65      11.65   28.090
   3         9809   4000   3011        989     15      19.18     657.73      11.65      11.65   26.034
   4         5806   4000   3203        797     13      19.63     657.73      11.65      11.65   24.584
   5         2020   2020   1685        335      6      19.83     657.73      11.65      11.65   24.203
   6          104    104     25         79      2      19.83     657.73      11.65      11.65   24.196
   7            1      1      0          1      1      19.83     657.73      11.65      11.65   24.196
   all candidates at RVT at once: setup func -203.01 shift 657.73

Slack is the recovery's own in ps at 813.8 ps, and leakage the standard
cells' Liberty sum at TT in uW. One endpoint was under the band at closure
and kept its own slack: the report FIFO's ``ring_count[3]``, fed from
``m_axis_tready`` (19.08, then 19.83 ps).

.. code-block:: none

   SIGNOFF PASS prach_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_fast_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       24 of 24 items passed
   PASS  slack        48 of 48 items passed
   PASS  goals        8 of 8 items passed
   SCAN SHIFT PASS, XCHECK PASS (recovered netlist)
   vt mix: passed with the recovery's RVT share (87.4% RVT, 12.6% LVT, no SLVT)
   SPARE CHECK PASS on build/eco/final.def (60 clusters, worst reach 22.14 um)

==================================  =============  =============  =============  =============
figure (sign-off)                   V5, 813.8 ps   V6, 813.8 ps   V5, 904 ps     V6, 904 ps
==================================  =============  =============  =============  =============
clk setup, func, SS                 +16.2 ps       +20.4 ps       +106.4 ps      +110.6 ps
clk setup, func, TT                 +131.2 ps      +128.9 ps      +221.4 ps      +219.1 ps
clk setup, func, FF                 +187.3 ps      +186.7 ps      +277.5 ps      +276.9 ps
clk hold, FF                        +9.4 ps        +11.6 ps       +9.4 ps        +11.6 ps
hclk setup, func, SS                +243.4 ps      +277.0 ps      +243.4 ps      +277.0 ps
clock-gating setup, SS              +40.6 ps       +39.7 ps       +130.8 ps      +129.9 ps
clock-gating hold, FF               +75.6 ps       +75.5 ps       +75.6 ps       +75.5 ps
port skew (SS)                      33.9 ps        12.9 ps        33.9 ps        12.9 ps
static IR drop                      1.59%          1.59%          1.48%          1.48%
workload power                      67.25 mW       67.58 mW       62.57 mW       62.88 mW
standard cells' part                20.16 mW       20.49 mW       18.32 mW       18.62 mW
leakage (TT)                        1.1789 mW      1.1800 mW      1.1790 mW      1.1800 mW
RVT, LVT, SLVT share (%)            86.3, 13.7, 0  87.4, 12.6, 0  86.3, 13.7, 0  87.4, 12.6, 0
cells swapped to RVT                12,445         14,914         12,445         14,914
placed cells, hold cells            60,014, 564    60,018, 566    60,014, 564    60,018, 566
==================================  =============  =============  =============  =============

V5's columns are its record's. The setup target after the recovery, at
least +10 ps at SS at 813.8 ps, is met with +20.4 ps on
``u_detector.g_window[15].in_window_2``. The leakage budget is 1.1874 mW
and V6 has 1.1800 mW: the recovered cells leak 24.196 uW at TT in the
flow's sum against V5's 23.435 uW, since R8 starts with more LVT cells.

``make extraction-compare`` on this build, with sign-off's SS parasitics,
was run for qualification E3 (its record): over 111 endpoints the flow's
extraction reads a median of 6.5 ps less slack than sign-off's, and no
endpoint reads more than 5 ps more slack in the flow than at sign-off. The three channel word bits of V5 are
no longer among them.

The hand-off views of V6 (``make handoff``, in ``make signoff``) give a
``clk`` minimum period of 792.8 ps at SS and 506.5 ps at FF, against
795.4 and 490.1 ps for V5 (integration notes, *Timing at the top*).

Not checked: the DRC deck's windows outside the draws of the release
record, and the macros' timing beyond their typical-only views.
