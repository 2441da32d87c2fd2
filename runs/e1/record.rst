E1: qualification of the metal-only ECO stage, a timing change
==============================================================

The change list ``eco/metal/e1.tcl`` and the configuration
``signoff/e1.toml`` ran from branch ``trial-e1`` (commit 93008c6, on main's
fbfcb1f), and they are kept in ``eco/metal/`` and ``signoff/`` to run at
commit fbfcb1f. The run: ``make metal-eco ECO=e1 THREADS=8`` on a copy
of the build of runs R7 and V5, then ``signoff run signoff/e1.toml -j 6``.
The function does not change.

What the change list does
-------------------------

The three endpoints that ``make extraction-compare`` ranks worst on V5
(the V5 record) are channel word bits of the beam store, fed from far
drivers through chains of buffers and inverters:

- ``channel_word_0[82]``: its D net came from ``load_slew16984`` at
  (264.0, 86.1) down to an inverter at (276.8, 0.5) and back up through a
  buffer at (277.0, 6.8) to the register at (276.8, 34.3). Spare
  ``spare_051_inv_0`` (``INVx2``, at 276.8, 40.2) takes the place of the
  inverter and the buffer: its input on the driver's net, its output on the
  register's D, 5.9 um from the register and 58.6 um (Manhattan) from the
  driver.
- ``channel_word_0[18]``: two buffers and an inverter beside the register
  become spare ``spare_053_inv_0`` (``INVx2``, at 278.6, 0.5), 2.2 um from
  the register.
- ``channel_word_0[153]``: ``load_slew16969`` (at 188.7, 86.7) takes its
  input from ``load_slew16966`` (at 127.0, 86.1) directly, past the two
  buffers between them. No spare is used.

Each bypassed cell stays where it is, its input on the nearest cluster's
tie net (``spare_022_low``, ``spare_053_low``) and its output open, as a
spare's are; the emptied net ``net15742`` is removed. So two spares were
used, both inverters; the polarity of each chain is kept (an inverter and
a buffer become one inverter, two buffers and an inverter one inverter).

The change list's edits, after its procedure ``move_pin`` (which disconnects
a pin and connects it to the named net, or leaves it open), as run:

.. code-block:: tcl

   # spares and tie nets taken into use
   foreach name {spare_051_inv_0 spare_053_inv_0} {
       [$block findInst $name] setDoNotTouch 0
   }
   foreach name {spare_022_low spare_051_low spare_053_low} {
       [$block findNet $name] setDoNotTouch 0
   }

   # A cell taken out of a chain stays where it is, with its input on the
   # nearest cluster's tie net and its output open, as a spare's are.

   # channel_word_0[153]: load_slew16966 drives load_slew16969, past the two
   # buffers 25 um apart between them
   move_pin load_slew16969 A net15740
   move_pin load_slew16968 Y ""
   move_pin load_slew16967 A spare_022_low
   odb::dbNet_destroy [$block findNet net15742]

   # channel_word_0[82]: spare_051_inv_0, 6 um above the register, for
   # rebuffer11382 and rebuffer16370, which took the wire 34 um below it and back
   move_pin spare_051_inv_0 A net15758
   move_pin rebuffer11382 A spare_053_low
   move_pin rebuffer16370 Y ""
   move_pin spare_051_inv_0 Y net15263

   # channel_word_0[18]: spare_053_inv_0 for rebuffer11127, rebuffer11129 and
   # rebuffer11128 beside the register
   move_pin spare_053_inv_0 A net14412
   move_pin rebuffer11127 A spare_053_low
   move_pin rebuffer11128 Y ""
   move_pin spare_053_inv_0 Y net11128

The stage's report of connections (``reports/changes.txt``):

.. code-block:: none

   net11128 -rebuffer11128/Y +spare_053_inv_0/Y
   spare_022_low +load_slew16967/A
   spare_051_low -spare_051_inv_0/A
   spare_053_low -spare_053_inv_0/A +rebuffer11382/A +rebuffer11127/A
   net14412 -rebuffer11127/A +spare_053_inv_0/A
   net15263 -rebuffer16370/Y +spare_051_inv_0/Y
   net15740 -load_slew16967/A +load_slew16969/A
   net15758 -rebuffer11382/A +spare_051_inv_0/A
   net15742 removed

The changed nets were routed in a scratch session with every other net
held as special wiring, and spliced into the DEF. New wiring by layer
(``reports/rerouted.txt``), in um:

.. code-block:: none

   net11128 M2 0.02 M3 0.16 M4 0.76 M5 1.39 V1 1 V2 2 V3 2 V4 2
   spare_022_low M2 3.73 M3 1.93 M4 2.15 M5 8.45 V1 32 V2 15 V3 5 V4 4
   spare_051_low M2 2.95 M3 1.72 M4 1.45 M5 1.58 V1 30 V2 16 V3 7 V4 4
   spare_053_low M2 2.98 M3 1.86 M4 3.01 M5 3.02 V1 32 V2 22 V3 11 V4 6
   net14412 M2 0.13 M3 0.09 M4 0.80 M5 25.74 M6 41.58 M7 59.65 V1 2 V2 2 V3 2 V4 4 V5 2 V6 4
   net15263 M2 0.14 M3 0.19 M4 0.10 M5 0.05 M6 0.15 M7 5.76 V1 1 V2 2 V3 2 V4 2 V5 2 V6 2
   net15740 M2 0.81 M3 0.48 M4 20.99 M5 4.87 M6 39.60 V1 2 V2 2 V3 4 V4 14 V5 8
   net15758 M2 0.09 M3 0.26 M4 0.48 M5 45.48 M6 11.90 V1 2 V2 2 V3 2 V4 2 V5 2

Layers touched: M2 to M7 and V1 to V6; M1, V7, M8, V8 and M9 keep their
shapes. The stage ran in 38 s of make, of which the change list 3 s, the
scratch route 7 s, the splice 3 s, the finish 2 s, the GDS 9 s, the
parasitics 6 s and the views 8 s.

Sign-off
--------

The first sign-off run passed every check but ``record``, which had no
row for ``e1`` in ``runs/signoff.csv`` yet (1,761 s). The run with
``--record`` (1,750 s, on 6 threads beside other runs) wrote the rows on
the branch and passed:

.. code-block:: none

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
         ports, logic, clock_tree, base_layers, placement, pins, pin_order, outline,
         layer/V7, layer/M8, layer/V8, layer/M9: 0 changes; nets_rerouted 9
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS e1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its block figures are V5's but for the wires: setup at SS +16.26 ps
(V5 +16.22 ps, the worst path is still ``g_window[15].in_window_2`` of the
detector), hold at FF +9.39 ps, leakage 1.1789 mW, standard cells' power
20.17 mW, static drop 1.59%, wire length 671,336 um against 671,375 um.

Slack of the three endpoints
----------------------------

Setup slack at SS at 813.8 ps, in ps, from ``flow/endpoint_report.tcl``
in the layout tool on each database: with the flow's own extraction
(``eco/prach_slow.spef`` of V5, ``metal/e1/prach_slow.spef`` of E1), and
with sign-off's SS parasitics (``parasitics/SS.spef`` of the
``prach_fast_vt`` and ``e1`` runs). Sign-off itself lists only the worst
path of each check; on V5 the layout tool read the worst path on sign-off's
parasitics at 16.2 ps, as sign-off does.

========================  ========  ========  ==========  ==========
endpoint                  V5 flow   E1 flow   V5 sign-off E1 sign-off
========================  ========  ========  ==========  ==========
``channel_word_0[153]``   32.3      62.3      16.6        47.5
``channel_word_0[18]``    28.3      85.8      17.1        77.4
``channel_word_0[82]``    27.6      71.9      18.2        66.6
========================  ========  ========  ==========  ==========

The gain at sign-off is 30.9, 60.3 and 48.4 ps. Hold at FF on the block
is unchanged at sign-off (+9.39 ps).
