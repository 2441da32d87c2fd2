E3: qualification of the metal-only ECO stage against the clock rule
====================================================================

The change list ``eco/metal/e3.tcl`` and the configuration
``signoff/e3.toml`` ran from branch ``trial-e3`` (commit c175aaa, on main's
0ee50f2), and they are kept in ``eco/metal/`` and ``signoff/`` to run at
commit d35da57. The base is the closure
layout R8 and its leakage recovery V6, the layouts of commit 1fc8f61,
whose stage stamps match the branch. The runs were
``make metal-eco ECO=e3 METAL_NDR_HOLD=0 THREADS=4``, then
``make metal-eco ECO=e3 THREADS=4``, then
``signoff run signoff/e3.toml -j 4 --record --out build/signoff-e3``.
The function does not change.

E1 qualified the stage on V5 before it held the clock rule. E3 puts new
wires beside the trunks on ``CTS_NDR_0`` of both clocks, so that the
spacing step has something to judge, and adds a timing change of the E1
kind on V6.

What the change list does
-------------------------

Near the west edge the inverters ``_064528_`` and ``_064523_`` (``INVx2``
at 11.3, 38.6 and 11.4, 37.5) each drive about 34 um north to the AOI322
``_076712_`` at (10.7, 72.1) and 35 um south to a held window start
register, so the AOI322's inputs see 156 and 138 ps of slew at SS. The two
``BUFx4`` of spare cluster 002, 11 um north of the inverters, take the
north branches on the new nets ``e3_branch_023046`` and
``e3_branch_023041``. These run past the hclk trunks at x 9 to 11 um and
end beside the clk trunk ``clknet_3_0__f_clk``. Every endpoint behind them
is on hclk.

For the timing change we ran ``make extraction-compare`` on V6 first:

.. code-block:: none

   # setup slack at SS, flow's extraction less sign-off's, in ps, on the 111 endpoints of build/extraction/signoff.txt
   endpoints 111  median -6.5  least -8.6  most +4.3
   slack lower at sign-off by more than 10 ps: 0; by more than 5 ps: 0

Unlike V5, where three channel word bits read 9.4 to 15.7 ps less at
sign-off, no endpoint of V6 loses more than 5 ps, so the script's table is
empty. The head of the same ranking, from the two reports it compares:

=========================================  ======  ========  =====
endpoint                                   flow    sign-off  lower
=========================================  ======  ========  =====
``u_detector.g_window[15].in_window_2``    24.7    20.4      4.3
``u_beam_store.corr_select[19]``           30.6    27.9      2.7
``u_registers.u_compute.read_data_q[25]``  28.5    27.8      0.7
=========================================  ======  ========  =====

Only ``corr_select[19]`` has a chain that metal can shorten. Its data comes
from ``channel_word_0[115]`` at (39.5, 18.9) through eight buffers across
the strip to an AND2 at (276.9, 4.1), and back through an ``INVx4``, an
AOI22 and a NAND4 to the register at (203.7, 90.5). Two of the buffers,
``load_slew16831`` and ``load_slew16832`` at x 166.7 and 179.0 um, lie in
the last 25 um before ``load_slew16833`` at x 192.0 um and take 79 ps
between them. ``load_slew16833`` now takes its input from
``load_slew16830``, a ``BUFx6f`` at x 128.8 um, which then drives 63 um
instead of 38. Two buffers go, so the polarity stays. ``acc_select[115]``
hangs on the same chain and gains too.

The other two were left. ``in_window_2`` is fed from a window start
register at the west edge through three inverters that repeat a 155 um
wire, and then a carry chain of seven full adders. A trial of the stage
that drove the last 74 um with ``spare_017_buf_0`` in place of
``rebuffer4444`` read -8.8 ps in the flow (from +24.7 ps), because the RVT
buffer is slower on that wire than the two inverters it stood for, so the
edit was dropped. ``read_data_q[25]`` is the ``scan_in[1]`` port path
through two hold buffers and a delay cell, which hold needs. A further
trial bypassed ``rebuffer1067`` on ``corr_select[19]``'s chain as well. It
left that endpoint at 68.1 ps, since its worst path then starts at
``channel_word_0[51]``, and was dropped too.

The change list's edits, after its procedure ``move_pin``, as run:

.. code-block:: tcl

   # spares and tie nets taken into use
   foreach name {spare_002_buf_0 spare_002_buf_1} {
       [$block findInst $name] setDoNotTouch 0
   }
   foreach name {spare_002_low spare_022_low} {
       [$block findNet $name] setDoNotTouch 0
   }

   # _023046_: _064528_ (INVx2 at 11.3, 38.6) to _076712_ A2 and A3
   odb::dbNet_create $block e3_branch_023046
   move_pin spare_002_buf_1 A _023046_
   move_pin _076712_ A2 e3_branch_023046
   move_pin _076712_ A3 e3_branch_023046
   move_pin spare_002_buf_1 Y e3_branch_023046

   # _023041_: _064523_ (INVx2 at 11.4, 37.5) to _076712_ B1
   odb::dbNet_create $block e3_branch_023041
   move_pin spare_002_buf_0 A _023041_
   move_pin _076712_ B1 e3_branch_023041
   move_pin spare_002_buf_0 Y e3_branch_023041

   # corr_select[19]: load_slew16833 takes its input from load_slew16830,
   # past load_slew16831 and load_slew16832, two buffers 12 um apart
   # within the last 25 um before it
   move_pin load_slew16833 A net15616
   move_pin load_slew16832 Y ""
   move_pin load_slew16831 A spare_022_low
   odb::dbNet_destroy [$block findNet net15618]

The stage's report of connections (``reports/changes.txt``):

.. code-block:: none

   _023041_ -_076712_/B1 +spare_002_buf_0/A
   _023046_ -_076712_/A3 -_076712_/A2 +spare_002_buf_1/A
   spare_002_low -spare_002_buf_0/A -spare_002_buf_1/A
   spare_022_low +load_slew16831/A
   net15616 -load_slew16831/A +load_slew16833/A
   e3_branch_023046 +_076712_/A2 +_076712_/A3 +spare_002_buf_1/Y
   e3_branch_023041 +_076712_/B1 +spare_002_buf_0/Y
   net15618 removed

New wiring by layer (``reports/rerouted.txt``), in um:

.. code-block:: none

   _023041_ M2 0.13 M3 0.08 M4 4.08 M5 32.23 M6 0.74 M7 8.96 V1 2 V2 3 V3 3 V4 14 V5 8 V6 4
   _023046_ M2 0.22 M3 0.05 M4 2.92 M5 28.58 M6 2.61 M7 16.64 V1 3 V2 3 V3 3 V4 8 V5 6 V6 4
   spare_002_low M2 3.29 M3 1.67 M4 4.05 M5 1.15 V1 27 V2 14 V3 9 V4 4
   spare_022_low M2 4.84 M3 1.91 M4 1.46 M5 8.93 M6 0.62 V1 32 V2 16 V3 4 V4 4 V5 4
   net15616 M2 1.17 M3 0.49 M4 40.63 M5 8.16 M6 20.93 M7 0.64 V1 2 V2 2 V3 6 V4 18 V5 6 V6 4
   e3_branch_023046 M2 0.10 M3 0.19 M4 0.92 M5 11.46 M6 4.51 M7 11.71 V1 3 V2 2 V3 2 V4 4 V5 4 V6 6
   e3_branch_023041 M2 0.58 M3 8.90 M4 6.48 M5 9.74 M6 3.56 M7 4.10 V1 2 V2 8 V3 20 V4 18 V5 12 V6 12

Layers touched: M2 to M7 and V1 to V6. M1, V7, M8, V8 and M9 keep their
shapes. The stage with holding on ran in 35 s of make: the change list
2 s, the scratch route 6 s, the splice 4 s, the spacing step under 1 s,
the finish 2 s, the GDS 8 s, the parasitics 5 s and the views 8 s.

Spacing to the clock rule
-------------------------

With holding on, the scratch route held the 26 rule nets at their rule
(``route.log``):

.. code-block:: none

   metal ECO: 26 non-default rule nets held at their rule by 1213 obstructions
   metal ECO: 7 nets to route, 64265 held as special wiring
   metal ECO: 1437 violations between held wiring and obstructions left out

Every changed net keeps the rule. The least spacing on each layer
(``reports/ndr_spacing.txt``), in um:

=====  =============  ============  ============================================
layer  least spacing  rule spacing  nearest pair
=====  =============  ============  ============================================
M1     0.753          0.036         ``e3_branch_023046``, clk trunk
M2     0.054          0.036         ``e3_branch_023041``, ``clknet_2_2__f_hclk``
M3     0.044          0.036         ``e3_branch_023041``, ``clknet_2_2__f_hclk``
M4     0.120          0.048         ``e3_branch_023041``, ``clknet_0_hclk``
M5     0.312          0.048         ``e3_branch_023041``, ``clknet_3_4_0_hclk``
M6     0.096          0.064         ``e3_branch_023046``, clk trunk
M7     none in 1 um   0.064
=====  =============  ============  ============================================

The clk trunk is ``clknet_3_0__f_clk``. With holding off the stage
stopped at the spacing step, as it should:

.. code-block:: none

   metal ECO: 29 pairs of a changed net's shape and a non-default rule net's shape lie closer than the rule (holding off), listed in build/metal/e3/reports/ndr_spacing.txt

.. code-block:: none

   M1     0.753   0.036       -   7   2   0
   M2     0.756   0.036       -   7   2   0
   M3     0.587   0.036       -   7   2   0
   M4     0.072   0.048       -   7   2   0
   M5     0.024   0.048       -   7   1  21  BELOW
   M6     0.032   0.064       -   6   3   8  BELOW
   M7         -   0.064       -   5   0   0

On M5, 21 pairs of ``e3_branch_023041`` lie 24 nm from the hclk trunk
``clknet_2_2__f_hclk``. On M6, three pairs of ``e3_branch_023046`` and
five of ``net15616`` lie 32 nm from ``clknet_3_0__f_clk``, which the
bypassed chain meets at (129.5, 86.5). So the timing change would have
broken the rule too. Both spacings are the LEF's, half the rule's. The
holding-off run's reports and logs are kept in
``build/metal/e3-holding-off/``.

Sign-off
--------

The run with ``--record`` wrote the rows of ``e3`` in
``runs/signoff.csv`` and passed in 2,370 s on 4 threads beside another
sign-off run:

.. code-block:: none

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
         ports, logic, clock_tree, base_layers, placement, pins, pin_order, outline,
         layer/V7, layer/M8, layer/V8, layer/M9: 0 changes; nets_rerouted 8
   PASS  routing      6 of 6 items passed
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS e3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

No sign-off figures of V6 were on record, so we ran
``signoff run signoff/prach_fast_vt.toml -j 4 --only timing,layout --out
build/signoff-v6`` on V6 (592 s, SIGNOFF PARTIAL, every check run passed).
Its SS parasitics equal those in ``build/signoff-fast-vt`` but for the
date line.

=============================  ===========================  ===========================
figure                         V6                           E3
=============================  ===========================  ===========================
setup at SS (ps)               +20.41, ``g_window[15]``     +20.25, ``g_window[9]``
hold at FF (ps)                +11.63                       +11.63
leakage at TT (mW)             1.1800                       1.1800
standard cells' power (mW)     20.49                        20.49
static drop, VDD (%)           1.59                         1.59
wire length (um)               681,359                      681,390
vias                           640,190                      640,205
cell area (um2)                9,675.2                      9,675.2
=============================  ===========================  ===========================

Both worst setup paths end at an ``in_window_2`` register of the detector.

Slack of the changed endpoints
------------------------------

Setup slack at SS at 813.8 ps, in ps, from ``flow/endpoint_report.tcl`` in
the layout tool on each database, as ``make extraction-compare`` runs it,
with ``SLACK_MAX=200``: with the flow's extraction
(``eco/prach_slow.spef`` of V6, ``metal/e3/prach_slow.spef`` of E3) and
with sign-off's SS parasitics (``signoff-fast-vt`` and ``signoff-e3``).
The last three rows did not change and are given for reference.

=========================================  ========  ========  ===========  ===========
endpoint                                   V6 flow   E3 flow   V6 sign-off  E3 sign-off
=========================================  ========  ========  ===========  ===========
``u_beam_store.corr_select[19]``           30.6      68.2      27.9         58.9
``u_beam_store.acc_select[115]``           92.8      148.2     86.9         141.6
``u_detector.g_window[15].in_window_2``    24.7      24.7      20.4         20.4
``u_detector.g_window[9].in_window_2``     21.1      20.6      21.1         20.5
``u_registers.u_compute.read_data_q[25]``  28.5      28.5      27.8         27.8
=========================================  ========  ========  ===========  ===========

At sign-off ``corr_select[19]`` gains 31.0 ps and ``acc_select[115]``
54.7 ps. The west-edge nets end at hclk registers (2 ns): ``hrdata_q[10]``
through the AOI322 and an OAI211, and the held window start registers
``held_window_start_q[74]`` and ``[42]`` on the south branches. We read
their paths in the layout tool with the same constraints and
parasitics, setup at SS and hold at FF (the fast corner from
``prach_fast.spef`` in the flow and ``FF.spef`` of ``signoff-v6`` and
``signoff-e3``), in ps:

============================================  ================  ================  ============  ==============
path                                          setup, flow       setup, sign-off   hold, flow    hold, sign-off
============================================  ================  ================  ============  ==============
``word[10]`` of window 2 by ``_076712_/A2``   1585.4 to 1567.3  1594.7 to 1572.1  73.1 to 88.6  70.5 to 87.3
``word[10]`` of window 1 by ``_076712_/B1``   1606.5 to 1569.7  1615.3 to 1576.2  74.5 to 95.2  72.1 to 93.4
to ``held_window_start_q[74]``                1680.4 to 1712.2  1685.7 to 1713.4  57.4 to 47.1  55.8 to 46.9
to ``held_window_start_q[42]``                1708.6 to 1729.6  1713.1 to 1729.8  41.4 to 36.2  40.4 to 36.4
============================================  ================  ================  ============  ==============

The start registers are ``u_registers.u_bus.g_window_start[2].word[10]``
and ``[1].word[10]``. The added buffer stage costs 18 to 39 ps of setup
through the AOI322, and the shorter south branches take 4 to 10 ps of
hold from their registers. The rising slew at SS, in ps, flow and then
sign-off:

==============================  ================  ================
pin                             flow              sign-off
==============================  ================  ================
``_076712_`` A2 and A3          155.5 to 41.1     149.0 to 40.8
``_076712_`` B1                 138.0 to 51.1     127.8 to 47.6
``held_window_start_q[74]`` D   154.4 to 103.1    148.0 to 103.5
``held_window_start_q[42]`` D   135.4 to 99.0     125.5 to 96.1
==============================  ================  ================

What was not checked
--------------------

Sign-off's routing check holds the rule nets to the LEF's spacing only,
so the rule rests on the stage's spacing step. That step measures the 26
rule nets and nothing else. ``e3_branch_023046`` runs on M7 beside the
leaf net ``clknet_leaf_0__016133_`` of the sequencer's gated clock for
about 6 um, whose capacitance at sign-off rises from 9.04 to 9.48 fF. The
launch of ``window_length_q[7]`` is then later, which takes 0.5 ps from
``g_window[9].in_window_2`` in the flow and 0.16 ps from the block's worst
setup at sign-off. The DRC deck ran on sign-off's own draw of 99 of the
494 windows, with no further draws. The hold of ``corr_select[19]`` and
``acc_select[115]`` was not read alone. The block's hold at FF is
unchanged.
