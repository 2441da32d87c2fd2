E2: rehearsal of a functional metal-only fix
============================================

A rehearsal of the procedure for a functional fix after the base layers
are made. It is never merged, and the RTL of release 1.4 does not change.
The RTL patch ``eco/metal/e2.patch``, the change list ``eco/metal/e2.tcl``,
the bench script ``eco/metal/e2_bench.sh`` and the configuration
``signoff/e2.toml`` ran from branch ``trial-e2`` (commit 5891148, on main's
fbfcb1f), and they are kept in ``eco/metal/`` and ``signoff/`` to run at
commit fbfcb1f.

The change
----------

The accumulator is the unit with the poorest spare coverage (its cells
reach the full mix of spares at 13.3 um on average, the spare check's unit
table on V5). The patch delays its ``acc_done`` by one cycle: a new
register ``done_pre_q`` takes the old next state of ``done_q``
(``write_q & write_final_q``), ``done_q`` takes ``done_pre_q``, and both
clear under ``rst | flush``. That is one changed next-state condition of
a control register and one added flip-flop.

The patch, as run:

.. code-block:: diff

   --- a/rtl/prach_accumulator.v
   +++ b/rtl/prach_accumulator.v
   @@ -234,6 +234,7 @@
        reg [1:0]  write_wait;
        reg        write_final_q;
        reg [10:0] address_q;
   +    reg        done_pre_q;
        reg        done_q;

        wire read_request       = read_now | read_q;
   @@ -250,6 +251,7 @@
                write_wait    <= 2'd0;
                write_final_q <= 1'b0;
                address_q     <= 11'd0;
   +            done_pre_q    <= 1'b0;
                done_q        <= 1'b0;
            end else begin
                store_read_q  <= read_request;
   @@ -257,7 +259,8 @@
                write_high_q  <= write_high;
                write_wait    <= {write_high_request & ~write_high, write_low_request & ~write_low};
                write_final_q <= write_high & exit_final;
   -            done_q        <= write_q & write_final_q;
   +            done_pre_q    <= write_q & write_final_q;
   +            done_q        <= done_pre_q;
                if (read_now)
                    address_q <= {beam_tone, beam_row, 1'b0};
                else if (read_q)

Mapped by hand from the patched netlist's changed cones (``make metal-eco
ECO=e2`` synthesizes the patched copy of the RTL into
``build/metal/e2/synth``):

- ``spare_012_dff_0`` (``DFFHQNx1``, cluster 012 at 54.7, 95.4) becomes
  ``done_pre_q``: its clock on ``done_q``'s clock leaf
  (``clknet_leaf_35__016137_``), its D on ``done_q``'s old D net
  (``net9931``, the old next state with the reset already in it), and the
  spare takes the register's name, so that equivalence pairs the two.
- ``spare_012_nor2_0`` gives ``done_q`` its new D: NOR2 of the reset term
  ``rst | flush`` (on ``net13081`` beside the cluster) and ``done_pre_q``'s
  inverted output.

So one spare flip-flop and one spare NOR2 were used. The stage's report
of connections:

.. code-block:: none

   net9931 -u_accumulator.done_q$_SDFF_PP0_/D +u_accumulator.done_pre_q$_SDFF_PP0_/D
   spare_012_low -spare_012_dff_0/CLK -spare_012_dff_0/D -spare_012_nor2_0/A -spare_012_nor2_0/B
   net13081 +spare_012_nor2_0/A
   clknet_leaf_35__016137_ +u_accumulator.done_pre_q$_SDFF_PP0_/CLK
   e2_done_pre_inverted +u_accumulator.done_pre_q$_SDFF_PP0_/QN +spare_012_nor2_0/B
   e2_done_next +spare_012_nor2_0/Y +u_accumulator.done_q$_SDFF_PP0_/D
   # spare_012_dff_0 renamed u_accumulator.done_pre_q$_SDFF_PP0_

Six nets were rerouted on M2 to M7 (M6 at most on the data nets, 0.26 um
of M7 on the clock leaf), in a make of 44 s including the patched
synthesis (6 s). The new flop joins no scan chain: the chains are
stitched before placement, and the patch is a rehearsal.

Sign-off
--------

``signoff run signoff/e2.toml -j 4 --only logic,timing,layout,decks``
(1,422 s). The configuration names the design file of the patched copy
(``build/metal/e2/design_fast.json``), the patched synthesis and the
ECO's layout, and holds ``[frozen]`` against V5's DEF on the base layers,
placement, ports, pins, pin order, outline and the layers V7 to M9, with
the renamed spare excepted from the placement item.

.. code-block:: none

   PASS  placement, size, structure, grid, crossings
   PASS  equiv        6 of 6 items passed      (layout netlist against the patched synthesis)
   PASS  frozen       11 of 11 items passed
         note: placement: frozen.except allows 1 changes
   PASS  lvs, electrical, parasitics, corners
   PASS  slack        48 of 48 items passed
   PASS  rtl          7 of 7 items passed      (patched RTL against the patched synthesis)
         note: not a full proof: 141 of 45220 compare points rest on 20000 random cycles
               (u_spatial.multiply[0].imag_ci_high_q[10] and 140 more)
   PASS  power, routing, macros, constrained, clocks, exceptions, sdc, ir, drc
   SIGNOFF PARTIAL e2 (not signed off): 22 passed; not applicable: antenna;
     not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Setup at SS at 813.8 ps is +16.26 ps and hold at FF +9.39 ps, both V5's
worst paths; 14,405 registers, one more than V5. The rtl check on the
patched synthesis leaves 141 compare points of the spatial unit to random
cycles; on release 1.4's own synthesis the same check leaves 140 (R7's
record). The patch does not touch that unit.

The changed unit's bench
------------------------

``eco/metal/e2_bench.sh`` builds the accumulator's unit bench twice, on
the base RTL and on the patched copy, runs both with the bench's own
checks, and requires ``acc_done`` exactly one cycle later on the patched
copy in every case:

.. code-block:: none

   case, acc_done cycles after the last write: base, patched
   acc_r12_s0 1 2
   acc_r12_s1 1 2
   acc_r1_s0 1 2
   acc_r2_s2 1 2
   acc_r3_s1 1 2
   acc_r4_s3 1 2
   acc_r5_s7 1 2
   E2 BENCH PASS: 7 cases, acc_done one cycle later in each, every check of the bench passed on both

Given the base RTL as the patched copy (``PATCHED=rtl/prach_accumulator.v``)
it fails: ``E2 BENCH FAIL: acc_done is not exactly one cycle later in every
case``. The locked block bench was not run on the patched copy: its
drain figure would move by a cycle, and the rehearsal changes no release
figure.
