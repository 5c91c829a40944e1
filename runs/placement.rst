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
only slew misses left are 31 pins on the single TIEHI cell that synthesis
shares among every constant 1 (1.31 ns).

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

Not run: global routing (so no congestion figure beyond global placement's
final overflow of 0.10), clock tree synthesis, timing repair and the fast
corner's hold.
