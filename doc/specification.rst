PRACH detector specification
============================

The ``prach`` block detects NR short PRACH preambles for one 100 MHz carrier
received on a planar array of 4 x 8 antennas. For every one of the 139
preamble tones it forms 64 beams, adds the beams of all repetitions of an
occasion in a beam store, correlates every beam with up to four root
sequences, and reports every cyclic-shift window peak that clears a
programmed threshold and is a local maximum over the neighboring beams. Each
detection leaves the block as one 64-bit word.

The block is hardened flat in ASAP7 with nine SRAM macros. The compute clock
``clk`` runs at 1,105.92 MHz (904 ps), nine times the carrier's sample rate,
or in the faster speed grade at 1,228.8 MHz (813.8 ps), ten times that
rate. One layout serves both grades.
The control port runs on the fabric clock ``hclk`` at 500 MHz, asynchronous
to ``clk``. The ports, the register map and the report word are given in the
interface document (*PRACH detector interface*). This document gives the
function, the arithmetic and the timing that the reference model, the RTL and
the testbench share.

Data flow
---------

.. code-block:: none

   s_axis -> ingress -> spatial -> accumulator -> beam store (5 banks)
                                                       |
   AHB -> registers -> root store ---------------> correlator (x conj root, IFFT 256)
                                                       |
                                          detector (energy, 16 windows)
                                                       |
                                       merge (peak store, neighbor test,
                                              interpolation) -> report -> m_axis

An occasion has two phases. While it *accumulates*, tones arrive on the
ingress port, the spatial transform turns each tone into 64 beams, and the
accumulator adds them into the beam store. Once the last repetition is in, the
block *drains*: the correlator reads the store beam by beam, once for each
root, and the detector, merge and report units turn the correlator output into
report words. The ingress port keeps accepting beats during the drain and
drops them, so the front end never stalls.

Units
-----

=====================  ==========================================================
unit                   job
=====================  ==========================================================
``prach_ingress``      AXI4-Stream slave, two tone buffers of 32 complex samples,
                       beat and repetition framing, ``s_axis_tlast`` check
``prach_spatial``      4-point elevation DFT and 16-point azimuth DFT over the 8
                       columns, each product shared by four beams,
                       ``SPATIAL_MACS`` complex multiply-accumulates a cycle
``prach_accumulator``  packs the 16 beams of a row into two 256-bit words,
                       shifts, rounds and adds with saturation (read, modify,
                       write)
``prach_beam_store``   five 256x256 banks with bank-local registers
``prach_root_store``   256x128 root macro, register-port access, correlator read
``prach_correlator``   beam times conjugate root, zero pad, 256-point IFFT
``prach_detector``     energy, peak and lag in up to 16 windows
``prach_merge``        peak store of two beam rows, neighbor test, interpolation
``prach_report``       report FIFO and AXI4-Stream master
``prach_sequencer``    occasion states, configuration snapshot, drain start
``prach_registers``    AHB-Lite slave, configuration sets, counters, crossings
=====================  ==========================================================

Macros, clock gates and synchronizers sit behind wrappers (``sram_256x256``,
``sram_256x128``, ``regfile_128x64``, ``regfile_64x64``, ``clock_gate``,
``sync_bit``, ``reset_sync``).

The sizing parameter ``SPATIAL_MACS`` of ``prach_spatial`` is 8 (one beam a
cycle) or 4 (one beam every two cycles). The results are the same, only the
spatial stage's cycle count differs.

Arithmetic
----------

Every number in the datapath is a two's complement integer. Complex samples
are 16-bit I and 16-bit Q. The two helper functions below are the only
rounding and limiting rules of the block.

``rnd(x, s)``
   Shift right by ``s`` bits and round half up:
   ``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)`` for ``s > 0``, and ``x`` for
   ``s = 0``. Negative halves round toward plus infinity (``rnd(-3, 1) = -1``).

``sat(x)``
   Limit to 16 bits: ``min(32767, max(-32768, x))``.

Coefficients and twiddles are 16-bit with 15 fraction bits, made from a real
value ``v`` by ``Q(v) = min(32767, max(-32767, floor(32768 v + 0.5)))``. The
limit of 32767 keeps the table symmetric. A complex product ``(a + jb)(c + jd)``
is formed at full precision as ``(ac - bd) + j(ad + bc)``.

Input sample order
~~~~~~~~~~~~~~~~~~

Antenna ``a = 8e + c`` sits in elevation row ``e`` (0 to 3) and column ``c``
(0 to 7). A tone is 16 beats. Beat ``j`` of a tone carries antennas ``2j`` (bits
31:0) and ``2j + 1`` (bits 63:32), each with I in the low and Q in the high
half-word. A repetition is 139 tones, tone 0 first, so 2,224 beats.

Spatial transform
~~~~~~~~~~~~~~~~~

Beam ``b = 16p + q`` has elevation index ``p`` (0 to 3) and azimuth index ``q``
(0 to 15). Row ``p`` points at ``(p - 2)/4`` cycles per element in elevation and
column ``q`` at ``(q - 8)/16`` cycles per element in azimuth, so beams that are
neighbors in space are neighbors in index.

The elevation step is a 4-point DFT, which needs additions only because
``W4 = -j``:

.. code-block:: none

   S[p][c] = sum over e of x[e][c] * W4^(e (p - 2) mod 4)
   E[p][c] = sat(rnd(S[p][c], 2))            real and imaginary parts alike

with ``W4^0 = 1``, ``W4^1 = -j``, ``W4^2 = -1``, ``W4^3 = j``. ``S`` is formed
exactly (18 bits).

The azimuth step is a 16-point DFT of the 8 columns, zero padded to 16:

.. code-block:: none

   C(k)    = Q(cos(2 pi k / 16)) + j Q(-sin(2 pi k / 16))
   A[p][q] = sum over c = 0..7 of E[p][c] * C((c (q - 8)) mod 16)
   B[p][q] = sat(rnd(A[p][q], 19))            real and imaginary parts alike

``A`` is the exact sum of the eight full-precision products (36 bits). The
shift of 19 removes the 15 coefficient fraction bits and scales by 1/16. The
table ``C`` has cosines 32767, 30274, 23170, 12540, 0 and their negatives.

Because the table is symmetric, ``C(k + 4) = -j C(k)`` holds exactly, and the
coefficient of beam ``q + 4m`` in column ``c`` is ``(-j)^(mc)`` times that of
beam ``q``. One product therefore serves four beams of a row:

.. code-block:: none

   P[p][c][g]     = E[p][c] * C((c (g - 8)) mod 16)          g = 0..3
   A[p][g + 4m]   = sum over c = 0..7 of (-j)^(mc mod 4) * P[p][c][g]

A rotation by ``-j`` turns ``x + jy`` into ``y - jx``, so the four sums take the
same 36-bit values as the direct formula, and a row needs 32 products instead
of 128. The unit works through a row in four groups. Group ``g`` runs over the
columns and adds each rotated product into the accumulators of beams ``g``,
``g + 4``, ``g + 8`` and ``g + 12``, which complete together at the end of the
group. ``SPATIAL_MACS`` counts these accumulations a cycle: at 4 one complex
multiplier forms a product a cycle and a group takes 8 cycles, and at 8 two
multipliers (columns 0 to 3 and 4 to 7) take 4 cycles a group.

The unit hands the beams on one at a time, in group order within each row:
row ``p`` from 0 to 3, then group ``g`` from 0 to 3, then ``m`` from 0 to 3, so
beam ``16p + g + 4m`` (0, 4, 8, 12, 1, 5, ... 15, then 16, 20, ...). That is one
beam every two cycles at ``SPATIAL_MACS = 4`` and one a cycle at 8.

The unit's pipeline at ``SPATIAL_MACS = 4``, one register stage a row of the
table, is laid out for 813.8 ps. Selects and coefficients come from
registers loaded with the step counter's next value, so no stage starts
from the counter's decode.

==========================  ==================================================
stage                       registers
==========================  ==================================================
select                      the four antennas of the next column, the row's
                            fold select, the next coefficient's byte halves
fold                        the column ring, turned by one column a cycle
partial products            eight products of a ring entry and a coefficient
                            half (16 x 8 or 16 x 9 bits)
product of the step         their sums and differences, added at the byte
                            boundary
accumulate                  the four beams' sums of the group
hold                        the finished sums, shifted out one beam at a time
==========================  ==================================================

The select stage reads the tone buffer a cycle earlier than the fold did in
release 1.2. The buffer already shows the next tone in the cycle of a tone's
last step, and shows the current tone until its row 3 is folded, so the
reads see the same data. No stage was added, so the cycle counts of the
spatial stage and of the drain are those of release 1.2.

Accumulation
~~~~~~~~~~~~

With the programmed shift ``s`` (0 to 7), repetition ``r`` of an occasion
updates every beam ``b`` of every tone ``t``:

.. code-block:: none

   M_0[b][t] = sat(rnd(B_0[b][t], s))
   M_r[b][t] = sat(M_(r-1)[b][t] + rnd(B_r[b][t], s))      r > 0

real and imaginary parts alike. Repetition 0 writes without reading, so the
store needs no clearing between occasions.

Since the four beams of a group straddle both store words of a row
(``q < 8`` and ``q >= 8``), the accumulator holds both words of a row at once.
The first beam of a row (``q = 0``) starts the reads of words ``8t + 2p`` and
``8t + 2p + 1``, each beam is added into its lane as it arrives, and each word
is written back once its last beam has been added. The beam store layout below
is not affected by the order of the beams.

Beam store layout
~~~~~~~~~~~~~~~~~

A store word holds the 8 beams ``8m`` to ``8m + 7`` of one tone. Word address
``w = 8t + floor(b/8)`` runs from 0 to 1,111. Bank ``floor(w / 256)`` holds it
at row ``w mod 256``, so banks 0 to 3 are full and bank 4 holds 88 words. Beam
``b`` sits at bits ``32 (b mod 8) + 15 .. 32 (b mod 8)`` (I) and the 16 bits
above them (Q).

Correlation
~~~~~~~~~~~

The root store word ``k`` (tone 0 to 138) holds roots 0 to 3, root ``r`` at bits
``32r + 15 .. 32r`` (I) and the 16 bits above them (Q). The frame of root ``r``
and beam ``b`` is

.. code-block:: none

   X[k] = sat(rnd(M[b][k] * conj(R_r[k]), 15))    k = 0 .. 138
   X[k] = 0                                        k = 139 .. 255

with ``M`` the accumulated beam after the occasion's last repetition, and
``(a + jb) conj(c + jd) = (ac + bd) + j(bc - ad)``.

Inverse transform
~~~~~~~~~~~~~~~~~

The 256-point inverse transform is a radix-2^2 decimation-in-frequency
pipeline of eight butterfly stages, grouped in four pairs ``g = 0..3``. Pair
``g`` works on blocks of ``L = 256 / 4^g`` samples, with ``h1 = L/2`` and
``h2 = L/4``, on every block of the frame in turn:

1. First butterfly, for ``i = 0 .. h1 - 1``, with ``u = x[i]`` and
   ``v = x[i + h1]``:
   ``x[i] = sat(rnd(u + v, 1))`` and ``x[i + h1] = sat(rnd(u - v, 1))``.
2. Second butterfly, on each half ``o = 0`` and ``o = h1`` of the block, for
   ``i = 0 .. h2 - 1``, with ``u = x[o + i]`` and ``v = x[o + i + h2]``. In the
   half ``o = h1`` the term ``v`` is first multiplied by ``+j``, which is exact
   because the sum is formed at 17 bits before the shift:
   ``x[o + i] = sat(rnd(u + v', 1))`` and ``x[o + i + h2] = sat(rnd(u - v', 1))``, where
   ``v' = v`` for ``o = 0`` and ``v' = jv = -Im(v) + j Re(v)`` for ``o = h1``.
3. Twiddle, for pairs ``g = 0, 1, 2``: the sample at block position
   ``o1 h1 + o2 h2 + i`` (``o1, o2`` in {0, 1}) is replaced by
   ``sat(rnd(x * T(4^g i (o1 + 2 o2) mod 256), 15))``, with
   ``T(m) = Q(cos(2 pi m / 256)) + j Q(sin(2 pi m / 256))``. Every sample passes
   the multiplier, including those with ``m = 0`` (``T(0) = 32767``).

Every butterfly halves, so the transform scales by 1/256 in all. A butterfly
result can still reach 32768 (``rnd(32767 + 32768, 1)``, for example with
``x[0] = 32767`` and ``x[128] = -32768``), so every butterfly output is limited
to 16 bits, which keeps the delay lines at 16 bits a part. The last pair has
no twiddle. The
output leaves in bit-reversed order: the sample at output position ``n`` is the
transform value of lag ``bitrev8(n)``.

Energy and windows
~~~~~~~~~~~~~~~~~~

The energy of lag ``n`` is ``P[n] = Re(y)^2 + Im(y)^2``, exact in 32 unsigned
bits (at most 2^31).

The configuration gives the number of windows ``W`` (1 to 16), one window
length ``Lw`` (1 to 256) and a start lag ``start_w`` for each window. Lag ``n``
belongs to window ``w < W`` when ``(n - start_w) mod 256 < Lw``. Windows may
overlap. The peak of window ``w`` is the largest ``P[n]`` over its lags, and
its lag is the offset ``d = (n - start_w) mod 256`` of that maximum. Among equal
energies the smallest offset wins.

Neighbor test
~~~~~~~~~~~~~

For root ``r``, window ``w`` and beam ``(p, q)``, let ``P(p, q)`` be the window
peak. Azimuth neighbors wrap around (column 15 and column 0 are neighbors).
Elevation neighbors do not wrap. The beam is a detection when all of these
hold:

- ``P(p, q) >= THRESHOLD``
- ``P(p, q) > P(p, q - 1 mod 16)`` and ``P(p, q) >= P(p, q + 1 mod 16)``
- ``p = 0`` or ``P(p, q) > P(p - 1, q)``
- ``p = 3`` or ``P(p, q) >= P(p + 1, q)``

The strict and non-strict comparisons make one beam of a group of equal peaks
win, so a flat peak is reported once. A row of 16 equal peaks is not
reported, because azimuth wraps and no beam of the row beats its left
neighbor.

Interpolation
~~~~~~~~~~~~~

Each detection carries an azimuth and an elevation offset in 1/32 of a beam,
from a parabola through the peak and its two neighbors along that axis. With
the center ``Pc``, the lower neighbor ``Pl`` and the upper neighbor ``Pu``:

.. code-block:: none

   D      = 2 Pc - Pl - Pu
   N      = |Pu - Pl|
   offset = 0                                    if D = 0
          = sign(Pu - Pl) * floor(16 N / D)      otherwise

In azimuth ``Pl = P(p, q - 1)`` and ``Pu = P(p, q + 1)``, both wrapping. In
elevation ``Pl = P(p - 1, q)`` and ``Pu = P(p + 1, q)``, where a neighbor
outside rows 0 to 3 counts as 0. Because ``Pc`` is at least as large as both
neighbors, ``N <= D`` and the offset lies in -16 to 16. The quotient comes from
a 5-bit restoring division of ``16 N`` by ``D``.

Report order
~~~~~~~~~~~~

Reports of one occasion leave in the order of the roots. Within a root the
beams are evaluated in the order below, and within a beam the windows in
ascending order. Beam ``(p, q)`` of rows 0 to 2 is evaluated once beam
``(p + 1, q)`` is out of the detector. Beam ``(3, q - 1)`` of row 3 is
evaluated once ``(3, q)`` is out, and the four beams that wait for ``(3, 15)``
come last:

.. code-block:: none

   (0,0) .. (0,15)   (1,0) .. (1,15)   (2,0)  (2,1)
   (2,2) (3,1)   (2,3) (3,2)   ...   (2,14) (3,13)
   (2,15) (3,0) (3,14) (3,15)

Beam ``(3, 0)`` is evaluated right after ``(2, 15)`` because it needs ``(2, 0)``
from the peak store, and the next root's beam ``(0, 0)`` is written over that
entry. The next root's ``(0, 0)`` is written only after ``(3, 0)`` has read it.

Occasion sequence
-----------------

The sequencer has four states.

==============  =================================================================
state           meaning
==============  =================================================================
``IDLE``        no occasion; beats are accepted and dropped
``ARMED``       ``occasion_start`` seen, the configuration snapshot taken; the
                first beat starts repetition 0
``ACCUMULATE``  repetitions arrive and are added into the beam store
``DRAIN``       the correlator reads the store; beats are accepted and dropped
==============  =================================================================

A pulse on ``occasion_start`` in ``IDLE`` copies the committed configuration
into the compute side's shadow registers and enters ``ARMED``. The occasion
then takes ``REPETITIONS`` repetitions of 2,224 beats. When the last word of
the last repetition is in the beam store, the sequencer enters ``DRAIN``. The
drain runs root by root and, within a root, beam by beam (``b = 0..63``), one
256-cycle frame each, so it takes ``ROOTS x 64 x 256`` cycles. ``DRAIN`` ends,
and the sequencer returns to ``IDLE``, when the last report of the occasion has
left the merge unit. The ``OCCASIONS`` counter then counts one.

Error cases
~~~~~~~~~~~

==================================  ===========================================  ======================
case                                action                                       counter
==================================  ===========================================  ======================
``occasion_start`` in ``ARMED`` or  the unfinished occasion is abandoned: tone   ``ABANDONED``
``ACCUMULATE``                      buffers and spatial pipeline are cleared, a
                                    new snapshot is taken, the new occasion
                                    starts at repetition 0 in ``ARMED``
``occasion_start`` in ``DRAIN``     ignored; the drain finishes                  ``STARTS_IGNORED``
beat in ``IDLE`` or ``DRAIN``, or   accepted and dropped                         ``BEATS_DROPPED``
after the occasion's last
repetition
``s_axis_tlast`` on a beat that is  counted only; the framing follows the beat   ``TLAST_ERRORS``
not beat 2,223 of a repetition, or  count
missing on beat 2,223
root write during ``DRAIN``         performed in the zero-pad cycles of the      ``ROOT_WRITES_IN_DRAIN``
                                    current frame; frames that start after it
                                    use the new value
report with the report FIFO full    the older of the two waiting words is        ``REPORTS_DROPPED``
                                    dropped
==================================  ===========================================  ======================

A dropped beat is counted once per beat.

``occasion_start`` is registered at the port, so it acts at the end of the
cycle after its pulse. Beats accepted in the cycle of the pulse and in the
next cycle still belong to the state before it: in ``IDLE`` they are dropped
and counted, and in ``ARMED`` or ``ACCUMULATE`` they go with the abandoned
occasion. The new occasion's repetition 0 starts with the first beat after
that. The
``s_axis_tlast`` check runs on the beats that an occasion takes, those of the
two cycles of an abandoning pulse included, and counts a missing
``s_axis_tlast`` once on beat 2,223 and an early one once on each beat that
carries it.

Report path
~~~~~~~~~~~

A detection enters a one-word holding register, and the word held before it
moves into the report FIFO of 16 words. When the FIFO is full at that moment,
the held word is dropped and counted, and the new detection takes its place.
When the occasion's last detection has been evaluated, the held word is marked
with ``m_axis_tlast`` and waits for room in the FIFO, so a word marked last is
never dropped. An occasion without detections sends nothing. The
drain never waits for the report port, so its time does not depend on
``m_axis_tready``.

The FIFO counts as full when it holds 16 words at the start of the cycle, so a
word that leaves on ``m_axis`` in the same cycle does not make room. This keeps
``m_axis_tready`` out of the push logic.

A detection that arrives while the previous occasion's last word still waits
for room is dropped and counted, because that word is kept. When it is its
own occasion's last detection, every detection of that occasion has been
dropped, and the occasion sends no word. For example, with ``m_axis_tready``
low from before one occasion's drain until the next occasion has returned to
``IDLE``, the second occasion sends nothing. Framing by ``m_axis_tlast`` is
kept either way: an occasion is delivered up to its last word, or it sends
nothing.

Occasion timing
~~~~~~~~~~~~~~~

The ingress takes the 16 beats of a tone into the free tone buffer.
``s_axis_tready`` follows the rule under the port table of the *PRACH
detector interface*. At
``SPATIAL_MACS = 8`` the spatial stage takes 64 cycles a tone, so a repetition
takes 139 x 64 = 8,896 cycles, and 17,792 cycles at ``SPATIAL_MACS = 4``.

The testbench measures two figures at the ports.

``spatial_cycles``
   The cycles of ``clk`` between the accepted ``s_axis_tlast`` beats of
   repetitions 0 and 1, with ``s_axis_tvalid`` high on every cycle. It is at
   most 8,896 at one beam a cycle and 17,792 at half rate.

``drain_cycles``
   The cycles of ``clk`` from the accepted ``s_axis_tlast`` beat of the last
   repetition to the accepted report word with ``m_axis_tlast``, with
   ``m_axis_tready`` high. It must be at most 70,000.

The drain budget with four roots is 65,536 cycles of frames, about 80 of
spatial and accumulator pipeline before the first frame, about 300 of IFFT
and detector latency, and 512 cycles for the four evaluations that follow the
last beam, plus the divider and report latency. That comes to about 66,500
cycles, inside the 70,000 of the specification with margin for the report
port. The next occasion can start about 79,000 cycles after the last tone, so
the beam store is free again in time.

Clocks and resets
-----------------

``clk`` (904 ps, or 813.8 ps in the faster grade) clocks everything but the
AHB-Lite slave, its configuration sets and its side of the crossings, which
run on ``hclk`` (2.0 ns). The two clocks are asynchronous and meet only in
the crossings below.

``rst_n`` goes through ``reset_sync`` (asynchronous assertion, release on
``clk``) and then through two plain ``clk`` flip-flops, so that both the
assertion and the release of the internal reset are synchronous and timed.
Every ``clk`` register resets synchronously from that signal. ``hresetn`` is
released on an ``hclk`` edge by the bus's reset controller, and the ``hclk``
domain uses it directly as its synchronous reset, so the slave answers the
first transfer after the release.

Clock gates
~~~~~~~~~~~

Two phase gates clock the accumulate units (``clk_front``) and the drain
units (``clk_back``). Below them and on the free clocks, every bank of
registers that loads under one enable and is idle for most edges has a gate
of its own, written beside its registers, in place of a hold mux. A gated
register loads on every edge of its gated clock. A unit behind a phase gate
keeps its counts while its clock is stopped, so a count that a start pulse
aligns (the inverse transform's positions at its ``sync``, the drain's root
at ``drain_start``) takes the aligned value in the pulse's own cycle, not
the value left from the previous occasion. The gates take their test
enable from ``scan_en``, so every gate is open in shift, and the gated
registers stay in their chains.

A bank whose registers reset synchronously has the domain's reset ORed into
its gate's enable, so that a reset reaches it through a closed gate. A bank
that is held through a reset of its own domain is gated by its load
condition alone, because a reset must never change what the other side is
about to take (the crossing's held fields, the read data held on ``clk``).
Banks without a reset take no reset term either.

.. list-table::
   :header-rows: 1
   :widths: 30 30 28 12

   * - gate (clock ``clk`` unless named)
     - bank (flip-flops)
     - enable
     - reset term
   * - ``u_gate_front`` (clk)
     - spatial transform, accumulator
     - accumulate phase
     - yes
   * - ``u_gate_back`` (clk)
     - correlator, detector, merge
     - drain phase
     - yes
   * - ingress ``slot[j].u_gate_slot`` (16)
     - fill slot j (64)
     - beat written into slot j
     - no
   * - ingress ``u_gate_copy``
     - hold buffer, its tone and repetition (1,036)
     - copy into the hold buffer
     - no
   * - ingress ``u_gate_tone``
     - tone and repetition counts, done (13)
     - last beat of a tone
     - yes, and flush
   * - sequencer ``u_gate_snapshot``
     - occasion snapshot (184)
     - occasion taken
     - yes
   * - spatial ``u_gate_issue``
     - issued tone and repetition (12)
     - tone started
     - no
   * - spatial ``u_gate_group``
     - group registers (16)
     - last product of a group
     - no
   * - spatial ``u_gate_hold_shift``
     - holding registers 0 to 2 (102)
     - load or shift out
     - no
   * - spatial ``u_gate_hold_load``
     - holding register 3 and output tags (50)
     - load
     - no
   * - accumulator ``u_gate_entry``, ``u_gate_exit``
     - entry and exit row and final flag (11 each)
     - row start at the entry, at the exit
     - no
   * - accumulator ``u_gate_low_ring``, ``u_gate_high_ring``
     - low and high word lanes (256 each)
     - capture or turn of the ring
     - no
   * - root store ``u_gate_port``
     - port write data and root word (160)
     - last step of a port access
     - no
   * - root store ``u_gate_word``
     - read word (128)
     - correlator read or port step
     - no
   * - root store ``u_gate_root``
     - correlator root word (32)
     - correlator read, third stage
     - no
   * - detector ``g_window[w].u_gate_held`` (16)
     - held peak and offset of window w (40)
     - end of a frame
     - no
   * - detector ``u_gate_frame_tags``
     - frame tags (9)
     - end of a frame
     - yes
   * - merge ``u_gate_frame``
     - frame row, column, root and last flag (9)
     - frame taken
     - yes
   * - merge ``u_gate_job``
     - job fields (16)
     - job start or job running
     - yes
   * - merge ``u_gate_lower``, ``u_gate_left``, ``u_gate_right_upper``, ``u_gate_center``
     - the five operands and the center's tags (180)
     - operand read for its slot
     - no
   * - merge ``u_gate_window``
     - window registers (67)
     - operands valid
     - no
   * - merge ``u_gate_report``
     - report word (64)
     - last divide step
     - no
   * - divider ``u_gate_numerator``, ``u_gate_remainder``, ``u_gate_divisor`` (two dividers)
     - numerator (33), remainder and quotient (36), divisor (36)
     - prepare, load or step, load
     - no
   * - report ``slot[k].u_gate_slot`` (15)
     - FIFO word k (65)
     - push into slot k
     - no
   * - report ``u_gate_hold``
     - holding register (64)
     - detection taken
     - no
   * - report ``u_gate_out``
     - output register (64)
     - output load
     - yes
   * - registers ``u_gate_address``, ``u_gate_config``, ``u_gate_length``, ``u_gate_threshold``, ``g_window_start[w].u_gate_word`` (4), ``u_gate_read`` (hclk)
     - address phase (13), configuration (15), window length (9), threshold (32), window start (4 x 32), bus read data (32)
     - address phase, the write strobe of each register, read answered
     - yes (``hresetn``)
   * - registers ``u_gate_held`` (hclk)
     - held type, address and data (45)
     - request raised
     - no
   * - registers ``u_gate_held_config`` (hclk)
     - held configuration copy (184)
     - commit request raised
     - no
   * - registers ``u_gate_read_data``
     - read data held for the bus (32)
     - status read or root read answered
     - no
   * - registers ``u_gate_committed``
     - committed configuration (184)
     - commit taken
     - yes
   * - counters ``g_counter[i].u_counter.u_gate_count`` (8)
     - event count (16)
     - count or clear
     - yes

The detector's running peak and its offset keep their hold muxes, because
their enable is the 32-bit new-maximum compare in the same cycle and would
reach a gate too late. Registers that load on every edge of their phase (the
inverse transform's pipeline, the bank select registers, the port registers)
and control registers of fewer than eight flip-flops stay as they are. The
macros keep the clock of their phase, because a macro's view charges its
clock pin on every edge whatever the chip enable.

Crossings
~~~~~~~~~

==========================  ===================================================
crossing                    scheme
==========================  ===================================================
configuration commit        four-phase request and acknowledge. The ``hclk``
                            side changes its held copy only while the
                            handshake is idle, and the ``clk`` side copies it
                            when it takes the request
register-port access        four-phase request and acknowledge with held
(roots, status, counters)   address, data and type on ``hclk`` and held read
                            data on ``clk``
reset flags                 each domain raises a flag in reset and keeps it
                            until the other side has acknowledged it
``rst_n``                   ``reset_sync``, then two plain flip-flops
==========================  ===================================================

Three flip-flops synchronize into ``clk`` and two into ``hclk``. Held fields
are not reset. A request or acknowledge is never a toggle, because a reset of
one side alone would leave toggles unequal. The compute side holds back its
acknowledge of the ``hclk`` reset flag until an access that it has already
taken has finished, so the first access after ``hresetn`` cannot meet an old
one. The clk-side events are registered on arrival, so a counter counts one
cycle after its event.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone
   The sequencer returns to ``IDLE``, the tone buffers, the pipelines, the
   report FIFO and the counters clear, ``s_axis_tready`` and ``m_axis_tvalid``
   are low, and the compute side's committed configuration returns to its
   reset values, so software commits again. An AHB access that waits on the
   compute side ends with ERROR, and register-port accesses get ERROR until
   the compute side's reset flag has been acknowledged (``READY`` in the
   ``CONTROL`` register). Local registers answer as usual. The root store
   macro keeps its contents.

``hresetn`` alone
   The staging registers return to their reset values. The compute side keeps
   its committed configuration and its shadow registers and finishes its
   occasion. An access that the compute side has already accepted completes.
   The first register-port access after the release waits (wait states) until
   that access has finished and the reset flag has been acknowledged.

Port budgets
------------

The port budgets of the functional mode are the specification's: 360 ps on
``s_axis``, 410 ps on ``m_axis``, 1.1 ns on AHB-Lite and ``hresetn`` (on
``hclk``), and 450 ps on ``occasion_start``, each counted from the mean clock
arrival at the registers, with minimum delays of 0. They are the neighbors'
own times, so they stay the same in both speed grades, and at 813.8 ps the
block keeps 90.2 ps less of each port path. The budgets below fill in what
the limits leave open.

============================  ======  ============  ====================================
ports                         mode    budget        reason
============================  ======  ============  ====================================
``scan_in``, ``scan_out``     func    450 ps        about half the compute period, on the
                                                    clock of the chain (chain 7 on
                                                    ``hclk``); ``scan_en`` on both clocks
every timed port              shift   3.0 ns        the tester drives and samples within
                                                    3 ns of the 10 ns edge
``rst_n``                     all     one ``clk``   asynchronous; a maximum delay keeps
                                                    period bound  its wire short
============================  ======  ============  ====================================

Every port, the clocks included, is driven by an x4 RVT buffer
(``BUFx4_ASAP7_75t_R``) and loaded with 4 fF. Both neighbors launch and
capture through a port buffer of the same library, and we take x4 rather
than the x8 that is allowed, so that no path counts on a strong driver at the
boundary. The load is such a buffer's input (about 0.6 fF) plus about 20 um
of wire at 0.17 fF/um across the abutment. In the functional mode
``scan_en`` is held at 0.

Floorplan
---------

The outline is a 3:1 strip between the front end (north) and the fronthaul
packetizer (south), at 54% starting utilization. For the netlist of release
1.3, synthesized for 813.8 ps, that is 372.816 x 124.200 um, and the outline
stays fixed at that size from then on (release 1.2 had 371.520 x 123.660 um,
release 1.1 375.408 x 125.280 um and release 1.0 392.256 x 130.680 um). The ingress pins lie on the
north edge over the spatial zone, the report pins on the south edge under
zone D, and the control, strobe, clock, reset and scan pins on the west edge.
Signals route on M1 to M7. M8 and M9 carry only the power mesh, which is fed
over the block's M9 pins.

.. code-block:: none

    north: s_axis_* over zone B
    +------+-------------+---------------------------------------+------------------+
    | A    | B           | C  bank registers, hold buffers,       | D                |
    | AHB, | ingress,    |    read and write buses                | root, regfiles,  |
    | regs,| spatial,    |---------------------------------------| peak store,      |
    | CDC  | accumulator |  [0]|ch|[1]  [2]|ch|[3]  [4]           | correlator,      |
    |      |             |  banks flush with the south edge       | detector, merge  |
    +------+-------------+---------------------------------------+------------------+
    west: clocks, resets, AHB, occasion_start, scan          south: m_axis_* under D

The beam-store banks (33.25 x 84 um each) sit flush with the south edge in
pairs mirrored about the vertical axis (``MY``), so that two banks share one
pin channel. Pin channels and gaps under 14 um are placement blockages, used
only for routing, because their rows would get no tap cells. No macro is
rotated. The outline and the zone widths are derived in the integration
notes from the synthesis of release 1.1, and every pin's place in the order of
its bus is given there too.
