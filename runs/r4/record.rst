R4: closure of release 1.1
==========================

Commit 72f01dd, ``make signoff RECORD=--record`` from an empty build folder:
synthesis, the flow to GDS and views on 8 threads, the leakage recovery
(run V2), the hand-off views, the sign-off command on 6 threads for each
configuration, then the project's own checks. The flow from synthesis to
the views took under 2 minutes, and the whole run 62 minutes, most of
it in the two sign-off runs. A trial of the same commit in another folder
gave byte for byte the same DEF for R4 and V2.

.. image:: final.png
   :width: 640
   :alt: routed layout of run R4

Against R3 the RTL shares each azimuth product across four beams, synthesis
and repair may use the fractional-drive cells, the placement's 150 ps slew
limit holds only the nets of the weakest drivers, the clock tree stage
stitches the scan chains again by clock leaf and hold repair may use the
delay cells, and the outline is 375.408 x 125.280 um. Run P4 gives the
placement and the trials behind each change.

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 150 s
   PASS  slack        48 of 48 items passed, 624 s
   PASS  routing      6 of 6 items passed, 701 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  clocks       16 of 16 items passed, 961 s
   PASS  drc          3 of 3 items passed, 1423 s
         note: the deck ran on 99 of the die's 494 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1546 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   XCHECK PASS                      (RTL, then the routed netlist)
   SLVT at most 35%: met
   gate check: all eleven runs passed

The sign-off figures of both closures. Slack is the worst of each clock in
the sign-off run's timing tables. Hold at FF is the worst of the block,
which in R4 is a write-data pin of bank 2 (the registers' own worst is
+12.1 ps).

================================  =============  =============
figure                            R3             R4
================================  =============  =============
synthesized cells                 71,425         56,625
placed cells (no taps or fill)    85,186         64,561
of which hold cells               3,546          1,169
other repair buffers              7,415          3,539
repair inverters                  2,948          2,862
clock buffers                     485            550
other inverters                   15,087         5,822
flip-flops                        14,394         14,148
cell area                         12,676 um2     9,923 um2
die area                          51,260 um2     47,031 um2
utilization, final                58.7%          58.1%
clk setup, func, SS               +38.7 ps       +39.5 ps
clk setup, func, TT               +189.9 ps      +179.3 ps
clk setup, func, FF               +253.1 ps      +239.4 ps
clk setup, shift, SS              +423.5 ps      +462.4 ps
clk hold, SS                      +28.1 ps       +29.5 ps
clk hold, FF                      +7.7 ps        +7.3 ps
hclk setup, func, SS              +214.7 ps      +197.3 ps
hclk setup, shift, SS             +1,423.9 ps    +1,449.9 ps
hclk hold, FF                     +10.5 ps       +9.1 ps
clock skew                        43.3 ps        32.7 ps
port skew                         21.7 ps        10.6 ps
clk insertion, SS                 365 ps         352 ps
clock slew (TT)                   36.5 ps        40.1 ps
static IR drop                    1.49%          1.56% (10.9 mV)
wire length                       781,976 um     676,566 um
workload power                    73.8 mW        70.8 mW
leakage (TT)                      1.1985 mW      1.1826 mW
DRC (deck, router)                0, 0           0, 0
compare points on random cycles   575            85
run time, make signoff            42 min         62 min
================================  =============  =============

Most of the workload power is the macros' own (44.2 mW of the 70.8 mW in
R4), which the change leaves as it was.

Global routing left 138 gcell edges over the adjusted capacity by 141
tracks, all with free tracks on the real capacity, and 110 after the repair
on the global routes (R3: 124, none over the real capacity). The band above
the banks, now 41 um tall, holds nearly all of them: 128 of the 132 gcells
in the congestion report lie there (y 80 to 115 um), against 62 of 106 in
R3. The router finished with no violation. The flow's last slack was
+30.8 ps (setup, SS) and +9.5 ps (hold, FF), against sign-off's +39.5 and
+7.3 ps.

Not checked: the DRC deck's other 395 windows of the die in this run (run
V2 has four more draws), the 85 RTL compare points that rest on random
cycles (all in the spatial multiplier's product registers), and the macros'
timing beyond their typical-only views, whose figures are estimates. The
surviving mutants are named in the testbench notes.
