T4 and T5: a wider guard band for the leakage recovery
======================================================

Run V4's recovery keeps +2.1 ps of setup at SS at 813.8 ps, on the beam
store's bank select, because sign-off's extraction reads 10.6 ps less
slack there than the flow's, which uses up the 10 ps guard band (V4's
record, *The flow's and sign-off's extraction*). These two trials rerun the
recovery on run R6's routed database with a wider setup band and nothing
else changed, and time the result with the sign-off command at 813.8 ps:

- T4, a band of 14 ps: V4's 10 ps and the 4 ps more that the worst long
  wire needed. Commit 35960d0 on branch ``trial-t4``.
- T5, a band of 21 ps: 10 ps left at sign-off on top of the 10.6 ps that
  sign-off's extraction reads less on the worst long wire. Commit c2688fd
  on branch ``trial-t5``.

Each ran ``make eco-gds vt-report THREADS=4`` in a build folder holding a
copy of R6's synthesis and layout folders (the stages read them as
unchanged), then ``signoff run signoff/prach_fast_vt.toml -j 4 --only
slack,power``, which gives SIGNOFF PARTIAL as any such run. Neither trial
was run through the other checks, the 904 ps configuration or the own
checks, and neither is part of release 1.3, whose recovery is run V4.

Result
------

.. code-block:: none

   figure (sign-off, 813.8 ps)      V4 (10 ps)    T4 (14 ps)    T5 (21 ps)
   clk setup, func, SS              +2.1 ps       +4.3 ps       +16.0 ps
   clk setup, func, TT and FF       +128.3, +185.6 ps in all three
   clk hold, FF                     +11.8 ps in all three
   shift setup, SS                  +655.2 ps in all three
   leakage (TT)                     1.17912 mW    1.17928 mW    1.17950 mW
   workload power                   67.252 mW     67.255 mW     67.259 mW
   standard cells' part             20.163 mW     20.167 mW     20.171 mW
   workload energy                  6,356.4 nJ    6,356.7 nJ    6,357.1 nJ
   cells swapped to RVT             15,198        14,899        14,569
   cells left at LVT                7,915         8,214         8,544
   recovery's own worst setup       10.00 ps      14.01 ps      21.00 ps
   cells' leakage, own (Liberty)    23.246 uW     23.516 uW     23.863 uW

The worst path at SS is the same in all three: ``channel_word_0[115]``
into ``corr_select[19]``, the bank select behind a long buffered wire.
In T5 the next are ``corr_select[17]`` (+17.9 ps) and the detector's
window compare (+19.0 ps).

Cause and cost
--------------

The wider band keeps 629 more cells at LVT, on paths within 21 ps in the
flow's timing. The leakage grows by only 0.38 uW at sign-off (0.62 uW in
the recovery's own Liberty sum), 0.03% of the block's 1.179 mW against the
budget's 1.1874 mW, and the workload power by 0.007 mW. Setup at SS grows
with the band on the bank select, 2.2 ps for T4's 4 ps and 13.9 ps for
T5's 11 ps, since that path's cells stay nearer to the closure's. A band of
21 ps leaves every setup endpoint of the recovered layout at SS at least
16 ps at sign-off, against 2.1 ps with V4's band.

The lever gives more than its estimate (10 ps at sign-off) at almost no
cost in leakage. It is left for the next recovery run, since release 1.3's
release run signs off run V4; the integration notes (*Leakage recovery*)
give the band that it would take.
