P8 and R8: placement and closure of release 1.5
================================================

The flow of commit 1fc8f61, built against 813.8 ps on 8 threads:
synthesis, placement P8, the clock tree, routing and hold repair (closure
R8), GDS and views, then the leakage recovery (run V6). The sign-off
figures below are from ``make signoff THREADS=8 RECORD=--record`` on that
build, which wrote ``runs/signoff.csv`` for all four configurations and
passed every configuration and the own checks. The flow of release 1.4
(commit fbfcb1f) was built again from its own checkout beside it, to
compare the port registers' clock arrivals: it gave R7's flow figures again
(+18.37 ps of setup at SS at 813.8 ps, 60,014 placed cells).

.. image:: final.png
   :width: 640
   :alt: routed layout of run R8

Against R7 the only change is in the clock tree step: a clock gate with a
port register behind it takes no lag buffer (integration notes, *Hold
repair*). Synthesis and placement are unchanged, and P8 equals P7 byte for
byte (the synthesized netlist, the placed DEF and the placed database have
the same md5 as the rebuild of commit fbfcb1f): +31.1 ps of setup at SS
and +30.8 ps of hold at FF in the flow, 59,038 placed cells.

Cause and fix of the port skew
------------------------------

Sign-off counts as port registers those on a timing path from a data input
or to an output: 161 on ``clk`` and 279 on ``hclk``. Scan chains start and
end at such registers, through ``scan_in`` and ``scan_out``. The tree
step stitches the chains again by clock gate and leaf, after the lag
buffers are placed, and that choice makes new chain ends. In R7 the new
first flip-flop of chain 0, ``u_ingress.slot[9].data[10]``, sat behind
ingress slot 9's gate, which had taken two lag buffers. It was clocked
33.9 ps after the mean at SS, which was the whole port skew.

The tree step now collects sign-off's port registers and the ends that the
new stitching will give each chain before it places any lag buffer, and a
gate with one of them behind it gets none. In R8 that holds back 20 gates
(eleven on the bus side, six on the compute side's counters, read data and
committed fields, the report output and ingress slots 9 and 15), and the tree places 26 lag buffers
after 21 gates, against 28 after 22 in R7. By ``make port-arrivals``
(the flow's extraction at SS; R7 on its rebuild):

=====================================================  =============  =============
``clk`` port registers at SS, against the mean          R7             R8
=====================================================  =============  =============
mean arrival of all 13,930 registers                    381.9 ps       384.8 ps
``u_ingress.slot[9].data[10]`` (chain 0's first flop)   +33.9 ps       -8.3 ps
``u_registers.u_compute.read_data_q[25]`` (chain 1)     +8.1 ps        +11.2 ps
latest, earliest                                        +33.9, -8.3    +11.2, -8.3
lag buffers above a port register                       2 (slot 9)     0
lag buffers, gates with one                             28, 22         26, 21
=====================================================  =============  =============

Lag buffers by gate (``make port-arrivals``; the star marks a gate with a
port register behind it):

========================================  ======  ======
gate                                      R7      R8
========================================  ======  ======
``u_detector.g_window[0].u_gate_held``    1       1
``u_detector.g_window[1].u_gate_held``    1       1
``u_detector.g_window[5].u_gate_held``    1       1
``u_detector.g_window[7].u_gate_held``    1       1
``u_detector.g_window[8].u_gate_held``    1       1
``u_detector.g_window[10].u_gate_held``   1       1
``u_detector.g_window[13].u_gate_held``   1       1
``u_detector.g_window[14].u_gate_held``   1       1
``u_ingress.slot[0].u_gate_slot``         2       2
``u_ingress.slot[1].u_gate_slot``         1       1
``u_ingress.slot[9].u_gate_slot``         2 *     0
``u_ingress.slot[11].u_gate_slot``        2       2
``u_merge.u_azimuth.u_gate_divisor``      1       1
``u_merge.u_azimuth.u_gate_numerator``    1       1
``u_merge.u_elevation.u_gate_numerator``  1       1
``u_merge.u_gate_report``                 2       2
``u_merge.u_gate_window``                 2       2
``u_report.slot[3].u_gate_slot``          1       1
``u_report.slot[11].u_gate_slot``         1       1
``u_report.slot[14].u_gate_slot``         2       2
``u_root_store.u_gate_root``              1       1
``u_spatial.u_gate_group``                1       1
========================================  ======  ======

Only ingress slot 9's gate had a port register behind it in R7. The other
ingress and report slots hold no port register (the ports meet
``port_data`` and ``out_data``, a register away), so their lag buffers
stay.
Sign-off reads the port skew at 12.9 ps at SS (8.8 at TT, 7.0 at FF), on
``read_data_q[25]``, against 33.9 ps on R7 and a bound of 40.7 ps at
813.8 ps.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.012886 ns (at most 0.0452), u_registers.u_compute.read_data_q[25]$_DFF_P_/CLK
         at 0.3967, mean 0.3838; 0 of 161 port registers over
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 140 of 45217 compare points rest on 20000 random cycles

``record`` is not applicable in a run with ``--record``, which writes the
figures that later runs are compared with. Slack and clock-gating figures
are read as in R7's record, from sign-off's timing tables.

================================  =============  =============  =============
figure (sign-off)                 R7, 813.8 ps   R8, 904 ps     R8, 813.8 ps
================================  =============  =============  =============
clk setup, func, SS               +23.7 ps       +113.3 ps      +23.1 ps
clk setup, func, TT               +132.1 ps      +218.6 ps      +128.4 ps
clk setup, func, FF               +187.3 ps      +276.6 ps      +186.4 ps
clk setup, shift, SS              +692.1 ps      +720.0 ps      +720.0 ps
clk hold, SS                      +30.8 ps       +31.5 ps       +31.5 ps
clk hold, FF                      +9.5 ps        +11.7 ps       +11.7 ps
hclk setup, func, SS              +274.1 ps      +308.5 ps      +308.5 ps
hclk hold, FF                     +20.2 ps       +20.3 ps       +20.3 ps
clock-gating setup, SS            +52.3 ps       +140.5 ps      +50.3 ps
clock-gating hold, FF             +73.1 ps       +73.5 ps       +73.5 ps
clock skew, port skew             53.4, 33.9 ps  55.2, 12.9 ps  55.2, 12.9 ps
clk insertion, SS                 382 ps         384 ps         384 ps
clock slew (TT)                   41.0 ps        40.9 ps        40.9 ps
static IR drop                    1.59%          1.48%          1.59%
workload power                    67.39 mW       63.02 mW       67.74 mW
standard cells' part              20.30 mW       18.76 mW       20.64 mW
of which flip-flops (sequential)  11.24 mW       10.34 mW       11.40 mW
clock tree                        3.96 mW        3.62 mW        3.98 mW
data logic (combinational)        5.10 mW        4.80 mW        5.27 mW
workload energy                   6,369 nJ       6,542 nJ       6,403 nJ
leakage (TT)                      1.1867 mW      1.1899 mW      1.1899 mW
synthesized cells                 52,776         52,776         52,776
placed cells                      60,014         60,018         60,018
hold cells                        564            566            566
cell area                         9,597 um2      9,675 um2      9,675 um2
wire length                       671,375 um     681,359 um     681,359 um
DRC (deck, router)                0, 0           0, 0           0, 0
compare points on random cycles   140            140            140
mutants, control mutants          86.7%, 90.0%   86.7%, 90.0%   86.7%, 90.0%
================================  =============  =============  =============

The R7 column is its record's. Power, cell area and wire length rose a
little: setup repair took 22,504 cells to LVT, against 20,692 in R7, and
the routed wire is 1.5% longer. Both are within the specification's
limits, and the recovery takes the leakage back (run V6). We did not trace
which repair step took the extra LVT cells.

Hold cells
----------

``make hold-cells HOLD_AGAINST=...`` with the rebuilt R7's netlist beside
R8's:

=================================  ======  ======
hold cells, by the pin they feed   R7      R8
=================================  ======  ======
macro inputs                       0       0
flip-flop scan inputs              102     97
flip-flop data inputs              447     455
other cells                        15      14
all                                564     566
=================================  ======  ======

Hold at FF is +11.7 ps against R7's +9.5 ps, with the same hold margin in
the flow. Data inputs take eight more hold cells and scan inputs five
fewer, two more in all, well within the 1,600 of the specification.

Routing
-------

Global routing left 157 gcell edges over the adjusted capacity by 165
tracks, and 107 by 113 after the repair (the rebuilt R7, counted the same
way from its congestion reports: 145 by 133, then 102 by 104). The router
finished with no violation, and sign-off's routing and DRC checks passed.

Sign-off's rtl check leaves 140 compare points of the spatial unit's
partial product registers to 20,000 random cycles, as on R7. The same 140
points are left on the netlist with the scan flops swapped in, before any
repair, on every later stage, and on a trial flow whose setup repair
rebuilt no logic (README, *Release 1.5*). The check compares the final
netlist with the RTL.

Not checked: the DRC deck's windows that neither this run's draw nor the
further draws of the release record reached, and the macros' timing
beyond their typical-only views.
