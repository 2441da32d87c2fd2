R1: first routed layout and first full sign-off
===============================================

The RTL of commit df5136c, with the clock-tree, routing and finishing stages
as they were committed next (74d6317) but without the pin fix described
below. ``SPATIAL_MACS = 4``, 6 threads. Stage times: synthesis 15 s,
floorplan 4 s, power grid 2 s, scan 7 s, placement 14 s, clock tree 59 s,
routing 44 s, finishing 11 s, GDS 14 s, views 18 s. The sign-off run took
41 minutes.

.. image:: final.png
   :width: 640
   :alt: routed layout of run R1

Result
------

.. code-block:: none

   FAIL  lvs          6 of 7 items passed
         fail shorts: 2 shorts: VDD to s_axis_tdata[42], VSS to m_axis_tdata[20] to m_axis_tdata[5] to s_axis_tdata[34]
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      4 of 9 items passed
         fail rules/Lef58EolKeepOut/M4: 6 ... s_axis_tdata[25] and s_axis_tdata[34] at 21.932 130.608 um
         fail shorts: 6 shorts: VSS to s_axis_tdata[51] on M5 at 16.440 130.644 um, ...
   FAIL  drc          3 of 4 items passed
         fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (16.44, 130.60)
   ERROR record       runs/signoff.csv has no row for prach
   SIGNOFF FAIL prach (not signed off): 25 passed; failed: routing, drc, lvs, record

Every other check passed: timing in both modes at both corners, clocks,
electrical, power, IR drop, equivalence, the RTL comparison, gate-level
simulation, crossings, structure, coverage and mutants.

========================  ===========  ===========
figure                    SS           FF
========================  ===========  ===========
clk setup slack           +22.0 ps     +249 ps
clk hold slack            +26 ps       +7.4 ps
hclk setup slack          +268 ps      +560 ps
clk insertion delay       353 ps       214 ps
clk skew at registers     29.2 ps      19.2 ps
port registers to mean    -4.2/+7.8    -2.8/+3.8
macro clock pins to mean  -4.7/+7.2    -3.9/+3.2
========================  ===========  ===========

Static IR drop 1.49% (10.4 mV) at 73.9 mW. Global route had no overflow.
The router's check left 17 markers, all at north and south M5 data pins. The
layout holds 79,974 cells besides 4,015 taps, fill and decap, at 58.0%
utilization on 391.4 x 130.7 um, with RVT 66.2%, LVT 33.8% and no SLVT. The
tree added 477 buffers, and hold repair about 2,800.

Diagnosis and fix
-----------------

Every failing item has one cause: ``place_pins`` put some of the north and
south data pins, which are on M5, on top of the M5 VDD and VSS straps, which
reach the die edge. The pins shorted to the straps and the router's wires
bent around them. The floorplan now keeps each pin region clear of every
strap pair (commit 74d6317), and a test copy with that change routed with no
marker. ``record`` needed a first run with ``--record``, which run R2 makes.

Three problems were fixed in the stages during this run. Slew repair ahead of
setup repair after the clock tree strung weak buffers along the bank-select
wires (-260 ps), so setup repair now comes first (+23 ps). The register
files' supply stripes lie 24 nm from their M4 pins, which gave 296 router
markers until the via layer over macro pins was blocked so that the router
enters them along M4. Macros hung straight on leaf buffers were clocked
24 to 66 ps late, so each macro clock pin now has its own buffer.
