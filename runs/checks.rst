Own checks on the placed design
===============================

Four short checks cover what the sign-off does not measure: a four-state
reset simulation of the RTL, a scan shift simulation of the placed netlist,
the cell mix, and the clock reports of insertion delay, skew and crossing
arrivals. Each has a make target, and each has a bad case in
``tests/cases/`` with a second target that passes only when the check fails
on it.

====================  ===========================  ======================================
Target                Script                       Bad case and its target
====================  ===========================  ======================================
``reset-sim``         ``scripts/reset_sim.sh``     ``reset_sim_no_ring_reset.patch``,
                                                   ``reset-sim-bad``
``scan-sim``          ``scripts/scan_sim.sh``      ``scan_sim_swap.txt``, ``scan-sim-bad``
``cell-mix``          ``scripts/cell_mix.tcl``     ``cell_mix_slvt.tcl``, ``cell-mix-bad``
``clock-report``      ``scripts/clock_report.sh``  ``clock_extra_delay.tcl``,
                                                   ``clock-report-bad``
====================  ===========================  ======================================

The checks read copies in ``build/checks/``, so that a rerun of the flow in
``build/flow/`` does not change a database under them. ``make checks-copy``
refreshes the copy of the placed database. The runs below read the detailed
placement of the Kogge-Stone and Booth run (60,046 logic cells).

Four-state reset simulation
---------------------------

``make reset-sim`` compiles the RTL, the macro models and the kit's RVT cell
models with Icarus and runs ``tests/reset_sim_tb.sv``. Every flip-flop starts
unknown, the three reset pins go low at time 0 for 40 ns while the clocks run
at their functional periods, and the bench then watches ``rpt_tvalid``,
``rpt_tlast``, ``ring_out_valid`` and ``scan_out`` for 1 us after the release.
The pins go from unknown to low before the first clock edge, because a
register that sees an edge with an unknown reset takes its ``else`` branch
and would look cleared. ::

    reset_sim: clk_half rose 560 times, clk_qtr 280 times
    reset_sim: domain resets core 0 half 0 qtr 0 fab 0 ring 0
    OUTPUT rpt_tvalid      known from the release on, now 0
    OUTPUT rpt_tlast       UNKNOWN 1622 times between 40.000 and 1039.626 ns, now x
    OUTPUT ring_out_valid  known from the release on, now 0
    OUTPUT scan_out        known from the release on, now 00000000
    FAIL reset-sim: 1 of 4 control outputs unknown after reset

The check failed on the design as it stood. ``rpt_tlast`` is ``rpt_tdata[0]``, and the
fabric reset clears only ``rpt_tvalid`` in the output register, so
``rpt_tlast`` stays unknown until the first record is offered. The
specification says that rst_fab_n clears the output register. Clearing
``rpt_tdata[0]`` (or the whole register) on ``fab_rst`` in
``report_stream`` would make it known. The other three outputs are known from
the release on, and every domain has left reset.

Commit 97dc008 clears the whole output register on ``fab_rst``, and the
rerun passes::

    OUTPUT rpt_tlast       known from the release on, now 0
    PASS reset-sim: 4 control outputs known from the reset release on

``make reset-sim-bad`` applies ``reset_sim_no_ring_reset.patch``, which
removes the reset of ``ring_out_valid`` in a copy of ``ring_node``, and
requires the check to fail on that output::

    OUTPUT ring_out_valid  UNKNOWN 42 times between 40.000 and 65.000 ns, now 0
    FAIL reset-sim: 2 of 4 control outputs unknown after reset
    reset-sim-bad: failed as it must

Scan shift simulation
---------------------

``make scan-sim`` writes the netlist of the placed database with
``write_verilog`` (taps removed), traces each chain from ``scan_in[i]``
through the SI and QN pins and any buffers or inverters to
``scan_out_gate_i`` and the port, and takes each chain's length and polarity
from that trace. Every SDFH inverts, so a chain inverts when it holds an odd
number of flip-flops and inverters. The netlist is simulated with the kit's
RVT models (LVT and SLVT cells are mapped onto the RVT model of the same
function) and the macro models, with ``scan_mode`` and ``scan_en`` high and
clk_core, clk_fab and clk_ring at 100 MHz. Each chain gets its own
pseudo-random pattern, and the 96 bits after exactly the chain's length must
match. ::

    CHAIN 0 length 1834 non-inverting: 96 bits match, PASS
    CHAIN 1 length 1834 non-inverting: 96 bits match, PASS
    CHAIN 2 length 1836 non-inverting: 96 bits match, PASS
    CHAIN 3 length 1832 non-inverting: 96 bits match, PASS
    CHAIN 4 length 1391     inverting: 96 bits match, PASS
    CHAIN 5 length 1760 non-inverting: 96 bits match, PASS
    CHAIN 6 length 85     inverting: 96 bits match, PASS
    CHAIN 7 length 376 non-inverting: 96 bits match, PASS
    PASS scan-sim: all 8 chains shift at their length

The eight chains hold all 10,948 SDFH cells. The simulation takes about four
minutes.

``make scan-sim-bad`` swaps the scan inputs of the 900th flip-flops of chains
0 and 1 in a copy of the netlist and keeps the lengths traced on the good
one. Both chains keep their length of 1,834, so only the pattern of each
chain tells them apart::

    scan_chains: swapping SI of \u_channelizer.u_bf1.line[0][85]$_DFFE_PP_ (_003713_) and \u_header_decoder.capture_buffer[1345]$_DFFE_PP_ (_006505_)
    CHAIN 0 length 1834 non-inverting: 55 of 96 bits differ from cycle 1834, seen delay none, FAIL
    CHAIN 1 length 1834 non-inverting: 55 of 96 bits differ from cycle 1834, seen delay none, FAIL
    FAIL scan-sim: 2 of 8 chains do not shift at their length

Cell mix and utilization
------------------------

``make cell-mix`` counts the logic cells of a placed or routed database by
threshold flavour, leaving out taps and fillers, and fails when SLVT is above
35% of them. It also gives the utilization counting macros, against the 54%
at which the floorplan starts, and the utilization of the standard-cell area
alone. ``SLVT_LIMIT_PCT`` sets a tighter limit. ::

    figure                         measured        limit
    logic cells                       60046            -
    taps and fillers, left out         3603            -
    SLVT share (5058)                  8.4%        35.0%
    LVT share (16554)                 27.6%            -
    RVT share (38434)                 64.0%            -
    utilization with macros           58.6%    54% start
    standard-cell utilization         47.0%            -
    PASS cell-mix: SLVT 8.4% of cells, within 35.0%

``make cell-mix-bad`` swaps every second RVT cell to SLVT in memory::

    cell_mix: swapped 19217 RVT cells to SLVT
    SLVT share (24275)                40.4%        35.0%
    FAIL cell-mix: SLVT 40.4% of cells, above 35.0%

Clock reports
-------------

``make clock-report`` opens the database once for each corner and mode (SS
and FF, ``func`` and ``shift``), with that corner's Liberty only, because a
second corner in the session mixes the generated clocks' source latencies.
It propagates the clocks, estimates parasitics from placement and reads the
late rising clock arrival at every register and macro clock pin, with the 5%
derate. For each domain it gives the earliest and latest arrival (insertion
delay) and their difference (skew). The divider flip-flops are left out of
clk_core, since they feed only the clock muxes. For every crossing path
between clk_core and clk_half or clk_qtr, in both directions, it takes each
endpoint of ``find_timing_paths``, every register in that endpoint's fanin
on the launch clock, and the difference of the two arrivals. Any pair above
60 ps (``CROSSING_LIMIT_PS``), any insertion delay above 350 ps on clk_core
or 420 ps on the divided clocks, and any skew above 80 ps is a miss.

``build/flow/7_clock.odb`` did not exist yet. ``make clock
BUILD=build/checks/flow`` on the copy built the trees, then stayed in the
first iteration of hold repair (worst hold -572 ps, total -578 ns) for over
an hour and was stopped. The figures
below come from a database written right after the same
``clock_tree_synthesis`` call and detailed placement, without the repair,
which inserts no clock buffers.

========  =====  =================  =================  =================  ======================
Corner    Mode   clk_core           clk_half           clk_qtr            Worst crossing
                 insertion, skew    insertion, skew    insertion, skew
========  =====  =================  =================  =================  ======================
SS        func   575 ps, 308 ps     872 ps, 46 ps      791 ps, 29 ps      -575 ps (core>half)
SS        shift  575 ps, 308 ps     1,025 ps, 46 ps    946 ps, 29 ps      -728 ps (core>half)
FF        func   366 ps, 209 ps     477 ps, 33 ps      428 ps, 19 ps      -306 ps (core>half)
FF        shift  366 ps, 209 ps     577 ps, 33 ps      529 ps, 19 ps      -405 ps (core>half)
========  =====  =================  =================  =================  ======================

Every one of the 145,133 crossing pairs (1,608 core to half, 87 half to core,
143,390 core to quarter and 48 quarter to core) is over 60 ps in every
report, and the check fails::

      clk_core>clk_half           80    1608    -574.7        1608
      clk_half>clk_core           47      87     572.1          87
      clk_core>clk_qtr          1015  143390    -497.8      143390
      clk_qtr>clk_core            48      48     488.4          48
    -574.7 ps  u_header_decoder.decode_request$_SDFFE_PP0P_/CLK (clk_core) -> u_header_decoder.step[1]$_SDFFE_PP0P_/CLK (clk_half)
    FAIL clock-report SS func: 145137 misses

The timing report of one crossing shows the cause. The half divider is
clocked from a leaf buffer of the core tree at 297 ps, not from the root
buffer ahead of it, and its clock-to-output (174 ps) and the clock mux
(117 ps) come on top, so the half tree's registers see their clock at about
870 ps while the core's see it between 267 and 575 ps::

    34.3  297.3 ^ clkbuf_leaf_661_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
     0.1  297.5 ^ u_clock_reset.u_half_divider/CLK (DFFASRHQNx1_ASAP7_75t_R)
   173.6  471.1 ^ u_clock_reset.u_half_divider/QN (DFFASRHQNx1_ASAP7_75t_R)
   116.9  588.0 ^ u_clock_reset.u_half_mux.u_cell/Y (AO22x2_ASAP7_75t_R)
     0.3  866.6 ^ u_header_decoder.span_start[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The fix belongs to the clock stage. The divider flip-flops must be clocked
ahead of the core tree (or excluded from it), and the core tree balanced to
the divided trees' insertion delay, which in turn must come down to 420 ps.
The core tree's own skew (308 ps at SS) must also fall within 80 ps. In
shift mode the divided trees arrive about 150 ps later than in functional
mode at SS (100 ps at FF), so the matched shift path does not match the
divider in this tree either.

Since every crossing already misses, ``make clock-report-bad`` is judged by
the skew of clk_half, which the real tree meets. It puts six BUFx2 in front
of the clock pin of ``u_header_decoder.soft_first[0]`` in memory and runs SS
``func``:

=======================================  ============  ==========
SS func                                  real tree     six BUFx2
=======================================  ============  ==========
clk_half latest arrival                  871.6 ps      1,014.0 ps
clk_half skew                            46.4 ps       188.8 ps
worst crossing of ``soft_first[0]``      -568.4 ps     -716.9 ps
=======================================  ============  ==========

::

      clk_half    1397      825.2  1014.0    420.0   188.8     80.0 insertion over skew over
    FAIL clock-report SS func: 145138 misses
    clock-report-bad: failed as it must

Not run
-------

The clock reports have not yet read ``build/flow/7_clock.odb`` or a
database that has finished the clock stage's repair, and no check has read a
routed database, so every clock figure comes from placement-estimated
parasitics. The macros have typical-only views, so the arrival at their
clock pins is an estimate. The reset simulation starts every register
unknown but does not try random start states, which the bench's own runs
cover.
