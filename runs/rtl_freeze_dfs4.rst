RTL freeze of the four-antenna derivative
=========================================

The derivative's RTL is frozen as revision 2's with the two differences of
``dfs4/rtl.patch``: ``ANTENNAS`` = 4 in ``cascabel_pkg`` and the top module
named ``cascabel_dfs4``. No check of the first full pass (the run record
*Four-antenna derivative, first full pass*) called for an RTL change: every
bench run passes on the RTL and on its synthesis, the reset simulation and
the clock gate activity report pass, and each miss of that pass lies in the
layout. A later RTL change needs its reason from a report, a review finding
or a failing test, named in its commit.

``make dfs4-synth`` and ``make dfs4-floorplan`` (SS Liberty) gave:

==========================================  ======================  ======================
Figure                                      Two-antenna block       Derivative
==========================================  ======================  ======================
Cells after synthesis, macros left out      57,587 (1.2)            60,613
Standard-cell area, Liberty                 7,808.2 um2 (1.2)       8,236.8 um2
Standard-cell area, LEF outlines            7,801.8 um2 (freeze)    8,239.6 um2
Macro area (nine macros, LEF outlines)      5,476.9 um2             5,476.9 um2
Core at 54% utilization and 1.5 to 1        191.754 x 128.250 um    195.156 x 130.140 um
Core area                                   24,592.5 um2            25,397.6 um2
Die, with an eight-row margin               196.074 x 132.570 um    199.476 x 134.460 um
Die area                                    25,993.5 um2            26,821.5 um2
==========================================  ======================  ======================

The floorplan sizes the core from the LEF outlines, as the two-antenna
block's does: 8,239.6 + 5,476.9 um2 at 54% is 25,400.9 um2, which gives a
height of 482 rows (130.140 um) and a width of 3,614 sites (195.156 um) at
1.5 to 1, and 54.0% of that core. The die adds the eight-row margin of
2.160 um on each side. The two-antenna column gives the figures of its own
RTL freeze, and the Liberty area and cell count of the 1.2 synthesis.

The outline adds 3.402 um of width and 1.890 um of height to the
two-antenna block's. The history block's west edge moves from 63.569 to
66.971 um of the core, by the whole added width, and so does everything
east of it. These figures are the derivative's outline for its die-area
goal to join its locked limits.
