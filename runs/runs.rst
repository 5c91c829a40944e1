Runs
====

==================================  =======================  =========  =========  ======  ========  ===  =========
Run                                 Stage reached            WNS (ps)   TNS (ns)   Hold    Overflow  DRC  Area um2
==================================  =======================  =========  =========  ======  ========  ===  =========
ripple carries                      detailed place           -199.1     -140.6     --      --        --   14,662
Kogge-Stone and Booth               detailed place           -233.5     -74.2      --      --        --   14,864
rerun at 2 antennas                 detailed place           -225.4     -75.0      --      --        --   14,383
ABC split, twiddle, setup repair    detailed place           -14.0      -0.06      --      --        --   14,214
power stage, slot search, margin    detailed place           +16.6      0          --      --        --   14,180
same, fabric reset change           detailed place           +10.7      0          --      --        --   14,187
clock stage on the row above        hold repair, stopped     -187.6     -5.5       -695.5  --        --   --
==================================  =======================  =========  =========  ======  ========  ===  =========

The routing runs start from later RTL and are recorded in ``routing.rst``.
Hold is the worst hold slack at FF in ps. The two placement rows are global
routes of the repaired placement with ideal clocks.

=============================  ==================  ========  ========  ======  ========  ===  =========
Run                            Stage reached       WNS (ps)  TNS (ns)  Hold    Overflow  DRC  Area um2
=============================  ==================  ========  ========  ======  ========  ===  =========
placement, M2 0.30, M3 0.25    global route        -41.7     -7.3      -10.2   0         --   14,214
placement, M2 0.50, M3 0.35    global route        -42.2     -7.3      -10.1   0         --   14,214
clock stage                    hold repair, cut    -245.2    -9.7      -714.9  --        --   --
clock stage, no hold repair    clock tree          -228.4    -8.9      --      --        --   14,620
routing stage                  global route        -99.7     -5.9      -569.6  0         --   14,698
routing stage                  detailed route      -63.4     -2.9      -531.4  0         3    14,698
first full sign-off run        sign-off            -43.6     -1.0      -561.0  0         3    14,698
=============================  ==================  ========  ========  ======  ========  ===  =========

In the first table, WNS and TNS are at SS over all clocks with ideal clocks,
and area counts cells and macros. Hold, overflow and DRC come with the clock
tree and routing, which the placement rows do not reach. The clock-stage row
has propagated clocks, and its figures are the repair's own, with both
corners in one session. The record of those rows is ``placement.rst``.

The sign-off row is the sign-off's own figures on the routed block, one
corner per session with extracted parasitics: setup at SS in func, and the
worst hold over both modes and corners. Its record is ``signoff_first.rst``.

The third table is the rebuild through ``make signoff`` from commit 33b601f,
with the 10 um macro channels, the reinforced east grid, the LVT dividers and
the designed clock tree. Its records are ``clock_tree.rst`` and
``signoff_second.rst``.

=============================  ==================  ========  ========  ======  ========  ===  =========
Run                            Stage reached       WNS (ps)  TNS (ns)  Hold    Overflow  DRC  Area um2
=============================  ==================  ========  ========  ======  ========  ===  =========
placement, channels            detailed place      +14.4     0         --      --        --   14,203
designed tree, func repair     clock repair        +2.2      0         +10.0   --        --   14,700
shift repair                   clock repair        --        --        +10.0   --        --   14,703
routing stage                  global route        -1.0      -0.001    +10.0   0         --   14,710
routing stage                  detailed route      +19.6     0         +0.7    0         0    14,710
ECO stage                      no change           +19.6     0         +0.7    0         0    14,710
=============================  ==================  ========  ========  ======  ========  ===  =========

Setup is at SS in func. The clock-repair and routing rows have both corners
in one session, so their hold is the repair's own view; the shift row gives
the shift session's hold only. The routed rows are timed on the flow's own
extraction. The func repair added 4,885 hold buffers and the shift repair 36.

The fourth table is the closure of the crossing window and the register
comparison (``closure.rst``) and the release run (``release.rst``). Run D was
built in a clean clone of commit d42c1a7 with the SLVT clock stage of
commit 2348153, run E in a clean clone of commit 11fbeac. Figures are the
sign-off's own: setup at SS in func and the worst hold over both modes and
all three corners.

=============================  ==================  ========  ========  ======  ========  ===  =========
Run                            Stage reached       WNS (ps)  TNS (ns)  Hold    Overflow  DRC  Area um2
=============================  ==================  ========  ========  ======  ========  ===  =========
run D, SLVT tree               sign-off            +27.6     0         +1.6    0         0    14,536
run E, leaf buffers at sinks   sign-off            +30.2     0         +6.7    0         0    14,543
=============================  ==================  ========  ========  ======  ========  ===  =========

Area is the sign-off's cell area and macro area. Run D failed the clock
slew at TT on one leaf of the traceback's gated tree, which run E mends.

At commit e99a605, which commits run E's views and changes no flow input,
``make signoff RECORD=--record`` and ``signoff run --release`` ended
``SIGNOFF PASS`` on the same database (``release.rst``).

For version 1.0.1, ``make finish`` in a clean checkout of commit 88d6cbd,
whose only flow change is the checksum of synthesis inputs, rebuilt the
block on eight threads in about an hour. Its synthesized netlist and final
DEF equal run E's byte for byte. ``make views`` at commit 033c0cf built the
late and early Liberty views and the hand-off SDC on run E's final
database, which are committed in ``views/``; both read-backs passed
(``make views``, ``make handoff-sdc-check`` against run E's sign-off) and
both bad cases failed as they must (``make views-bad``, ``make
handoff-sdc-bad``). Run F, ``make signoff RECORD=--record`` at commit
b987dac with the rebuilt stages, and ``signoff run --release`` beside it
ended ``SIGNOFF PASS`` (``release_1_0_1.rst``).

For version 1.1, the clock-gated RTL of commit 05f41ce went through the flow
with three clock stages. Figures are the sign-off's own where a run reached
it, else the flow's (placement estimates at CTS, the clock report's skew on
clk_core at SS func).

===================================  ==================  ========  ========  ======  =============  =========
Run                                  Stage reached       WNS (ps)  TNS (ns)  Hold    Skew, core     Power mW
===================================  ==================  ========  ========  ======  =============  =========
bank gates on trees of their own     clock tree          --        --        --      94.3 ps        --
run G, gate copies at the leaves     sign-off            +17.3     0         +6.3    68.9 ps        30.61
run H, early leaves padded           sign-off            +19.8     0         +5.5    38.6 ps        30.99
===================================  ==================  ========  ========  ======  =============  =========

Run G failed only ``electrical``, on the slew of the gate copies' test
enables (up to 0.65 ns against 0.32 ns), and also missed the core-half
arrival window at CTS by 2.6 ps. Run H is the release run of 1.1
(``release_1_1.rst``).

For version 1.2, the RTL of 1.1 went through the flow with spare cells.
Figures are the sign-off's own.

===================================  ==================  ========  ========  ======  =============  =========
Run                                  Stage reached       WNS (ps)  TNS (ns)  Hold    Skew, core     Power mW
===================================  ==================  ========  ========  ======  =============  =========
run I, spares, clock pins open       sign-off            +19.9     0         +6.0    48.0 ps        31.14
run J, clock pins tied               sign-off            +11.1     0         +2.5    52.5 ps        30.84
run K, release                       sign-off            +11.1     0         +2.5    52.5 ps        30.84
===================================  ==================  ========  ========  ======  =============  =========

Run I (commit ddf09f1) failed ``structure``, ``constrained`` and ``clocks``
on the spare flip-flops' open clock pins and on one register's clock slew
at TT (119.5 ps at ``u_header_decoder.u_sequencer.row[5]``). Run J
(commits 4848b6d, then a75258f from its routed stage with the ECO's leaf
buffer) passed every sign-off check with the views that are committed.
Run K is the release run of 1.2 (``release_1_2.rst``). A second build of
commit 6d3f0a9 in a fresh clone gave the same instance and GDS checksums.

For version 1.3, revision 2 is a metal-only ECO on the rebuilt base of 1.2.
Figures are the sign-off's own, on ``signoff/cascabel_dfs_rev2.toml``.
Each of these runs left out ``coverage``, ``mutants`` or ``rebuilt`` where
the row says so.

===================================  ==================  ========  ========  ======  ========  ===  =========
Run                                  Stage reached       WNS (ps)  TNS (ns)  Hold    Nets      DRC  Power mW
===================================  ==================  ========  ========  ======  ========  ===  =========
run L0, one routing round            sign-off, failed    +11.1     0         +2.5    44        18   30.84
run L1, database read from the DEF   sign-off            +11.1     0         +2.5    44        0    30.84
run L, wiring loaded on the patch    sign-off            +11.1     0         +2.5    44        0    30.84
run M, release                       sign-off            +11.1     0         +2.5    44        0    30.84
===================================  ==================  ========  ========  ======  ========  ===  =========

Nets is the sign-off's figure of nets rerouted, and DRC its routing and
DRC markers together. Run L0 (the patch of commit c09586c, before its last two fixes)
failed ``routing`` on 16 corner spacing markers between the patch's wires
and held ones, where the router had counted none, and ``drc`` on two of
them::

    fail rules/Corner_Spacing/M2: 7 in .../routing/violations.txt: _011070_ and clknet_3_4__leaf_clk_gated_5 at 130.350 32.607 um, ...
    fail rules/Corner_Spacing/M3: 9 in .../routing/violations.txt: _011070_ and _015102_ at 126.747 32.160 um, ...
    fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (126.75, 32.16) in cascabel_dfs, ...

The router checks corner spacing between its own wires only, not against
special wiring. The ECO now routes in rounds: after each, the router's own
check around the patch is compared with the base's in the same region, and
the places of new markers are blocked for the next round. Three rounds
cleared them. Run L1 (commit b0f42c1, without ``coverage``, ``mutants`` and
``rebuilt``) took the routed database from the spliced DEF. It passed every
check that it ran, but its hand-off views differed from those of 1.2 beyond
the patch: the Liberty views gained VDD and VSS as input pins and the LEF
listed the ports in another order, because a database read from the DEF
loses what the DEF does not carry. Run L (commit 3d36b62) loads the
patch's routed wiring onto the patched database instead. Its LEF equals
that of 1.2, and its full sign-off passed 30 checks and failed only
``record``, since ``runs/signoff.csv`` had no row for ``cascabel_dfs_rev2``
before a run with ``--record``.
Run M is the release run of 1.3 (``release_1_3.rst``). Its figures equal
run L's in every figure but the bench's simulation time, and its base's
sign-off figures equal run K's in the same way.

The mended RTL
--------------

Both blocks were laid out again from the RTL of commit 714bf67, whose three
function mends are described in ``mended_layouts.rst``. Figures are the
sign-off's own, on ``signoff/cascabel_dfs.toml`` and
``signoff/cascabel_dfs4.toml``.

===================================  ==================  ========  ========  ======  =========  ===  ========
Run                                  Stage reached       WNS (ps)  TNS (ns)  Hold    Area um2   DRC  Power mW
===================================  ==================  ========  ========  ======  =========  ===  ========
run P1, two antennas                 sign-off            +16.3     0         +7.1    15,082     0    31.47
run N3, four antennas                sign-off, failed    +22.2     0         +6.9    15,662     2    34.75
run P2, P1 with the pin narrowed     sign-off            +16.3     0         +7.1    15,082     0    31.47
run N4, N3 with the pin narrowed     sign-off            +22.2     0         +6.9    15,662     0    34.75
run S1, two antennas, clean clone    sign-off, no lock   +16.3     0         +7.1    15,082     0    31.47
run S1, four antennas, clean clone   sign-off, no lock   +22.2     0         +6.9    15,662     0    34.75
run S2, two antennas, clean clone    sign-off            +16.3     0         +7.1    15,082     0    31.47
run S2, four antennas, clean clone   sign-off            +22.2     0         +6.9    15,662     0    34.75
===================================  ==================  ========  ========  ======  =========  ===  ========

Run P1 is commit 714bf67 from an empty build folder, with its ECO and finish
stages run again on the ECO script of commit 359fdcd, which had gained the
port-net rename while the run went on. The rename found nothing to do on
this block. Its first sign-off
failed only ``crossings``, on the FIFO reader's new reset synchronizer,
which no ``[[crossing]]`` entry named yet; with the entry added, the full
sign-off passed 29 checks. Run N3 is commit b1c75ef from an empty
build folder for the derivative, with its ECO and finish stages run again
at commit aeaf76a after its second ECO round had left a renamed net
without parasitics to one pin. Its sign-off failed ``slack`` only because
run N2's pending row had nothing left to cover, and ``drc`` stayed open on
the two ``M5.W.3`` markers at the clk_core pin. Run P2 is run P1's
final stage run again at commit d56a03e, which narrows that pin to the M5
minimum width; its sign-off passed 29 checks with run P1's figures. Run N4 is run N3's
final stage run again at the same commit; its sign-off passed with run
N3's figures and no DRC marker. Runs S1 and S2 are ``make signoff
RECORD=--record`` at commit 477b673, each in a new clone with an empty
build folder; S1's clone stood where the locked limits could not be
found, so its ``lock`` check had nothing to compare, and S2's stood beside
them. Their record is ``clean_signoff.rst``.

Four-antenna derivative
-----------------------

===================================  ==================  ========  ========  ======  ==============  ========
Run                                  Stage reached       WNS (ps)  TNS (ns)  Hold    Skew, clk_half  Power mW
===================================  ==================  ========  ========  ======  ==============  ========
run N0, header capture fenced        global place,       --        --        --      --              --
                                     stopped
run N1, first full pass              sign-off, failed    -46.0     -0.51     -8.4    95.0 ps         38.37
run N2, split branches, own ECO      sign-off, failed    -67.2     -0.35     -5.7    74.5 ps         38.36
===================================  ==================  ========  ========  ======  ==============  ========

Setup is the sign-off's at SS in func, hold its worst over both modes at
FF, and the skew the clock report's on the sign-off's SPEF at SS in func.
Run N0 (a scratch build of commit b92346e's floorplan with the header
capture's 1,542 cells fenced in a 62 by 44 um north-west region) stopped
in global placement with ``GPL-0302`` and ``GPL-0305``. Run N1 is commit
b92346e from an empty build folder, and run N2 commit 2477f3b from
synthesis; their record is ``dfs4_first_pass.rst``.

==============  =====================  ==========  ===================================================
CI run          Commit                 Time        Note
==============  =====================  ==========  ===================================================
1.3             3d36b62                1,603 s     ``make test`` in order
1.4, first      2477f3b                1,049 s     three parts side by side, with run N2's ECO stage
                                                   (8 threads) running beside it
1.4, landing    ef4200b                909 s       three parts side by side, alone on the machine
mended, first   fab5f15                1,777 s     two parts side by side, with run N3's views beside
mended, second  74096c4                1,879 s     two parts side by side, with run N3's sign-off beside
mended, third   3041ac7                1,282 s     two parts side by side, with run N4's sign-off beside
mended, fourth  477b673                1,249 s     two parts side by side, alone on the machine
mended, fifth   1e9e90d                1,336 s     two parts side by side, alone on the machine
==============  =====================  ==========  ===================================================

CI runs ``.ci/run`` in a clean clone with an empty HOME.
