R2: routed layout that signs off
================================

Commit 203c21f (the RTL of commit b38fd5c), ``make signoff RECORD=--record``
from an empty build folder: the flow to GDS and views on 8 threads, the
sign-off command on 6, then the project's own checks. It took 43 minutes.

.. image:: final.png
   :width: 640
   :alt: routed layout of run R2

The one change against R1 that mattered is the floorplan's pin regions,
which now leave every M5 strap pair free, and it cleared every failing item
of R1. Placement now also repairs setup (run P2), which changed the routed
slack little.

.. code-block:: none

   PASS  lvs          7 of 7 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 2301 s
         note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed, 2371 s
         note: survivor 9 (all): rtl/prach_correlator_ifft.v:204: bit 1 of a constant inverted in 'filling <= 9'd0;' ...
         note: survivor 27 (all): rtl/clock_gate.v:8: u_gate_front.enable stuck at 1 at pin ENA of u_gate_front.u_cell
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan shift: 8 chains, longest 1987 flops, 14377 flops, 17567 output checks, 503195 flop checks
   SCAN SHIFT PASS
   XCHECK PASS
   SLVT at most 35%: met
   RVT at least 30% after recovery: met

=============================  =========  =========  =========
figure (sign-off)              SS         TT         FF
=============================  =========  =========  =========
setup slack, func              +33.2 ps   +177.0 ps  +249.8 ps
setup slack, shift             +271.5 ps  +487.4 ps  +604.6 ps
hold slack, func and shift     +27.0 ps   +16.2 ps   +8.4 ps
clk arrival at registers       378 ps     281 ps     228 ps
hclk arrival at registers      118 ps     86 ps      68 ps
=============================  =========  =========  =========

Clock skew 36.3 ps, port skew 18.9 ps, clock slew 39.6 ps. Power 73.4 mW on
the workload, of which 44.3 mW are the macros' stated powers, and static IR
drop 1.47% (10.3 mV). Die 392.3 x 130.7 um (51,260 um2), 58.1% utilization,
81,216 placed cells besides taps, fill and decap (71,425 after synthesis),
RVT 66.5%, LVT 33.5%, no SLVT. Coverage 99.5% of lines and 98.6% of
branches, mutants 93.3% and 95.0%. The router left no marker, and global
routing had no overflow. The DRC deck ran on a fifth of the die's 10 um
windows, as the command does for a die of this size, so the other windows
are unchecked. The two surviving mutants are listed with their reasons in the
testbench's notes: the inverse transform's fill count is reloaded at every drain start
before it is read, and the accumulate-phase clock gate stuck open changes
power only.

Still open after this run: the cell count is 62% over the plan's 50,000, the
placement stage alone misses the trial netlist's bar on seven beam-store
endpoints (run P2), and the leakage recovery ECO has not been run, although
the mix it aims at is already met.
