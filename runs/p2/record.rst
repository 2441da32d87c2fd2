P2: placement after the RTL path fixes, and setup repair at placement
=====================================================================

Two placements of the trial netlist, ``SPATIAL_MACS = 4``, slow corner, 5%
derates, full uncertainty, ideal clocks.

========================  =========  ===========  =========  ================
run                       commit     clk WNS      clk TNS    failing (clk)
========================  =========  ===========  =========  ================
P1 (before the fixes)     3bc829d    -110.5 ps    -1,273 ps  72
P2a, design repair only   df5136c    -40.3 ps     -128.5 ps  17
P2b, setup repair too     203c21f    -221.6 ps    -972.7 ps  7
========================  =========  ===========  =========  ================

Hold met in all three (+21 to +29 ps), and ``hclk`` kept more than 250 ps of
setup slack.

P2a is the RTL of commit df5136c placed with design repair only. It meets
the trial netlist's bar of 5% of the period (-45 ps). Its worst path ran from
the correlator's ``beam_value`` register, placed beside the beam store's
output register, to the root product's multiplier about 80 um away. The
count of endpoints within 50 ps of failing fell from 709 to 361 against the
same flow on the older RTL.

The same flow was not stable: any change of the netlist reshuffled the
placement, and the same path moved by about 50 ps between runs, with
outliers of -150 to -340 ps. The scan stage places the design for wire
length and stitches the chains, and the timing-driven placement that follows
barely moves the registers, so a register placed badly there stays there. The
placement stage therefore now repairs setup, with ``scan_en`` held low as the
functional mode has it (commit 203c21f).

P2b, with that repair, leaves seven endpoints failing, all in one place: the
beam store's pair output register ``channel_word_0`` behind the access flags
that gate the outputs of bank 1. The flags' copies drive their 16 gates each
through a chain of small inverters with 180 to 230 ps stages, which repair at
placement did not rebuild. The clock-tree stage's repair closes them:

.. code-block:: none

   clk slow max wns 16.15 tns 0.0 failing 0      (after the clock tree)
   clk slow max wns 20.11 tns 0.0 failing 0      (routed, extracted)

So the bar of the trial netlist is met by P2a and by every stage from the
clock tree on, but not by the placement stage of the current flow. The
access flags' buffering is listed as open in the run table.
