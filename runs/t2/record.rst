T2: release 1.2 at 813.8 ps
===========================

Trial of the faster speed grade before any change for it: the release 1.2
RTL and flow at commit e7ee23c, built with ``make finish gds
CLK_PERIOD_PS=813.8 THREADS=8`` from an empty build folder, SLVT still
barred, then ``signoff run signoff/prach_fast.toml --only
slack,electrical`` (the configuration of commit 05b380e) on its final
layout. The endpoints were listed after the tree and again on sign-off's own
extraction with ``flow/endpoint_report.tcl`` (propagated clocks, scan
enable low, one path an endpoint at SS) and grouped with
``scripts/endpoint_table.py``.

Result
------

The release 1.2 design already meets 813.8 ps at SS with LVT and RVT
cells alone. After the tree the flow read +13.0 ps, at the final stage
+11.7 ps, and sign-off +17.7 ps:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 334 s
   PASS  slack        48 of 48 items passed, 337 s
   setup/func/SS  0.017738 ns, m_axis_tready to u_report.ring_read[2]$_SDFFE_PP0P_/D
   setup/func/TT  0.12853 ns, m_axis_tready to u_report.u_gate_out.u_cell/ENA
   hold/func/FF   0.008081 ns, u_beam_store.channels[1].data_q[218]$_SDFF_PP0_/QN to ...banks[2].u_bank.u_macro/wd_in[218]

No endpoint fails, so the table below groups the 1,331 endpoints with
under 120 ps at SS, on sign-off's SS parasitics. "Logic <10%" counts the
paths whose cells alone, with no wire and no skew, leave under 81.4 ps of
the period after setup and uncertainty.

.. code-block:: none

   unit           part         cause        count  worst   levels  cells ps  wires ps  logic <10%
   u_report       -            port         14     +17.3   8.2     275       5         0
   u_spatial      multiply     logic depth  71     +19.7   20.0    718       5         54
   u_report       u_gate_out   gate enable  1      +27.1   4.0     126       5         0
   u_correlator   u_ifft       logic depth  702    +27.8   16.6    711       3         100
   u_detector     -            logic depth  48     +30.0   15.7    721       3         26
   u_ingress      slot         port         2      +30.8   2.5     183       7         0
   u_registers    u_compute    port         5      +35.0   2.6     233       1         0
   u_merge        u_elevation  logic depth  61     +38.4   17.3    671       12        3
   u_spatial      accumulate   logic depth  44     +38.7   16.7    695       5         3
   u_correlator   u_product    logic depth  124    +39.8   16.5    660       18        17
   u_spatial      -            logic depth  44     +41.1   20.0    701       11        20
   u_sequencer    -            port         1      +45.2   4.0     218       1         0
   u_accumulator  -            logic depth  74     +51.6   15.9    668       3         1
   u_merge        u_azimuth    logic depth  35     +54.3   16.1    679       2         4
   u_merge        -            logic depth  11     +67.5   17.9    644       3         0
   u_registers    u_compute    logic depth  18     +71.0   18.1    683       3         2
   u_ingress      -            port         2      +84.4   3.0     253       4         0
   top            -            port         6      +88.6   2.5     182       31        0
   u_detector     g_window     logic depth  64     +90.5   15.3    586       11        0
   u_beam_store   -            macro pin    2      +111.4  11.5    327       314       0
   u_beam_store   -            logic depth  1      +114.3  10.0    581       58        0
   u_beam_store   channels     logic depth  1      +119.5  11.0    523       53        0

By cause: logic depth 1,298 (worst +19.7 ps), ports 30 (+17.3 ps), macro
pins 2 (+111.4 ps), gate enables 1 (+27.1 ps), wire none. No path is
decided by its wires: the largest wire share under 120 ps is on the beam
store's bank reads, which keep +111 ps.

Ports. The worst path of the block is ``m_axis_tready`` into the report
FIFO's read and write pointers (377 ps after the port's 410 ps), which
sets the port's cycle behavior and takes no register. It keeps +17.3 ps.

Clock-gating checks. The report output register's gate, enabled from
``m_axis_tready``, keeps +27.1 ps at SS after the tree, so the gate stays.
Every other gate enable has 120 ps or more.

Macros. Judged from sign-off's extraction: the worst path out of a macro
(a beam-store bank's read data into ``channel_word_0``) has +111.4 ps,
and the worst into one (the 64 x 64 register file's address) +243.0 ps.

Cause of the logic depth
------------------------

Synthesis could not reach 813.8 ps on one path, the spatial multiplier's
first product stage from the 4-bit coefficient index (``k_q``) through the
coefficient table into two 16 x 8 products and their difference, which it
estimated 273 ps short. It then aimed the whole ``clk`` domain at what it
could reach (976.8 ps, against 966.0 ps for release 1.2 at 904 ps), so
every deep path came out of synthesis slow and was mended by the layout's
repair. Of the paths under 10%, the spatial multiplier (54) and the fold
into the column ring (20) are the only ones in the spatial unit, and the
correlator's twiddle multipliers and products and the detector's squares
follow them. The merge's divider steps and the detector's running peaks
are one-cycle loops and take no register.

Fixes chosen
------------

- Spatial multiplier: the coefficient's halves are registered in place of
  the 4-bit index, and the eight partial products are registered apart,
  with their sums taken beside the product of the step. No cycle moves.
- Spatial fold: the four antennas of a column are selected a cycle ahead
  from the count's next value, and the row's select comes from a register
  of its own. No cycle moves.
- The report FIFO's pointers and the gate on ``m_axis_tready`` keep their
  logic, since they set the port's cycle behavior.
- The rest is left to synthesis, once it aims at 813.8 ps again, and to
  repair.

Other figures
-------------

======================================  ==========  ==========
figure                                  R5 (904)    T2 (813.8)
======================================  ==========  ==========
placed cells (no taps or fill)          58,946      60,172
of which LVT                            19,916      24,773
hold cells                              2,458       3,077
clk setup SS (sign-off)                 +54.4 ps    +17.7 ps
clk setup TT (sign-off)                 +199.6 ps   +128.5 ps
clk setup FF (sign-off)                 +269.8 ps   +188.8 ps
clk hold FF (sign-off)                  +7.9 ps     +8.1 ps
clk setup SS, flow after the tree       +26.3 ps    +13.0 ps
======================================  ==========  ==========

Not run on this trial: the rest of sign-off (bench, power, IR, DRC), the
leakage recovery and the views.
