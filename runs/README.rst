Runs
====

One row a run that decided something. Slack is on ``clk`` at the slow corner
for setup and at the fast corner for hold (from the clock tree on), in ps.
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
=====  =======  ===========  ======  =======  ======  ========  =====  ==========  ======

The sign-off command's own table of figures is ``runs/signoff.csv``, written
by ``make signoff RECORD=--record``.

The release record (``release``) is the sign-off of commit 10a30de from a
clean checkout, which rebuilt R3 and V1 exactly, with the four further DRC
draws on the recovered layout.

Runs that judge one part of a layout rather than build one have a record
but no row: ``ir1`` compares the flow's static drop analysis with sign-off's
on run R2's database (``make ir-compare``).
