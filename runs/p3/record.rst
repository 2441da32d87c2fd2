P3: placement with pins in bus order and repairs that keep their gains
=======================================================================

The frozen RTL (commit b38fd5c) placed with the fixed outline and every pin
in the order of its bus, slow corner, 5% derates, full uncertainty, ideal
clocks. The trial netlist's bar is a WNS of -45 ps (5% of the period).

.. image:: placed.png
   :width: 640
   :alt: placed layout of run P3, macros named, pin spans marked

Run P2b left the placement stage 221.6 ps short on seven beam-store
endpoints behind the bank-1 access flags. Its worst path shows where the time
went. Timing repair had rebuffered the flag's fan-out with a chain of INVx1,
each driving 15 to 19 fF:

.. code-block:: none

   Fanout    Cap   Slew  Delay   Time   Description  (P2b, commit 203c21f)
        2   15.0  190.4   83.2  197.3 ^ rebuffer2632/Y (INVx1_ASAP7_75t_L)
        3   16.1  209.6  155.4  374.2 v rebuffer2630/Y (INVx1_ASAP7_75t_R)
        2   19.0  320.0  209.3  606.1 ^ rebuffer2631/Y (INVx1_ASAP7_75t_R)
        1   20.4  169.9  108.0  906.3 ^ _081404_/Y (AO32x2_ASAP7_75t_R)
                                -221.6   slack (VIOLATED)

Every stage stays at or under the library's 320 ps slew limit, so design
repair had nothing to mend, and the timing repair that built the chain
doesn't undo it. The fix is a slew limit of 150 ps on data nets for the
placement's repairs, and design repair once more after timing repair, so
that any slow stage that rebuffering leaves is mended before timing repair
runs again. Design repair at 150 ps and then timing repair, run on P2b's own
placed database, took its worst path from -221.6 to +31.1 ps. The limit must not reach the timing-driven global
placement. With the limit set before it, its own buffering added about
20,000 cells (104,055 placed, taps included), so it is set after global
placement.

The new pin placement showed a second fault. One cell of the report path
(``u_merge.occasion_end_q`` to ``u_report.hold_last``) ended 290 um away
from where repair had put it, at -1,534 ps. The zone A fence holds the bus
side's cells, and repair both adds its buffers to the group of the cells on
a net and rewires fenced gates to loads far outside. Legalizing then pulls
those cells into the fence. The fence's job is done once global placement
has put the bus side next to its pins, so the group is emptied right after
it. The largest move in legalizing fell from 304 to 87 um.

=========================  ============  ============
placement figure           P2b           P3
=========================  ============  ============
commit                     203c21f       ff62488
clk setup WNS              -221.6 ps     +33.2 ps
clk setup TNS              -972.7 ps     0
clk hold WNS               +29.2 ps      +29.1 ps
hclk setup WNS             +264.6 ps     +295.5 ps
ingress input to register  +368.2 ps     +385.6 ps
``s_axis_tready`` output   +101.1 ps     +152.0 ps
report output              +175.0 ps     +230.0 ps
``m_axis_tready`` input    +133.4 ps     +141.7 ps
legalized wire length      691,247 um    715,105 um
cell area                  29,343 um2    30,131 um2
cells, taps included       81,002        89,012
=========================  ============  ============

The pin order costs nothing at the ports. Every port's worst path gained
slack, since the bus's bits now sit together next to its registers. Wire
length grew by 3.5% and cells by 8,000, nearly all of them the buffers
and inverters of the 150 ps limit (3,634 from design repair and 4,814 from
timing repair). Port skew needs the clock tree and is in run R3. The worst
path is now an adder chain of the spatial transform at +33.2 ps.

Not checked here: hold after the clock tree and the routed figures, which
are in run R3, and other seeds of the placer, since the flow has none that
changes this result.
