P1: first placement of the full trial netlist
=============================================

Commit 3bc829d, with the register unit as it was committed next (1aa9844).
``make place``, ``SPATIAL_MACS = 4``, slow corner, 5% derates, full
uncertainty, ideal clocks.

This was the first run with every unit at full size and all nine macros. It
decided the sizing parameter and gave the list of long paths for the RTL.

Size
----

Synthesis gave 71,946 cells (14,990 flip-flops) at ``SPATIAL_MACS = 4`` and
78,757 at 8, both well over the plan's 50,000. Half rate is the nearer, so
the top level's default became 4. The layout is 399.6 x 133.4 um at 54.0%
starting utilization, 57% after placement, with 79,219 placed cells besides
4,034 tap cells.

.. code-block:: none

   cells 71946   flops 14990   RVT 70.6%   LVT 29.4%   SLVT 0.0%
   Design area 29652 um^2 57% utilization.
   Timing Repair Buffer 5351   Inverter 15915   Sequential cell 14990

Timing
------

.. code-block:: none

   clk max wns_ps -110.46 tns_ps -1273.1 failing 72
   clk min wns_ps 21.39 tns_ps 0.0 failing 0
   hclk max wns_ps 268.43 tns_ps 0.0 failing 0
   hclk min wns_ps 37.28 tns_ps 0.0 failing 0

   u_beam_store   -110.5 ps  u_beam_store.banks[1].output_q[25]
   u_report        -97.6 ps  u_report.dropped
   u_accumulator   -29.7 ps  u_accumulator.word[44]
   u_correlator    -28.1 ps  u_correlator.u_ifft.u_t2.u_multiply.re_sum_q[15]
   u_detector      -16.6 ps  u_detector.g_window[13].in_window_2
   u_spatial       -15.7 ps  u_spatial.imag_acc_sum[23]

The worst path ran from a bank's entry select through a 250 ps wire to the
one five-way select register that fed both the accumulator in zone B and the
correlator in zone D, so the register could not sit near both. The report
unit's drop flag went through a gate that synthesis shared with the event
registers of the register unit, which the floorplan fences into zone A at the
west edge.

Fix
---

The RTL changes of commit df5136c: the beam store registers each bank pair's
output beside its pin channel and selects into separate registers for its two
consumers, the report's drop flag becomes an AND of two registers, and the
accumulator, multipliers, window test and spatial lane tree get shorter
stages. Run P2 places the result.
