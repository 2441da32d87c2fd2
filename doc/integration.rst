Integration notes
=================

``prach`` is a flat hard block of 372.816 x 124.200 um in ASAP7 that sits in the
strip between the uplink front end (north) and the fronthaul packetizer
(south). This page gives what chip integration needs beyond the interface
document: the outline and pin sides, clocks and resets, the power grid, and
how the block's size and zones were derived. Figures name the run that made
them. Runs are listed in the run table (*Runs*).

Outline and zones
-----------------

The die is sized from the synthesized cell area plus the macro area at 54%
utilization with a 3:1 outline. For release 1.3, whose netlist is
synthesized for 813.8 ps with the spatial unit's new select and product
registers, that gives

.. code-block:: none

   cells   7,716 um2 (synthesis at 813.8 ps, SPATIAL_MACS = 4)
   macros  17,289 um2 (5 x 2,793 + 2 x 1,404 + 281 + 234, from the LEF views)
   core    (7,716 + 17,289) / 0.54 = 46,305 um2
   height  sqrt(46,305 / 3) = 124.2 um, in pairs of rows (0.540 um): 124.200 um
   width   46,305 / 124.200 = 372.8 um, in steps of 0.432 um: 372.816 um

The outline is fixed at 372.816 x 124.200 um (46,304 um2, 3.00:1). Release
1.2 was sized the same way from its own netlist (7,517 um2 of cells) at
371.520 x 123.660 um, release 1.1 (8,119 um2) at 375.408 x 125.280 um, and
release 1.0 (10,382 um2) at 392.256 x 130.680 um.
The floorplan script takes the outline as given and
stops if the netlist no longer fills it at 54%, the floorplan check holds the
die to it, and the sign-off configuration holds it as a goal of its own,
inside the specification's 51,261 um2. The zones run west to east in the
order of the data flow. Widths and synthesized cell areas are those of run
P5.

====  ========  ==========================================  ===========
zone  width     contents                                    cell area
====  ========  ==========================================  ===========
A     9.9 um    AHB-Lite slave, registers, crossings         347 um2
                (fenced during global placement)
B     33.7 um   ingress, spatial transform, accumulator,     1,945 um2
                sequencer
C     214.3 um  five beam-store banks flush with the south   750 um2
                edge, three pin channels of 16 um, a band
                of 39.7 um above the banks for the bank
                registers, hold buffers and buses
D     113.6 um  root store, register files, peak store,      4,468 um2
                correlator, detector, merge, report
====  ========  ==========================================  ===========

Zones A and B are sized at 55% density of their own cells, but zone A is
never narrower than the buffers of its west pins need and zone B never
narrower than its 67 north pins need. Both now take their least width: the
pins set zone B (33.7 um, where its cells alone would give 28.6 um). Zone C
is fixed by the banks and channels, and zone D takes the rest. With the
lower die the band above the banks is 39.7 um (41 um in release 1.1 and
47 um in release 1.0), and global routing was checked there before detailed
routing (run R5). Only zone A is fenced,
because the layout tool keeps buffers out of every placement region, and the
other zones' cells find their places by their connections to the macros and
pins. The fence holds during global placement only. Repair adds its buffers
to the group of the cells on a net and rewires fenced gates, and
legalization would then pull such cells back into the fence from far away
(run P3), so the group is emptied once global placement is done. The banks
are placed as mirrored pairs (``MY`` and ``R0``) so that two banks share one
pin channel. The channels are hard placement blockages with their rows
removed, because rows under 14 um get no tap cells, and their mouths carry
8 um soft blockages. No macro is rotated.

Pins
----

Every bus is placed in index order on the tracks of its layer, so that the
front end and the packetizer can face it with their own pins in the same
order. Positions are pin centers in um, along the edge from the die's
south-west corner. The north and south pins step over the M5 strap pairs
(every 5.4 um), so their pitch grows by one or two tracks there. The
floorplan check fails when any edge's pins are out of this order, and
``make handoff`` writes the positions of the layout as ``pin_order.txt``.

======  =====  ==================================================  =========  ==================
edge    layer  order                                               pitch      first to last
======  =====  ==================================================  =========  ==================
north   M5     west to east: ``s_axis_tdata[0]`` to ``[63]``,      0.384 um   14.124 to 41.580
               ``s_axis_tvalid``, ``s_axis_tlast``,
               ``s_axis_tready``
south   M5     west to east: ``m_axis_tdata[0]`` to ``[63]``,      0.384 um   302.028 to 329.340
               ``m_axis_tvalid``, ``m_axis_tlast``,
               ``m_axis_tready``
west    M4     north to south, AHB-Lite: ``ahb_hsel``,             0.576 um   98.364 to 45.372
               ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans``,
               ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``
               (each from bit 0), ``ahb_hwrite``, ``ahb_hready``,
               ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hrdata[0]``
               to ``[31]``, ``ahb_hreadyout``, ``ahb_hresp``
west    M4     occasion strobe: ``occasion_start``                 0.576 um   43.068
west    M4     clocks and resets: ``hclk``, ``hresetn``,           0.576 um   40.716 to 38.988
               ``clk``, ``rst_n``
west    M4     scan: ``scan_en``, ``scan_in[0]`` to ``[7]``,       0.576 um   36.636 to 27.420
               ``scan_out[0]`` to ``[7]``
======  =====  ==================================================  =========  ==================

Positions are those of run R5 (release 1.2). Against release 1.1 the north
pins stay where they were, the south pins move 1.968 um west with zone D,
and the west groups move 0.816 um south with the lower die's centre.
The north pins lie over the middle of zone B and the south pins in the gap
between the root store and the peak store. The west groups are 2.304 um
apart and centered on the edge. North and south pins are 0.024 x 0.084 um,
west pins 0.084 x 0.024 um. Signals route on M2 to M7, clocks on M4 to M7.
M8 and M9 carry only the power mesh, and the block's supply pins are on M9.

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

Speed grades
~~~~~~~~~~~~

One layout serves two grades of ``clk``: 1,228.8 MHz (813.8 ps), which it is
built against, and 1,105.92 MHz (904 ps). Everything else is the same in
both: ``hclk``, the shift mode, the uncertainty and derates, and the port
delays, which are the neighbors' own times in ns. The functional
constraints take the ``clk`` period from ``CLK_PERIOD_PS`` (813.8 in the
build), and the reset and crossing bounds follow it. Four sign-off
configurations judge the two layouts at both grades:

==============================  ========  ====================  ========
configuration                   ``clk``   design file           layout
==============================  ========  ====================  ========
``signoff/prach.toml``          904 ps    ``design.json``       closure
``signoff/prach_vt.toml``       904 ps    ``design.json``       recovery
``signoff/prach_fast.toml``     813.8 ps  ``design_fast.json``  closure
``signoff/prach_fast_vt.toml``  813.8 ps  ``design_fast.json``  recovery
==============================  ========  ====================  ========

The testbench takes its period from the design file's first clock, and the
power check needs the workload at the constraints' period, so the faster
grade has a design file of its own. Its power and static drop are read at
813.8 ps. The hand-off carries the functional constraints of each grade
(``prach_func.sdc`` at 904 ps and ``prach_func_fast.sdc`` at 813.8 ps).

At 813.8 ps a port keeps the neighbor's delay and loses 90.2 ps of the
period, so the ingress has 427 ps to its first register, the reports
377 ps from their last register and ``occasion_start`` 337 ps. The report
output register's gate is enabled from ``m_axis_tready`` in the same cycle,
and it was kept because its check holds margin at 813.8 ps after the tree
(+27.1 ps at SS in run T2).

Size
----

The plan sized the design at about 50,000 placed cells. Release 1.0 placed
85,186 (run R3). Release 1.1 takes out the cells whose cause was found and
keeps the function bit for bit, and places 64,561 (run R4). Release 1.2
replaces the hold muxes of the enabled register banks with clock gates and
places 58,946 (run R5).

============================  ==============  ==============  =====================
count (run)                   SPATIAL_MACS 8  SPATIAL_MACS 4  note
============================  ==============  ==============  =====================
synthesized, release 1.0      78,757          71,946          flip-flops 15,401 and
(P1)                                                          14,990
routed, release 1.0 (R3)                      85,186          3,546 hold cells
synthesized, release 1.1      58,900          56,625          flip-flops 14,252 and
                                                              14,148
placed, release 1.1 (P4)      64,910          64,028          without 3,591 taps
                                                              (3,609 at 8)
routed, release 1.1 (R4)      66,547          64,561          550 clock buffers,
                                                              1,169 hold cells
synthesized, release 1.2                      50,613          101 clock gates,
                                                              14,148 flip-flops
placed, release 1.2 (P5)                      55,349          without 3,537 taps
routed, release 1.2 (R5)                      58,946          1,048 clock buffers,
                                                              2,458 hold cells
============================  ==============  ==============  =====================

Release 1.2 was not built at ``SPATIAL_MACS = 8``.

The counts at ``SPATIAL_MACS = 8`` come from a trial of the same commit on an
outline sized for that netlist (377.568 x 125.820 um) through routing. Half
rate (``SPATIAL_MACS = 4``, one beam every two cycles) stays nearest the
planned size, now by about 2,000 cells.

Each cause was judged at placement before its fix was kept.

====================================  ================  ===================================
cause                                 plan's estimate   measured
====================================  ================  ===================================
four spatial multipliers at half      about 12,000      synthesis 66,591 to 56,625 cells;
rate, where one serves when each      cells             the spatial unit alone 16,342 to
product is shared by four beams                         7,191 (unit synthesis)
fractional-drive cells barred in      not estimated     synthesis of the release 1.0 RTL
synthesis and repair                                    71,425 to 66,591 cells, and 10,382
                                                        to 9,198 um2
the placement's 150 ps slew limit on  about 4,000       on the release 1.0 RTL with
every net                             buffers           fractional-drive cells, 82,495 to
                                                        71,642 placed cells (trials X0 and
                                                        X4), and slack -5.6 to +39.8 ps
hold buffers on the macro inputs      about 2,800       5 of R3's 3,546 hold cells were on
                                                        macro inputs. Routed hold cells fell
                                                        to 1,169 (R4)
====================================  ================  ===================================

The slew limit was a cure for chains of x1 inverters at up to 320 ps a stage
(run P2b). With the fractional-drive cells allowed it buffered far more
nets, since those cells give about three times the slew of an x1 on the
same wire. It now holds only nets driven by fractional-drive cells and x1
inverters, which grow a size within their family or, where the family has no
larger size, get a buffer. The placement reports list any such net still
over 150 ps after legalizing (none in run P4).

The plan put about 2,800 hold buffers on the macros' inputs. At FF in run
R3 the clock reaches bank 0's clock pin at 264.3 ps against 229.5 ps at the
register that launches its write data, 6 ps later once the common path is
credited, and the macro asks 50 ps of hold plus the 8 ps of uncertainty.
The register's clock-to-output (57 ps) and the wire give the pin 16 ps of
slack with no buffer, so the macros were not the cause. Of R3's 3,546 hold
cells about 2,200 sat on the scan inputs of flip-flops, because the chains
were stitched by location before the clock tree, so that 4,872 steps of a
chain ran between flip-flops on different clock leaves. Another 730 sat on
flip-flop data inputs. The clock tree stage now stitches each chain again by
clock leaf (817 steps between leaves on R3's placement), and hold repair may
use the kit's delay cells. On R3's placement the stage's hold cells went
from 1,488 to 1,096 with the delay cells and to 585 with the new chains, at
the same FF hold slack (+6.9 and +7.8 ps). The hold margin was not changed.

Release 1.2 doubled the hold cells to 2,458 (run R5), and the faster grade
made it 3,077 (trial T2). Four changes of release 1.3 take them to 772 in
run R6, with the same hold margin:

- Each macro's clock buffer hangs on a tap of the tree that leads the
  registers writing into the macro, found from the fan-in of the macro's
  inputs, by about 50 ps at FF (30 to 59 ps in R6, 66 to 103 ps at SS). The
  macro's hold need is then met by the clock, and its read data, which is
  registered beside it, gains the same time. Macro inputs took 841 hold
  cells in R5 and take none.
- The scan chains are stitched again after the tree, by clock gate and then
  by leaf in the order of a walk down the gate's subtree. Each chain keeps
  its flip-flops. In R6 240 chain steps cross between gated subtrees,
  against 5,184 when stitched by location.
- A gated bank whose transfers crowd a 20 ps hold window at FF gets a
  buffer after its clock gate, kept only if it clears the window and leaves
  40 ps of setup out of the bank (26 in R6). From release 1.5 a gate with a
  port register behind it takes none (see below).
- Hold is repaired after detailed routing on extracted wires, not on the
  global routes, where the clock nets' estimates put 235 endpoints under
  hold at FF that the routed layout meets.

The lag buffers spread the registers' clock arrivals on purpose (62.9 ps at
SS in the flow's report, 41.7 ps at FF), while the port registers stay
within -9.3 and +13.8 ps of the mean at SS.

A lag buffer moves every register behind its gate, and the port budgets
count from the mean arrival, so a lagged port register takes its
neighbor's margin. In release 1.4 (run R7) the first flip-flop of scan
chain 0, ``u_ingress.slot[9].data[10]``, is a port register through
``scan_in[0]``, and sat behind ingress slot 9's gate with two lag buffers,
33.9 ps after the mean at SS. The chains are stitched again after the lag
buffers, so the flop only became a chain end then, and the tree step could
not see it. From release 1.5 the tree step takes the port registers as
sign-off counts them (on a path from a data input or to an output, the
scan enable and the reset aside), adds the chains' new ends, and gives no
lag buffer to a gate with one of them behind it. In run R8 that holds back
20 gates, of which only ingress slot 9's had lag buffers in R7, and the
port registers lie within -8.3 and +11.2 ps of the mean at SS in the
flow's report (12.9 ps at sign-off). ``make port-arrivals`` lists them and
the lag buffers by gate.

Release 1.6's layout (run R9) has 1,243 hold cells against R8's 566. On
its placement the tree builder reaches the two phase gates one buffer
level later, which pads every other sink by about 65 ps at SS and moves
the lag buffers to other gates, and the ingress's tone buffers take 513 of
the hold cells (193 in R8). Its record gives the figures.

The remaining distance to 50,000 lies mostly in units that came out larger
than the plan's estimates: the correlator (18,955 cells after synthesis
against 14,000, four complex multipliers), the detector (6,910 against
3,000, 16 windows with a running and a held peak of 40 bits each), the
ingress (4,395 against 3,000, two tone buffers of 1,024 bits) and the report
FIFO (3,123 against 500, 16 words of 65 bits in flip-flops). The report FIFO
and the tone buffers are function and stay. The scan flip-flops' inverted
outputs are not a lever either, since the registers keep their polarity for
equivalence.

Spare cells
-----------

Release 1.4 puts clusters of spare cells into the base layers, so that a
functional or timing fix found after the base masks are made can be done in
metal alone (*Metal-only ECO* below). Placement adds them after global
placement (``flow/spares.tcl``). Each cluster holds the kinds that a
control or datapath fix needs most, all RVT, so that a fix adds no leakage:

=================  ========  =============================================
kind               count     cell
=================  ========  =============================================
flip-flop          2         ``DFFHQNx1`` (no scan input, output QN)
inverter           4         ``INVx2``
buffer             2         ``BUFx4``
NAND2, NOR2        2 each    ``NAND2x1``, ``NOR2x1``
AOI22, OAI22       1 each    ``AOI22x1``, ``OAI22x1``
XOR2, XNOR2        1 each    ``XOR2x1``, ``XNOR2x1``
tie-low            1         ``TIELOx1``
=================  ========  =============================================

The tie cell's net (``spare_NNN_low``) holds every input of its cluster,
the flip-flops' clock and data included, and every output stays open.
The gates and the tie cell are dont_touch, so that repair, hold fixing and
the recovery leave them alone. The flip-flops are not, because the clock
tree builder stops at a dont_touch flip-flop. Their clock pins sit on a tie
net, so the tree leaves them out, and since the chains are stitched before
placement no spare joins a scan chain. They have no clock, so placement
writes its unconstrained-endpoint report before the clusters exist
(design review R-26). A change list clears dont_touch on each spare it
rewires.

From every standard cell the nearest spare of each kind must lie within
25 um, Manhattan. A square grid of pitch p leaves at most p from any point
to its nearest node. A cluster spreads over three rows and about 3 um, and
legalizing moves its cells a little further, so the grid pitch is 22 um,
which leaves 3 um of the bound for both. The grid is centred on the die (17
by 6 nodes), and the 51 nodes that fall on rows clear of the macros and
their halos take a cluster. The pin channels between the banks have no rows
and need no cover. Points every 1 um along every fourth row then show the
pockets that lie more than 22 um from every node, beside the macros' edges
and the register files, and each takes a cluster at its farthest point,
nine in all. Run P7 places 60 clusters, 1,020 spare cells in 123.4 um2
(1.3% of the cell area), with 0.151 uW of leakage at TT. In the recovered
layout (run V5) the farthest cell reaches 22.3 um for its nearest AOI22
and 21.7 to 22.3 um for the other kinds. Taking out any one of 43 of the
60 clusters would leave a cell beyond 25 um (run P7), so the grid has
little to spare.

``make spare-check`` measures this on a DEF, and ``make signoff`` runs it on
both layouts beside the own checks: every cluster complete, every spare
input on its own tie cell, every output open, the reach of each kind, and
the counts, area and leakage. It fails on a copy with one cluster removed
and on one with a spare input moved to another cluster's tie net
(``make spare-check-fails``, in CI on the placed layout). On the recovered
layout it also gives each unit's reach for the full mix (the farthest of
the nearest spares of every kind, averaged over the unit's cells). The
accumulator reaches farthest, 13.3 um on average, and the bus registers
least, 8.8 um.

The map below gives each cluster by number with its centre in um (x, y)
from the spare check's map of run V5. Every cluster holds the full mix.

====================  ====================  ====================  ====================  ====================  ====================
``000`` 14.8, 7.4     ``010`` 32.5, 95.3    ``020`` 142.5, 95.2   ``030`` 252.8, 95.2   ``040`` 318.4, 7.4    ``050`` 362.5, 117.3
``001`` 14.2, 29.4    ``011`` 32.5, 117.3   ``021`` 142.5, 117.3  ``031`` 252.2, 117.4  ``041`` 318.5, 29.3   ``051`` 277.6, 40.3
``002`` 13.5, 51.0    ``012`` 54.7, 95.4    ``022`` 164.4, 95.2   ``032`` 274.6, 95.2   ``042`` 318.6, 51.2   ``052`` 324.5, 106.1
``003`` 13.4, 73.3    ``013`` 54.5, 117.3   ``023`` 164.5, 117.3  ``033`` 274.5, 117.3  ``043`` 340.5, 7.2    ``053`` 278.3, 0.8
``004`` 12.9, 95.2    ``014`` 76.5, 95.2    ``024`` 186.5, 95.3   ``034`` 296.5, 7.2    ``044`` 340.5, 29.3   ``054`` 277.6, 66.4
``005`` 15.6, 117.5   ``015`` 76.6, 117.3   ``025`` 186.5, 117.2  ``035`` 296.4, 29.3   ``045`` 340.5, 51.2   ``055`` 310.2, 84.4
``006`` 32.5, 7.2     ``016`` 98.4, 95.2    ``026`` 208.4, 95.3   ``036`` 296.8, 51.4   ``046`` 340.4, 73.3   ``056`` 283.2, 18.6
``007`` 32.5, 29.3    ``017`` 98.4, 117.3   ``027`` 208.5, 117.3  ``037`` 296.9, 73.2   ``047`` 340.6, 94.9   ``057`` 353.1, 40.3
``008`` 32.4, 51.1    ``018`` 120.5, 95.2   ``028`` 230.4, 95.4   ``038`` 296.6, 95.4   ``048`` 340.5, 117.5  ``058`` 353.0, 63.0
``009`` 32.8, 73.0    ``019`` 120.5, 117.3  ``029`` 230.4, 117.2  ``039`` 296.7, 117.3  ``049`` 362.6, 95.2   ``059`` 353.0, 17.8
====================  ====================  ====================  ====================  ====================  ====================


Metal-only ECO
--------------

A fix found once the base layers are made is done on a copy of the
recovered layout with the spares and metal alone, by ``make metal-eco
ECO=NAME``. Qualifications E1 (a timing change) and E2 (a rehearsal of a
functional change) ran it on run V5, and E3 (a timing change beside the
clock trunks of both clocks, with the stage held to their non-default
rule) on run V6; their records give each step's output. The procedure, as
they ran it:

1. Build the recovered layout (``make`` through ``build/eco/gds.stamp``),
   or copy a build of it, and work on a branch of the release commit.
2. Find the change. For timing: ``make extraction-compare`` ranks the
   endpoints by sign-off's slack, and the routed netlist
   (``build/eco/final.v``) with the DEF's places shows each endpoint's
   chain of buffers and where its driver and loads lie. For a function:
   write the RTL change as a patch on the release RTL
   (``eco/metal/NAME.patch``); ``make metal-synth ECO=NAME`` synthesizes a
   patched copy in ``build/metal/NAME/`` as the base flow does. Compare the
   changed registers' fan-in cones in the patched netlist with the routed
   netlist, and find nets that already carry the terms the new cone needs
   (in E2 the old next state and the reset term).
3. Pick spares. ``make spare-check`` on ``build/eco/final.def`` gives the
   spare map and each unit's reach. Take the nearest spare of each kind to
   the loads (E1 took inverters 6 and 2 um from the registers; E2 a
   flip-flop and a NOR2 of one cluster beside the accumulator's control
   register).
4. Write the change list ``eco/metal/NAME.tcl`` in OpenROAD's database
   commands: clear dont_touch on each spare and tie net it rewires, take
   the spare's inputs off its tie net, disconnect and connect pins, create
   new nets where needed, and put every cell taken out of a chain back
   with its input on the nearest cluster's tie net and its output open. A
   spare flip-flop that stands for a new register takes the register's
   name (``rename``), so that equivalence pairs the two. Keep polarity:
   the spare flip-flops give QN only, and an inverter replaces an odd
   number of inverting stages.
5. Run ``make metal-eco ECO=NAME``. Its first step applies the list and
   stops if any cell was added, removed, moved, turned, unfixed or given
   another master, or if a port changed, and it writes every changed net
   with the pins taken off and put on (``reports/changes.txt``). The
   changed nets lose their wires. The next step reads the patched DEF in a
   scratch session, turns every other net's wires, the clock nets
   included, into special wiring that the router only avoids, and routes
   the changed nets alone on the flow's layers, stopping on any router
   violation or unrouted net. A script splices their wiring into the
   patched DEF, a spacing step measures it against the clock trunks
   (below), and the finish step reads it back, checks that no filler
   is needed, runs the router's rule check and a wiring check, and writes
   the database, DEF and netlist. Then the GDS, the parasitics of both
   corners with the flow's timing (``reports/timing.txt``) and the views,
   one corner a session. E1's make took 38 s, E2's 44 s and E3's 35 s.
6. Write the sign-off configuration of the ECO: the entries of
   ``signoff/prach_fast_vt.toml`` with the layout of
   ``build/metal/NAME/``, and ``[frozen]`` against ``build/eco/final.def``
   keeping the base layers, placement, ports, pins, pin order and outline,
   with the layers V7 to M9 unchanged. A timing change keeps logic and the
   clock tree too, and compares with the base synthesis. A functional
   change names the patched copy's design file
   (``build/metal/NAME/design_fast.json``, design review R-29) and
   synthesis, and excepts a renamed spare from the placement item, since
   the check reads it as removed.
7. Run the whole sign-off on it (E1 and E3: SIGNOFF PASS; a new configuration
   needs ``--record`` once for its row in ``runs/signoff.csv``), or, for a
   rehearsal, sign-off's logic, timing, layout and decks groups (E2), and
   the changed unit's bench on the patched copy (``eco/metal/e2_bench.sh``,
   which runs at commit fbfcb1f).

The clock tree puts 26 nets, the trunks of clk and hclk near their roots
and of the gated clocks of ``u_gate_front`` and ``u_gate_back``, on the
non-default rule ``CTS_NDR_0``, which doubles the LEF spacing on every
layer. Held as special wiring they would keep only the LEF spacing, so
the routing step also writes each of their wire and via shapes as an
obstruction, grown on each side by the rule's spacing less the LEF
spacing: 18 nm on M1 to M3, 24 nm on M4 and M5 and 32 nm on M6 and M7.
The router keeps its LEF spacing to the obstruction, which is the rule's
spacing to the wire. Its count leaves out the violations between held
wiring and these obstructions, since the finish step checks the spliced
layout without them. A pin of a changed net inside a grown area stops the
step (``reports/ndr_pins.txt``), and the change is then planned with
other pins or spares. Sign-off's routing check does not judge the rule,
so after the splice the spacing step measures the least spacing from
each changed net's wires and vias to the rule nets' wiring on the same
layer within 1 um, and writes it by layer and by net beside the rule's
spacing (``reports/ndr_spacing.txt``). It stops when any spacing is below
the rule, and fails on a missing input or when it reads another number of
rule nets than the routing step held. ``make metal-eco ECO=NAME
METAL_NDR_HOLD=0`` leaves the obstructions out, only to show that the
spacing step then stops, and the report's first line says that holding
was off.

What the stage can't do:

- more spares of one kind than the clusters within reach hold: each
  cluster has two flip-flops, four inverters, two buffers, two NAND2, two
  NOR2 and one each of AOI22, OAI22, XOR2 and XNOR2, and any cell lies
  within about 22 um of one cluster only. A wider change takes spares from
  farther clusters, with longer wires, or needs the base layers again;
- a new macro pin or block port, a change of a macro, or any change of the
  base layers (a new cell, a larger drive, a Vt swap, a moved cell);
- hold repair by delay cells: there are no spare delay cells, only
  buffers and inverters;
- a scan chain through a spare flip-flop: the spares have no scan input,
  so a new register is left out of the chains, and the chain lengths stay.

Leakage recovery
----------------

The closure layout is timed with LVT and RVT cells, and the leakage recovery
then turns every LVT cell that its paths allow into its RVT twin, on a copy
of the closure's routed database (``make eco``, ``eco/recover.tcl``). The
kit's three Vt libraries hold the same 212 cells, and a cell's twins have
the same size, site, pin shapes and obstructions; the script checks this for
every swap and that no place, connection or wire changed. The closure's
database and RTL stay as they are, and ``signoff/prach_vt.toml`` signs the
recovered layout off against the same limits, with a ``[frozen]`` table that
holds the ports, logic, placement, clock tree, pins, pin order, outline and
every routing layer to the closure layout.

Candidates are all LVT and SLVT cells but those with a pin on a clock net,
which are the clock tree's buffers, the clock gates and the flip-flops. The
tree and its sinks stay as the closure built them, so that skew, insertion
and hold do not move. The swaps are ordered by the leakage they save at TT
(sign-off's power corner) for each picosecond of delay they add, which is
measured for every candidate at its own load and slew. They are made in
passes of up to 4,000 cells with both modes timed at SS and FF after each
pass, and every swap on a path that falls below the guard band is taken back,
the cheapest first. A cell taken back twice stays at LVT, and the recovery
stops when no candidate is left.

Up to release 1.3 the guard band was 10 ps of setup and 5 ps of hold against
the recovery's own timing, which reads the closure's parasitics. In runs R2 and R3 the flow's
last timing was 13.1 and 9.2 ps more pessimistic than sign-off on setup at SS,
and 0.0 and 0.3 ps more optimistic on hold at FF. In run R4 the pairs are
8.7 ps (setup) and 2.2 ps (hold), and in run R5 10.0 ps (setup) and 1.3 ps
(hold, the flow again the more optimistic). A trial of the recovery on
R2's database showed that a swapped path can read up to 3.8 ps better in the
flow than at sign-off. The band covers that spread with room to spare on
setup, and the hold band stays well above the 0.3 ps seen, although a slower
cell can only add to a path's hold slack.

Release 1.2 derived its leakage goal from its closure (run R5): a third off
the standard cells' 27.2 uW, 1.178 mW in all with the nine macros' 1.1601 mW,
met in run V3 by spending about 40 ps of closure slack. A closure at
813.8 ps has little slack to spend, so release 1.3 holds an absolute budget
instead (design review R-24): at most 1.1874 mW at TT after the recovery,
R5's figure before its recovery, in both recovery configurations. The
faster grade then leaks no more than release 1.2's closure did.

The closure is repaired to a setup margin that leaves the recovery room.
The flow repairs setup at SS to +5 ps after routing (``routed_setup_margin``)
with LVT and RVT cells, and sign-off reads the closure 3 to 10 ps better
than the flow (runs R6, T2 and R5). The recovery then swaps a cell only while
its paths keep 10 ps in the flow's own timing. A larger closure margin
would only put more LVT cells on the near-critical paths, which the
recovery must then leave, so the margin is kept at what sign-off needs.
SLVT, which the specification allows on up to 35% of the instances, is not
used, since the closure meets 813.8 ps without it.

On most paths the flow's extraction is the more pessimistic one, and on a
few long wires the more optimistic. ``make extraction-compare`` times the
recovered layout of run V4 at SS and 813.8 ps twice in the layout tool, on
the flow's parasitics and on sign-off's, and compares the 814 endpoints
that keep under 30 ps at sign-off. Sign-off reads a median 7.8 ps more slack
than the flow (from 19.3 ps more to 10.6 ps less). Three endpoints of the
beam store read 8.5 to 10.6 ps less: ``corr_select[19]`` and
``corr_select[17]``, the bank select, each at the end of a long wire of
five to seven buffers from a channel word register, and
``channel_word_0[54]``, behind the bank's access select (a buffer with 31
loads, then two small inverters on long wires). On ``corr_select[19]`` the
data arrives 16.0 ps later at sign-off (8.1 ps in the launch clock and
7.9 ps in the buffered wire) and the capture clock 5.4 ps later. That
path kept 12.8 ps in the recovery's timing and reads +2.1 ps at sign-off
(+2.2 ps in the layout tool on sign-off's parasitics), where release 1.0's
trial on R2 had seen up to 3.8 ps between the two. The guard band held,
with 2.1 ps to spare. Trials T4 and T5 reran the recovery with bands of
14 and 21 ps: sign-off then reads +4.3 and +16.0 ps at SS on the same path,
for 0.16 and 0.38 uW more leakage. A band of 21 ps, 10 ps at sign-off on
top of the 10.6 ps that the two extractions differ by on the worst long
wire, is the one that release 1.4 uses.

The recovery of release 1.3 also took one setup floor for the whole block,
the smaller of the band and the closure's worst slack in the flow. With a
closure whose worst path reads 15 ps, every other endpoint, the bank select
included, could then fall to 15 ps in the flow and about 4 ps at sign-off
(design review R-30). Release 1.4 holds each endpoint at the band, or at its
own closure slack where that is lower, and the recovery's report
``endpoints.txt`` lists every endpoint within twice the band with its
closure slack, floor and recovered slack. In run V5 two endpoints of the
detector's squares were under the band at closure (18.37 and 19.11 ps) and
kept it (18.44 and 19.57 ps). The endpoints that ``make extraction-compare``
ranks worst on V5 are three channel word bits of the beam store
(``channel_word_0[153]``, ``[18]`` and ``[82]``), which keep 32.3, 28.3
and 27.6 ps in the recovery's timing and read 16.6, 17.1 and 18.2 ps at
sign-off, and the bank select's worst bit (``corr_select[28]``) keeps
22.0 ps. Sign-off reads V5's worst setup path at SS at 813.8 ps at
+16.2 ps, against V4's +2.1 ps, with 1.1789 mW of leakage at TT.

All four configurations hold the standard cells' part of the workload power
(``power_mw - macro_power_mw``) as a goal: at most 21.0 mW at 904 ps, and at
most 23.3 mW at 813.8 ps, the same energy over the shorter workload.
Release 1.1's closure (run R4) read 26.56 mW at 904 ps, and the clock gates
of release 1.2 brought it to 18.66 mW (run R5).

Hand-off views
--------------

``make handoff`` writes the views of one routed database into
``build/handoff/``. The database is the leakage recovery's by default, and the
make variables ``HANDOFF_DB``, ``HANDOFF_DEF``, ``HANDOFF_NETLIST``,
``HANDOFF_GDS`` and ``HANDOFF_SPEF_DIR`` name another. ``views.txt`` in the
same folder lists every file with its corner, its sha256 and where it came
from, and starts with the sha256 of the database. SS is the slow corner
(0.63 V, 100 C) and FF the fast one (0.77 V, 0 C).

=======================  ======  ================================================
file                     corner  how it is made
=======================  ======  ================================================
``prach.gds``            all     the final DEF merged with the kit's cell
                                 layouts. The nine macros stay empty cells, which
                                 the top's merge must fill
``prach.v``              all     the routed netlist, without tap, filler and decap
                                 cells
``prach_ss.spef``        SS      extraction of the routed database
``prach_ff.spef``        FF      the same extraction, since the kit has one set
                                 of rules
``prach_func.sdc``       all     the functional constraints with the ``clk``
                                 period of the 904 ps grade
``prach_func_fast.sdc``  all     the same with the period of the 813.8 ps grade
``prach_shift.sdc``      all     the scan shift constraints, copied as they are
``prach.lef``            all     abstract with the signal pins, the supply pins on
                                 M9 and obstructions over M1 to M9
``prach_ss.lib``         SS      timing model of the functional mode at
                                 813.8 ps, written with only the SS libraries
                                 loaded and the SS SPEF read
``prach_ff.lib``         FF      the same at FF
``pin_order.txt``        all     signal pins by edge, in order along the edge,
                                 from the final DEF
``vt_report.txt``        TT      Vt shares of the block and of each unit,
                                 leakage before and after the recovery, and
                                 every cell left at LVT or SLVT with the setup
                                 path or the reason that holds it
=======================  ======  ================================================

Each timing model is written in a session of its own corner, because with
both corners loaded the FF model came out with the SS minimum period of
``clk`` (883.9 ps for 536.9 ps). The models are written from a copy of the
functional constraints without ``set_driving_cell``, so that no port driver is
counted into their arcs, since the top times its own drivers. ``make handoff``
then compares the two models and fails unless the FF model is faster in the
clock-to-output of ``m_axis_tdata`` and in the minimum periods of ``clk`` and
``hclk``. ``make handoff-check-fails`` gives it the SS model in place of the
FF one, which must fail. The models leave out exceptions given with
``-through`` or ``-to``, so they can be tighter than the block.

The constraints are the project's own files rather than an SDC written back
by the layout tool after the tree. They are what sign-off reads, one session
for each mode and corner, and they keep the reason of every exception. The
written-back SDC names the SS library in each ``set_driving_cell``, so it does
not read with the FF libraries alone, and it fixes one reference register for
the port budgets at every corner. The copies find the register nearest the
mean clock arrival when they are read. Read them as sign-off does: with the
block's netlist and the SPEF of one corner, ``::clock_tree_built`` set to 1
and ``/opt/signoff/sdc.tcl`` in place. Without ``::clock_tree_built`` the
clocks stay ideal and the budgets count from the clock ports.

Timing at the top
~~~~~~~~~~~~~~~~~

These figures come from the hand-off views of release 1.6, which are those
of run V7's recovered layout written at 813.8 ps, and from sign-off of run
V7 (``make signoff RECORD=--record`` of commit 0a5ba37's layout). Release
1.5's views of V6 gave a minimum period of 792.8 ps at SS and 506.5 ps at
FF, release 1.4's of V5 795.4 ps and 490.1 ps, and release 1.3's of V4
803.8 ps at SS. From the views, each figure is
the table entry at the smallest transition and the load nearest 4 fF, as a
range over the bits and both edges. Latency, clock-to-output and setup and
hold at the ports count from the edge at the ``clk`` port.

=================================================  ===============  ===============
figure                                             SS               FF
=================================================  ===============  ===============
``clk`` latency, port to registers (views)         250 to 493 ps    165 to 291 ps
``clk`` mean arrival at registers (sign-off)       454 ps           272 ps
``hclk`` mean arrival at registers (sign-off)      179 ps           101 ps
``m_axis_tdata`` clock-to-output                   551 to 634 ps    316 to 351 ps
``s_axis_tdata`` setup                             -243 to -195 ps  -162 to -146 ps
``s_axis_tdata`` hold                              298 to 330 ps    198 to 216 ps
``clk`` minimum period                             792.8 ps         521.4 ps
hold slack inside the block (sign-off)             +22.0 ps         +11.2 ps
=================================================  ===============  ===============

The early ``clk`` latency of the views is that of the macros' clock pins,
which the tree clocks 30 to 100 ps ahead of the registers (*Size*).

The port budgets of the specification (*Port budgets*) count from the mean
clock arrival at the block's registers. The top's tree must therefore reach
the ``clk`` port early by the block's own latency, 454 ps at SS and 272 ps at
FF, so that the block's registers are clocked with those of the front end and
the packetizer, and ``hclk`` early by 179 ps and 101 ps. The sign-off figures
include the x4 buffer that drives each port in the block's constraints. The
latency moves by 182 ps between the corners, so a top tree that is balanced
at SS must be checked again at FF.

The model's minimum period of ``clk`` is the period of the constraints it
was written with, less the worst setup slack of the layout tool's own
timing in that session, whose parasitics read 3 to 10 ps more pessimistic
than sign-off. It carries the block's 27 ps of setup uncertainty and the
common path credit, as the timer applies them. Release 1.2's model gave
894.0 ps because run V3's recovery stopped at its 10 ps guard band at
904 ps (904 - 10.0), not because of the SRAMs or the credit. Release 1.3's
model, written at 813.8 ps on V4, gave 803.8 ps (813.8 - 10.0). Release
1.4's, written on V5, gave 795.4 ps (813.8 - 18.4, the recovery's worst
path at its 21 ps band or its own closure slack), and releases 1.5 and
1.6, on V6 and V7, give 792.8 ps (813.8 - 21.0, the band), so a top level at either
grade can take the block from it. The paths through the
SRAMs rest on typical-only views, so the figure is an estimate.

The block leaves 11.2 ps of hold at FF (V7), on a scan input of the
correlator's first twiddle multiplier (``u_correlator.u_ifft.u_t0.u_multiply.re_code[12]``). The models hold only the arcs at the ports, so the top
must time the block flat (its netlist and the SPEF of each corner) at FF
with the top's own clock tree, and drive ``clk`` and ``hclk`` with at least
an x4 buffer, as the block was closed with that slew.

Supply
~~~~~~

The block's supply pins are its M9 straps, 1.6 um wide and over the full
height: ``VSS`` at x = 1.2 + 21.6k um and ``VDD`` 3.6 um to the right of
each, 18 of ``VSS`` and 17 of ``VDD``, since the last ``VDD`` position
(372.0 um) does not fit on the die. M8 carries the block's own mesh, and
the abstract obstructs M1 to M9 over the whole block apart from these
pins. The top feeds the straps from the Pad layer through V9, or continues
them with its own M9 straps at the same positions across the north and
south edges, which the pins reach.

Every macro lies under at least two M5 straps of each rail, counted as
straps wholly over the span of its M4 supply pins. The straps run at a
pitch of 5.4 um and take the macros' pins down from M6, so an 8.36 um wide
register file has a window of about 2.5 um in each pitch where two straps
of each rail cross it. The floorplan script moves any macro with fewer to
the nearest position on its grid that has them, and the floorplan check
fails a placed layout in which a macro has fewer (``make
check-floorplan-fails`` shows it on a file moved half a pitch). In release
1.2 the inverse transform's register files sat at x = 314.496 um under one
strap of each rail, and the 64 x 64 file had half the M4 to M5 vias and
13.4 mV of drop (1.91%, run V3). They now sit at 313.200 um under two, with
36 ``VDD`` and 38 ``VSS`` two-cut vias at the 64 x 64 file. Run R6 reads
1.59% (11.1 mV) at 813.8 ps and 1.48% (10.3 mV) at 904 ps, fed from every
M9 strap, and run V4 reads 1.59% (11.1 mV) at 813.8 ps. Release 1.4's
runs R7 and V5 read the same, 1.59% (11.1 mV) at 813.8 ps and 1.48% at
904 ps. The worst point is still at that file,
whose power the specification fixes, and the drop is read at each grade's
own workload because the cells' power rises with the clock. The top's drop
up to the straps adds to the block's, so the top has 1.41% of the
specification's 3% a rail left at 813.8 ps.

Pins, resets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin order (``pin_order.txt``) lists every signal pin by edge, west to
east on the north and south edges and south to north on the west edge, with
its position, as the layout has it. It must match the table in *Pins* above:
67 pins on the north edge, 67 on the south edge and 115 on the west edge.

The resets follow *Clocks and resets* above and the specification's
*Clocks and resets* and *Reset of one domain alone*. ``rst_n`` may be
asserted at any time, and inside the block its path from the port is bounded
to one ``clk`` period. ``hresetn`` must be released on a rising edge of ``hclk``, and it is
timed as an ``hclk`` input with the AHB-Lite budget. ``clk`` and ``hclk`` are
asynchronous, and the block crosses between them only through its own
synchronizers (specification, *Crossings*). Every port belongs to one of the
two clocks, as *PRACH detector interface* (*Ports*) lists it, so the top must drive and
sample each port on its own clock, with any other clock synchronized outside
the block. The block bounds its crossings with ``set_max_delay`` and drops
their hold checks, and the top's constraints must keep those bounds in flat
timing: clock groups or full false paths between ``clk`` and ``hclk`` would
remove them.
