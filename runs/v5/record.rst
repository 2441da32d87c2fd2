V5: leakage recovery of release 1.4
===================================

The recovery (``make eco``) on a copy of run R7's routed database, from
commit fbfcb1f on 8 threads, in the same builds as R7 (its record says
how the figures of ``runs/signoff.csv`` were recorded and rebuilt). The
recovery took 45 s. It works against 813.8 ps with a guard band of 21 ps
of setup and 5 ps of hold, and holds each setup endpoint at the band, or
at its own closure slack where that is lower (design review R-30).

.. image:: spares.png
   :width: 640
   :alt: recovered layout of run V5, the spare clusters in yellow over the rows, the macros in green

The picture is ``make picture-spares``: the 60 clusters in yellow, on the
22 um grid over the rows above the banks and beside them, with the nine
pocket clusters at the macros' edges.

The recovery swapped 12,445 LVT cells to their RVT twins in six passes.

.. code-block:: none

   pass  eligible  tried   kept taken_back rounds setup_func setup_shift  hold_func hold_shift  leakage
   closure        -      -      -          -      -      18.37     640.06       9.92       9.92   34.581
   1        18130   4000   3526        474      8      18.37     640.06       9.87       9.87   29.442
   2        12429   4000   2971       1029     10      18.54     640.06       9.83       9.83   26.265
   3         7982   4000   2839       1161     13      18.43     640.06       9.82       9.82   24.479
   4         4050   4000   2912       1088     11      18.44     640.06       9.82       9.82   23.486
   5          501    501    195        306      5      18.44     640.06       9.82       9.82   23.436
   6           10     10      2          8      2      18.44     640.06       9.82       9.82   23.435
   all candidates at RVT at once: setup func -204.52 shift 640.06

Slack is the recovery's own in ps at 813.8 ps, and leakage the standard
cells' Liberty sum at TT in uW. Two endpoints of the detector's squares
were under the band at closure and kept their own slack
(``square_sum_1[23]``: 18.37, then 18.44 ps; ``square_sum_1[12]``: 19.11,
then 19.57 ps). The recovery's ``endpoints.txt`` gives the endpoints that
``make extraction-compare`` ranks worst: ``channel_word_0[153]``, ``[18]``
and ``[82]`` of the beam store keep 32.28, 28.29 and 27.59 ps, and the bank
select's worst bit ``corr_select[28]`` 21.99 ps, all above the band.

.. code-block:: none

   SIGNOFF PASS prach_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_fast_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       24 of 24 items passed
   PASS  slack        48 of 48 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   SCAN SHIFT PASS, XCHECK PASS (recovered netlist)
   vt mix: passed with the recovery's RVT share (86.3% RVT, 13.7% LVT, no SLVT)
   SPARE CHECK PASS on build/eco/final.def (60 clusters, worst reach 22.33 um)

These are the first release run's lines, as in R7's record; the lock is
compared in ``runs/release-1.4``. Slack figures are read as in R7's record.
V4's columns are its record's.

==================================  =============  =============  =============  =============
figure (sign-off)                   V4, 813.8 ps   V5, 813.8 ps   V4, 904 ps     V5, 904 ps
==================================  =============  =============  =============  =============
clk setup, func, SS                 +2.1 ps        +16.2 ps       +92.3 ps       +106.4 ps
clk setup, func, TT                 +128.3 ps      +131.2 ps      +218.5 ps      +221.4 ps
clk setup, func, FF                 +185.6 ps      +187.3 ps      +275.8 ps      +277.5 ps
clk hold, FF                        +11.8 ps       +9.4 ps        +11.8 ps       +9.4 ps
hclk setup, func, SS                +60.0 ps       +243.4 ps      +60.0 ps       +243.4 ps
clock-gating setup, SS              +27.1 ps       +40.6 ps       +117.3 ps      +130.8 ps
clock-gating hold, FF               +80.1 ps       +75.6 ps       +80.1 ps       +75.6 ps
static IR drop                      1.59%          1.59%          1.48%          1.48%
workload power                      67.25 mW       67.25 mW       62.57 mW       62.57 mW
standard cells' part                20.16 mW       20.16 mW       18.32 mW       18.32 mW
workload energy                     6,356 nJ       6,357 nJ       6,495 nJ       6,495 nJ
leakage (TT)                        1.1791 mW      1.1789 mW      1.1791 mW      1.1790 mW
RVT, LVT, SLVT share (%)            86.6, 13.4, 0  86.3, 13.7, 0  86.6, 13.4, 0  86.3, 13.7, 0
cells swapped to RVT                15,198         12,445         15,198         12,445
placed cells, hold cells            59,160, 772    60,014, 564    59,160, 772    60,014, 564
spare cells, area, leakage (TT)     none           1,020, 123.35 um2, 0.151 uW
worst reach to a spare              none           22.33 um (AOI22)
==================================  =============  =============  =============  =============

Release 1.4's target for setup at SS at 813.8 ps after the recovery is at least
+10 ps at sign-off: V5 reads +16.2 ps, on
``u_detector.g_window[15].in_window_2``. The leakage budget is 1.1874 mW
and V5 has 1.1789 mW. In the flow's Liberty sum the recovered cells leak
23.435 uW at TT against V4's 23.246 uW, for the wider band and the spares
(0.151 uW); the block's figure is lower than V4's because the closure R7
leaks less than R6 (1.1867 against 1.1883 mW at sign-off).

The flow's and sign-off's extraction
------------------------------------

``make extraction-compare`` on this build, with sign-off's SS parasitics
of ``signoff/prach_fast_vt.toml`` (``signoff run --only parasitics``):

.. code-block:: none

   # setup slack at SS, flow's extraction less sign-off's, in ps, on the 162 endpoints of build/extraction/signoff.txt
   endpoints 162  median -6.3  least -9.1  most +15.7
   slack lower at sign-off by more than 10 ps: 2; by more than 5 ps: 4
   endpoint                                                        flow signoff  lower arrive require
   u_beam_store.channel_word_0[153]$_DFF_P_                        32.3    16.6   15.7   14.7     1.0
   u_beam_store.channel_word_0[18]$_DFF_P_                         28.3    17.1   11.2   10.2     0.9
   u_beam_store.channel_word_0[82]$_DFF_P_                         27.6    18.2    9.4    8.8     0.5
   u_detector.g_window[15].in_window_2$_DFF_P_                     21.7    16.2    5.5    5.5     0.0

The three channel word bits are behind long buffered wires of the beam
store, as V4's bank select was; with the 21 ps band they keep 16.6 to
18.2 ps at sign-off. Qualification E1 (``runs/e1``) re-buffers them with
spares in metal only.
