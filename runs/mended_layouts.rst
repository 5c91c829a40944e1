Layouts of the mended RTL
=========================

Three function defects were mended in the RTL that both blocks share
(commit 714bf67): a decoded header's slot request could be overwritten by
the next one, a slot beyond the frame's eight training entries kept a stale
template word, and the report FIFO's reader went on popping for two clk_fab
edges after rst_core_n fell. The mend adds a hold on the header hand-off, a
zero template write at each slot write (256 more data-register loads) and a
two-flop reset synchronizer on clk_fab. Each block was laid out again from
this RTL in one run from an empty build folder: ``cascabel_dfs`` in run P1
and ``cascabel_dfs4`` in run N3. Timing figures are at SS in the functional
mode and hold at FF unless a row names another corner.

Run P1, the two-antenna block
-----------------------------

Run P1 is the flow of version 1.2 unchanged but for the ECO stage, which
now also renames a net that carries a port's name without its pin (none
needed it here). Synthesis gave 57,753 cells against 57,593 for the
unmended revision 2, and the block closed on the first pass:

==============================  ==================  ==================
Stage                           Setup (ps)          Hold, FF (ps)
==============================  ==================  ==================
Detailed placement, ideal       +16.8               --
Global route, before repair     -30.2               +4.8
Global route, after repair      +0.0                +6.1
Routed, extracted               +16.2               +2.6
After the ECO stage             +16.3               +7.1
==============================  ==================  ==================

The ECO stage resized or added 32 cells and rerouted 64 nets with no router
marker. Area rose from 14,402 um2 at placement to 15,082 um2 (61% of the
core).

Run N3, the four-antenna derivative
-----------------------------------

Run N2 had failed setup by 67.2 ps on the channelizer's delay-line
enables. Its clock-stage database showed why: behind ``u_bf1.out_valid``
the placer and repair had left a chain of four buffers of 58 to 72 loads
each (slews of 180 to 215 ps, 495 ps of buffering), and behind ``s_valid``
a chain of nine. On placement estimates these paths met by 1 to 3 ps, and
their long, heavily loaded nets then routed about 80 ps slower than
estimated::

    58   80.0  215.5  115.4  529.6 ^ place5358/Y (BUFx5_ASAP7_75t_L)
    69   79.9  184.5  161.9  691.5 ^ place5350/Y (BUFx5_ASAP7_75t_SL)
    65   77.1  179.2  107.4  798.9 ^ place5349/Y (BUFx5_ASAP7_75t_SL)
    72   95.0  186.2  110.5  909.3 ^ place5348/Y (BUFx6f_ASAP7_75t_SL)

The derivative's clock stage now removes the data buffers behind every net
of 128 loads or more and rebuilds them as a tree: a buffer over each
cluster of at most 32 loads, halving the cluster along its wider side, one
over each group of eight of those, and a root buffer at the driver. Tried
on run N2's clock-stage database, repair then left ``u_bf1.out_valid`` at
+40.7 ps and ``s_valid`` at +105.9 ps (from +2.5 and +1.1 ps). Run N3 also
repairs setup with 10 ps to spare after the tree and at global route, and
pads clk_ring toward the latest sink found before the first round, which
left its leaves unpadded (96.6 to 103.9 ps at the clock stage). In run N3
the rebuild took 49 nets, removed 355 buffers and inserted 734.

==============================  ==================  ==================  ==================  ==================
Stage                           N2 setup (ps)       N3 setup (ps)       N3 hold, FF (ps)    N3 area (um2)
==============================  ==================  ==================  ==================  ==================
Detailed placement, ideal       +4.1                +26.2               --                  14,897
Global route, after repair      -0.4                +9.7                +10.0               15,657
Routed, extracted               -83.2               +22.2               +3.6                15,657
After the ECO stage             -67.2               +22.2               +7.0                15,662
==============================  ==================  ==================  ==================  ==================

The ECO stage's first round resized or added 44 cells, and its second
round moved no register and changed 3 cells. Neither left a router marker
(run N2's second round had left 158). The first round renamed the net
``rpt_tlast`` that ``buffer_ports`` had left on the register's side, as in
run N2.

Run N3's first ECO stage also ran the second round, which had nothing to
mend but rerouted three nets. The views built from that block failed their
SPEF read-back: the net that the first round had renamed off ``rpt_tlast``
came out of the extraction without parasitics to one of its three pins::

    FAIL spef-func_SS: 1518 drivers without parasitics, all without loads; partially annotated 1, loaded {_082734_/Y _082744_/A1}

The second round now runs only when the first leaves a setup or hold miss
at SS or FF, and run N3's ECO and finish stages were run again without it
(commit aeaf76a). The views of that block passed their read-back.

Sign-off
--------

Run P1's sign-off first failed only ``crossings``: the FIFO reader's new
synchronizer of the core reset on clk_fab had no ``[[crossing]]`` entry::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_clock_reset.u_fab_core_sync.stage[1] (clk_fab)

With the synchronizer listed under the core reset pin's crossing, the full
sign-off ended ``SIGNOFF PASS`` with 29 checks passed, and every project
check passed. Run N3's sign-off passed 27 checks. ``slack`` failed only
because run N2's pending row for it had nothing left to cover, and ``drc``
stayed open on two markers::

    fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (99.76, 0.40) in cascabel_dfs4, (99.76, 0.00) in cascabel_dfs4

===============================  ==================  ==================
Figure                           Run P1              Run N3
===============================  ==================  ==================
Setup, SS func                   +16.3 ps            +22.2 ps
Hold, FF                         +7.1 ps             +6.9 ps
Power on the workload, SS        31.47 mW            34.75 mW
IR drop, worst rail              1.06%               2.27%
Skew, worst domain, SS           58.9 ps (core)      59.7 ps (half)
Worst crossing arrival, SS       31.4 ps             40.1 ps
Cells after synthesis            57,753              60,565
Utilization, routed              61.3%               61.7%
DRC markers                      0                   2 (``M5.W.3``)
===============================  ==================  ==================

The two markers are the top and bottom edges of the clk_core pin, a
48 nm wide M5 shape, twice the layer's minimum width. The router reaches
the pin by a via to M6 in both blocks, so no M5 wire merges with those
edges. Run N2's pending row put them down to the pin standing off the M5
track grid, which it does not: its centre lies on a track in both runs.
The sign-off's deck runs on 56 of the die's 280 windows; the derivative's
draw held the pin and the two-antenna block's did not, so run P1's pass
does not cover the same shape. The finishing stage now narrows the pin to
the minimum width in both blocks (commit d56a03e). Runs P2 and N4 are runs
P1 and N3 finished again with it. Run P2's sign-off ended ``SIGNOFF PASS``
with run P1's figures, and every project check passed again. Run N4's
sign-off ended ``SIGNOFF PASS`` with run N3's figures and no DRC marker,
with its deck on 56 of the die's 280 windows, as in run N3, whose windows
held the pin. The project's own checks passed on run N3's block; on run
N4's they were started after the sign-off and not read.

Run N3's power fell from run N2's 38.36 mW to 34.75 mW. Its clk_ring
needed no padding, and the rebuilt broadcast trees replaced buffer chains
that switched over long wires; the share of each was not measured.

Runs S1 and S2 (run record *Sign-off from a clean checkout*) ran ``make
signoff`` in clean clones of commit 477b673. Both rebuilt run P2's and run
N4's GDS byte for byte, and every project check passed on their blocks.
