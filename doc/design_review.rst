Design review
=============

The block plan was reviewed before any design work by reviewers who had only
the requirements and the plan. Each row below is a case that failed on the
plan as first written, with its fix and the test or run that covers it. A
second review of the plan added R-14 to R-17. Runs are the testbench runs
(``+test=NAME``) and the flow's stages. The area recovery of release 1.1 was
reviewed in the same way before its design work, which added R-18 to R-20,
and so were the clock gates of release 1.2, which added R-21, and the faster
speed grade of release 1.3, which added R-22 to R-25, and the spare cells
and metal-only ECO stage of release 1.4, which added R-26 to R-30, and the
port registers and the ECO stage's clock rule of release 1.5, which added
R-31 and R-32.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - Toggle handshakes between ``hclk`` and ``clk``: ``hresetn`` alone after
       an odd number of configuration transfers leaves the toggles unequal,
       and the compute side takes the reset defaults as a new transfer. A root
       write in flight when ``hresetn`` asserts is carried out with reset
       address and data.
     - high
     - Four-phase request and acknowledge, held fields not reset, requests
       ignored while the other side's reset flag is set, a waiting access
       ends with ERROR when the compute side enters reset.
     - ``fabric_reset``, ``compute_reset``
   * - R-2
     - ``hresetn`` through a two-flop reset synchronizer: the master's first
       NONSEQ after the release meets a slave still in reset, is answered
       OKAY and lost.
     - high
     - The ``hclk`` domain uses ``hresetn`` directly as its synchronous reset,
       timed as an ``hclk`` input. Only its copy into ``clk`` is synchronized.
     - ``fabric_reset`` (access in the first cycle after the release)
   * - R-3
     - A unit whose clock gate is closed never sees a synchronous reset, so
       ``rst_n`` pulsed while the correlator is gated leaves its counters
       mid-frame.
     - high
     - Every clock gate's enable is the functional enable ORed with the
       domain's reset.
     - ``compute_reset`` (reset while the drain units are gated)
   * - R-4
     - A drain that stalls on a full report FIFO misses the 70,000-cycle
       deadline after about 3,000 cycles of ``m_axis_tready`` low, and after
       about 13,000 the next occasion overwrites the beam store mid-drain.
     - high
     - The drain never stalls. Reports that find the FIFO full are dropped
       and counted, and a word marked last is kept.
     - ``backpressure``
   * - R-5
     - A saturated beam times a 45-degree root gives 46,339, which wraps to
       -19,197 in 16 bits and removes the strongest peak. The transforms'
       products have the same headroom problem.
     - high
     - Every rounding point rounds half up and then saturates. The spatial
       transform keeps its eight products at full precision until one final
       rounding.
     - ``fullscale``, model self-test
   * - R-6
     - A configuration change of 17 writes with ``occasion_start`` after the
       fifth runs with a mix of old and new window bounds that software never
       wrote.
     - medium
     - Staging registers and a commit that moves the whole set in one
       handshake. An occasion takes the last committed set.
     - ``commit_race``
   * - R-7
     - At the first merge rate (16 windows per 256 cycles) the drain takes
       70,143 cycles before any pipeline stage is counted, over the 70,000
       deadline.
     - high
     - A window is evaluated in at most 8 cycles, and row 3 is evaluated as
       its neighbors complete.
     - ``workload`` (``drain_cycles``)
   * - R-8
     - At the first merge rate the next root's beam (0, q) is written over
       row 2 before (3, q) is evaluated, so row 3 reads the next root's peaks.
     - high
     - Follows from R-7's rate and the evaluation order of R-14.
     - ``workload`` (four roots, users in row 3 of roots 0 to 2)
   * - R-9
     - In the transform's own beam order elevation rows 0 and 3 are
       neighbors, so one user near -1/8 is reported twice with offsets that
       point the wrong way.
     - medium
     - Beams in centered order, row ``p`` at ``(p - 2)/4`` and column ``q`` at
       ``(q - 8)/16`` cycles per element.
     - ``elevation``
   * - R-10
     - The 256x128 macro has no write mask, so a 32-bit write of one root
       clears the other three roots of that tone. Peak-store entries paired
       across row parities clobber each other the same way.
     - medium
     - Root writes are a read, merge and write on the compute side in the
       zero-pad cycles. A peak-store word holds two windows of one beam.
     - ``registers`` (read-back of the other roots)
   * - R-11
     - About 1,700 macro inputs need several hold buffers each at the fast
       corner, 5,000 to 9,000 cells that do not exist at synthesis, so a
       sizing choice from the synthesized count overshoots 50,000 placed
       cells by 16 to 26%.
     - medium
     - The synthesized count is carried to a placed estimate with a line for
       hold and clock buffers, and the choice is confirmed after the first
       clock tree and hold repair.
     - sizing table in the integration notes
   * - R-12
     - Pin channels between beam-store banks of about 10 um get no tap cells,
       yet the plan put scan flops and hold buffers in them.
     - medium
     - Pin channels and narrow gaps are placement blockages. Bank registers
       and hold buffers sit in the band above the banks.
     - floorplan check, ``signoff --early`` taps
   * - R-13
     - Zone B held about 5,100 um2 of cells in 55 x 130 um, 71% before growth,
       while zone A was 8% full.
     - medium
     - Zones of about 20, 65, 215 and 100 um, sized again from the first
       placement.
     - placement run record
   * - R-14
     - Root 0's beam (3, 15) completes at T. Evaluated in the plan's order,
       (3, 0) runs from T + 384 to T + 512, but root 1's beam (0, 0) is
       written over (2, 0) at T + 256, so (3, 0) is compared with root 1's
       energies.
     - high
     - After (3, 15) completes the order is (2, 15), (3, 0), (3, 14),
       (3, 15), and the next root's (0, 0) is written only after (3, 0) has
       read (2, 0).
     - ``workload`` (row 3 of roots 0 to 2 against the model)
   * - R-15
     - After ``hresetn`` an access that the compute side accepted earlier is
       still running, its acknowledge is low, and the first new access
       overwrites the held fields. The old write then corrupts the new
       access, or its acknowledge completes the new read with wrong data.
     - high
     - Each domain keeps its reset flag set after the release until the
       other side has finished or cancelled its old access, lowered its
       handshake and acknowledged the flag. Register-port accesses wait
       until then.
     - ``fabric_reset`` (reset during a waiting root write)
   * - R-16
     - ``reset_sync`` asserts asynchronously, and its output fed synchronous
       resets and clock-gate enables, so a reset edge near a clock edge could
       leave neighbors metastable or make a runt clock pulse. Timing does not
       cover that path.
     - medium
     - ``reset_sync`` is followed by two plain ``clk`` flip-flops, and only
       their output drives synchronous resets, port gating and clock-gate
       enables, so assertion is synchronous and timed too.
     - RTL structure (top level), ``compute_reset``
   * - R-17
     - Twelve repetitions programmed, eleven delivered: a sequencer that
       starts only from idle adds the next occasion's first repetition to the
       old eleven and reports the mixture.
     - medium
     - ``occasion_start`` during ``ARMED`` or ``ACCUMULATE`` abandons the
       occasion, clears the tone buffers and pipeline, takes a new snapshot,
       restarts at repetition 0 and counts ``ABANDONED``.
     - ``errors``
   * - R-18
     - Shared azimuth products with a beam-store layout that follows the
       product groups (word 0 of a row holding beams 0, 4, 8, 12, 1, 5, 9, 13)
       and a drain in storage order: row 3 drains as q = 0, 4, 8, ..., so
       (3, 3) is evaluated against (3, 2) and (3, 4) slots that still hold
       row 1, and reports leave in an order that the model does not give.
     - high
     - The accumulator holds both words of a row at once. The store layout
       (word 8t + b/8, entry b mod 8) and the drain order b = 0 to 63 stay,
       so the correlator, detector and merge are unchanged.
     - ``prach_accumulator`` unit bench (beams in group order, store
       contents), ``workload``
   * - R-19
     - The merge order in the plan evaluated (3, 0) last, from T + 384 to
       T + 512 after (3, 15) completes at T, while the next root's (0, 0) is
       written over (2, 0) at T + 256.
     - medium
     - None needed in the design. The plan was stale: the specification and
       R-15 already order (2, 15), (3, 0), (3, 14), (3, 15) and hold the next
       root's (0, 0) until (3, 0) has read (2, 0).
     - ``workload`` (row 3 of roots 0 to 2 against the model)
   * - R-20
     - A slew cure judged on a netlist without fractional-drive cells passes,
       the buffers of the 150 ps limit go, and then xp33 gates that
       synthesis picks on the same nets give about three times the slew
       (140 ps becomes about 420 ps), the chains of run P2b again with no
       limit left.
     - medium
     - The cure is judged on a netlist synthesized with the final list of
       barred cells. Every net driven by a fractional-drive cell or an x1
       inverter keeps the 150 ps limit, by a larger size of its driver or,
       where the family has none, a buffer.
     - run P4 (``weak_slew.txt`` in the placement reports)
   * - R-21
     - Clock gates at the register enables, each enabled by its load
       condition ORed with the domain's reset. The crossing's held address,
       data and type are kept through a reset on purpose (R-1). A root write
       is taken on the ``clk`` side, ``hresetn`` asserts after the ``hclk``
       edge that loaded them, and at the next ``hclk`` edge the open gate
       loads whatever the idle master drives while ``clk`` is still reading
       them, so a wrong word is written to a wrong root address. The same
       holds for ``rst_n`` against the read data held on ``clk``, and for a
       committed set held through an ``hclk`` reset.
     - high
     - The reset goes only into the gates of banks whose registers reset
       synchronously. Banks held through a reset are gated by their load
       condition alone, or keep their muxes.
     - ``prach_registers`` unit bench (each domain reset alone one edge after
       the request and after the acknowledge of a root write, a root read
       and a STATE read, then every root read back), ``fabric_reset``
   * - R-22
     - The plan judged every path at an ideal-clock placement. The report
       output register's gate, enabled from ``m_axis_tready``, has +88.8 ps
       at 904 ps in run R5 and about -1.4 ps at 813.8 ps, but an ideal-clock
       placement overstates it by the gate's subtree insertion (58 to 210 ps
       in R5), so the rule would keep a gate that fails after the tree. The
       tree's balancing of the macros' clock pins moves slack between macro
       inputs and outputs unseen. Release 1.2's hand-off model gives a
       ``clk`` minimum period of 894.0 ps at SS, so a top level reading it
       would reject the faster grade.
     - high
     - The trial at 813.8 ps is taken through the clock tree with propagated
       clocks before paths are classed. Macro paths are judged from
       sign-off's own slacks. The model's minimum period is explained
       (R5's worst path takes 47 ps of reconvergence credit that a model
       can't carry), and release 1.3's model gives at most 813.8 ps or the
       integration notes state its pessimism.
     - run T2 (endpoint table after the tree and after sign-off's
       extraction), the hand-off model of run V4 and the integration
       notes (*Timing at the top*)
   * - R-23
     - The pipeline rule put a register on every path with under about 10%
       of the period to spare. On a one-cycle loop (the detector's running
       peak with its tie rule, the spatial group accumulators) that gives
       wrong peaks or halves the rate. One added cycle a tone between the
       ingress and the spatial stage gives 17,931 cycles a repetition
       against the specification's 17,792, and the testbench checks port
       cycles exactly (``occasion_start`` acts at the end of the cycle after
       its pulse).
     - medium
     - One-cycle loops and paths that set a port's cycle behavior are closed
       by restructuring, repair or SLVT, never by a plain register. The
       spatial stage stays at exactly 17,792 cycles.
     - goal ``bench_spatial_cycles`` in every configuration, and the
       testbench's cycle-exact port checks in every run
   * - R-24
     - Release 1.2's leakage goal, a third off the closure's standard-cell
       leakage, was met in run V3 (27.2 to 17.4 uW) by spending about 40 ps
       of closure slack. At 813.8 ps the closure has little to spend, and
       once it holds more than about 2.2 uW of extra leakage (about 3,000
       more LVT cells or 300 SLVT) the rule can't be met whatever the
       recovery does.
     - medium
     - The closure is repaired to a stated margin that leaves the recovery
       room. The goal is an absolute budget: at most 1.1874 mW at TT after
       the recovery, run R5's figure before its recovery.
     - goal ``leakage_power_mw`` in both recovery configurations
   * - R-25
     - Every testbench run takes ``+period_ns`` from the design file's first
       clock (0.904), and the sign-off power check needs the workload's
       ``clk`` within 1% of the constraints' period. The faster grade's
       configurations would fail the power check, or with the design file
       changed to 0.8138 the 904 ps ones would.
     - medium
     - The faster grade's configurations name a design file of their own
       with ``clk`` at 0.8138 ns, so that their workload, power and IR drop
       are read at 813.8 ps.
     - ``power`` and ``ir`` checks of the four configurations
   * - R-26
     - Each spare cluster's two flip-flops take clock and data from the tie
       cell, so about 100 clock pins carry no clock and about 100 data pins
       have a setup check with no clock. Placement wrote its
       unconstrained-endpoint report after the spares existed, and CI fails
       on any line in it. An SDC exception naming the spares can't help,
       because synthesis reads the same SDC and stops on a constraint that
       matches nothing.
     - high
     - Placement writes that report before the clusters are added, since
       they add no path and no constraint. The spare check tests that every
       spare input sits on its own cluster's tie cell.
     - CI's placement step (empty ``check_setup.txt``), the spare check and
       its failing case with one input moved off its tie cell
   * - R-27
     - Every spare was dont_touch. The clock tree builder stops at a
       dont_touch flip-flop, so the closure would end at the clock tree, and
       the database refuses to disconnect a pin of a dont_touch instance, so
       the first rewired spare stops an ECO.
     - high
     - Only the spare gates and tie cells are dont_touch. The spare
       flip-flops stay free, and a change list clears dont_touch on each
       spare before it rewires it.
     - run R7 (clock tree with the spares placed), ECO qualifications E1
       and E2
   * - R-28
     - The ECO rerouted the touched nets with the router's incremental mode,
       which also moves neighboring wires and clock trunks whatever their
       wire type. With only M8 and M9 frozen, an ECO could pass with wires
       and clock arrivals changed far from the fix, while hold at FF has
       +11.8 ps (run V4) and no spare delay cell to mend it.
     - medium
     - The changed nets are routed in a scratch session from the DEF, which
       holds every other net, the clock nets included, as special wiring.
       Their wires are spliced into the patched DEF. The ECO's record takes
       the nets rerouted from sign-off's ``frozen`` check.
     - ``frozen`` check of the E1 and E2 configurations
   * - R-29
     - A functional ECO's configuration used the grade's design file, whose
       sources are the unpatched RTL. Equivalence against the patched
       synthesis passes, but sign-off's RTL comparison reads the design
       file's sources and fails on the changed register.
     - medium
     - A functional ECO's configuration names a design file of its own that
       lists the patched copy of the RTL.
     - ``rtl`` check of the E2 configuration
   * - R-30
     - The leakage recovery took one setup floor for the whole block, the
       smaller of the guard band and the closure's worst slack in the flow.
       Run R6 read +21.79 ps there, 0.79 ps above the new 21 ps band, and the
       flow repairs the closure only to +5 ps. If the closure's worst path
       reads 15 ps anywhere, the bank select may be swapped down to 15 ps in
       the flow, which sign-off reads 10.6 ps lower, about +4.4 ps against
       the +10 ps aimed at. A closure at +5 ps would give -5.6 ps.
     - high
     - Each endpoint is held at the band, or at its own closure slack where
       that is lower, instead of one floor taken from the block's worst
       path.
     - recovery report ``endpoints.txt`` of run V5, sign-off ``slack`` of
       ``prach_fast_vt``
   * - R-31
     - A change near the west edge, where both clocks enter, needs a net
       beside a ``CTS_NDR_0`` wire near a clock root. The ECO's scratch
       session holds that wire as special wiring, and the router keeps only
       the LEF spacing to it, so the new route runs at half the rule's
       spacing. A spacing measurement alone would then stop the stage on
       every retry, because a change list can't steer the router, and a fix
       of control or reset logic near the roots could never finish.
     - high
     - Each wire and via of a net under a non-default rule is also written
       as a routing obstruction on its layer, grown on each side by the
       rule's spacing less the LEF spacing, so that the router's own
       spacing gives the rule's. The measurement stays as the stage's last
       step and counts via metal too, and a pin that falls inside a grown
       area is reported, so that the change is planned again.
     - the stage's spacing report, ECO qualification E3
   * - R-32
     - A timing ECO made as E1 was touches the beam store's channel word,
       85 to 300 um from the west edge, while the rule's wires lie near the
       clock ports. Its changed wires never come near one, so the
       measurement passes whether the holding works or not, and sign-off's
       routing check does not judge the rule.
     - medium
     - E3 also changes at least one net beside a ``CTS_NDR_0`` wire of each
       clock, with no change of function, and its record gives the least
       spacing on each layer against the rule. The same change list with
       the holding switched off must stop the stage, and the record shows
       that it did.
     - ECO qualification E3 and its run with the holding off

The review also checked, by arithmetic from the plan and the kit's views, and
found sound: the macro area (17,289 um2) inside a 390 x 130 um outline at 54%,
8,896 cycles a repetition (17,792 at half rate) inside a symbol of about
39,500, the beam-store map (1,112 words, 88 in bank 4), the store's port load,
energies up to 2^31 in 32 bits, the delay-line read address one ahead of the
write, the bit-reversed IFFT output against 16 parallel window registers, the
pin counts per edge, the registered port budgets, the three-cycle SRAM read to
the correlator, the IFFT loop at about 550 ps and the static IR drop with
16.5 mW of macros fed over M9. These are estimates, not measured results.

The review of release 1.1 also found sound: the exact symmetry of the
coefficient table (``C(k + 4) = -j C(k)``) and no overflow when a product half
is negated, 32 products a row so that one multiplier at half rate gives
17,792 cycles a repetition, both words of a row in one bank with the single
port mostly idle, the drain deadline at about 67,200 cycles, the accumulator
loop well inside 904 ps, an outline of about 381 x 127 um within the
specification's 51,261 um2, and resets, flush, saturation and scan shift,
where the change adds no state that outlives a reset. These are arithmetic
from the plan, not measured results.

The review of release 1.2 also found sound: scan shift with the test enable
opening every gate, the first access and the first beat after a reset, the
enable setup at a gate from the ports (517 ps from ``s_axis_tvalid``, 427 ps
from ``occasion_start`` and 860 ps from the AHB inputs, before the gate's own
setup and its subtree's insertion), clock-gating hold at FF, the power
arithmetic (26.56 mW of standard cells in run R4, about 3.55 mW of it
clock-pin power in the tone buffers and the report FIFO, and a goal of
21.0 mW), no change to the drain, a net fall in cells with a slightly smaller
outline at 54%, and the IR drop. These are arithmetic from the plan and the
figures of run R4, not measured results of the change.

The review of release 1.3 also found sound: 813.8 ps as ten times the
carrier's rate, the port budgets at 813.8 ps (427 ps to the first ingress
register, 377 ps from the last report register, 337 ps from
``occasion_start``) and the loss of 90.2 ps on the clock-gating checks, the
crossing bound, which holds because the compute side takes the held fields
at the fourth ``clk`` edge after the request (at least 2,441 ps later), resets
of one domain, backpressure and scan shift, which the change leaves alone in
cycles, the drain's margin of 3,613 cycles, the power goal of 23.3 mW as the
same energy a workload, the two-strap rule (an 8.36 um register file has a
2.5 um window in each 5.4 um pitch), the specification's outline, which
holds until the synthesized cell area passes about 10,390 um2 (7,517 um2 in
release 1.2), and the specification's limits, which accept the 813.8 ps
constraints while a ``period_ns`` goal binds the faster grade. These are
arithmetic from the plan and release 1.2's records, not measured results of
the change.

The review of release 1.4 also found sound: a pitch of 25 um, which leaves
at most 25 um Manhattan from any point of a square grid, and about 48 usable
grid nodes beside the banks, stores, register files and their halos, with a
few pockets of about 31 um beside the peak store and the register files that
extra clusters close; the pin channels, which have no rows and need no
cover; 17 cells a cluster, about 850 cells and about 97 um2 in all, 1.0% of
the 9,491 um2 of cells; about 60,010 placed cells against 64,561; the
spares' leakage, under 0.2 uW, and the wider band's 0.38 uW against 8.3 uW
of headroom under 1.1874 mW; no change to switching power, IR drop or hold
cells from static spares; tie cells, the clock tree's buffer removal, scan
stitching and the recovery, which leave spares alone; a ``[frozen]`` keep
list that holds the base layers while a functional change and a new clock
sink pass; and an ECO's sign-off at 813.8 ps, which covers 904 ps in setup,
with hold, power and drop the same or lower. These are arithmetic from the
plan and release 1.3's records, not measured results of the change.

The review of release 1.5 also found sound: taking the lag buffer off the
gates above port registers brings those registers back toward the mean
arrival; the hold that the lag served takes a few hundred repair cells at
most, against about 1,036 left under the 1,600 limit; and since the lag
buffers sit after the gates, the clock-gating checks and the shift mode do
not change. These are arithmetic from the plan and release 1.4's figures,
not measured results of the change.
