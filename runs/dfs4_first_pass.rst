Four-antenna derivative, first full pass
========================================

This is the record of the first two runs of ``cascabel_dfs4`` from its RTL
to GDS and sign-off, runs N1 and N2 of *Runs*. Both started from an empty
build folder with the derivative's sources of commit b92346e; run N2 started
again from synthesis with the split clock branches, the padded ring leaves
and the derivative's ECO stage described below. Timing figures are at SS in
the functional mode unless a row names another corner or mode. Clock
figures are the project's clock report, at the clock tree stage on
placement estimates and after routing on the extracted wires. The macros
have typical-only views, so every figure that involves a macro pin is an
estimate.

Synthesis and size
------------------

=====================================  ==================  ==================  ==================
Figure                                 1.2 (two antennas)  Plan                Derivative
=====================================  ==================  ==================  ==================
Cells after synthesis, macros left     57,587              about 60,200        60,613 (+0.7%)
out
Standard-cell area, Liberty            7,808.2 um2         about 8,220 um2     8,236.8 um2 (+0.2%)
Standard-cell area, LEF outlines       7,807.3 um2         --                  8,239.6 um2
Logic cells of the sign-off            54,873              --                  57,845
=====================================  ==================  ==================  ==================

The synthesis lies within 1% of the planned size, so the plan stands. The
3,026 added cells are the channelizer's: its delay lines double (836 more
flip-flops with enable) and its antenna sum adds two powers. The outline
follows from this synthesis (*RTL freeze of the four-antenna derivative*).

Floorplan and placement
-----------------------

The history block and every macro east of it moved east by the whole added
width, 3.402 um: the history's west edge stands at 66.971 um of the core
against 63.569 um in 1.2, which ``make dfs4-check-floorplan`` checks. The
pins keep their edges and order. The layout picture of the placed block is
``runs/placement_dfs4.png``.

A fence for the header capture (the 1,536 capture buffer registers and the
six capture gates, in a 62 by 44 um region at the north-west corner) was
tried at placement in a scratch build, run N0. The global placer stopped
with ``GPL-0302`` (target density too low for the free area) and
``GPL-0305`` (divergence), so the derivative's floorplan holds no fence.
Without it, the capture buffer spans 2.3 to 66.6 um in x and 9.2 to
116.1 um in y (1.2: 2.3 to 63.6 um and 61.6 to 104.5 um), with its
centroid at (30.1, 75.4) um against (29.8, 83.0) um in 1.2. A few capture
registers stand in the channelizer's area to the south.

``make dfs4-check-floorplan`` passes every item but one: the west pins of
history bank 2 have 59% of their cells on their side, under the check's
60%.

After detailed placement, with ideal clocks, the worst setup slack was
+4.1 ps (1.2: +14.1 ps), at 59.1% of the core placed.

Clock tree
----------

The derivative's clock stage builds the two-antenna block's tree and then:

- moves each capture group's control, the cell that drives the gates'
  shared enable, to the centroid of the group's gate copies (22 um for
  group 0, whose 37 copies spread from x 6.3 to 105.7 um);
- keeps the eight soft-bit registers on their clk_half leaf, which lies
  within 10 ps of the middle of the domain's range (313.5 to 313.8 ps
  against a middle of 309.7 ps in run N2);
- in run N2 only, splits the branch nets of the clk_half, clk_qtr and
  clk_ring register trees whose loads spread over more than 100 um, and
  pads clk_ring's early leaves.

Routed, run N1's clk_half tree spread over 95 ps: the far leaves of one
branch, whose leaf buffers spread over 154 um, stood 45 ps after its near
ones, and the decoder registers on them (``u_duration``, ``span_start``,
``span_end``) captured the header and launched the slot request up to
81.7 ps from their partners. Run N2 split that branch and its neighbour
(124 um) and one clk_ring branch (121 um).

==============================  ==================  ==================
Figure, SS func, routed         Run N1              Run N2, before ECO
==============================  ==================  ==================
clk_core sinks                  262.4 to 332.2 ps   261.9 to 333.2 ps
clk_half sinks                  277.6 to 372.6 ps   282.0 to 356.8 ps
clk_qtr sinks                   272.8 to 331.1 ps   267.9 to 328.4 ps
clk_ring sinks                  116.2 to 241.4 ps   182.7 to 253.3 ps
Header capture to decoder       -81.7 ps (27 over)  -34.6 ps
Decoder results to slot         79.4 ps (72 over)   35.2 ps
request
==============================  ==================  ==================

Run N1's figures are those of its final block, after the ECO stage; the
ECO's leaf buffers for 13 ring registers on a branching net widened its
clk_ring spread from 93.8 to 125.3 ps.

The ring padding overshoots: each round takes the ring's latest sink
again, and a delay buffer adds more than the 35 ps step on some leaves, so
a padded leaf can become the new latest and draw more padding in the next
round. Run N2's ring rose from 127 to 219 ps at the clock tree stage to
192 to 266 ps. The spread fell, but the padding should take its target once.

Routing and ECO
---------------

Both runs routed with no overflow and no router violation. The global
route's timing after repair was -0.9 ps (N1) and -0.4 ps (N2), and the
extracted wires then read -72.8 ps (N1) and -83.2 ps (N2), against
+19.6 ps for 1.2 at the same stage. The worst paths are the channelizer's
delay-line enables, whose stage-valid registers (``u_bf1.out_valid``,
``s_valid``, ``u_bf2.negj``) launch from leaves about 60 ps after the
gated delay lines that they enable, over a fan-out that the doubled lines
made twice as large, and the core reset hold (``u_core_hold.stage[8]``),
which releases the snapshot registers from a leaf 40 ps after theirs.

The two-antenna block's ECO stage took run N1 to -46.0 ps. The derivative's
own ECO stage (run N2) runs it and then a second round: it hangs each
register that launches a failing path on the earlier free leaf within
25 um that gains most, keeping 5 ps of setup into it and of hold out of it
at FF, repairs the scan enable's slew and the remaining setup and hold,
and renames the net that carried a port's name without its pin. Tried on
run N1's routed block, the moves alone took the worst slack from -46.0 to
-36.6 ps; the repair stopped there with ``RSZ-0074`` on the overrun
counter's first bit, whose global route the resizer could not rebuild.

Run N2's own ECO stage ended at -67.2 ps. Its first round, the two-antenna
block's, left -81.3 ps on 69 endpoints. The second round moved
``u_bf1.out_valid`` and ``s_valid`` to earlier leaves (-81.3 to -74.7 ps
and -60.8 to -55.1 ps on their own paths), and its repair added or resized
167 cells. Its detailed route ended with 158 router markers (49 shorts),
after one ``DRT-1231`` restart; the sign-off's ``routing`` check passed and
its ``drc`` found only the two markers at the clk_core pin, on the 56 of
the die's 280 windows that the deck ran on. Run N1's first round had
reached -46.0 ps, so the split clock branches cost the enable paths some
of what they gave the crossings.

Run N1 exposed one netlist defect: ``buffer_ports`` gave the port
``rpt_tlast`` a new net and left the register's own net under the port's
name, so the written netlist joined the two. The sign-off's ``structure``
found a loop and a fight on ``rpt_tlast``, and ``equiv`` and ``rtl`` found
``rpt_tlast`` and ``rpt_tdata[0]`` different; the views' read-back failed
on the same net. Run N2's ECO stage renames that net.

Sign-off
--------

Run N2's sign-off (``signoff run signoff/cascabel_dfs4.toml -D
views=build/dfs4/views -j 10 --out build/signoff/cascabel_dfs4
--record``) ended ``SIGNOFF FAIL`` with 27 checks passed and two failed,
each in ``signoff/pending``:

- ``slack``: setup -67.2 ps at SS func on 24 endpoints, hold -5.7 ps at FF
  on one (both modes).
- ``drc``: two ``M5.W.3`` markers at the clk_core pin.

``structure``, ``equiv``, ``rtl``, ``electrical``, ``rebuilt`` (against the
views committed in ``views/dfs4/``), ``gatesim`` on the final netlist,
``power``, ``ir``, ``routing``, ``clocks``, ``crossings`` and the rest
passed. The record rows are in ``runs/signoff.csv``.

=========================================  ==================  ===================================
Figure (run N2)                            Limit or aim        Measured
=========================================  ==================  ===================================
Setup, SS func                             no violation        -67.2 ps, 24 endpoints
Hold, FF, both modes                       no violation        -5.7 ps, 1 endpoint
Setup, TT and FF func                      no violation        +120.6 and +152.3 ps
Power on the workload, SS                  40 mW               38.36 mW
Static IR drop, worst rail                 3%                  2.48%
Skew, SS func (clk_core, clk_half,         80 ps               71.7, 74.5, 62.0, 72.1 ps
clk_qtr, clk_ring)
Insertion, clk_core                        350 ps              261.5 to 333.2 ps
Insertion, clk_half and clk_qtr            420 ps              356.8 and 330.2 ps (latest)
Header capture to decoder, SS func         60 ps, aim 50 ps    43.2 ps
Header capture to decoder, SS shift,       60 ps               36.2, 28.9 and 34.6 ps
FF func, FF shift
Decoder results to slot request, SS func   60 ps               36.5 ps
Capture gate 0 enable from pin_first, SS   aim +15 ps          +60.7 ps
SLVT share                                 35%                 9.7%
Cells after synthesis                      120,400             60,613
Die area                                   joins at freeze     26,821.5 um2
Bench ``frame_cycles``, slot latency       112, 4,480 cycles   112, 551 cycles
Mutants, default draw                      --                  28 of 30, 20 of 20
=========================================  ==================  ===================================

The clock figures are the clock report of ``make dfs4-views`` on the views'
SPEF, and the capture gate 0 figure ``make dfs4-capture-margin
CAPTURE_STAGE=final`` on the same SPEF. Both aims of the plan are met: the
enable path from ``pin_first`` to capture gate 0's copies keeps +60.7 ps
(1.2: +11.1 ps), and the header capture crossing 16.8 ps under its 60 ps
window (1.2: 3.2 ps). The worst pair of that crossing is now
``header_age[3]`` to ``u_duration.age_copy[3]``, and the eight soft-bit
registers arrive at 301.6 to 302.3 ps, 8 ps before the middle of clk_half's
registers (292.9 to 328.0 ps).

The aims at each stage, from ``make dfs4-capture-margin``:

==============================  ========================  ===============================
Stage (run N2)                  Capture gate 0 enable     Soft-bit registers' clock
==============================  ========================  ===============================
Detailed placement, ideal       +269.2 ps (ideal clocks)  ideal
clocks
Clock tree, before repair       -196.1 ps                 313.5 to 313.8 ps, middle of the
                                                          registers 309.7 ps
After the clock stage's repair  +86.5 ps                  300.1 to 319.4 ps range, middle
                                                          309.8 ps
Sign-off, extracted             +60.7 ps                  301.6 to 302.3 ps
==============================  ========================  ===============================

Before its repair the clock stage's enable net drives its 37 copies
unbuffered. The worst setup paths of the sign-off are:

.. code-block:: text

   -67.2 ps  u_channelizer.u_bf1.out_valid -> u_channelizer.u_bf2.line[11][6]
   -33.0 ps  u_clock_reset.u_core_hold.stage[8] -> snapshot_slot_writes[8]
   -32.0 ps  u_clock_reset.u_core_hold.stage[8] -> snapshot_residual_frames[13]
   -30.3 ps  u_channelizer.re2[5] -> u_channelizer.u_tw.a946[20]
   hold -5.7 ps at FF  delayed_energy[26] -> u_channelizer.u_bf2.line[9][14]/SI

The project's own checks on run N2:

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
Clock report, SS and FF, both modes         PASS in all four reports (``make dfs4-views``)
Views read-back (LEF, GDS, four timing      PASS, all six read-backs
views)
Hand-off SDC read-back                      PASS, 12 worst slacks and 948 rows within 1 ps
                                            (``make dfs4-handoff-sdc-check``)
Spare report on the final block             PASS, 1,647 spares in 140 clusters, worst reach
                                            12.4 um (``make dfs4-spare-report``)
Scan shift simulation, final block          PASS, all 8 chains (``make dfs4-scan-sim``)
Cell mix, final block                       PASS, SLVT 9.7% (``make dfs4-cell-mix``)
Floorplan and scan check                    FAIL on one item, history bank 2's pin side
                                            (59% against 60%); every other item passes
Reset simulation of the RTL                 PASS (``make dfs4-reset-sim``)
Clock gate activity on the workload         PASS, 41 gates within 0.15 points of their figure
                                            (``make dfs4-gate-activity``)
==========================================  ==================================================

Not run: ``make signoff`` with all three parts from an empty build folder.
Its derivative part, ``make dfs4-signoff``, was run here as its parts, one
by one, on run N2's build. The figures of a second build in a fresh clone,
and the derivative's base record, wait for its release.

Run N1's sign-off (``signoff run signoff/cascabel_dfs4.toml``, ``--out
build/signoff/dfs4_pass1``) ended ``SIGNOFF FAIL``: 22 passed; failed
``equiv``, ``rtl``, ``structure`` (the ``rpt_tlast`` net), ``drc`` (two
``M5.W.3`` markers at the clk_core pin, 99.76 um, see below), ``slack``
(setup -46.0 ps, 38 endpoints; hold -8.4 ps at FF, 6 endpoints),
``electrical`` (the scan enable of 18 capture gate copies at 345 ps against
320 ps), ``rebuilt`` (no committed views yet) and ``record`` (no row yet).
Power on the workload was 38.37 mW at SS, IR drop 2.52%.

The clk_core pin stands at the die's centre, 99.738 um, where
``place_interface_pins`` puts it, and the router's jog onto it breaks
``M5.W.3`` (an M5 width that is an even multiple of the minimum). In 1.2
the centre, 98.037 um, raised no marker.
