Runs
====

One row a run that decided something. Slack is on ``clk`` at the slow corner
for setup and at the fast corner for hold (from the clock tree on), in ps,
at the period the layout is built against (904 ps up to V3, 813.8 ps from
P6 on).
Overflow is global-route overflow, DRC the router's final markers. Cells are
placed standard cells without taps, fill and decap. Each run's record is in
its folder.

=====  =======  ===========  ======  =======  ======  ========  =====  ==========  ======
run    commit   stage        WNS     TNS      hold    overflow  DRC    area um2    cells
=====  =======  ===========  ======  =======  ======  ========  =====  ==========  ======
P1     3bc829d  placement    -110.5  -1,273   +21.4                    29,652      79,219
P2a    df5136c  placement    -40.3   -128.5   +20.9                    30,642
P2b    203c21f  placement    -221.6  -972.7   +29.2                    29,343      76,987
P3     ff62488  placement    +33.2   0        +29.1                    30,131      84,997
R1     df5136c  routed       +22.0   0        +7.4    0         17     51,147 die  79,974
R2     203c21f  routed       +33.2   0        +8.4    0         0      51,260 die  81,216
R3     ff62488  routed       +38.7   0        +7.7    0         0      51,260 die  85,186
V1     77dd1f4  recovery     +7.5    0        +7.7    0         0      51,260 die  85,186
P4     72f01dd  placement    +31.1   0        +33.1                    27,188      64,028
R4     72f01dd  routed       +39.5   0        +7.3    0         0      47,031 die  64,561
V2     72f01dd  recovery     +11.8   0        +7.3    0         0      47,031 die  64,561
P5     ccf6ba3  placement    +32.0   0        +31.1                    26,381      55,349
R5     ccf6ba3  routed       +54.4   0        +7.9    0         0      45,942 die  58,946
V3     ccf6ba3  recovery     +14.2   0        +7.9    0         0      45,942 die  58,946
P6     eb71653  placement    +22.7   0        +30.8                    26,586      57,442
R6     eb71653  routed       +24.7   0        +11.9   0         0      46,304 die  59,160
V4     eb71653  recovery     +2.1    0        +11.8   0         0      46,304 die  59,160
T4     35960d0  recovery     +4.3             +11.8                    46,304 die  59,160
T5     c2688fd  recovery     +16.0            +11.8                    46,304 die  59,160
P7     fbfcb1f  placement    +31.1   0        +30.8                    26,773      59,038
R7     fbfcb1f  routed       +23.7   0        +9.5    0         0      46,304 die  60,014
V5     fbfcb1f  recovery     +16.2   0        +9.4    0         0      46,304 die  60,014
E1     93008c6  metal ECO    +16.3   0        +9.4    0         0      46,304 die  60,014
P8     1fc8f61  placement    +31.1   0        +30.8                    26,773      59,038
R8     1fc8f61  routed       +23.1   0        +11.7   0         0      46,304 die  60,018
V6     1fc8f61  recovery     +20.4   0        +11.6   0         0      46,304 die  60,018
E3     c175aaa  metal ECO    +20.3   0        +11.6   0         0      46,304 die  60,018
P9     0a5ba37  placement    +31.1   0        +18.1                    26,829      59,722
R9     0a5ba37  routed       +31.9   0        +11.3   0         0      46,304 die  61,779
V7     0a5ba37  recovery     +20.8   0        +11.2   0         0      46,304 die  61,779
=====  =======  ===========  ======  =======  ======  ========  =====  ==========  ======

The sign-off command's own table of figures is ``runs/signoff.csv``, written
by ``make signoff RECORD=--record``.

The release record of release 1.0 (``release``) is the sign-off of commit
10a30de from a clean checkout, which rebuilt R3 and V1 exactly, with the
four further DRC draws on the recovered layout. Release 1.1 (runs P4, R4
and V2, the RTL with shared azimuth products) has its own
(``release-1.1``), the sign-off of commit 44055fb from a clean checkout,
which rebuilt R4 and V2 exactly, with four further DRC draws on V2.
Release 1.2 (runs P5, R5 and V3, the RTL with clock gates at the register
enables) has its own (``release-1.2``), the sign-off of commit 87a6dbf from
a clean checkout, which gave R5's and V3's sign-off figures to the last
digit and a layout byte for byte equal to a second build of that commit,
with four further DRC draws on V3's layout.
Release 1.3 (runs P6, R6 and V4, the faster speed grade) has its own
(``release-1.3``), the sign-off of commit 399ea72 from a clean checkout on
all four configurations, which rebuilt R6 and V4 byte for byte and gave
their sign-off figures again, with eight further DRC draws on V4's layout
and a rebuild of release 1.2 from its own checkout.

The trials behind each change of release 1.1 (X0 to X4 on the release 1.0
RTL, and the full-rate value of the sizing parameter) are in P4's record,
and trial T1 of release 1.2 (the scan enable's slew) is in R5's. Release
1.3 has trials of its own with records: T2 (release 1.2 at 813.8 ps,
the endpoint table that chose the fixes), T3 (pipeline stages in the
correlator and the detector, left out), and T4 and T5 (the recovery's guard
band at 14 and 21 ps, after the release's sign-off of V4; record ``t4``).

Release 1.4 (runs P7, R7 and V5, the spare cells and the recovery's
floor by endpoint) has its own (``release-1.4``), the sign-off of commit
fbfcb1f from a clean checkout on all four configurations, which rebuilt
R7 and V5 byte for byte, with four further DRC draws on V5. In the flow's
own timing R7 and V5 read +18.4 ps at SS. Qualification E1 is a
timing change on V5 by the metal-only ECO stage, and E2 a rehearsal of a functional metal fix, never merged, with a
record (``e2``) and no row.

Release 1.5 (runs P8, R8 and V6, no lag buffer above a port register) has
its own (``release-1.5``), the sign-off of commit 1f0b230 from a clean
checkout on all four configurations, which rebuilt R8 and V6 byte for
byte, with eight further DRC draws on V6.
P8 is P7 byte for byte. Qualification E3 is a
timing change on V6 by the metal-only ECO stage held to the clock tree's
non-default rule, with new wires beside the rule trunks of both clocks.

Release 1.6 (runs P9, R9 and V7, the layout of the mended RTL on release
1.5's flow) has its own (``release-1.6``), the sign-off of commit f0467bc
from a clean checkout on all four configurations, which rebuilt R9 and V7
byte for byte, with four further DRC draws on V7. R9's record compares it
with a build of release 1.5 made beside it.

Runs that judge one part of a layout rather than build one have a record
but no row: ``ir1`` compares the flow's static drop analysis with sign-off's
on run R2's database (``make ir-compare``).
