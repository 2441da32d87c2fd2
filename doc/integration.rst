Integration notes
=================

``prach`` is a flat hard block of about 400 x 133 um in ASAP7 that sits in the
strip between the uplink front end (north) and the fronthaul packetizer
(south). This page gives what chip integration needs beyond the interface
document: the outline and pin sides, clocks and resets, the power grid, and
how the block's size and zones were derived. Figures name the run that made
them. Runs are listed in the run table (*Runs*).

Outline and zones
-----------------

The die is sized from the synthesized cell area plus the macro area at 54%
utilization with a 3:1 outline. For the trial netlist of run P1 that is

.. code-block:: none

   cells   10,555 um2 (synthesis, SPATIAL_MACS = 4)
   macros  17,289 um2 (5 x 2,793 + 2 x 1,404 + 281 + 234, from the LEF views)
   core    (10,555 + 17,289) / 0.54 = 51,563 um2
   width   sqrt(3 x 51,563) = 393 um, height 131 um

rounded to pairs of rows (0.270 um) and to the site width (0.054 um), which
gives 399.6 x 133.4 um. The zones run west to east in the order of the data
flow.

====  ========  ==========================================  ===========
zone  width     contents                                    cell area
====  ========  ==========================================  ===========
A     9.9 um    AHB-Lite slave, registers, crossings         464 um2
                (fenced)
B     63.5 um   ingress, spatial transform, accumulator,     4,685 um2
                sequencer
C     214.2 um  five beam-store banks flush with the south   1,105 um2
                edge, three pin channels of 16 um, a band
                of 47 um above the banks for the bank
                registers, hold buffers and buses
D     111.9 um  root store, register files, peak store,      5,223 um2
                correlator, detector, merge, report
====  ========  ==========================================  ===========

Zones A and B are sized at 55% density of their own cells. Zone C is fixed by
the banks and channels, and zone D takes the rest. Only zone A is fenced,
because the layout tool keeps buffers out of every placement region, and the
other zones' cells find their places by their connections to the macros and
pins. The banks are placed as mirrored pairs (``MY`` and ``R0``) so that two
banks share one pin channel. The channels are hard placement blockages with
their rows removed, because rows under 14 um get no tap cells, and their
mouths carry 8 um soft blockages. No macro is rotated.

Pins
----

==========  ============  =====================================================
edge        layer         pins
==========  ============  =====================================================
north       M5            ``s_axis_*``, over zone B
south       M5            ``m_axis_*``, under zone D
west        M4            ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``ahb_*``,
                          ``occasion_start``, ``scan_*``
==========  ============  =====================================================

Signals route on M2 to M7, clocks on M4 to M7. M8 and M9 carry only the power
mesh, and the block's supply pins are on M9.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous and come from the chip's clock
generator on the west edge. The block tolerates any phase between them.
``rst_n`` may be asserted at any time. ``hresetn`` must be released on a rising
edge of ``hclk``, as the AHB-Lite reset controller does, because the fabric
side uses it as a synchronous reset. Each reset may be applied alone, and the
behaviour is in the specification (*Reset of one domain alone*).

In scan shift both clocks run at 100 MHz with ``scan_en`` high. Chains 0 to 6
shift on ``clk`` and chain 7 on ``hclk``. Every ASAP7 scan flip-flop has only
an inverted output, so each chain inverts at every stage.

Size
----

The plan sized the design at about 50,000 placed cells. The trial netlist is
larger at both values of the sizing parameter.

========================  =============  =============  ======================
count (run)               SPATIAL_MACS 8 SPATIAL_MACS 4 note
========================  =============  =============  ======================
synthesized cells (P1)    78,757         71,946         flip-flops 15,401 and
                                                        14,990
placed cells (P1)                        79,219         without 4,034 tap
                                                        cells; 7,899 repair
                                                        buffers and inverters
estimate after the clock  about 87,000   about 85,000   about 1,700 macro
tree and hold repair                                    inputs with three hold
                                                        buffers each, and the
                                                        tree
routed cells (R2)                        81,216         455 clock buffers,
                                                        about 2,800 hold
                                                        buffers; 71,425 after
                                                        synthesis
========================  =============  =============  ======================

We run the spatial transform at half rate (``SPATIAL_MACS = 4``, one beam every
two cycles), which is nearest the planned size. The routed count confirms the
choice: at 81,216 cells the block is 62% over the planned 50,000, and full
rate would add about 7,000 more. The largest departures from
the unit estimates are the detector (7,300 cells against 3,000, from 16
windows with a running and a held peak of 40 bits each), the report FIFO
(3,900 against 500, 16 words of 65 bits in flip-flops), the ingress (6,500
against 3,000, two tone buffers of 1,024 bits) and the correlator (18,600
against 14,000, four complex multipliers of about 2,700 cells each). About
15,900 inverters come from the scan flip-flops' inverted outputs. The
azimuth products of the spatial transform could be shared between the four
beams whose coefficients differ by a factor of -j, which would remove about
three quarters of its multipliers at the same throughput. That is an
architecture change and has not been made.

Hand-off views
--------------

``make signoff`` leaves these in ``build/flow/``: ``prach.gds``,
``prach.lef`` (abstract), ``prach_slow.lib`` and ``prach_fast.lib`` (each
written in a session with only its corner loaded), ``final.v``,
``prach_slow.spef`` and ``prach_fast.spef``, ``prach.sdc`` and
``pin_order.txt``. The pin order lists every signal pin by edge, west to east
on the north and south edges and south to north on the west edge, with its
position. The pin placer orders the bits of a bus for wire length, not by
index, so the neighbors' pins must follow that list. Run R2 has 67 pins on
the north edge, 67 on the south edge and 115 on the west edge.
