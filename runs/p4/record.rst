P4: placement of release 1.1
============================

The RTL with shared azimuth products (commit b948e88), synthesized with the
fractional-drive cells, placed in the new fixed outline of 375.408 x
125.280 um (integration notes, *Outline and zones*), slow corner, 5% derates,
full uncertainty, ideal clocks. It is the placement stage of run R4.

.. image:: placed.png
   :width: 640
   :alt: placed layout of run P4, macros named, pin spans marked

Three causes of cells were taken on besides the spatial transform, each
judged at placement or at the clock tree before its fix was kept.

Fractional-drive cells. Synthesis and repair had every ``xp`` and ``x1p``
cell barred, the platform's stock list. Freed (the delay cells stay barred
outside hold repair), synthesis of the release 1.0 RTL went from 71,425 to
66,591 cells and from 10,382 to 9,198 um2. The fractional-drive cells did
not stay barred: no timing, pin access or router fault was found with them
through routing (trial X4 on the release 1.0 RTL, and run R4). The delay
cells (``HB1xp67`` and its kin) stay barred outside hold repair: freed in a
first trial, they came in as the buffers of 238 ports and on repaired data
paths, where a trial of the clock tree stage missed by 238.6 ps.

Slew repair. With those cells, the 150 ps limit on every net of run P3
buffered far more than before (trial X0). Trial X1 held only nets driven by
fractional-drive cells and x1 inverters to 150 ps, by a larger size of the
driver or, where its family has none, a buffer. It missed by 73.9 ps on a
configuration register path, where an ``OAI22x1`` mux had been moved about
90 um by timing repair and legalizing and drove 28 fF at 377 ps:

.. code-block:: none

   Fanout    Cap   Slew  Delay   Time   Description  (trial X2)
        1   28.6  160.7   64.7  530.2 v rebuffer11703/Y (INVx2_ASAP7_75t_R)
        1   27.9  376.9  203.9  803.4 ^ _106821_/Y (OAI22x1_ASAP7_75t_L)
                                 -74.45   slack (VIOLATED)

Taking x1 gates of every kind into the limit (X2) changed nothing. Design
repair after each round of timing repair (X3) did not either, because the
mux was moved in the last legalizing. A last round of design repair, timing
repair and the weak-driver pass after legalizing, and a second legalizing
(X4), closed it.

=======  ====================================  ==========  ==========  ============
trial    placement repairs                     WNS         TNS         placed cells
=======  ====================================  ==========  ==========  ============
P3       150 ps on every net, xp barred        +33.2 ps    0           84,988
X0       150 ps on every net                   -5.6 ps     -5.6 ps     82,495
X1       150 ps on weak drivers                -73.9 ps    -84.5 ps    72,333
X2       X1, x1 gates of every kind too        -74.5 ps    -85.0 ps    72,337
X3       X1, design repair after each round    -235.8 ps   -235.8 ps   72,132
X4       X3, one more round after legalizing   +39.8 ps    0           71,642
=======  ====================================  ==========  ==========  ============

P3 is the release 1.0 placement. X0 to X4 are trials of the release 1.0 RTL
with the fractional-drive cells, on an outline sized for that netlist
(381.888 x 127.440 um). Placed cells leave out taps and macros.

Hold cells. The plan put about 2,800 hold buffers on the macros' inputs. In
run R3 only 5 of the 3,546 hold cells were there. At FF the clock reached
bank 0's clock pin 6 ps after the register that launches its data, once the
common path is credited, and the pin had 16 ps of hold slack with no buffer.
About 2,200 hold cells sat on scan inputs, between flip-flops that the scan
step had chained by location before the tree existed and that hang on
different clock leaves. The clock tree stage now stitches each chain again
by leaf. On R3's own placement, that stage's hold cells were:

=========================================  ==========  ================
clock tree stage on R3's placement         hold cells  hold, FF (flow)
=========================================  ==========  ================
release 1.0 (R3)                           1,488       +6.9 ps
delay cells allowed in hold repair         1,096       +5.9 ps
and the chains stitched again by leaf      585         +7.8 ps
=========================================  ==========  ================

Steps of a chain between leaves went from 4,872 to 817, and 376 buffers that
placement had put on the old scan connections were left without a load and
removed.

The placement of release 1.1 (P4):

=========================  ============  ============
placement figure           P3            P4
=========================  ============  ============
commit                     ff62488       (this run)
synthesized cells          71,425        56,625
synthesized cell area      10,382 um2    8,119 um2
die                        392.256 x     375.408 x
                           130.680 um    125.280 um
clk setup WNS              +33.2 ps      +31.1 ps
clk setup TNS              0             0
hold (ideal clocks)        +29.1 ps      +33.1 ps
placed cells (no taps)     84,988        64,028
repair buffers, inverters  14,068        7,482
weak-driver nets over      n/a           0
150 ps after legalizing
design area, utilization   30,131 um2,   27,188 um2,
                           59%           58%
=========================  ============  ============

The zones were sized again from this placement's netlist. Zone B is now set
by the 67 ingress pins above it (33.7 um) rather than by its cells (31.6 um
at 55%), and the floorplan stops if the pins would overrun it.

Not checked here: the full rate value of the sizing parameter was placed
and routed only as a trial on its own outline (integration notes, *Size*).
