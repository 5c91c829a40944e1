Placement of the full design
============================

The first runs of the flow took the full RTL from synthesis through detailed
placement at 8 threads. Timing is at SS with ideal clocks, scan flops, clock
gates, 5% derates, the setup uncertainty and the 10% fakeram derate. The
macros have typical-only views, so every figure that involves a macro is an
estimate.

Synthesis and outline
---------------------

The first synthesis gave 57,308 cells (19% LVT, 68% RVT, 13% SLVT) and
8,037 um2 of standard cells with the nine macros' 5,477 um2. At 54% and 1.5
to 1 this fixed a core of 193.5 by 129.3 um. Swapping 10,892 flops for SDFH
cells and inserting taps brought the placed utilization to 58.6%.

Ripple carries
--------------

The worst paths of the first run were adders mapped as ripple carries, one
MAJx2 cell per bit::

    scan_template[0]$_DFF_P_ -> u_template_builder.t_wd[11]   -194.2 ps (17 MAJx2 in series)
    res_value[160] (clk_core) -> u_pulse_extractor.gen_bin[10].sum[11] (clk_qtr)   -196.7 ps

The second is the residual hand-off, which the crossing budget limits to
about 500 ps of logic. Synthesis now maps adders with Yosys's Kogge-Stone
carry and multipliers with Booth encoding (setting ``adder_map``).

=========================  =====================  =====================
After detailed placement   ripple carries         Kogge-Stone and Booth
=========================  =====================  =====================
cells after synthesis      57,308                 58,733
clk_core WNS, TNS          -187.6 ps, -87.2 ns    -233.5 ps, -74.2 ns
clk_core failing ends      1,202                  1,055
clk_qtr WNS, TNS           -199.1 ps, -53.4 ns    +445.9 ps, 0
clk_half WNS               +307.9 ps              +291.8 ps
clk_fab WNS                +380.8 ps              +433.0 ps
clk_ring WNS               +5,131 ps              +5,119 ps
=========================  =====================  =====================

The quarter-clock crossing now meets. On clk_core the failing endpoints fell
by 12%, but the worst path is now the channelizer's twiddle multiplier,
``u_channelizer.u_tw.d[4] -> u_tw.adl[20]`` (-233.5 ps), whose Booth partial
products run through eight XNOR stages before the final adder. Synthesis
without ``-booth`` but with the Kogge-Stone carry was not run yet. The
multiplier is a single-cycle 12-bit product in the RTL, so a pipeline stage
there is the other remedy.

Scan enable
-----------

Case analysis holds ``scan_en`` at 0 in functional mode, so the first
``repair_design`` left its 10,912 SE loads on one net (84 ns of slew). The
repair stage now lifts the case analysis for a second ``repair_design``. The
only slew misses left were 31 pins on the single TIEHI cell that synthesis
shared among every constant 1 (1.31 ns). Synthesis now ties each constant pin
to a cell of its own (``hilomap`` without ``-singleton``), and the repaired
placement has no slew, capacitance or fanout violation.

Rerun at two antennas
---------------------

With ``ANTENNAS`` at 2 and the clk_qtr register on the extractor's residual
hand-off, the flow was rerun from synthesis on unchanged settings. Grouped by
start and end register family, the failing clk_core endpoints were::

    worst ps  ends  family
      -225.4    11  u_channelizer.u_tw.c -> u_tw.bcl (and ach, acl, bch, bdh, bdl, adh, adl)
      -186.8     5  u_channelizer.im3 -> u_bf4.line
      -165.3     7  u_channelizer.u_tw.bch -> imt (the twiddle's second cycle)
      -147.2     8  u_channelizer.il -> p1_ihl (partial squares)
      -133.6     5  u_channelizer.p2_im2 -> p3_acc
      -129.1   343  u_template_builder.a_q -> u_mask_engine.acc
      -103.1     2  u_template_builder.valid -> s_addr
       -91.6   180  scan_template -> u_template_builder.t_wd
       -72.5   144  u_mask_engine.acc -> train_u

Almost every one of these paths ends in a carry chain of MAJx2 or AO21 cells,
17 in series on the fourth butterfly and 31 on the free-slot search. The
Kogge-Stone map was in place, so the prefix carries were lost in ABC. The
whole design went to ABC as one netlist with a 893 ps target, and its critical
path by its own estimate (824 ps, no wires) was the decoder's best-state
search on clk_half. Every clk_core path below that estimate was left to area
recovery, which traded the prefix carries back to ripple chains.

Synthesis now maps the half-rate decoder (``decode_sequencer``,
``viterbi_acs``, ``best_state_search``, ``viterbi_traceback``,
``lsig_check``, ``duration_divider``) in an ABC pass of its own, selected by
source file, and the rest in a second pass. The target is 600 ps for both,
because ABC sees no clock-to-output, setup time, uncertainty, derate or
wire, which took about 290 ps of the period on the paths above. The core pass
then reported 767 ps against 600, so its area recovery stops at that figure
instead of the decoder's. Three other changes went into the same run:

- The twiddle rotation no longer multiplies. Every twiddle component is 0,
  392, 724, 946 or 1024 with a sign, so the first cycle forms the three
  multiples of each input by shifts and adds (three to five terms each), and
  the second picks two products, folds their signs into the sum as carry-in
  bits, rounds and shifts. The latency stays at two cycles. A testbench that
  ran both versions side by side over every 14-bit value of each input, at
  each of the 16 slots, found no difference in 524,352 words.
- The repair stage runs ``repair_timing -setup`` before legalizing. The
  paths above were built from x1 and x2 cells, mostly RVT, at about 50 ps a
  stage.
- The free-slot search in the template builder looks at eight groups of
  eight slots and then at the groups, instead of one priority chain over 64
  slots (this landed after the run started and is in the next one).

The first antenna sum (``p2 -> p3_acc``, a three-operand 36-bit add) was
then the worst path at -14.0 ps. It kept a MAJx2 ripple chain even though it
was ABC's critical path in the core pass, and its cells were already SLVT, so
``repair_timing`` stopped there. The power of each antenna is now formed a
stage before the sum over antennas, so each stage holds one two-operand add.
That adds one clk_core cycle to the channelizer, whose frame event now comes
117 cycles after a frame's last sample, against the specification's bound of
130. The workload's header-to-slot latency rose from 548 to 549 cycles.
Legalization took up to 7 ps from the repaired paths, so the placement
repair now aims at a 15 ps margin.

==========================  ===================  ===================  ===================
After detailed placement    rerun at 2 antennas  ABC split, twiddle,  power stage, slot
                                                 setup repair         search, margin
==========================  ===================  ===================  ===================
cells after synthesis       about 56,200         56,956               57,448
clk_core WNS                -225.4 ps            -14.0 ps             +16.6 ps
clk_core TNS                -75.0 ns             -0.06 ns             0
clk_core failing ends       1,094                13                   0
clk_core ends below +50 ps  1,388                947                  286
clk_half WNS                +278.1 ps            +210.0 ps            +235.3 ps
clk_qtr WNS                 +434.8 ps            +415.3 ps            +412.5 ps
clk_fab WNS                 +444.7 ps            +453.4 ps            +444.4 ps
clk_ring WNS                +5,052 ps            +5,136 ps            +5,068 ps
placed cells (LVT/RVT/SL)   not counted          24.2/66.7/9.2%       22.5/66.7/10.8%
design area, utilization    14,383 um2, 59%      14,214 um2, 58%      14,180 um2, 58%
==========================  ===================  ===================  ===================

SLVT stays near 10% of the cells, well inside the 35% limit. In the last run
the worst clk_core family is the slot state from the delayed frame number
into the accumulators (``delayed_frame -> u_mask_engine.acc``, +16.6 ps over
222 ends), then the twiddle's second cycle (+17.0 ps) and the partial
squares (+19.3 ps). The accumulate loop itself (``scan_template ->
u_mask_engine.acc``), one add per cycle, is no longer among the 14 worst
families.

A delay-oriented ABC script (``&syn2``, ``&if -g``, ``&synch2``) was also
tried on synthesis alone. It met 596 ps by ABC's estimate on the core pass,
but added 7,850 cells (64,808 in all), and 6,000 when limited to the
datapath modules, so it was not taken. Synthesis without ``-booth`` was not
run to placement. After the twiddle change the only multipliers left are the
channelizer's partial squares.

Checks
------

``make flow-checks`` passed in both modes on the globally placed database:
no name that matches nothing, a clean ``check_setup``, every exception on a
real path, legal macros and a connected grid. ``scripts/check_floorplan.tcl``
passed all 25 checks on the detailed placement. With
``tests/cases/bad_floorplan_settings.tcl`` (70% utilization, M8, chains 3
and 4 swapped) it failed six checks and exited 1, as ``make
check-floorplan-bad`` requires. ``signoff run --early`` on the globally
placed database gave SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passed, after the scan and shift-mode port budgets were
added to the configuration.

Clock stage
-----------

A rebuild of the last settings took another engineer's change to the report
stream's output register, which moved placement enough to give clk_core
+10.7 ps (0 failing, 57,563 cells after synthesis, 57,311 placed, 10.3%
SLVT). ``make clock`` on that database built the trees and repaired setup
from -387.9 to -187.6 ps. Its hold repair then stalled at the first line,
as in the routing record, and was stopped after three minutes::

    [INFO RSZ-0046] Found 2348 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -695.521 | -193588.453 | u_header_decoder.u_duration.age_copy[0]$_DFFE_PP_/D

The same tree commands and setup repair were then run without the hold
repair, and the result was timed one corner a session with
``scripts/clock_report.sh`` and ``report_checks`` in functional mode.

==========  ================  ==========  ================  ==========
Clock       insertion SS ps   skew SS ps  insertion FF ps   skew FF ps
==========  ================  ==========  ================  ==========
clk_core    292.7 to 573.6    280.8       168.9 to 370.1    201.2
clk_half    983.4 to 1,026.4  42.9        527.6 to 562.3    34.6
clk_qtr     689.5 to 734.7    45.2        381.8 to 414.2    32.4
clk_fab     92.9 to 100.0     7.1         51.4 to 58.2      6.8
clk_ring    117.4 to 123.1    5.6         66.6 to 70.5      3.9
==========  ================  ==========  ================  ==========

==========  =============  =============  =============  =============
Clock       setup SS (ps)  hold SS (ps)   setup FF (ps)  hold FF (ps)
==========  =============  =============  =============  =============
clk_core    -180.2         -276.8         +243.7         -227.7
clk_half    +499.7         -647.3         +863.9         -340.3
clk_qtr     +751.6         -379.1         +788.4         -214.4
clk_fab     +435.1         +30.3          +677.7         +8.4
clk_ring    +5,108.0       +7.9           +5,392.7       -1.5
==========  =============  =============  =============  =============

The stock tree fails the insertion, skew and crossing limits, so these
slacks say little about the logic. The divided trees start behind the
divider flops and reach their sinks 700 to 1,000 ps after the clock pin at
SS, and the core-to-half arrival difference is -726.8 ps against the 60 ps
limit. The worst clk_core setup path (``drops_owed``) and the worst hold
paths all cross between clk_core and a divided clock, or end at a macro
(``u_span_b`` write data, -276.8 ps of hold) that the tree clocks after its
registers. Balancing the divided trees against clk_core and hanging the
macros on the register tree belong to the clock stage, and ``clock.tcl``
was left unchanged.

Not run: detailed routing, the shift mode's timing after the tree, and the
hold repair to its end.
