P5: placement of release 1.2
============================

The RTL with clock gates at the register enables (commit ccf6ba3),
placed in the new fixed outline of 371.520 x 123.660 um (integration notes,
*Outline and zones*), slow corner, 5% derates, full uncertainty, ideal
clocks. It is the placement stage of run R5.

.. image:: placed.png
   :width: 640
   :alt: placed layout of run P5, macros named, pin spans marked

Every bank of registers that loads under one enable and is idle for most
edges now takes its clock through a ``clock_gate`` beside it, and its hold
mux is gone. The specification lists the 99 new gates (*Clocks and resets*,
*Clock gates*). With the muxes out, synthesis gives 50,613 cells and
7,517 um2, against 56,625 cells and 8,119 um2 for release 1.1, with the
same 14,148 flip-flops. The outline was derived again at 54% of that
netlist in a 3:1 strip. Zone B is again set by its 67 north pins (33.7 um),
and zone A by its west pins (9.9 um). The banks keep their order,
orientation and south edge, and the band above them is 39.7 um tall.

Each unit's gates were written and checked by its own unit bench, and the
locked testbench passed on the merged RTL before placement. A gate is
placed by its connections like any cell. After the clock tree, the median
gate sits 2.3 um from the centre of its registers, and the
farthest is the sequencer's snapshot gate (55 um), whose 183 registers
feed every unit (``gates_cts.txt`` in the reports).

================================  =============  =============
figure                            P4             P5
================================  =============  =============
synthesized cells                 56,625         50,613
synthesized cell area             8,119 um2      7,517 um2
clock gates                       2              101
placed cells (no taps, macros)    64,028         55,349
cell area, placed                 9,899 um2      9,092 um2
die area                          47,031 um2     45,942 um2
utilization at start              54.0%          54.0%
clk setup, SS, ideal clocks       +31.1 ps       +32.0 ps
clk hold, SS, ideal clocks        +33.1 ps       +31.1 ps
hclk setup, SS, ideal clocks      not recorded   +391.7 ps
================================  =============  =============

The weak-driver pass grew 166 drivers and buffered 40 in its first round,
and 148 and 29 in its last, after legalizing. One net driven by a
fractional-drive cell is left over 150 ps, at 150.5 ps (a ``NAND2xp33``,
listed in ``weak_slew.txt``), well inside the library's 320 ps.

Not judged here: the clock-gating checks, which need the built tree (run
R5), and the band above the banks, whose global routing is in R5's record.
