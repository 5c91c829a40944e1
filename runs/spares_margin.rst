Spare cells and the crossing margin
===================================

In version 1.2 the worst core-to-half arrival difference rose from 41.0 ps
(1.1, SS, shift) to 56.8 ps (SS, func), and the worst setup slack fell from
+19.8 to +11.1 ps. The 1.2 figures are those of run K, the release run in
*Runs*, read from its sign-off reports, its crossing report and its flow
logs. The 1.1 figures are those that the run record *Release 1.1* gives for
run H. Run H's build is not kept, so no arrival or place of a single 1.1
register can be read back. Nothing was rebuilt. The clock report was run
once more on run K's clock-tree database (``scripts/clock_report.sh`` with
``DATABASE`` set to its ``7_clock.odb``, ``CORNERS=SS`` and
``MODES=func``, on placement estimates), to compare with the clock tree
column of 1.1.

Crossing window
---------------

The window is set by the header capture crossing, and within it by one
group of registers. Of its 1,608 register pairs, 1,536 end at the eight
soft-bit registers of the decoder (``soft_first[0]`` to ``[3]`` and
``soft_second[0]`` to ``[3]``), which select from the 1,536-bit capture
buffer. These pairs span -56.8 to -20.0 ps, and the other 72 pairs only
-19.0 to -1.8 ps. Five of the soft-bit registers stand inside the capture
buffer in the west of the decoder (x 9.9 to 18.1 um, y 84.8 to 91.5 um),
in an area (x 2 to 40 um, y 75 to 100 um) where 668 of the 682 clock
sinks are on clk_core. The other three stand at y 104.5 to 106.7 um. The
tree builder hung all eight on ``clkbuf_leaf_4_clk_half`` with the ACS
branch registers of the north-west corner, up to 22.4 um from the leaf
buffer. That leaf and its neighbour
``clkbuf_leaf_5_clk_half`` hang from the far end of the west clk_half
branch (``clkbuf_1_0__f_clk_half`` at (48.0, 64.0) um, 17 leaves over
50 x 88 um), and they are the latest leaves of clk_half. The soft-bit
registers therefore arrive at 318.7 to 321.2 ps at SS, at the latest sink
of the domain and 10.7 ps after any other endpoint of the crossing. At the
launch end, 1,445 of the 1,561 launching registers sit behind unpadded
copies of the six capture gates, at 264.0 to 298.9 ps, and 264.0 ps is the
earliest gated clk_core sink. From the crossing report of run K (SS func)::

    clk_half    1396      279.9   321.2    420.0    41.3     80.0
      free       527      289.9   321.2             31.3
    header capture to decoder                clk_core>clk_half   1608   -56.8    -1.8     0  -56.8 ps u_header_decoder.capture_buffer[163]$_DFFE_PP_/CLK -> u_header_decoder.soft_second[3]$_DFF_P_/CLK

The worst pair thus spans nearly the whole distance between the two
trees. In 1.1 the latest clk_half sink stood 62.6 ps after the earliest
clk_core sink on the extracted wires at SS, while the crossing read
30.9 ps, so its endpoints then lay well inside both trees. In 1.2 that
distance is 59.3 ps and the crossing reads 56.8 ps. The trees did not move
apart. At the clock tree stage the midpoint of the clk_half range stands
19.9 ps above that of clk_core in 1.2 and 20.2 ps in 1.1, and the latest
clk_half sink reads 349.0 against 349.9 ps. What changed is where the
soft-bit registers lie, and the tree follows the placement. The padding of early
core leaves also took fewer buffers, and the earliest clk_core sink fell
from 269.4 to 261.9 ps routed::

    clock tree: 222 core leaves earlier than 284.3 ps padded with 236 delay buffers
    clock tree: legal    half_registers   293.4 to  349.0 ps, middle  321.2, skew  55.6

The clusters change the placement as a whole, because they are fixed after
the first global placement and the timing-driven placement fills around
them. No cluster stands on either clock path. Thirteen grid clusters lie
within the capture buffer's area (x 2.3 to 62.3 um, y 61.6 to 104.2 um),
no control cluster does (all 15 stand east of x 117 um), and cluster
``b0005`` sits in the row beside ``soft_second[3]``. No net of the worst
setup path detours around a cluster. Its nets of up to five pins route
within 2.1 um of their half-perimeter. The ECO's one leaf buffer
(``u_sequencer.row[0]``) is on neither path. How far the soft-bit registers
moved from their 1.1 places was not measured, since the 1.1 placement is
not kept.

Worst setup path
----------------

The worst setup path runs from the header pin register ``pin_first`` to the
enable of ``u_header_decoder_u_capture_gen_capture_0__u_gate_u_cell_leaf23``,
a copy of capture gate 0, and the five worst clk_core paths all end at
copies of that gate (+11.1 to +12.7 ps). The copy stands in place of a
leaf buffer, so its clock pin sees the clock one leaf stage early, and its
launch register sits on a free leaf. From the sign-off's setup report
(func, SS)::

    21   15.8294    0.0318    0.0504    0.2803 ^ clkbuf_leaf_99_clk_core/Y (BUFx8_ASAP7_75t_SL)
    68   52.2363    0.1472    0.0790    0.7802 ^ place3636/Y (BUFx5_ASAP7_75t_L)
    11   19.9631    0.0888    0.1755    0.9557 ^ _101599_/Y (OR3x4_ASAP7_75t_R)
                    0.0605    0.0057    1.1045 ^ u_header_decoder_u_capture_gen_capture_0__u_gate_u_cell_leaf23/CLK (ICGx5_ASAP7_75t_SL)
                              0.0203    1.0979   clock reconvergence pessimism
                                        0.0111   slack (MET)

The launch clock arrives at 282.6 ps and the copy's clock at 211.6 ps, 20.3
ps of which the common path gives back. The data path takes 756.8 ps over
176 um from cell to cell: 52 um from the pin register at the north edge
down to the capture control, then the enable of capture group 0, whose 24
copies spread from x 10.4 to 88.6 um, on nets of 11 and 15 loads (84.9 and
104.7 um routed). In 1.1 the worst path ran from ``residual_frame`` to
``u_status_bridge.residual_frames[31]``, and the record of 1.1 gives no
figure for this enable path. The 8.7 ps are therefore the difference
between two paths, not a loss measured on one. The accumulate loop, which
holds no spare, lost 2.1 ps on its own paths (+20.6 to +18.5 ps).

=========================================  ======================  ==========================
Figure                                     1.1, run H              1.2, run K
=========================================  ======================  ==========================
Worst core-half or core-quarter            41.0 ps (SS, shift)     56.8 ps (SS, func)
Core-half, SS func, routed                 30.9 ps                 56.8 ps
Core-half, SS func, clock tree             53.2 ps                 66.3 ps, 142 pairs over
                                                                   60 ps
clk_core sinks, SS func, routed            269.4 to 315.6 ps       261.9 to 314.4 ps
clk_half sinks, SS func, routed            272.9 to 332.0 ps       279.9 to 321.2 ps
Latest clk_half less earliest clk_core     62.6 ps                 59.3 ps
clk_core sinks, SS func, clock tree        285.4 to 324.0 ps       280.0 to 321.1 ps
clk_half sinks, SS func, clock tree        299.9 to 349.9 ps       291.9 to 349.0 ps
Early core leaves padded                   307 (359 buffers)       222 (236 buffers)
Worst setup, SS func                       +19.8 ps, status        +11.1 ps, capture gate 0
                                           bridge counter          enable
Accumulate loop setup, SS                  +20.6 ps                +18.5 ps
Worst hold, FF                             +5.5 ps (shift)         +2.5 ps (func and shift)
=========================================  ======================  ==========================

The clock tree rows are the clock report on ``7_clock.odb`` with placement
estimates, and the routed rows the clock report of ``make views`` on the
extracted wires.

Margin for metal-only changes
-----------------------------

A metal-only change moves no cell, so the margins of run K are what it can
spend. Each crossing's worst arrival difference over SS and FF in both
modes, against the 60 ps limit:

===================================  =================  ============  =======  =======
Crossing                             Clocks             Corner, mode  Worst    Left
===================================  =================  ============  =======  =======
Header capture to decoder            clk_core>clk_half  SS func       56.8 ps  3.2 ps
Header capture to decoder            clk_core>clk_half  FF func       49.3 ps  10.7 ps
Header capture to decoder            clk_core>clk_half  SS shift      45.6 ps  14.4 ps
Header capture to decoder            clk_core>clk_half  FF shift      41.8 ps  18.2 ps
Decoder results to slot request      clk_half>clk_core  SS func       30.8 ps  29.2 ps
Mask engine to pulse extractor       clk_core>clk_qtr   SS shift      32.3 ps  27.7 ps
Extractor counters to status bridge  clk_qtr>clk_core   SS shift      24.6 ps  35.4 ps
Stream counters to status bridge     clk_qtr>clk_core   SS shift      16.7 ps  43.3 ps
===================================  =================  ============  =======  =======

The sign-off's worst slacks, by capturing clock where it matters:

==========================  ===========  ============================================================
Check                       Slack        Path
==========================  ===========  ============================================================
Setup, func, SS, clk_core   +11.1 ps     ``pin_first`` to the enable of a capture gate 0 copy
Setup, func, SS, clk_half   +156.4 ps    ``decode_request`` to ``u_check.reference_metric[7]``
Setup, func, SS, clk_qtr    +357.3 ps    ``res_value[101]`` to ``u_pulse_extractor.value[5]``
Setup, func, FF             +181.0 ps    ``smp_data[15]`` to ``u_channelizer.pin_data[15]``
Setup, shift, SS            +4,788.6 ps  ``scan_en`` to ``rpt_tdata[28]``
Hold, FF, clk_half          +2.5 ps      ``u_sequencer.soft_row[2]`` to ``decisions[21]``, both modes
Hold, FF, clk_core          +6.3 ps      ``u_header_decoder.mask[1]`` to ``slot_mask[1]``, shift
Hold, FF, clk_qtr           +8.0 ps      ``u_queue.wdata[11]`` to the queue macro
Hold, SS                    +17.4 ps     ``u_sequencer.acs_row[2]`` to ``decisions[53]``
==========================  ===========  ============================================================

The header capture crossing leaves 3.2 ps at SS. A clk_core register that
you connect so that it launches into the soft-bit registers must arrive no
earlier than 261.2 ps at SS and 155.0 ps at FF, and a clk_half register
that captures from the capture buffer no later than 324.0 ps at SS. Every
load that you add on ``clknet_leaf_4_clk_half`` makes the eight soft-bit
registers later and spends the same 3.2 ps, so take a spare flip-flop's
clk_half leaf elsewhere and rerun the crossing report after the change. A
change on the capture enables has 11.1 ps of setup, and one inside the
decoder's sequencer 2.5 ps of hold at FF. The crossings into and out of
the pulse extractor keep at least 27.7 ps.

Not checked
-----------

The 1.1 places and arrivals of the soft-bit registers and the 1.1 slack of
the capture enable path would need a rebuild of commit 4e8127e, which was
not started. The clock report on run K's clock-tree database failed at SS
func (``FAIL clock-report SS func: 142 misses``, all at the eight soft-bit
registers), while in 1.1 both stages passed. Neither ``make test`` nor
``make signoff`` runs the clock report on that database, and the routed
block passed it in every corner and mode. The FF and shift reports were not
rerun at the clock tree stage. The hold slack of the crossing pairs
themselves is not among the sign-off's reported paths and was not measured.
