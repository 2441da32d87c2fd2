P9 and R9: placement and closure of release 1.6
================================================

The flow of commit 0a5ba37 (release 1.5's flow on the mended RTL), built
against 813.8 ps on 8 threads: synthesis, placement P9, the clock tree,
routing and hold repair (closure R9), GDS and views, then the leakage
recovery (run V7). The sign-off figures are from ``make signoff THREADS=8
RECORD=--record`` on that build, which wrote ``runs/signoff.csv`` for all
four configurations and passed every configuration and the own checks.
For comparison, release 1.5 (commit d35da57) was built again beside it
through its recovery; that build gave R8's flow figures again, and the
R8 columns below that are not its record's come from it.

.. image:: final.png
   :width: 640
   :alt: routed layout of run R9

The RTL change
--------------

Four faults of release 1.5 showed at the block's ports. The drain units'
clock (``clk_back``) stops between occasions, so every count of the
correlator keeps the value at which the last drain stopped. The inverse
transform's butterflies and twiddles load their positions from ``sync``
on the edge that ends the ``sync`` cycle, and in that cycle itself the
first butterfly's ``combine`` (bit 7 of its position) used the stale
count plus 16. When that bit was set, sample 0 of root 0, beam 0 went into
the 128-sample delay line as a butterfly difference, and the whole first
frame of the drain was wrong. In simulation of the block this hit every
drain after one with 5 to 12 windows, and none after the first drain
since ``rst_n``. Every butterfly, twiddle and the output position now
take the position that ``sync`` loads, less one, in the ``sync`` cycle,
and ``sync`` comes from a flop.

The read root stepped past the last root once the last frame was read and
kept that value over the stopped clock, so ``STATE`` showed ``ROOTS`` mod 4
after the reads and the previous occasion's value in the first cycle of
the next ``DRAIN``. It now stops at the last root and reads 0 in the cycle
of ``drain_start``. In the cycle of ``flush`` the sequencer already shows
``ARMED`` while the ingress still counts the abandoned occasion's
repetition, which the ingress now shows as 0. The beat that arrives in the
second cycle of an abandoning ``occasion_start`` reached the port register
while ``flush`` was high and skipped the ``s_axis_tlast`` check. The check
now takes it (``TLAST_ERRORS`` 2,225 rather than 2,224 in the case of the
unit bench).

The unit benches have a case for each (correlator: two drains with the
drain clock stopped at a first-stage count of 173, so 192 is carried into
the next ``sync`` cycle, and ``drain_root`` checked every cycle over
drains of 4, 2, 3 and 1 roots; a new bench of the sequencer and the
ingress together for ``ARMED`` with repetition 0; ingress: four abandon
cases with exact counts). On release 1.5's RTL the suite gives 6 passed
and 3 failed, all three in the new checks; on the mended RTL 9 passed.
The same class of fault was looked for in the other gated units (spatial,
accumulator, beam store, detector, merge, report, root store, register
units) by reading them cycle by cycle. No other case changes an output.
The correlator's output root (``out_root``) also steps past the last root
after the last frame, but it is loaded into the detector only with a
frame, so nothing reads the stale value, and it was left.

The top-level testbench passes on the mended RTL with the same figures
(17,792 spatial cycles, a drain of 66,387 cycles), and the same six
mutants survive.

What the layout made of it
--------------------------

Synthesis maps the datapath differently after any small change. The
mended RTL gives 53,894 cells against 52,776 (+99 um2), and trial
syntheses of release 1.5 with one file of the change each gave +1,026
cells for the ingress's 4-bit select alone and +2,173 for the butterfly
alone. The cell counts moved across the whole datapath (530 fewer full
adders, about 1,000 more XOR, XNOR and majority cells), not in the
changed units.

On the new placement the clock tree builder reaches the two phase gates
one buffer level later (at 240 ps against 160 ps at SS after the tree
step). Their subtrees are the deepest, so every other sink is padded to
match, and the mean arrival at the ``clk`` registers rises from 385 to 450
ps at SS. The lag buffers fall on other gates (19 buffers after 16 gates,
against 26 after 21), and hold repair needs 1,243 cells against 566, 513
of them on the ingress's tone buffer paths (193 in R8) and 143 at the
root store (25). Global routing left 1,272 gcell edges over the adjusted
capacity by 1,288 tracks, and 909 by 953 after the repair, against 167 by
173 and 118 by 118 on the rebuilt R8. Every edge has free tracks, the
router finished with no violation, and the hot spot lies above the beam
store between x 199 and 222 um at y 88 to 92 um. We did not trace why the
tree builder took the extra level, beyond its root buffer sitting 16 um
further from the clock pin.

.. code-block:: none

   [INFO CTS-0901]  Latency 444.8 - 474.3 ps, skew 29.5 ps, largest slew at a register 59.1 ps, wire 29628 um
   (rebuilt R8: Latency 384.9 - 403.9 ps, skew 19.0 ps, largest slew at a register 59.8 ps, wire 29789 um)
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 144 of 45220 compare points rest on 20000 random cycles (prach)
         note: not a full proof: 226 of 45220 compare points rest on 20000 random cycles (prach_fast)

Slack and clock-gating figures are the worst endpoint of each kind in
sign-off's timing tables, read as in R7's record; ``hclk`` rows leave out
the bus side's clock gates, which the clock-gating rows include.

================================  =============  =============  =============
figure (sign-off)                 R8, 813.8 ps   R9, 904 ps     R9, 813.8 ps
================================  =============  =============  =============
clk setup, func, SS               +23.1 ps       +122.1 ps      +31.9 ps
clk setup, func, TT               +128.4 ps      +224.8 ps      +134.6 ps
clk setup, func, FF               +186.4 ps      +278.7 ps      +188.5 ps
clk setup, shift, SS              +720.0 ps      +573.4 ps      +573.4 ps
clk hold, SS                      +31.5 ps       +22.0 ps       +22.0 ps
clk hold, FF                      +11.7 ps       +11.3 ps       +11.3 ps
hclk setup, func, SS              +308.5 ps      +266.9 ps      +266.9 ps
hclk hold, FF                     +20.3 ps       +14.4 ps       +14.4 ps
clock-gating setup, SS            +50.3 ps       +120.9 ps      +30.7 ps
clock-gating hold, FF             +73.5 ps       +71.5 ps       +71.5 ps
clock skew, port skew             55.2, 12.9 ps  58.3, 17.6 ps  58.3, 17.6 ps
clk insertion, SS                 384 ps         454 ps         454 ps
clock slew (TT)                   40.9 ps        46.4 ps        46.4 ps
static IR drop                    1.59%          1.48%          1.59%
workload power                    67.74 mW       62.58 mW       67.26 mW
standard cells' part              20.64 mW       18.33 mW       20.18 mW
of which flip-flops (sequential)  11.40 mW       10.16 mW       11.19 mW
clock tree                        3.98 mW        3.49 mW        3.85 mW
data logic (combinational)        5.27 mW        4.68 mW        5.14 mW
workload energy                   6,403 nJ       6,496 nJ       6,357 nJ
leakage (TT)                      1.1899 mW      1.1854 mW      1.1854 mW
synthesized cells                 52,776         53,894         53,894
placed cells                      60,018         61,779         61,779
hold cells                        566            1,243          1,243
cell area                         9,675 um2      9,693 um2      9,693 um2
wire length                       681,359 um     692,863 um     692,863 um
DRC (deck, router)                0, 0           0, 0           0, 0
compare points on random cycles   140            144            226
mutants, control mutants          86.7%, 90.0%   86.7%, 90.0%   86.7%, 90.0%
================================  =============  =============  =============

The R8 column is its record's. Setup at SS rose by 8.8 ps and the
standard cells' power fell by 0.46 mW at 813.8 ps, with about 20,800 LVT cells
at closure against 22,504. The clock-gating setup at 813.8 ps is the
report output register's gate, enabled from ``m_axis_tready``, as in R8;
it lost 19.6 ps with the later tree. Hold at FF, the port skew (bound 40.7
ps at 813.8 ps, 20 ps by the project's goal), the hold cells (at most
1,600) and the placed cells (at most 64,561) stay within their limits.

The rtl check's undecided points differ between ``prach`` and
``prach_fast`` on the same netlist (V7's record).

Placement P9 has 59,722 placed cells and 26,829 um2 of cell and macro
area (P8 59,038 and 26,773) and reads +31.1 ps of setup at SS and +18.1
ps of hold at FF in the flow.

Not checked: the DRC deck's windows outside this run's own draw and the
release record's four further draws (266 of 494), the
macros' timing beyond their typical-only views, and the cause of the clock
tree's extra level.
