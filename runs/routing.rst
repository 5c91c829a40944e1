Routing and finishing
=====================

The routing stage (``flow/cascabel_dfs/route.tcl``) takes the clock-tree
database through global route, antenna check, repair on global-route
parasitics, detailed route on M2 to M7 and extraction. The finishing stage
(``flow/cascabel_dfs/finish.tcl``) adds fillers and writes the final
database, the DEF and the merged GDS. These runs used 6 threads in
``build/route/``. Timing is at SS and FF with 5% derates and the 10% macro
derate, and the macros have typical-only views, so every figure that
involves a macro is an estimate.

Clock-stage input
-----------------

``clock.tcl`` on the repaired database built the trees in about a minute and
repaired setup from -483.8 to -245.2 ps. Its hold repair then stopped
moving::

    [INFO RSZ-0046] Found 2301 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -714.922 | -187918.172 | u_header_decoder.u_duration.age_copy[0]$_DFFE_PP_/D

No further iteration line came in ten minutes, and the run was stopped. A
second copy of the stage, on an earlier database at 2 threads, had printed
nothing after the same line for over 40 minutes. The worst path at FF is a
clk_core register into a clk_half register, and its capture clock takes the
slow corner's delays up to the divider::

    34.3   34.3 ^ clk_core (in)
   256.9  555.0 ^ u_clock_reset.u_half_divider/QN (DFFASRHQNx1_ASAP7_75t_R)
   191.6  746.6 ^ u_clock_reset.u_half_mux.u_cell/Y (AO22x2_ASAP7_75t_R)
     0.3  898.8 ^ u_header_decoder.u_duration.age_copy[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The launch clock reaches its register at 153.2 ps. Part of the miss is the
known mixing of corners on a generated clock, but the clock report of the
routed block, one corner at a time, still has clk_half arriving 378 ps
after clk_core at FF and 656 ps after it at SS. The divided trees are
therefore not balanced against clk_core, and the tree builder also clocks
the history macros about 200 ps after their registers (-208.9 ps of hold at
``u_history.u_bank0.u_macro`` at FF). Both belong to the clock stage.

To test routing, the input was built with the clock stage's own tree
commands and its setup repair, without the hold repair, and legalized. This
database has clk_core at -228.4 ps of setup at SS and 60% utilization.

Global-route layer adjustments
------------------------------

A global route of the repaired placement with M2 at 0.30, M3 at 0.25 and
the rest at 0.20 had no overflow after one extra iteration, but it left
M2 at 43% use against less than 8% on M5 to M7. Raising M2 to 0.50 and M3
to 0.35 moved 18% of the M2 demand to M4, still with no overflow, for 0.3%
more wire. The stage keeps the second setting.

=================  ====================  ====================
Layer use          M2 0.30, M3 0.25      M2 0.50, M3 0.35
=================  ====================  ====================
M2                 42.6% (199,839)       48.6% (163,623)
M3                 27.3% (192,333)       31.4% (184,165)
M4                 19.1% (104,523)       24.9% (136,015)
M5, M6, M7         2.8%, 7.7%, 0.3%      4.4%, 8.4%, 0.4%
Overflow           0                     0
Wire length        422,986 um            424,155 um
Run time           83 s, 1.6 GB          76 s, 1.6 GB
=================  ====================  ====================

Usage is demand over the derated capacity, with the demand in brackets.

Global route of the clock-tree database
---------------------------------------

With the trees in place (1,442 clock nets), global route took 10 s and
ended with no overflow on any layer, at 49.2% use on M2, 31.4% on M3 and
26.6% on M4, and 445,669 um of wire. ``check_antennas`` found no violation,
since the kit has no antenna rules, so no diodes were added.

Repair on global-route parasitics moved setup from -210.4 to -99.7 ps at
SS. The open hold repair would have stalled as in the clock stage, so the
stage caps it at 1% more buffers. It inserted 643 hold buffers and stopped
there (``RSZ-0060 Max buffer count reached``), and the stage goes on.

==========  ==============  ==============  ==============  ==============
Clock       setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
clk_core    -99.7           +39.3           -191.2          -171.0
clk_half    -98.3           +523.0          -498.7          -569.6
clk_qtr     +128.1          +594.1          -389.2          -460.4
clk_fab     +428.0          +662.6          +37.6           +12.9
clk_ring    +5,103.7        +5,397.4        +12.1           +1.7
==========  ==============  ==============  ==============  ==============

Setup TNS at SS is -4.0 ns on clk_core (63 endpoints) and -1.9 ns on
clk_half (26). Hold fails on 709 clk_core endpoints at SS and 716 at FF.
These figures are with global-route parasitics. The routing and repair run
took 510 s and 2.5 GB.

The first run of the stage stopped at the detailed route, because the
router no longer takes its own layer options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now leaves the layers to ``set_routing_layers``, and the detailed
route was run from the saved ``8_groute.odb``.

Detailed route
--------------

The first detailed route, from the saved ``8_groute.odb`` at 6 threads,
took 24 minutes and 11 GB after 3 minutes of pin access. It converged
quickly and then held three markers to the router's last iteration:

=========  ===========  ==========
Iteration  Markers      Time
=========  ===========  ==========
0          15,665       6 min 43 s
1          1,479        6 min 44 s
2          718          2 min 48 s
3          13           46 s
6 to 64    3            10 min
=========  ===========  ==========

It left 339,180 um of signal wire and 631,407 vias, nothing above M7, and
1,167 um on M7 (84,862 um on M2, 113,229 um on M3 and 93,064 um on M4).
The session then failed in the stage's own wire count (``expected integer
but got "_30b7ed28a5550000_p_uint64_t"``) before it saved the database, so
the stage now saves first and takes the wire length from the router's log.
The router also stops at 30 iterations now, which saves about ten minutes
that changed nothing.

The second run, with those two changes, routed the same way in 19.5
minutes of routing (25 minutes and 11.1 GB for the session) and saved
``9_route.odb`` with the same three markers, 339,180 um of wire and 631,402
vias. Timing with the extracted parasitics, read for both corners:

==========  ==============  ==============  ==============  ==============
Clock       setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
clk_core    -55.3           +82.5           -192.8          -171.3
clk_half    -63.4           +528.3          -465.4          -531.4
clk_qtr     +137.9          +591.3          -361.7          -427.1
clk_fab     +454.7          +675.4          +37.0           +13.1
clk_ring    +5,123.4        +5,406.0        +9.1            +0.1
==========  ==============  ==============  ==============  ==============

Setup at SS came out 44 ps better on clk_core and 35 ps better on clk_half
than at global route, with TNS of -1.9 and -1.0 ns on 49 and 26
endpoints. Hold still fails on 714 clk_core endpoints at SS and 715 at FF,
and on the divided clocks, which the clock stage must settle first.

The three markers are M4 spacing at the bottom pin of a macro that sits on
another macro with no gap between them::

    violation type: Metal Spacing
        srcs: inst:u_history.u_bank0.u_macro net:u_history.u_bank1.rdata\[0\]
        bbox = (82.1820, 66.1920) - (82.2060, 66.2400) on Layer M4

The same happens between banks 2 and 3 and between span macros B and A.
In each pair the upper macro's ``rd_out[0]`` pin lies 48 nm above the
shared edge (banks 0 and 1 at y = 66.192 um, span B and A at 67.296 um),
so its access wire sits within spacing of the lower macro's M4 obstruction.
The floorplan stacks these macros flush, where the specification asks for
channels of at least 10 um between macros. The fix belongs to the floorplan,
and the router cannot clear these markers.

Finishing
---------

On the routed database the finishing stage placed 298,828 fillers, wrote
``final.odb``, ``final.def`` and ``final.gds`` (98 MB) in 22 s, and the
merge reported no empty cell beyond the four macro masters and no orphan
cell. The GDS holds 1,040,710 instances in its top cell, vias included, and
wires from M1 to M7 only. Before that, the stage was tried on the repaired
placement to prove the merge. It placed 315,237 fillers of the three flavours (the placer needs a
filler for each implant, else ``DPL-0050 No fillers found for RVTN``),
wrote the DEF and merged the GDS in 11 s. The kit ships no GDS for any of
the four macro masters, so each is allowed as an empty cell by name, and
the merge reported no other empty or orphan cell. Decap cells are left out,
because after routing they break spacing to the wires.

Views
-----

The views target's steps were run by hand on the routed block, since
``make views`` rebuilds ``build/flow/`` from synthesis. Each corner's
session wrote its SPEF and Liberty view, and the slow one also the LEF
abstract and the netlist without fillers. Without driving cells in the
SDC, the fast view keeps the fast clock-to-output (``rpt_tvalid`` rises
after 103.7 ps at the smallest load, against 184.1 ps in the slow view).
The crossing report failed in all four corner and mode runs:

==========  ===================  ===================  ==========================
Corner      clk_core insertion   clk_half insertion   worst core-to-half arrival
==========  ===================  ===================  ==========================
SS          286.6 to 576.4 ps    865.0 to 953.3 ps    -656.3 ps
FF          165.4 to 378.5 ps    477.5 to 553.3 ps    -378.0 ps
==========  ===================  ===================  ==========================

The flow's KLayout DRC deck was started on the GDS and stopped after 14
minutes, still at line 186 of its 561 (4.9 GB), so it gave no result. Not
run: sign-off on the routed block (its configuration reads
``build/flow/``), and the routing, finishing and views targets through
make. The routing stage itself ran in two parts, up to ``8_groute.odb`` and
then from the detailed route on.

