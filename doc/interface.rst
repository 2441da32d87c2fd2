PRACH detector interface
========================

This document gives what is seen at the ports and registers of ``prach``:
every port, the register map, the AHB-Lite responses, the report word, and
the outcome wherever two requests can meet on one address or resource. The
function and arithmetic are in the *PRACH detector specification*.

Ports
-----

=======================  ===  =====  ======  ===============================================
port                     dir  width  clock   description
=======================  ===  =====  ======  ===============================================
``clk``                  in   1              compute clock, 904 ps or 813.8 ps
``rst_n``                in   1      async   compute reset, active low
``hclk``                 in   1              fabric clock, 2.0 ns
``hresetn``              in   1      hclk    fabric reset, active low, released on ``hclk``
``s_axis_tdata``         in   64     clk     two antenna samples a beat
``s_axis_tvalid``        in   1      clk
``s_axis_tready``        out  1      clk     low in reset, and as given below
``s_axis_tlast``         in   1      clk     last beat of a repetition
``m_axis_tdata``         out  64     clk     one detection
``m_axis_tvalid``        out  1      clk     low in reset
``m_axis_tready``        in   1      clk
``m_axis_tlast``         out  1      clk     last report of an occasion
``ahb_hsel``             in   1      hclk
``ahb_haddr``            in   12     hclk    byte address
``ahb_htrans``           in   2      hclk
``ahb_hwrite``           in   1      hclk
``ahb_hsize``            in   3      hclk    only 2 (word) is accepted
``ahb_hburst``           in   3      hclk    not used; bursts are taken beat by beat
``ahb_hprot``            in   4      hclk    not used
``ahb_hwdata``           in   32     hclk
``ahb_hready``           in   1      hclk
``ahb_hreadyout``        out  1      hclk
``ahb_hrdata``           out  32     hclk
``ahb_hresp``            out  1      hclk    ERROR = 1
``occasion_start``       in   1      clk     one-cycle pulse from the frame timer
``scan_en``              in   1              scan shift enable, 0 in functional mode
``scan_in``              in   8              scan chain inputs
``scan_out``             out  8              scan chain outputs
=======================  ===  =====  ======  ===============================================

``s_axis_tready`` is registered and decided a cycle ahead, as if the cycle
before had taken a beat. After the cycle that takes a tone's 16th beat it is
low for 3 cycles, and then for as long as both tone buffers are full, except
after the last beat of the last repetition, when it is low for at most 2
cycles and then high. While a tone lacks only its last beat, a cycle with
``s_axis_tready`` high and no beat is followed by one cycle with it low.

The edges below count the first ``clk`` edge after a change of ``rst_n`` as
the first. The compute logic enters reset on the second edge after ``rst_n``
falls and leaves it on the fourth edge after ``rst_n`` rises.
``s_axis_tready`` falls on the second edge after ``rst_n`` falls and
``m_axis_tvalid`` on the third. ``s_axis_tready`` rises on the fifth edge
after ``rst_n`` rises, and an ``occasion_start`` sampled on that edge or later
is taken. ``READY`` can still read 1 for up to 3 ``clk`` and 3 ``hclk`` cycles
after ``rst_n`` falls, so software that has just reset the compute side waits
that long before it polls ``READY``.

Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``. In the RTL the scan
outputs are tied low and the chains are inserted in the layout.

Ingress beat
~~~~~~~~~~~~

==========  ======================
bits        field
==========  ======================
15:0        I of antenna ``2j``
31:16       Q of antenna ``2j``
47:32       I of antenna ``2j + 1``
63:48       Q of antenna ``2j + 1``
==========  ======================

for beat ``j`` (0 to 15) of a tone. Antenna ``a = 8e + c`` is element row
``e`` and column ``c`` of the array.

Report word
~~~~~~~~~~~

==========  ==================================================================
bits        field
==========  ==================================================================
31:0        peak energy of the window
39:32       lag: offset of the peak from the window's start lag
43:40       window
49:44       beam ``b = 16p + q``
51:50       root
57:52       azimuth offset, signed, in 1/32 beam (-16 to 16)
63:58       elevation offset, signed, in 1/32 beam (-16 to 16)
==========  ==================================================================

Register map
------------

Every access is a 32-bit word access. A transfer with ``ahb_hsize`` other
than 2, to an address that is not listed, or that writes a read-only register
or an out-of-range value gets a two-cycle ERROR response and changes nothing.
Local registers answer with no wait state, except word writes of ``CONFIG``
and ``WINDOW_LENGTH``, which take one wait state and then OKAY, or the
two-cycle ERROR for a value out of range. ``ahb_hwdata`` arrives 1.1 ns into
the data phase, too late to choose between OKAY and ERROR in the same cycle.
Register-port accesses (roots, status, counters and ``COMMIT`` writes) are
carried out on the compute side and answer after wait states: 7 to 14 for a
root access when the root store is free, at most 80 while a root access waits
for the zero-pad cycles of a frame, and 5 to 9 for a status or counter access
or a commit.

==============  ============================  ======  ==========  ==============================
address         name                          access  reset       description
==============  ============================  ======  ==========  ==============================
0x000 to 0x8AC  ``ROOT[k][r]``                rw      none        root ``r`` of tone ``k`` at
                                                                  ``16k + 4r``: Q in 31:16, I in
                                                                  15:0 (register port)
0xC00           ``ID``                        ro      0x50524143  block identifier
0xC04           ``CONFIG``                    rw      0x00010111  see below (staging)
0xC08           ``WINDOW_LENGTH``             rw      256         8:0, lags a window (1 to
                                                                  256). Other bits read 0, and
                                                                  a write that sets one of them
                                                                  gets ERROR
0xC0C           ``THRESHOLD``                 rw      0xFFFFFFFF  minimum peak energy
0xC10 to 0xC1C  ``WINDOW_START[i]``           rw      0           start lags of windows
                                                                  ``4i`` to ``4i + 3``, 8 bits
                                                                  each, lowest window in 7:0
0xC20           ``COMMIT``                    rw      0           a read answers at once with
                                                                  0. A write is a register-port
                                                                  access. 1 commits the staging
                                                                  set, 0 answers OKAY after one
                                                                  wait state, and any other
                                                                  value gets the two-cycle
                                                                  ERROR after one wait state
0xC24           ``CONTROL``                   ro      0           bit 0 ``READY``: the compute
                                                                  side is out of reset and its
                                                                  reset flag acknowledged
0xD00           ``STATE``                     ro      0           1:0 state (0 ``IDLE``, 1
                                                                  ``ARMED``, 2 ``ACCUMULATE``,
                                                                  3 ``DRAIN``), 7:4 repetition
                                                                  of the occasion in ``ARMED``
                                                                  (0) and ``ACCUMULATE``, 9:8
                                                                  root being drained in
                                                                  ``DRAIN``. Both fields are
                                                                  free in the other states
0xD04           ``OCCASIONS``                 rw      0           counters, 16 bits,
0xD08           ``DETECTIONS``                rw      0           saturating at 65,535; a read
0xD0C           ``REPORTS_DROPPED``           rw      0           leaves it, any write clears it
0xD10           ``BEATS_DROPPED``             rw      0           (register port)
0xD14           ``TLAST_ERRORS``              rw      0
0xD18           ``STARTS_IGNORED``            rw      0
0xD1C           ``ABANDONED``                 rw      0
0xD20           ``ROOT_WRITES_IN_DRAIN``      rw      0
==============  ============================  ======  ==========  ==============================

``CONFIG`` fields: 3:0 ``REPETITIONS`` (1 to 12), 6:4 ``SHIFT`` (0 to 7), 10:8
``ROOTS`` (1 to 4), 20:16 ``WINDOWS`` (1 to 16). Other bits read 0, and a write
that sets one of them gets ERROR. The reset value gives 1 repetition, shift 1, 1 root and 1 window.

``DETECTIONS`` counts every detection the merge unit produced, dropped ones
too. ``STATE`` is read live and is stale by the time the read completes.

Configuration sets
~~~~~~~~~~~~~~~~~~

Software writes the staging registers (``CONFIG`` to ``WINDOW_START``) and
then ``COMMIT``. The commit moves the whole staging set to the compute side in
one handshake, and the ``COMMIT`` write completes once the compute side holds
the new set. Each occasion runs with the set that the compute side held when
its ``occasion_start`` arrived. The root coefficients are not part of the set:
they are read from the root store during the drain.

AHB-Lite responses
~~~~~~~~~~~~~~~~~~

- ``IDLE`` and ``BUSY`` transfers get a zero-wait OKAY.
- Local registers answer in the data phase with no wait state.
- Register-port accesses hold ``ahb_hreadyout`` low until the compute side has
  finished, then answer OKAY with the read data.
- A register-port access while ``READY`` is low gets ERROR, and so does one
  that is waiting when the compute side's reset begins.
- After ``hresetn`` the first register-port access waits, with wait states,
  until an access that the compute side accepted before the reset has
  finished. ``READY`` reads 0 for a read whose address phase is sampled on
  one of the first two ``hclk`` edges with ``hresetn`` high, while the
  synchronizers settle, and a register-port access in those cycles waits
  instead of getting ERROR.

Where requests meet
-------------------

=========================================  ================================================================
requests                                   outcome
=========================================  ================================================================
root write against the correlator's        the write is a read, merge and write of the tone's word in
reads during a drain                       the zero-pad cycles (139 to 255) of the current frame. Frames
                                           that start after it use the new value, earlier ones the old
                                           one, and ``ROOT_WRITES_IN_DRAIN`` counts it
root write against another root of the     cannot meet: the register port carries one access at a time,
same tone                                  and the read, merge and write keeps the other three roots
``COMMIT`` against ``occasion_start``      the occasion takes the set that the compute side held in the
                                           cycle of ``occasion_start``. After the ``COMMIT`` write has
                                           completed, every later occasion takes the new set. While the
                                           commit is in flight the order is free, but the set is always
                                           whole, never mixed
``occasion_start`` during ``ARMED`` or     the unfinished occasion is abandoned and the new one starts
``ACCUMULATE``                             (``ABANDONED``)
``occasion_start`` during ``DRAIN``        ignored (``STARTS_IGNORED``); the drain finishes
beats with no occasion armed               accepted and dropped (``BEATS_DROPPED``)
a beat in the cycle of ``occasion_start``   the beat belongs to the state before the start (see the
or the cycle after it                      specification's Error cases); the new occasion's
                                           repetition 0 begins with the next beat
misplaced ``s_axis_tlast``                 counted (``TLAST_ERRORS``); framing follows the beat count
full report FIFO                           the older waiting word is dropped (``REPORTS_DROPPED``) and the
                                           drain does not wait. An occasion's last word waits for room
                                           and is kept, and a detection that arrives while it waits is
                                           dropped and counted instead (see the specification's Report
                                           path)
counter read against its increment         the read returns the value before or after the increment;
                                           the order is free. A clearing write that meets an increment
                                           in the same cycle leaves 0
``rst_n`` against a waiting access         ERROR response
``hresetn`` against an accepted access     the access completes on the compute side; the next access
                                           waits for it. A request that the compute side took within
                                           about three ``clk`` cycles before ``hresetn`` is still
                                           carried out (a root write, for example), although the bus
                                           transfer was cut
``rst_n`` right after an acknowledge       the access can end OKAY on the bus while the compute side
                                           resets; after a ``COMMIT`` that ends so, the committed set
                                           is back at its reset values
``occasion_start`` against ``acc_done``    the occasion is abandoned (``ABANDONED``)
or ``occasion_end`` in the same cycle      in ``ACCUMULATE``; in ``DRAIN`` the start is ignored
                                           (``STARTS_IGNORED``) and the block returns to ``IDLE``
two masters                                not possible: AHB-Lite has one master
=========================================  ================================================================
