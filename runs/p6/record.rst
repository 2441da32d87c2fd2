P6: placement of release 1.3
============================

The RTL and flow of release 1.3 (commit eb71653), synthesized and placed
against 813.8 ps in the outline of 372.816 x 124.200 um (integration notes,
*Outline and zones*), slow corner, 5% derates, full uncertainty, ideal
clocks. It is the placement stage of run R6.

.. image:: placed.png
   :width: 640
   :alt: placed layout of run P6, macros named, pin spans marked

Against P5 three things changed before placement. The spatial unit takes
its selects and coefficients from registers loaded with the counter's next
value and registers its eight partial products apart (trial T2 chose this),
so synthesis aims at 813.8 ps instead of giving up on the clock. The
outline was derived again at 54% of the new netlist. The floorplan puts
every macro under at least two M5 straps of each rail, which moves the
inverse transform's register files from x = 314.496 to 313.200 um, and the
floorplan check holds that rule (``make check-floorplan-fails`` shows it
rejecting a file moved half a strap pitch). The banks keep their order,
orientation and south edge, and the band above them is 40.2 um tall.

================================  =============  =============
figure                            P5 (904 ps)    P6 (813.8 ps)
================================  =============  =============
synthesized cells                 50,613         52,776
synthesized flip-flops            14,148         14,404
synthesized cell area             7,517 um2      7,716 um2
clock period synthesis aimed at   966.0 ps       813.8 ps
placed cells (no taps, macros)    55,349         57,442
of which LVT                      not recorded   19,862
die area                          45,942 um2     46,304 um2
utilization at start              54.0%          54.0%
clk setup, SS, ideal clocks       +32.0 ps       +22.7 ps
clk hold, SS, ideal clocks        +31.1 ps       +30.8 ps
hclk setup, SS, ideal clocks      +391.7 ps      +324.8 ps
================================  =============  =============

Every floorplan check passed on the placed layout: outline, straps (two of
each rail over the register files, three over the stores and six over each
bank), keep-outs, pin sides and order, layers, and the eight chains. The
weak-driver pass grew 103 drivers and buffered 52 in its first round and
117 and 23 in its last, and no net driven by a fractional-drive cell is left
over 150 ps.

Not judged here: the clock-gating checks and the macros' clock balance,
which need the built tree, and the band above the banks at global route,
all in R6's record.
