R6: closure of release 1.3
==========================

Commit eb71653, built against 813.8 ps: ``make signoff RECORD=--record``
on 8 threads, which ran synthesis, the flow to GDS and views, the leakage
recovery (run V4), the hand-off views and the sign-off command on the
closure at 904 ps. The make was then stopped and the other three sign-off
configurations were started by hand beside each other (``make signoff-fast
signoff-vt signoff-fast-vt RECORD=--record``, one make each), followed by
``make own-checks own-checks-vt``. The
flow from the clock tree to the views took about 4 minutes, and each
sign-off run 55 to 70 minutes with three running at once.

.. image:: final.png
   :width: 640
   :alt: routed layout of run R6

Run P6 gives the placement. Against R5 the spatial unit has new select and
product registers, the outline is 372.816 x 124.200 um with two M5 straps
of each rail over every macro, the clock tree leads each macro's clock
ahead of its writing registers, stitches the scan chains by clock gate and
puts lag buffers after 26 gates, and hold is repaired on extracted wires
after detailed routing.

.. code-block:: none

   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed        (both grades)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 99 of the die's 494 windows; --seed draws others
   PASS  equiv        6 of 6 items passed
         14405 of 14405 registers' next states proved equal to the synthesised netlist
   SCAN SHIFT PASS
   XCHECK PASS                      (RTL, then the routed netlist)
   SLVT at most 35%: met
   gate check: all eleven runs passed, 2,026 idle clk edges (compute_reset)

Slack and clock-gating figures are the worst endpoint of each kind in
sign-off's timing tables (the ``hclk`` rows are the bus side's registers).

================================  =============  =============  =============
figure (sign-off)                 R5, 904 ps     R6, 904 ps     R6, 813.8 ps
================================  =============  =============  =============
clk setup, func, SS               +54.4 ps       +114.9 ps      +24.7 ps
clk setup, func, TT               +199.6 ps      +224.8 ps      +134.6 ps
clk setup, func, FF               +269.8 ps      +278.0 ps      +187.8 ps
clk setup, shift, SS              +727.2 ps      +672.0 ps      +672.0 ps
clk hold, SS                      +27.2 ps       +32.4 ps       +32.4 ps
clk hold, FF                      +7.9 ps        +11.9 ps       +11.9 ps
hclk setup, func, SS              +288.9 ps      +181.2 ps      +181.2 ps
hclk hold, FF                     +16.8 ps       +15.0 ps       +15.0 ps
clock-gating setup, SS            +88.8 ps       +131.6 ps      +41.4 ps
clock-gating hold, FF             +74.6 ps       +77.2 ps       +77.2 ps
clock skew, port skew             28.6, 13.5 ps  62.1, 16.1 ps  62.1, 16.1 ps
clk insertion, SS                 382 ps         396 ps         396 ps
clock slew (TT)                   41.7 ps        40.7 ps        40.7 ps
static IR drop                    1.91%          1.48%          1.59%
workload power                    62.92 mW       62.71 mW       67.40 mW
standard cells' part              18.66 mW       18.45 mW       20.31 mW
of which flip-flops (sequential)  9.95 mW        10.18 mW       11.22 mW
clock tree                        3.76 mW        3.60 mW        3.97 mW
data logic (combinational)        4.90 mW        4.67 mW        5.13 mW
workload energy                   not recorded   6,509 nJ       6,370 nJ
leakage (TT)                      1.1874 mW      1.1883 mW      1.1883 mW
synthesized cells                 50,613         52,776         52,776
placed cells                      58,946         59,160         59,160
hold cells                        2,458          772            772
cell area                         9,467 um2      9,491 um2      9,491 um2
die area                          45,942 um2     46,304 um2     46,304 um2
utilization, final                58.5%          58.1%          58.1%
wire length                       667,891 um     670,423 um     670,423 um
DRC (deck, router)                0, 0           0, 0           0, 0
compare points on random cycles   79             0              0
mutants, control mutants          86.7%, 90.0%   86.7%, 90.0%   86.7%, 90.0%
================================  =============  =============  =============

R6's power classes are sign-off's own (sequential, clock, combinational),
and R5's come from its power table (``r5/power.rst``). The workload runs
103.8 us at 904 ps and 94.5 us at 813.8 ps.

Hold cells
----------

``scripts/hold_cells.py`` counts the hold-repair cells by the pin at the
end of each chain of them:

=================================  ======  ======  ======
hold cells, by the pin they feed   R5      T2      R6
=================================  ======  ======  ======
macro inputs                       841     677     0
flip-flop scan inputs              669     706     128
flip-flop data inputs              564     1,198   564
other cells                        384     496     80
all                                2,458   3,077   772
=================================  ======  ======  ======

Each macro's clock buffer now hangs on a tap that leads the registers
writing into it by 30 to 59 ps at FF (66 to 103 ps at SS), so the macros'
hold needs no buffer, and their read data gains the same time. The scan
chains were stitched by clock gate, then by leaf: 240 chain steps cross
between gated subtrees, against 5,184 stitched by location and 847 in
trial T2. The 26 lag buffers after clock gates whose transfers crowd the
hold window took the data-input count down, and hold repair on the
extracted wires after detailed routing took 500 buffers where the repair
on the global routes had taken 1,487 in a first build of this flow (the
global routes' clock estimates put 235 endpoints under hold at FF that the
routed layout meets). The hold margin is unchanged, and hold at FF is
+11.9 ps against R5's +7.9 ps.

The lag buffers spread the registers' clock arrivals on purpose, so the
clock skew figure rose from 28.6 to 62.1 ps. Port registers stay within
16.1 ps of the mean (sign-off allows 5% of the period).

Routing
-------

Global routing left 170 gcell edges over the adjusted capacity by 177
tracks, all with free tracks, and 149 by 150 after the repair (R5: 1,051
gcells by 634 tracks). The router finished with no violation, and
sign-off's routing and DRC checks passed.

Timing at 813.8 ps
------------------

The worst setup path at SS is again ``m_axis_tready`` into the report
FIFO's pointers (+24.7 ps), a port path that takes no register. The
report output register's gate, enabled from ``m_axis_tready``, keeps
+41.4 ps, so it stays. No SLVT cell is used: the closure holds 60.9% RVT
and 39.1% LVT of its logic cells.

Not checked: the DRC deck's other 395 windows of the die in this run (run
V4 has four further draws), and the macros' timing beyond their
typical-only views. The surviving mutants are the six of release 1.2,
named in the testbench notes with the unit bench that sees each.
