Release 1.3
===========

Version 1.3 of ``cascabel_dfs`` is revision 2 of the block, released from
commit 3d36b62 and tagged ``v1.3``. It is the first change of function made
in metal and vias alone, as an ECO on the base of 1.2 (commit 6d3f0a9,
recorded at 127e75e) rebuilt from the same files. Long pulses are reported
at MAX_RUN 255, and ID reads 0xDF5C0202. Every cell of 1.2, fill included,
keeps its name, master, place and orientation. The ports, outline, pins,
macro placement, grid, modes, clock tree and clock gates are those of 1.2.

How it is held
--------------

The RTL, flow stages, bench, model and cases of 1.2 are unchanged, so that
make rebuilds the base database. Against tag ``v1.2``, ``rtl/``, ``tb/``,
``model/`` and the flow's stage scripts show no difference. The flow check
``flow/cascabel_dfs/checks.tcl``, which no stage reads, carries the fix of
commit 5574af3 that sets the tied spare flip-flops apart, and
``tests/cases/`` gained five inputs of the project's own bad cases, while
no released case file changed. Revision 2 is held in ``eco/``:

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
``rtl.patch``               ``saturated_end`` ORed into ``emit``, and ID built from
                            ``REVISION`` 0x02
``model.patch``             the same rule in the reference model, with three model tests
``generator.patch``         ID 0xDF5C0202 and the long-pulse sequence appended to ``ages``
``cases.patch``             the cases that the patched generator writes
``bench.patch``             cases read from the copy, a missing or empty case file failing
                            the run, and ID compared with the bench's own constant
``design.patch``            the copy's file list
``netlist_patch.tsv``       the netlist patch, written by hand on the 1.2 final netlist
``flow/``                   the ECO stages
``eco.mk``                  their make targets, included by the Makefile
==========================  ==============================================================

The patch
---------

No tool computes the patch, and a fresh synthesis of the patched RTL shares
no gate or net name with the 1.2 netlist. The patch names each spare cell
used and each connection made or broken, on nets of the final netlist
(``make eco-patch`` applies it):

Cells are named ``spare_`` and the cluster and cell given here.

======================  ========  =============  ====================================================
Spare cell              Cluster   Place (um)     Function
======================  ========  =============  ====================================================
``cb0701_nor2``         cb0701    121.8, 31.9    NOR2 of step_max_run[0] and [1] inverted outputs
``cb0701_oai22``        cb0701    122.6, 31.9    NOR2 of step_max_run[2] and [3] inverted outputs,
                                                 each input doubled
``cb0701_oai21``        cb0701    122.1, 31.9    NAND2 of the low pairs, A1 and A2 joined
``a0802_aoi21``         a0802     129.5, 39.4    NOR2 of step_max_run[4] and [5] inverted outputs, A1
                                                 and A2 joined
``a0802_aoi22``         a0802     129.9, 39.4    NOR2 of step_max_run[6] and [7] inverted outputs,
                                                 each input doubled
``a0802_nand2``         a0802     129.2, 39.4    NAND2 of the high pairs
``ca0801_aoi21``        ca0801    136.8, 31.9    NOR2 of the two halves, A1 and A2 joined
``b0801_nor2``          b0801     129.3, 24.3    NOR2 of step_valid inverted and hit
``ca0801_nand2``        ca0801    136.5, 31.9    NAND2 of MAX_RUN 255 and the step miss
``b0801_inv3``          b0801     128.3, 24.3    inverter of the selected length's 255 detect
``b0801_oai21``         b0801     129.7, 24.3    new emit root: revision 1's emit or a saturated
                                                 run's end at MAX_RUN 255
``b0801_oai22``         b0801     130.1, 24.3    NOR2 of the length and MAX_RUN terms, each input
                                                 doubled
``ca0801_aoi22``        ca0801    137.2, 31.9    new inverse root: NOR2 of revision 1's emit and the
                                                 saturated end, each input doubled
``b0700_oai21``         b0700     114.6, 9.4     revision 1 bit 8 next state gated by the byte-1 load
                                                 of register 0
``b0700_inv3``          b0700     113.3, 9.4     inverter to read value bit 8
``b0700_xnor2``         b0700     113.3, 9.7     inverter of revision 1 bit 9 next state, B left on
                                                 its tie
``b0700_oai22``         b0700     115.1, 9.4     revision 1 bit 9 next state or the byte-1 load of
                                                 register 0
======================  ========  =============  ====================================================

The extractor's term is step_valid, not hit, the selected length at 255 and
all eight ``step_max_run`` bits set. It reuses the netlist's own 255 detect
of the selected length, ``_029474_``, the NOR2 of the inverted length bits
that the tracker's saturation uses, and adds the all-ones detect of
``step_max_run`` from the flip-flops' QN outputs. Emit has two roots in the
1.2 netlist, the AOI21 ``_072092_`` that drives ``emit`` and the AO21
``_072088_`` that drives its inverse, each ahead of repair's buffers and of
the 63 record enables, the queue write, RECORDS, QUEUE_DROPS and the last
flag. Both are patched: the AOI21 now drives ``eco_emit_base`` and the AO21
``eco_emit_base_n``, and two spares drive the old nets again. The ring
node's read value bits 8 and 9 take 0 and 1 when byte 1 loads register 0
(``_041001_``, the OR4 of the byte-1 load, and ``_041023_``, the OR5 of
``ring_in`` not 0x00), so that no other register's read changes. Every gate
is on a clk_qtr or a clk_ring register-to-register path, none on a clk_core
to clk_qtr or clk_core to clk_half path.

Two earlier forms of the patch failed ``make eco-patch-equiv``. The first
took ``_028547_`` for the 255 detect: the length flip-flops hold the true
length, so their QN outputs are inverted, and that AND of QN outputs is the
zero detect (65 registers differed). The second patched only the AOI21 root,
and 55 of the 63 record enables, which hang on the AO21 root, still
differed. The third proves equal (``PASS equiv 6 of 6``) before routing.

Routing
-------

Only the patch's 44 nets are routed: 17 new nets, 17 nets of 1.2 that gain
or lose a pin, and 10 spare tie nets that lose pins. In a scratch session
read from the patched DEF, every other net, clock nets included, is held as
special wiring (64,529 nets, 1,162,165 shapes), and the patch's nets are
routed there. Their wiring is spliced into the patched DEF and loaded onto
the patched database, and the database and DEF are written before
parasitics are extracted.

The router checks no corner spacing against special wiring. The first round
left 12 corner spacing markers of the router's own check around the patch
that the base does not have, on M2 and M3 between the patch's wires and held
ones. Each round blocks the places of new markers for the next:

=====  =========  ====================================================
Round  Blockages  New markers around the patch
=====  =========  ====================================================
1      0          12 (35 in the base's region, 47 in the ECO's)
2      12         3
3      15         0
=====  =========  ====================================================

Wiring and masks
----------------

``make eco-wiring`` compares every net's wiring between the DEF of the
rebuilt 1.2 base and the ECO's: ``44 nets changed, all among the patch's 44
nets; every other net is identical, clock nets 1159 of 1159``, with no via
definition added, redefined or dropped. With the first wire of ``clk_core``
moved by one track in a copy, it failed on ``clk_core`` as it must (``make
eco-wiring-bad``).

``make eco-gds`` compares the GDS with the rebuilt 1.2 GDS. The 183 cell
definitions (standard cells, fill and taps among them) and the 350,568
placements in the top cell equal those of 1.2 exactly. The VIA cells are
flattened into their layers and listed with the top cell's wires, and no
via definition is new. Shapes changed on routing and via layers alone (M1
only where a V1 via's enclosure stands)::

  Layer     GDS     Kind     Base shapes  ECO shapes  Removed  Added  Removed um2  Added um2  Result
  --------  ------  -------  -----------  ----------  -------  -----  -----------  ---------  -------
  M1        19/0    routing  205389       205405      87       103    0.0345       0.0408     changed
  M2        20/0    routing  887673       887938      430      695    1.0559       1.6846     changed
  V1        21/0    routing  2000626      2000642     87       103    0.0282       0.0334     changed
  V2        25/0    routing  405359       405529      155      325    0.0502       0.1053     changed
  M3        30/0    routing  738715       739159      329      773    1.3595       3.1395     changed
  31/0      31/0    base     9            9           0        0      0.0000       0.0000     same
  V3        35/0    routing  100162       100281      37       156    0.0160       0.0674     changed
  M4        40/0    routing  162327       162545      60       278    0.5041       2.5958     changed
  M4.LABEL  40/2    routing  96           96          0        0      0.0000       0.0000     same
  M4.PIN    40/251  routing  96           96          0        0      0.0000       0.0000     same
  V4        45/0    routing  41925        41947       0        22     0.0000       0.0127     changed
  M5        50/0    routing  36745        36799       0        54     0.0000       0.1865     changed
  M5.LABEL  50/2    routing  115          115         0        0      0.0000       0.0000     same
  M5.PIN    50/251  routing  115          115         0        0      0.0000       0.0000     same
  V5        55/0    routing  11991        12003       0        12     0.0000       0.0092     changed
  M6        60/0    routing  9540         9558        0        18     0.0000       0.7154     changed
  V6        65/0    routing  14419        14419       0        0      0.0000       0.0000     same
  M7        70/0    routing  2408         2408        0        0      0.0000       0.0000     same
  M7.LABEL  70/2    routing  2            2           0        0      0.0000       0.0000     same
  M7.PIN    70/251  routing  36           36          0        0      0.0000       0.0000     same
  DIEAREA   235/0   base     1            1           0        0      0.0000       0.0000     same

With one shape added on GATE (7/0) in a copy, the comparison failed on
``layers``, and on a database with ``spare_a0000_nand2`` moved by one site
and streamed as the flow streams, it failed on ``placements`` (``make
eco-gds-bad``). The nets on changed wires are exactly the patch's 44.

The checks of the change
------------------------

The revision 2 sign-off judges the change itself in three checks. ``frozen``
compares the ECO block with the rebuilt base's final database on seven
kinds, with no ``except`` entry. ``goals`` holds the block to the limits of
a metal-only change, in which no cell is added, removed, resized or moved
and only the patch's 44 nets are rerouted. ``equiv`` proves the ECO block's
final netlist against the synthesis of the patched RTL, with ``scan_en`` and
``scan_mode`` at 0 and the eight scan outputs left out. Run M's report
gives:

=======  ========================================  ===================================
Check    Item                                      Result in run M
=======  ========================================  ===================================
frozen   ports, clock_tree, placement,             0 changes each
         base_layers, pins, pin_order, outline
goals    cells added, removed, resized and moved   0 each, at most 0
goals    nets rerouted                             44, at most 44
goals    bench frame and slot latency cycles       112 and 549, at most 112 and 4,480
goals    die area                                  25,994 um2, within 25,700 to 26,000
goals    power on the workload                     30.844 mW, at most 40
equiv    outputs                                   75 of 75 proved equal
equiv    registers' next states                    10,217 of 10,217 proved equal
equiv    registers' clocks and resets              10,207 of 10,207 proved equal each
equiv    macro inputs                              858 of 858 proved equal
=======  ========================================  ===================================

The release run
---------------

Run M is ``make signoff RECORD=--record`` in a clean clone of commit
3d36b62 whose build folder started empty, on eight threads. It ran from
10:47 to 13:15 UTC (8,878 s), while CI ran at the same commit for its first
27 minutes, and exited 0. The base flow took 62 minutes (route 1,577 s, its
timing ECO 956 s). Then the base's part and revision 2's part ran side by
side: the base check, patch, equiv, routing rounds, timing and finishing of
revision 2 took 15 minutes, its views 24, its sign-off 34 and its own
checks the rest, while the base's views, sign-off and checks ran beside
them. ``signoff run signoff/cascabel_dfs_rev2.toml --release`` then ran in
the same clone (1,092 s) and ended ``SIGNOFF PASS`` with 31 checks passed.

========================================  ===============================================================
Check                                     Result in run M
========================================  ===============================================================
``make base-check``                       PASS, every tool version and checksum equals
                                          ``runs/base_release.txt``, before the patch was applied
Base sign-off                             SIGNOFF PASS, 29 passed, every figure equal to run K's
                                          but the bench's simulation time
``make eco-patch-equiv``                  PASS equiv 6 of 6, on the patched netlist before routing
``make eco-route``                        three rounds, no new router marker around the patch
``make eco-timing``                       no miss in func or shift at SS, TT and FF
``make eco-instances``                    PASS, instance count and checksum equal to 1.2's
``make eco-wiring``                       PASS, 44 nets changed, all the patch's; bad case failed
``make eco-gds``                          PASS, cells, fill and definitions equal; both bad cases
                                          failed
Spare report with the patch file          PASS; bad case failed on the missing spare
Revision 2 sign-off                       SIGNOFF PASS, 30 passed (``rebuilt`` 15 of 15 against
                                          ``views/rev2``, ``frozen`` 7 of 7, ``goals`` 10 of 10)
Hand-off SDC read-back, revision 2        PASS, 12 worst slacks and 948 rows within 1 ps
Reset simulation of the patched RTL       PASS, 4 control outputs known from the reset release on
Scan shift on the ECO block               PASS, all 8 chains shift at their length
Cell mix                                  PASS, SLVT 9.7% of cells
Clock report on the sign-off's SPEF       PASS in all 4 corner and mode reports
Clock gate activity, patched RTL          PASS, 41 gates within 0.15 points of their figure
========================================  ===============================================================

CI (``.ci/run`` with an empty HOME) passed at commit 3d36b62 in a clean
clone in 1,603 s, ``make test`` with the revision 2 checks among them.

Base and checksums
------------------

The ECO block's record (``make eco-record``, committed as
``runs/base_release_1_3.txt``) equals the 1.2 record in every line but the
GDS's. A later change checks its rebuilt start against it::

  openroad 26Q2
  opensta 3.1.0
  yosys 0.69+post
  klayout 0.30.8
  kit_files_sha256 66480b76f5b824b9bad548a7f408efe93000fb0db73f290893f8f3e9aca7e8b8
  instances 350568
  instances_sha256 0185312899a5c8b0c0785b7233843a386597570af1b4ff75ea3e9c364c18d945
  gds_bytes 100972430
  gds_sha256 568c01c18d0c3cafb62b660cdc396dc2f35ebce1f04112e8f33d64b2f3c54fe4

The development build of run L, on the main checkout, gave the same nine
lines, so the ECO rebuilds to the same bytes. Its routing rounds gave the
same markers in the same order as run M's.

Spares left
-----------

The spare report on the ECO block (``make eco-spare-report``) checks the 17
used spares against the patch file and every other spare as before, and
lists what is left for the next change, by cluster in ``spares_left.tsv``
of its build folder::

  kind       cells used  left clusters holding one
  inverter     131    2   129                  129
  buffer       131    0   131                  131
  buffer_lvt   131    0   131                  131
  nand2         73    2    71                   71
  nor2          69    2    67                   67
  aoi21         62    2    60                   60
  aoi22         62    2    60                   60
  oai21         58    3    55                   55
  oai22         58    3    55                   55
  xor2          62    0    62                   62
  xnor2         58    1    57                   57
  flop         131    0   131                  131
  delay        251    0   251                  131
  all         1277   17  1260
  a0802: used aoi21 aoi22 nand2; left 7 of 10
  b0700: used inv3 oai21 oai22 xnor2; left 6 of 10
  b0801: used inv3 nor2 oai21 oai22; left 6 of 10
  ca0801: used aoi21 aoi22 nand2; left 7 of 10
  cb0701: used nor2 oai21 oai22; left 7 of 10

The used spares lie within 15 um of the logic they join, worst 14.9 um
(``b0801_oai21`` to an AND2 load of ``_033239_``, Manhattan from pin to
pin). The 13 nets with only spare pins are left out of that measure. No
spare flip-flop is used, so the scan coverage is that of 1.2. With the rows
of ``spare_cb0701_nor2`` left out of a copy of the patch file, the report
failed on ``spare-patch: 1 spares changed but in no use row
(spare_cb0701_nor2)`` (``make eco-spare-report-bad``).

Comparison with 1.2
-------------------

Figures of 1.2 are those of run K at commit 6d3f0a9 (``release_1_2.rst``),
those of 1.3 of run M at commit 3d36b62. Both come from the sign-off's
report and the project's clock report on the sign-off's SPEF.

=========================================  ===========================  ===========================
Figure                                     1.2, run K                   1.3, run M
=========================================  ===========================  ===========================
Setup slack, worst over modes and corners  +11.1 ps (func, SS)          +11.1 ps (func, SS)
Setup slack, func, TT                      +144.4 ps                    +145.7 ps
Hold slack, worst                          +2.5 ps (func and shift,     +2.5 ps (func and shift,
                                           FF)                          FF)
Power on the workload at SS                30.84 mW                     30.84 mW (+0.15 uW)
Skew, worst domain                         52.5 ps (clk_core, SS)       52.5 ps (clk_core, SS)
Insertion, clk_core at SS                  262 to 314 ps                262 to 314 ps
Insertion, clk_half and clk_qtr at SS      321 and 293 ps               321 and 293 ps
Worst core-half or core-quarter crossing   56.8 ps (core to half, SS)   56.8 ps (core to half, SS)
clk_ring arrival, SS                       93.25 ps                     93.26 ps
SLVT share                                 9.7%                         9.7%
IR drop, worst rail                        1.06%                        1.06%
Cell area                                  9,406 um2                    9,406 um2
Routed utilization                         61.0%                        61.0%
Wire length                                347,714 um                   347,954 um (+240 um)
Vias                                       658,758                      659,097 (+339)
Wire capacitance                           56.63 pF                     56.67 pF
Logic cells of the synthesis, sign-off     54,873                       54,916
Cells after synthesis of the RTL           57,587                       57,593
Cells added, removed, resized, moved       --                           0, 0, 0, 0
Nets rerouted                              --                           44
Spare cells left                           1,277 gates and flip-flops   1,260
Bench frame and slot latency cycles        112, 549                     112, 549
Branch coverage                            99.1%                        99.5%
Mutants, default draw                      28 of 30, 20 of 20           28 of 30, 20 of 20
Mutants, seed 7                            28 of 30, 19 of 20           28 of 30, 19 of 20
Die and core area                          25,993.5 and 24,592.5 um2    25,993.5 and 24,592.5 um2
=========================================  ===========================  ===========================

The sign-off counts its logic cells on the synthesis, not on the layout,
so the 43 more of revision 2 come from the patched RTL's synthesis (Logic
cells of the sign-off, below). Every clock figure of the sign-off moved by
less than 0.02 ps, from the coupling of the rerouted nets.

Logic cells of the sign-off
---------------------------

The sign-off's ``size`` check reads the synthesized netlist of its
configuration, not the final layout. ``synth_cells`` counts its cells
without the nine macros, and ``logic_cells`` leaves out buffers and ties as
well. For revision 2 that netlist is the synthesis of the patched RTL
(``build/eco/flow/1_synth.v``), against which equiv proves the ECO block.
The two sign-off reports of run M and a count of the two synthesized
netlists by master give:

==========================  ======  ==========  ==========
Cells of the synthesis      1.2     revision 2  Difference
==========================  ======  ==========  ==========
All (``synth_cells``)       57,587  57,593      +6
Buffers                     2,596   2,559       -37
Ties                        118     118         0
Logic (``logic_cells``)     54,873  54,916      +43
==========================  ======  ==========  ==========

The 43 cells are the six that the patched RTL's synthesis adds and the 37
buffers that it does without. The mapping differs throughout the block,
not only at the new rule: the patched synthesis has 2,062
``AND2x2_ASAP7_75t_R`` cells against 1,875, and 1,968
``BUFx2_ASAP7_75t_SL`` against 2,009. The layout keeps every cell of 1.2.
The final netlists that the two sign-offs export hold the same masters in
the same numbers (65,185 instances with the macros, 8,481 of them buffers,
251 delay cells and 372 ties), and the frozen check and the goals find no
cell added, removed, resized or moved.

Worst paths
-----------

The sign-off's worst paths over every mode and corner are those of 1.2:

==============================  ===========  ==================================================================
Check                           Slack        Path
==============================  ===========  ==================================================================
setup, func, SS                 +11.1 ps     ``u_header_decoder.u_capture.pin_first`` to the enable of the
                                             capture gate copy ``..._gen_capture_0__u_gate_u_cell_leaf23``
setup, func, TT / FF            +145.7 /     ``smp_data[15]`` to ``u_channelizer.pin_data[15]``
                                +181.0 ps
setup, shift, SS                +4,788.6 ps  ``scan_en`` to ``rpt_tdata[28]``
hold, func and shift, FF        +2.5 ps      ``u_header_decoder.u_sequencer.soft_row[2]`` to
                                             ``u_header_decoder.decisions[21]``
hold, SS / TT                   +17.4 /      ``u_sequencer.acs_row[2]`` to ``decisions[53]``,
                                +7.7 ps      ``u_sequencer.soft_row[2]`` to ``decisions[21]``
==============================  ===========  ==================================================================

The paths through the patch keep wide margins. From the ECO's own timing
stage of run M (``make eco-timing``, OpenSTA on the ECO's extracted wires,
SS, TT and FF in both modes), the worst setup paths through the patch at
SS, functional mode::

  u_pulse_extractor.pending_record[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 3435.11 1178.46 2256.65 (MET)
  u_register_ring.u_node.read_value[8]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 9669.55 4638.99 5030.56 (MET)

and the closest hold paths through it at FF::

  u_pulse_extractor.step_max_run[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)    9.67   32.90   23.23 (MET)
  u_register_ring.u_node.read_value[9]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)   10.41   54.67   44.26 (MET)

The first is a scan path on a rerouted ``step_max_run`` output. The stage
found no miss in either mode at any of the three corners, so no spare
buffer or delay cell was added.

Bench
-----

The long-pulse sequences are appended to the ``ages`` run of the patched
copy (``doc/verification.rst``, Revision 2). The released part stands
unchanged ahead of them: the first 28 words of its script, every released
line of its samples and records, and all 126 header lines equal those of
1.2, and only the script's 29th word, the end operation, becomes the start
of the appended part::

  script.hex   1.2: 29 lines, 1.3: 73 lines, lines 1 to 28 equal
  29c29
  < 0000000000000000
  ---
  > 0100000000035a90
  samples.hex  1.2: 35,841 lines, 1.3: 120,193 lines, the first 35,841 equal
  records.hex  1.2: 15 lines, 1.3: 29 lines, the first 15 equal
  headers.hex  126 lines, equal

The ring reset run's script differs from the released one only in ID's two
reads::

  11c11
  < 09000100df5c0102
  ---
  > 09000100df5c0202
  35c35
  < 09000100df5c0102
  ---
  > 09000100df5c0202

Every run passes on the patched RTL, on its synthesis and on the ECO's
final netlist from three random starts and from all ones (the sign-off's
``bench`` and ``gatesim``). With the released RTL in a copy, the patched
bench fails ``ages`` at its first long-pulse record and five runs on ID.
With ``reset_ring/script.hex`` removed from a copy, the bench fails on the
missing file (``make eco-bench-bad``).

Not checked
-----------

- No drawn mutant falls on the logic that revision 2 adds. Both draws hold
  the mutants of 1.2 with their verdicts. The new rule rests on the bench's
  long-pulse sequences, which fail on the 1.2 RTL.
- The reach of the used spares is measured to the nearest pin of each net
  of the base that they join. Nets with only spare pins are left out.
- The router's check around the patch is compared with the base's in the
  patch's region, 2 um beyond its cells. The sign-off's routing and DRC
  checks judge the whole block.
- Figures on macro pins rest on the SRAMs' typical-only views and are
  estimates, as in 1.2.

Carried from 1.2: the flow check's filter of the tied spare flip-flops now
fails on a register left unclocked outside the spares (``make
flow-checks-bad``, in CI), and the integration notes' scan pin figures come
from run K's views. ``spares_margin.rst`` traces why the core-to-half window
rose from 41.0 to 56.8 ps and setup fell from +19.8 to +11.1 ps with the
spares, and gives the margin left for metal-only changes: 3.2 ps on the
header capture crossing at SS, which this change does not touch.
