Release 1.2
===========

Version 1.2 of ``cascabel_dfs`` is released from commit 6d3f0a9, tagged
``v1.2``. It is the block of 1.1 (commit 4e8127e) with spare cells in its
base layers, a base that rebuilds exactly, and the hand-off items of 1.1
closed. The ports, outline, macro placement, grid, modes, clock gates and
RTL are those of 1.1, and the bench's released runs pass unchanged.

What changed since 1.1
----------------------

- The flow fixes 131 spare clusters (1,539 cells, 262 of them ties) after
  the first global placement: a 15 um grid of two alternating kinds, 15
  extra clusters over the control logic, 11 half clusters along the macro
  channels, and 5 that fill gaps. None stands in the 125 tiles of the
  accumulate loop. Every input, the flip-flops' clock and data included, is
  tied low in its own cluster.
- ``make spare-report`` lists the spares, checks ties, open outputs and the
  15 um reach, and names a free leaf per cluster and domain. ``make test``
  runs it on the placed block with two bad cases, ``make signoff`` on the
  final block.
- The GDS is written without dates. ``make base-check`` compares tool
  versions and checksums of the instance list and the GDS with
  ``runs/base_release.txt``, and ``make base-check-bad`` (run by ``make
  signoff``) moves one spare by one site and must fail.
- The ECO gives a register on a branching clock net whose slew exceeds
  50 ps at SS a leaf buffer of its own (one clk_half register).
- ``make views`` writes shift-mode Liberty views at SS and FF, times the
  divided chains' input arcs from the clk_core pin, and writes one hand-off
  SDC per mode and corner. The SDC read-back compares every clock pair and
  port group in both modes at three corners.
- One bench run (``test=slot_reuse``) and one proof (``best_state_pair``)
  answer six of the eight mutants that survived 1.1.

The release run
---------------

Run K is ``make signoff RECORD=--record`` in a clean clone of commit
6d3f0a9 whose build folder started empty, on eight threads. It ran from
03:39 to 05:52 UTC (7,999 s), while a second build shared the machine for
its last 75 minutes, and exited 0. The flow took 59 minutes (route 1,501 s,
ECO 802 s), the views 15, the sign-off 24 and the project checks the rest.
The sign-off's ``rebuilt`` check passed 15 of 15 against the committed
views, which run J had built. ``signoff run --release`` then ran in the
same clone (1,339 s) and ended ``SIGNOFF PASS``.

The base checksums (``make base-record``, ``scripts/base_check.sh``) of run
K, of a second build of commit 6d3f0a9 in another fresh clone with
``make finish`` on eight threads (3,705 s), and of run J are the same nine
lines, committed as ``runs/base_release.txt``:

::

  openroad 26Q2
  opensta 3.1.0
  yosys 0.69+post
  klayout 0.30.8
  kit_files_sha256 66480b76f5b824b9bad548a7f408efe93000fb0db73f290893f8f3e9aca7e8b8
  instances 350568
  instances_sha256 0185312899a5c8b0c0785b7233843a386597570af1b4ff75ea3e9c364c18d945
  gds_bytes 100935744
  gds_sha256 e14ae94349d42d12f821699eb1e09b3d79afa09583660b6af8bf48a3e02a8bfe

``make base-check-bad``, which ``make signoff`` runs, moved
``spare_a0000_aoi21`` from (9450, 9450) to (9504, 9450) in a copy and
failed on ``instances_sha256`` as it must. Run J's sign-off figures equal
run K's in all 113 but the bench's simulation time.

Spare cells
-----------

``make spare-report`` on the final block of run K:

::

  type      clusters  cells  gates  flops   ties  area um2  points
  grid           100   1200    900    100    200    129.62   0.527
  control         15    180    135     15     30     19.39   0.079
  channel          5     45     30      5     10      4.30   0.017
  history          6     54     36      6     12      5.16   0.021
  fill             5     60     45      5     10      6.42   0.026
  PASS spare-ties: 2270 inputs tied in their own cluster, 1277 outputs open, none on a clock, scan or logic net
  PASS spare-reach: every standard cell within 15.0 um of a cluster, worst 14.3 um
  PASS spare-leaves: nearest free leaf named at SS and FF for 131 clusters in 5 domains

The spares take 164.9 um2, 0.67 points of the placed utilization (58.4% of
the core placed after repair, against 57.8% in 1.1). The worst cell, an
inverter at (178.9, 81.4) um, lies 14.3 um from the half cluster
``hspnatmpl11`` in the channel between span A and the template macro,
beside seven sampled row sites where no cluster has room. The leaf list
names 185 free and 340 gated leaves of clk_core, 27 and 43 of clk_half, 35
and 128 of clk_qtr, and 8 and 16 free leaves of clk_fab and clk_ring. For
cluster ``a0000``, for example, it gives ``clkbuf_leaf_0_clk_core`` (0.7 um
away, 25 sinks, 264.1 to 265.1 ps at SS). With one spare input left open,
the report failed on ``spare-ties: 1 inputs open``; without the history
channel's clusters and the grid clusters that stand in that channel, it
failed on ``spare-reach: 1438 cells beyond 15.0 um, worst 26.3 um``
(``make spare-report-bad`` on the placed block of run J).

The first build with spares (run I) left every spare flip-flop's clock pin
open, because the tie loop took only pins of use SIGNAL. The sign-off
failed ``structure`` (127 undriven pins) and ``constrained`` (127 register
clock pins without a clock), and the spare report failed its tie check.
The flow now ties clock pins too. Its gap fill also searches 14 um when
10 um finds no free rows, which took the worst cell from 15.1 to 14.3 um.

Clock slew
----------

Run J's first final block failed the sign-off's ``clocks`` check on one
pin: ``slew/func/TT: 64.977 ps (at most 60),
u_header_decoder.u_sequencer.row[0]$_SDFFE_PP0P_/CLK``. The tree builder
had hung that register on a clk_half net that also drives four leaf
buffers and two macro gates over 60 um, and the wide-leaf split moved it
with half of them to a copy of the buffer. Its slew was 70.6 ps at SS,
while no other register clock pin on such a net reads more than 43.2 ps.
The ECO now gives every register clock pin on a branching net with more
than 50 ps at SS a leaf buffer of its own, which took this one register.
A first form of the rule, without the slew bound, buffered 410 registers
and was stopped before routing. After the ECO, ``clocks`` passed 34 of 34
items.

Comparison with 1.1
-------------------

Version 1.1 figures are from run H at commit 4e8127e, those of 1.2 from
run K at commit 6d3f0a9.

=========================================  ===========================  ===========================
Figure                                     1.1, run H                   1.2, run K
=========================================  ===========================  ===========================
Setup slack, worst over modes and corners  +19.8 ps (func, SS)          +11.1 ps (func, SS)
Hold slack, worst                          +5.5 ps (shift, FF)          +2.5 ps (func and shift, FF)
Power on the workload at SS                30.99 mW                     30.84 mW
Clock tree power                           4.23 mW                      4.07 mW
Skew, worst domain                         59.1 ps (clk_half, SS)       52.5 ps (clk_core, SS)
Insertion, clk_core at SS                  269 to 316 ps                262 to 314 ps
Insertion, clk_half and clk_qtr at SS      332 and 301 ps               321 and 293 ps
Worst core-half or core-quarter crossing   41.0 ps                      56.8 ps (core to half, SS)
SLVT share                                 9.9%                         9.7%
IR drop, VDD and VSS                       1.03%, 1.04%                 1.03%, 1.06%
Cell area                                  9,266 um2                    9,406 um2
Placed utilization                         57.8%                        58.4%
Routed utilization                         60.4%                        61.0%
Wire length                                347,322 um                   347,714 um
Mutants, default draw                      27 of 30, 20 of 20           28 of 30, 20 of 20
Mutants, seed 7                            26 of 30, 17 of 20           28 of 30, 19 of 20
Hand-off SDC read-back                     2 of 12 comparisons missed   12 slacks and 948 rows within
                                           (1.68 and 1.62 ps)           1 ps, largest 0.000 ps
Liberty views                              functional only              both modes, all read back
Spare cells                                none                         1,539 in 131 clusters
Timed endpoints                            53,792                       53,798
Exceptions, excepted endpoints             27, 1,336                    27, 1,336
Bench frame and slot latency cycles        112, 549                     112, 549
Die and core area                          25,993.5 and 24,592.5 um2    25,993.5 and 24,592.5 um2
Cells after synthesis                      57,587                       57,587
=========================================  ===========================  ===========================

The setup slack fell by 8.7 ps. The worst path now ends at the enable of a
header capture gate copy, from ``u_header_decoder.u_capture.pin_first``.
How much of the loss the fixed clusters cause, and how much the new
placement around them, was not traced. The accumulate loop, kept free of
spares, lost 2.1 ps (below).

Worst paths
-----------

The sign-off's worst paths, over every mode and corner:

==============================  ===========  ==================================================================
Check                           Slack        Path
==============================  ===========  ==================================================================
setup, func, SS                 +11.1 ps     ``u_header_decoder.u_capture.pin_first`` to the enable of the
                                             capture gate copy ``..._gen_capture_0__u_gate_u_cell_leaf23``
setup, func, TT / FF            +144.4 /     ``smp_data[15]`` to ``u_channelizer.pin_data[15]``
                                +181.0 ps
hold, func and shift, FF        +2.5 ps      ``u_header_decoder.u_sequencer.soft_row[2]`` to
                                             ``u_header_decoder.decisions[21]``
hold, SS / TT                   +17.4 /      ``u_sequencer.acs_row[2]`` to ``decisions[53]``,
                                +7.7 ps      ``u_sequencer.soft_row[2]`` to ``decisions[21]``
==============================  ===========  ==================================================================

The setup paths into the accumulators, with no spare in their tiles, from
``make path-report`` (OpenSTA at SS on the views' SPEF of run J, functional
mode)::

    u_mask_engine.acc[9][21]$_SDFFCE_PN0P_/D   required 1099.18  arrival 1080.66  slack 18.52
    u_mask_engine.acc[8][21]$_SDFFCE_PN0P_/D   required 1101.57  arrival 1079.94  slack 21.63
    u_mask_engine.acc[10][20]$_SDFFCE_PN0P_/D  required 1100.91  arrival 1071.16  slack 29.75

In 1.1 the worst of them closed at +20.6 ps, so the loop lost 2.1 ps.

Hand-off checks
---------------

The hand-off SDC read-back of run K compared the 12 worst slacks with the
sign-off's and 948 rows by clock pair and port group (158 a mode and
corner, 528 of them without paths on either side), all within 0.000 ps.
On run J's views, ``make handoff-sdc-bad`` failed on both damaged copies.
Without the report FIFO's hold false path, every worst slack still passed
and the read-back failed only on its row, in both modes and at every
corner::

    FAIL func-FF: 1 of 158 rows missed, unparsed lines 0 (clk_qtr to clk_fab hold)
    FAIL handoff-sdc: 6 failures, 6 of 948 rows missed, largest row difference 0.000 ps

Without the FIFO's bound, the clk_qtr to clk_fab setup rows and the worst
setup slacks failed. ``make views-bad`` failed on the missing ``hdr_valid`` pin and on the
early clock-to-output of both modes, as they must.

Verdicts
--------

::

    PASS views-readback: all 6 read-backs of build/views passed
    PASS spare-report: spares listed, tied and within 15.0 um; free leaves named at SS and FF
    base-check-bad: failed as it must
    SIGNOFF PASS cascabel_dfs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS handoff-sdc: 12 worst slacks and 948 rows within 1 ps, largest row difference 0.000 ps
    PASS scan/coverage: 0 scan flops off every chain, 25 asynchronous flops and 131 spare flip-flops left off
    PASS reset-sim: 4 control outputs known from the reset release on
    PASS scan-sim: all 8 chains shift at their length
    PASS cell-mix: SLVT 9.7% of cells, within 35.0%
    PASS clock-report: insertion, skew and crossing arrivals within limits in all 4 corner and mode reports
    gate activity: PASS, 41 gates within 0.15 points of their figure
    SIGNOFF PASS cascabel_dfs: 30 passed; not applicable: frozen, antenna, levels, faults  (signoff run --release)

Not checked
-----------

No metal-only change was made on this base, so the ECO steps of the
integration notes, the leaf choice within 10 ps and hold repair in both
modes on a used spare, are described and not run. The spare flip-flops are
off the scan chains. Figures on the SRAM pins rest on the macros'
typical-only views. Two mutants survive at seed 7 (``doc/verification.rst``).
The scan pin figures of the integration notes come from run I's views.

``make test`` at the tagged commit fails ``flow-checks``: its own
``constrained`` check counted the 131 spare flip-flops, whose clock pins are
tied low, as unclocked registers. The sign-off's ``constrained`` check passed
them, and ``make signoff`` does not run ``flow-checks``. The check now lists
them apart (commit 5574af3, after the tag). In a clean clone with an empty
HOME, ``.ci/run`` passed the model tests, the bench, the gate activity
report and its bad case and the sign-off's function checks, then failed
``flow-checks``; after the fix, ``make ci-flow spare-report
spare-report-bad`` passed in the same clone. A whole ``.ci/run`` in a
clean clone of commit 127e75e, with an empty HOME, then exited 0. The new filter was not run on an input with a
register left unclocked outside the spares.
