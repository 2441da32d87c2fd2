IR1: the grid's two drop figures
================================

The routed database of run R2 (commit 203c21f), read only, with its
slow-corner SPEF. The flow's own drop analysis in ``flow/finish.tcl`` reads
11.11% on VDD and 11.39% on VSS, while sign-off's ir check reads 1.47%
(10.3 mV). ``flow/ir_compare.tcl`` repeats the flow's analysis and then
changes one assumption at a time: the power, the supply, the M8 and M9
resistance and the macro currents. The workload's powers come from the
sign-off run's instance table, 73.4 mW in all. The script took 20 s on four
threads, and its summary is ``ir_summary.txt`` in the report folder.

Where the gap comes from
------------------------

The flow's 11% is its default activity. With no activity given, the
analysis propagates densities through the logic without any limit, and they
pile up along the adder and multiplier trees. Of the 88,346 cell outputs,
40,292 switch more than once a cycle and the top 1% more than 48 times. In
the workload the median output switches 0.02 times a cycle and the 90th
percentile 0.27. The cells then draw 264 mW against the workload's 29 mW,
and the worst point lies in zone B at x = 41 um. Such rates need glitches,
which sign-off's power does not count, so no workload reaches them.

At the workload's instance powers the flow's own analysis reads 1.81% on
VDD. The rest of the gap is the supply. The flow takes the slow corner's
0.63 V and sign-off the typical 0.7 V, so the same power draws 11% more
current and is divided by an 11% smaller supply. At 0.7 V the flow's
analysis reads 1.47% (10.3 mV), which is sign-off's own figure.

The sources are the same in both. The block's 18 M9 pins feed the grid over
their whole length, and the flow's ``-source_type STRAPS`` applies only to a
net without block pins (BUMPS and FULL give the same 11.11%). The M8 and M9
resistance barely matters. The flow's ``set_layer_rc`` values give 0.336 and
0.356 ohm a square at their 40 nm width, and sign-off sets both to M7's
0.401. That is the flow's optimistic side, but it only moves the
workload's figure from 1.47% to 1.50%.

The macro currents differ in kind. The flow takes the specification's
powers in place of the macros' own (16.5 mW). Sign-off adds them to the
power that the macros' Liberty views give on the workload (27.8 mW), 44.3 mW
in all. Sign-off's worst point is therefore at the IFFT delay-line register
files (x = 334 to 343 um, y = 69 to 131 um), each drawing 4.56 mW (3.56 mW
from its view and the stated 1.0 mW).

================================  =======  ======  =============  ============  ======  ======
figure                            power    supply  M8, M9 ohm/sq  macros        VDD     VSS
================================  =======  ======  =============  ============  ======  ======
flow, default activity            280 mW   0.63 V  0.336, 0.356   stated        11.11%  11.39%
flow, uniform activity 0.338      73.7 mW  0.63 V  0.336, 0.356   stated        1.09%   1.41%
flow, workload instance powers    73.4 mW  0.63 V  0.336, 0.356   own + stated  1.81%   2.06%
flow, workload, typical supply    73.4 mW  0.70 V  0.336, 0.356   own + stated  1.47%   1.67%
flow, workload, sign-off's basis  73.4 mW  0.70 V  0.401, 0.401   own + stated  1.50%   1.69%
sign-off ir (run R2)              73.4 mW  0.70 V  0.401, 0.401   own + stated  1.47%   1.41%
================================  =======  ======  =============  ============  ======  ======

On the same inputs the flow's analysis reads VDD within 0.2 mV of sign-off
and VSS 1.9 mV higher, so the flow stays on the safe side.

.. code-block:: none

   flow, default activity (ir_default_VDD.txt)
   Total power      : 2.80e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 7.00e-02 V
   Percentage drop  : 11.11 %

   flow, workload at the typical supply (ir_workload_typical_VDD.txt)
   Total power      : 7.34e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 1.03e-02 V
   Percentage drop  : 1.47 %

   sign-off, ir/VDD.log
   Total power      : 7.34e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 1.03e-02 V
   Percentage drop  : 1.47 %

The grid at the workload's worst
--------------------------------

The workload's 73.4 mW is an average over 114,819 cycles, but the accumulate
phase (2 repetitions of 17,792 cycles) and the drain (66,388 cycles) run one
after the other, each on its own gated clock. No instance can spend more in
a phase than in the whole run, so we bound each phase by scaling every
instance by run cycles over phase cycles (3.23 and 1.73) and leaving the
other phase's gated units at their leakage. The register files are clocked
only in the drain, so at the hot spot the drain bound is close to exact,
at 7.2 mW each (their 3.56 mW times 1.73, plus the stated 1.0 mW).

==========  ======  =============  ============  ========  =====  =====
phase       supply  M8, M9 ohm/sq  macros        power     VDD    VSS
==========  ======  =============  ============  ========  =====  =====
drain       0.63 V  0.336, 0.356   stated        64.8 mW   1.07%  1.69%
accumulate  0.63 V  0.336, 0.356   stated        89.9 mW   2.01%  2.46%
drain       0.70 V  0.401, 0.401   own + stated  113.0 mW  2.39%  2.70%
accumulate  0.70 V  0.401, 0.401   own + stated  151.0 mW  1.68%  2.03%
drain       0.63 V  0.336, 0.356   own + stated  113.0 mW  2.88%  3.29%
accumulate  0.63 V  0.336, 0.356   own + stated  151.0 mW  2.04%  2.49%
==========  ======  =============  ============  ========  =====  =====

The grid needs no strengthening. On the specification's basis (slow
supply, macros at the stated powers) and on sign-off's (typical supply,
macros at their own power plus the stated one), every phase stays under the
3% limit. The one case over the limit takes sign-off's macro currents at the
slow supply, a mix that neither basis uses. Each register file then draws
7.2 mW against the specification's 1.0 mW, so the excess comes from their
placeholder views and not from the grid.

In a separate run with the resistance of one layer doubled at a time, the
drop at that spot (18.1 mV on VDD, 20.7 mV on VSS) rose by 3 to 5 mV for each
of M5, M6 and M7, by 1 to 2.5 mV for M8 and not at all for M9. Should that
corner ever need margin, the lever is denser M5 and M6 straps over the two
register files, not the M8 and M9 mesh.

Not checked
-----------

- The phase powers are bounds from the run's energy, not a simulation of
  each phase. Unnamed gates and the clock buffers keep the phase's factor,
  which makes the accumulate bound loose.
- Sign-off's own solver did not run on the phase powers.
- The macros' Liberty power comes from placeholder views with one typical
  corner, so every figure that includes it is an estimate.
- The workload at the slow corner was tried once outside the script, with
  the workload's pin activities at 0.63 V (68.0 mW, 1.77% and 2.01%), close
  to the typical powers at that supply.
- Dynamic drop, current density and the top level's share of the drop
  budget were not checked. No other workload, such as twelve repetitions,
  was run. Its power per cycle should match, since the workload's ingress is
  never idle and its samples are noise-like.
