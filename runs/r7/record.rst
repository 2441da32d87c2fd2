P7 and R7: placement and closure of release 1.4
================================================

The flow of commit fbfcb1f, built against 813.8 ps on 8 threads: synthesis,
placement P7 with the spare clusters, the clock tree, routing and hold
repair (closure R7), GDS and views, then the leakage recovery (run V5).
The figures of ``runs/signoff.csv`` for all four configurations were
written by ``make signoff RECORD=--record`` runs on an earlier build of the
same flow files, whose build folder was lost when the machine was reset
before this record was written. The layout was then built again twice from
commit fbfcb1f, once in a working folder and once by the release run of a
clean checkout (``runs/release-1.4``). The two builds have the same
synthesized netlist, placed DEF, routed DEF and netlist, recovered DEF and
netlist and extracted SPEF, byte for byte (md5 compared; the GDS files
differ in their time stamps only), and the release run's sign-off figures
equal the recorded ones on all four configurations. The tables below are
from the sign-off runs of the release run.

.. image:: final.png
   :width: 640
   :alt: routed layout of run R7

Against R6 the only change to the layout is the spare cells: 60 clusters
of 17 cells each, added after global placement on a 22 um grid with nine
more in pockets (the integration notes, *Spare cells*), and the recovery's
setup floor by endpoint at the 21 ps band (run V5). The outline, the macro
places, the pins and the power grid are R6's.

Placement P7
------------

.. code-block:: none

   spares: 51 grid nodes on the rows, 9 more for pockets, pitch 22.0 um
   clk max wns_ps 31.11 tns_ps 0.0 failing 0
   clk min wns_ps 30.78 tns_ps 0.0 failing 0
   Design area 26773 um^2 58% utilization.
   Tap cell 3555, Macro 9, Total 62602       (59,038 placed cells without taps and macros)

P6 placed 57,442 cells in 26,586 um2 with +22.7 ps; P7 places 59,038,
of which 1,020 are spares, with +31.1 ps. The unconstrained-endpoint
report of placement (``check_setup.txt``) is written before the clusters
are added, and lists no endpoint.

Closure R7
----------

.. code-block:: none

   SIGNOFF PASS prach: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SCAN SHIFT PASS       8 chains, longest 1989 flops, 14387 flops
   XCHECK PASS           (RTL, then the routed netlist)
   vt mix: passed        65.5% RVT, 34.5% LVT, no SLVT
   SPARE CHECK PASS      1020 spare cells in 60 clusters, worst reach 22.33 um (aoi22)

These lines are from the first release run of commit fbfcb1f, whose
checkout lay where the lock could not be found (hence lock not
applicable); ``runs/release-1.4`` has the release run with the lock
compared.

Slack and clock-gating figures are the worst endpoint of each kind in
sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``); the ``hclk``
rows are the endpoints in the bus side's registers, and the clock-gating
rows the clock gates' enable pins. R6's column is its record's.

================================  =============  =============  =============
figure (sign-off)                 R6, 813.8 ps   R7, 904 ps     R7, 813.8 ps
================================  =============  =============  =============
clk setup, func, SS               +24.7 ps       +113.9 ps      +23.7 ps
clk setup, func, TT               +134.6 ps      +222.3 ps      +132.1 ps
clk setup, func, FF               +187.8 ps      +277.5 ps      +187.3 ps
clk setup, shift, SS              +672.0 ps      +692.1 ps      +692.1 ps
clk hold, SS                      +32.4 ps       +30.8 ps       +30.8 ps
clk hold, FF                      +11.9 ps       +9.5 ps        +9.5 ps
hclk setup, func, SS              +181.2 ps      +274.1 ps      +274.1 ps
hclk hold, FF                     +15.0 ps       +20.2 ps       +20.2 ps
clock-gating setup, SS            +41.4 ps       +142.5 ps      +52.3 ps
clock-gating hold, FF             +77.2 ps       +73.1 ps       +73.1 ps
clock skew, port skew             62.1, 16.1 ps  53.4, 33.9 ps  53.4, 33.9 ps
clk insertion, SS                 396 ps         382 ps         382 ps
clock slew (TT)                   40.7 ps        41.0 ps        41.0 ps
static IR drop                    1.59%          1.48%          1.59%
workload power                    67.40 mW       62.70 mW       67.39 mW
standard cells' part              20.31 mW       18.44 mW       20.30 mW
of which flip-flops (sequential)  11.22 mW       10.20 mW       11.24 mW
clock tree                        3.97 mW        3.59 mW        3.96 mW
data logic (combinational)        5.13 mW        4.64 mW        5.10 mW
workload energy                   6,370 nJ       6,508 nJ       6,369 nJ
leakage (TT)                      1.1883 mW      1.1867 mW      1.1867 mW
synthesized cells                 52,776         52,776         52,776
placed cells                      59,160         60,014         60,014
hold cells                        772            564            564
cell area                         9,491 um2      9,597 um2      9,597 um2
die area                          46,304 um2     46,304 um2     46,304 um2
utilization, final                58.1%          58.3%          58.3%
wire length                       670,423 um     671,375 um     671,375 um
DRC (deck, router)                0, 0           0, 0           0, 0
compare points on random cycles   0              140            140
mutants, control mutants          86.7%, 90.0%   86.7%, 90.0%   86.7%, 90.0%
spare cells                       none           1,020          1,020
spare area, leakage (TT)          none           123.35 um2, 0.151 uW
worst reach to a spare            none           22.33 um (AOI22), 21.74 to 22.28 um (other kinds)
================================  =============  =============  =============

Spares by kind: 120 flip-flops (``DFFHQNx1``), 240 inverters (``INVx2``),
120 buffers (``BUFx4``), 120 NAND2, 120 NOR2, 60 each of AOI22, OAI22,
XOR2 and XNOR2, and 60 tie cells, all RVT. The workload runs 103.8 us at
904 ps and 94.5 us at 813.8 ps.

Hold cells
----------

``make hold-cells`` counts the hold-repair cells by the pin at the end of
each chain of them. R6's column is its record's.

=================================  ======  ======
hold cells, by the pin they feed   R6      R7
=================================  ======  ======
macro inputs                       0       0
flip-flop scan inputs              128     102
flip-flop data inputs              564     447
other cells                        80      15
all                                772     564
=================================  ======  ======

Hold at FF is +9.5 ps against R6's +11.9 ps, with the same hold margin in
the flow. The spare clusters take room on the rows, so repair and
legalizing place some cells a little differently; the worst hold endpoint
at FF is a scan input in the spatial unit
(``u_spatial.multiply[0].real_ci_high_q[9]``).

Port skew rose from 16.1 to 33.9 ps: the port registers' clock arrivals
spread further from their mean than in R6, within the 40.7 ps (5% of
813.8 ps) that sign-off allows. Its cause was not traced in this run;
R8's record gives it.

Routing
-------

Global routing left 151 gcell edges over the adjusted capacity by 154
tracks, all with free tracks, and 109 by 112 after the repair (R6: 170 by
177, then 149 by 150). The router finished with no violation, and
sign-off's routing and DRC checks passed. Every macro lies under two M5
straps of each rail (sign-off's grid check), and the static drop at
813.8 ps is 1.59%.

Timing at 813.8 ps
------------------

The worst setup path at SS is again ``m_axis_tready`` into the report
FIFO's pointers (+23.7 ps), a port path that takes no register. In the
flow the closure reads +18.37 ps at SS, on ``u_detector.square_sum_1[23]``.

Sign-off's rtl check (the final netlist against the RTL) passed,
but proved 45,077 of its 45,217 compare points and left 140 to 20,000
random cycles, all in the spatial unit's multiply registers
(``u_spatial.multiply[0].imag_ci_high_q[10]`` and on), where R6's record
gives none. The synthesized netlist has R6's cell count, and the spares
are added after synthesis, so the cause is not in the design's change;
it was not traced in this run. The README of release 1.5 gives what was
found (*Release 1.5*, *Open items*).

Not checked: the DRC deck's windows that neither this run's draw nor the
four further draws of the release record reached (266 of 494), and
the macros' timing beyond their typical-only views.
