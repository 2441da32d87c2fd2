T3: pipeline stages in the correlator and the detector
======================================================

Trial of the pipeline rule on the groups that trial T2 left under 10% of
the period after the spatial change: the correlator's four complex
multipliers (the product with the root and the three twiddle multipliers)
and the detector's squares. Each multiplier and the detector's energy took
a third stage, four carry-save vectors after four of the six carry-save
levels, and the detector registered its sample with its Booth digits. The
twiddle was registered after its quadrant turn and the butterfly selects
came from copies loaded with the next position, which moved no cycle. The
inverse transform's latency rose from 269 to 272 cycles, the detector's
from 3 to 5, and the drain from 66,387 to 66,393 cycles. The testbench and
the unit benches of the inverse transform, the correlator and the detector
passed, and breaking the new carry on purpose failed all three.

The trial was built twice on top of commit 419cc57 with ``make finish
THREADS=8`` (the second time with the 13 carry-save bits that are zero for
every operand left unregistered), each with its own outline at 54%, and
the first build was also taken through ``signoff run
signoff/prach_fast.toml --only power``. The reference is commit 419cc57
itself, built and measured the same way.

======================================  ==========  ==========  ==========
figure (813.8 ps)                       419cc57     T3, first   T3, second
======================================  ==========  ==========  ==========
synthesized flip-flops                  14,404      15,809      15,695
synthesized cell area                   7,716 um2   8,111 um2   8,178 um2
placed cells (no taps or fill)          61,401      62,805      65,862
of which LVT                            21,544      15,045      16,136
hold cells                              2,977       3,159       3,823
clk setup SS, flow's final timing       +20.7 ps    +20.8 ps    +1.8 ps
clk hold FF, flow's final timing        +9.2 ps     +10.0 ps    +9.1 ps
standard-cell workload power            20.36 mW    22.23 mW    not run
of which sequential                     11.25 mW    12.80 mW
clock tree                              3.97 mW     4.71 mW
leakage at TT, closure                  1.187 mW    1.182 mW
======================================  ==========  ==========  ==========

The stages did what they were meant to do on their own paths: synthesis
estimated the root product's worst endpoint at -42 ps against -104 ps and
the detector's squares at -39 ps against -151 ps, and the layout needed
6,500 fewer LVT cells. They did not move the block's slack, because the
layout's repair had already closed those paths on LVT cells, and the worst
paths after repair are the report FIFO's pointers behind ``m_axis_tready``
and the spatial multiplier. The cost was 1,300 to 1,400 more flip-flops on
every edge of the drain, 1.87 mW more standard-cell power (9%), 1,400 to
4,500 more placed cells, and more hold cells. The second build shows how
far synthesis moves with a small change of the netlist: 1,800 more
synthesized cells for 114 fewer flip-flops, and a placement that misses
the ceiling of 64,561 cells.

The stages were therefore left out, and the correlator and detector paths
are closed by repair on LVT cells, as in run T2. The saving in LVT leakage
(5 uW at the closure) is far below what the recovery takes off anyway.
