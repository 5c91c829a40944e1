Integration notes
=================

Cascabel-DFS is delivered to the baseband top as one hard ASAP7 block,
placed once for each 5 GHz radio. The block is ``cascabel_dfs``, which
combines two antennas, or its four-antenna derivative ``cascabel_dfs4``.
Their ports and registers are specified in the interface description, and
their internal plan in the specification. The two-antenna block is
revision 2, laid out from its RTL by the flow. Figures on this page that
were measured on a routed two-antenna block come from run P1 of the run
record *Layouts of the mended RTL*, unless a table or sentence names another
source. The signed-off build, run S2 of the run record *Sign-off from a
clean checkout*, is that block with the clk_core pin at the M5 minimum
width, and its sign-off, views and own checks gave the same figures. The
block's sign-off verdict is given in the README.

Two or four antennas
--------------------

Both blocks take the same sample bus, which interleaves the samples of four
antennas, four in every seven clk_core cycles. ``cascabel_dfs`` combines
antennas 0 and 1 and ignores the samples of antennas 2 and 3.
``cascabel_dfs4`` combines all four, so every bin energy sums four antennas'
power. Use ``cascabel_dfs4`` for a radio whose four antennas you want
combined for detection, and ``cascabel_dfs`` for a radio with two antennas
or where the smaller block matters more. Each is a hard block with masks of
its own.

==========================  ======================================  ======================================
Item                        ``cascabel_dfs``                        ``cascabel_dfs4``
==========================  ======================================  ======================================
``ANTENNAS``                2                                       4
ID                          0xDF5C0202 (revision 2)                 0xDF5C0204
Top module, LEF macro,      ``cascabel_dfs``                        ``cascabel_dfs4``
Liberty cell, GDS top cell
Die                         196.074 x 132.570 um                    199.476 x 134.460 um, fixed at RTL
                                                                    freeze (``rtl_freeze_dfs4.rst``)
Core                        191.754 x 128.250 um                    195.156 x 130.140 um
Sign-off name               ``cascabel_dfs``                        ``cascabel_dfs4``
Hand-off views              ``views/``                              ``views/dfs4/``
View file names             ``cascabel_dfs.lef``,                   ``cascabel_dfs4.lef``,
                            ``cascabel_dfs_func_SS_late.lib`` and   ``cascabel_dfs4_func_SS_late.lib``
                            so on                                   and so on
Masks                       all new, laid out from the RTL          all new
THRESHOLD and MARGIN for    reset values                            twice the values used on
the same detection                                                  ``cascabel_dfs``
==========================  ======================================  ======================================

Everything else is the same in both blocks: the ports and their prefixes,
the clocks and generated clocks, the modes, the reset names, the eight scan
chains, the nine SRAMs and the register map. The pins keep their edges and
order. The figures measured on a routed block (pin spans, insertion delays,
port budgets' reference arrivals, crossing windows, supply straps, IR drop,
power, chain lengths and view read-back) are given below for the two-antenna
block. Take those of the derivative from its own views and run records.

To move a design from ``cascabel_dfs`` to ``cascabel_dfs4``:

- In your netlist, instantiate ``cascabel_dfs4`` in place of
  ``cascabel_dfs``. The port list is the same, so the connections stay as
  they are.
- In your scripts, change the cell name wherever you name it (LEF macro,
  Liberty cell, GDS top cell, link and LVS cell lists), and read the
  derivative's files, whose names start with ``cascabel_dfs4`` in place of
  ``cascabel_dfs``. Its Liberty libraries are likewise
  ``cascabel_dfs4_func_SS_late`` and so on.
- Make room for the larger outline, and take the pin positions, the supply
  strap positions and the clock insertion delays from the derivative's own
  LEF, views and clock report.
- In software, expect 4 in ID's antenna byte, and double THRESHOLD and
  MARGIN if you want the detection that the two-antenna block gave
  (interface description, Registers).

The derivative has its own hand-off views and its own sign-off. Its views are
built into ``build/dfs4/views/``, and its LEF, Liberty and hand-off SDC files
are committed in ``views/dfs4/``, where the ``rebuilt`` check of its sign-off
compares them with each new build. Never mix its views with those of the
two-antenna block. Its sign-off configuration is
``signoff/cascabel_dfs4.toml`` (sign-off name ``cascabel_dfs4``), with the
locked limits ``signoff/cascabel_dfs4.limits.toml``. These are the limits of
the two-antenna block, the 40 mW power goal included, with a cell limit of
120,400 (twice its planned size) and a die area that joins them at its RTL
freeze. Every mask of the derivative is new, so its sign-off has no
``[frozen]`` table. A later metal-only change of the derivative is made and
judged as under Metal-only changes, against a base record of its own.

Outline and pins
----------------

The die is 196.074 x 132.570 um with its origin at the lower left corner,
and the core is inset by 2.16 um on every side. Routing and supply wiring
of the block stop at M7. The LEF view blocks M1 to M7 over the whole
outline, so you can route over the block on M8 and M9, where M8 also
carries the supply straps described below.

=====  =====  ====================  ==================  ===================================
Edge   Layer  Pins allowed (um)     Placed (um)         Pins
=====  =====  ====================  ==================  ===================================
West   M4     y 4.0 to 128.6        y 7.9 to 28.4       ``smp_data``, ``smp_valid``,
                                                        ``smp_ant``
North  M5     x 4.0 to 192.1        x 17.8 to 78.8      ``hdr_data``, ``hdr_valid``,
                                                        ``hdr_first``, ``hdr_last``,
                                                        ``hdr_age``
East   M4     y 4.0 to 49.5         y 4.0 to 20.0       ``rpt_tdata``, ``rpt_tvalid``,
                                                        ``rpt_tlast``, ``rpt_tready``,
                                                        ``clk_fab``, ``rst_fab_n``
South  M5     x 58.0 to 138.0       x 58.1 to 138.0     ``ring_*``, ``scan_*``,
                                                        ``rst_core_n``, ``clk_ring``,
                                                        ``rst_ring_n``, ``clk_core``
=====  =====  ====================  ==================  ===================================

Signal pins are 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5. They
stand at least 0.096 um apart and at least 4 um from the die corners. The east edge above 49.5 um
is taken by the span and template macros. ``clk_core`` is fixed on the
M5 track nearest the centre of the south edge (x 98.028 um in
``cascabel_dfs``, 99.756 um in ``cascabel_dfs4``), 0.024 x 0.400 um. The other pins
are placed against the cells after the first global placement, so each run
can move them within the allowed span. The LEF view holds the exact
positions.

The sample bus has 580 ps of input delay from the front end's last
decimator, so place its drivers at the west edge of the block. Every sample
pin goes straight to a flip-flop.

Clocks
------

Drive ``clk_core`` at 1.12 GHz, ``clk_fab`` at 500 MHz and ``clk_ring`` at
100 MHz. The three are asynchronous to each other. The block divides
``clk_half`` and ``clk_qtr`` from ``clk_core`` itself, so you see neither.

Use the insertion delays below when you balance the top's clock tree
against the block. The clock report gives the earliest and latest late
arrival at the register and macro clock pins, with the 5% derate, on the
extracted wires of the routed block. The sign-off's mean arrival is the
average over a domain's registers of the point midway between early and
late arrival, so the derate cancels. It lies about 5% below a register's
late arrival, and therefore below the report's range or in its lower part.
The port budgets count from this mean.

==========  ==========  ==================  ==================  ===========  ===========
Pin         Registers   SS                  FF                  Mean, SS     Mean, FF
==========  ==========  ==================  ==================  ===========  ===========
clk_core    clk_core    254.3 to 313.2 ps   166.7 to 223.2 ps   261.1 ps     166.0 ps
clk_core    clk_half    269.5 to 315.8 ps   174.8 to 215.2 ps   271.1 ps     177.5 ps
clk_core    clk_qtr     259.7 to 298.1 ps   159.2 to 185.4 ps   261.1 ps     163.4 ps
clk_fab     clk_fab     68.7 to 71.4 ps     42.2 to 44.8 ps     64.9 ps      40.4 ps
clk_ring    clk_ring    91.5 to 98.6 ps     56.4 to 62.5 ps     89.2 ps      56.1 ps
==========  ==========  ==================  ==================  ===========  ===========

The figures are for the functional mode. The ranges come from the clock
report that ``make signoff`` ran on the final database with the sign-off's
SPEF, and the means from the sign-off. The clk_core ranges include the ten
macro clock pins and the registers behind clock gates. In shift mode the
divided clocks arrive up to 9.3 ps earlier at SS, because the matched delay
chains stand in for the dividers. The registers at the ports lie within
36.7 ps of their clock's mean, at worst on clk_core at FF, and the sign-off
allows 44.6 ps.

Port budgets
------------

Each delay is the time that the top's own logic takes outside the block,
counted from the mean clock arrival above. The upper figure is for setup
and the lower for hold. The same budgets hold in both modes unless the
table says otherwise. Every input is timed as driven by a
BUFx4_ASAP7_75t_R and every output with a 5 fF load.

=====================================  ==========  ===============  ===============  =========
Ports                                  Clock       Input delay      Output delay     Mode
=====================================  ==========  ===============  ===============  =========
``smp_data``, ``smp_valid``,           clk_core    0 to 580 ps                       both
``smp_ant``
``hdr_*``                              clk_core    0 to 400 ps                       both
``rpt_tready``                         clk_fab     0 to 1,000 ps                     both
``rpt_tdata``, ``rpt_tvalid``,         clk_fab                      0 to 1,000 ps    both
``rpt_tlast``
``ring_in``, ``ring_in_valid``         clk_ring    0 to 4,000 ps                     both
``ring_out``, ``ring_out_valid``       clk_ring                     0 to 4,000 ps    both
``scan_in[i]``                         chain's     0 to 250 ps                       func
                                       clock
``scan_in[i]``, ``scan_out[i]``        chain's     0 to 3,000 ps    0 to 3,000 ps    shift
                                       clock
``scan_en``                            clk_core    0 to 3,000 ps                     shift
=====================================  ==========  ===============  ===============  =========

``scan_mode`` and ``scan_en`` are held low in functional use, and
``scan_mode`` high in shift. The reset pins are asynchronous. Each is
bounded to one period of the domain that it clears (893 ps for
``rst_core_n``, 2 ns for ``rst_fab_n``, 10 ns for ``rst_ring_n``, and
10 ns each in shift), with no hold check.

Resets
------

Each reset pin is active low. It asserts its domains asynchronously and
releases through a two-flop synchronizer in each of them. You can release
the pins in any order, but clk_core, clk_fab and clk_ring must all run for
at least 40 ns of every reset, because each reset also clears the far side
of its crossings. Edge 1 below is the first rising edge of the domain's
clock at which the pin is sampled high.

==============  ===========================  =========  ==============================================
Pin             Domains                      Shortest   First access after release
==============  ===========================  =========  ==============================================
``rst_core_n``  clk_core, clk_half, clk_qtr  40 ns      a sample or header beat at clk_core edge 11
``rst_fab_n``   clk_fab                      40 ns      ``rpt_tvalid`` can rise from clk_fab edge 3,
                                                        once the core is out of reset too
``rst_ring_n``  clk_ring                     40 ns      a ring byte at clk_ring edge 3
==============  ===========================  =========  ==============================================

After ``rst_core_n`` rises, the synchronizer releases at clk_core edge 2 and
the dividers start. ``clk_half`` and ``clk_qtr`` first rise together at
edge 3, and the three domains leave reset together at edge 11, where
``clk_qtr`` rises. From edge 3 on, the rising edges of all three clocks
coincide on every fourth clk_core edge. The 40 ns is four clk_ring periods.
It covers the ring's synchronizer of the core's reset level (three clk_ring
periods at most) and the synchronizers that empty the report FIFO (three
clk_qtr periods, 10.7 ns).

``rst_core_n`` empties the report FIFO. A record already offered on
``rpt_tdata`` stays offered until ``rpt_tready`` takes it, and no FIFO word
is offered after ``rst_core_n`` falls, because the FIFO's reader idles on a
clk_fab copy of the core reset that asserts with the pin. The reader clears
its pointer only once clk_fab has seen the core reset, which is why clk_fab
must run during a core reset even though ``rst_fab_n`` stays high.

Crossings
---------

Paths among clk_core, clk_half and clk_qtr are timed as synchronous. The
specification limits the clock arrival difference on every core-half and
core-quarter path to 60 ps at SS and FF, and the crossing report of the
views gives it for every register pair, as the launch minus the capture
clock arrival. None of the 2,047 pairs differs by more than 60 ps in any
corner or mode. In the worst pair of each corner and mode, the capture
clock arrives later:

=========  ==========  ===============  ================================  ======================
Corner     Mode        Worst            Crossing                          Clocks
                       difference
=========  ==========  ===============  ================================  ======================
SS         func        -31.4 ps         stream counters to status bridge  clk_qtr to clk_core
FF         func        -36.7 ps         header capture to decoder         clk_core to clk_half
SS         shift       -36.4 ps         stream counters to status bridge  clk_qtr to clk_core
FF         shift       -30.1 ps         header capture to decoder         clk_core to clk_half
=========  ==========  ===============  ================================  ======================

The asynchronous crossings all lie inside the block. Their constraints bound
each one with ``set_max_delay -ignore_clock_latency`` and drop its hold
check, so keep those exceptions when you time the block flat.

====================================  ====================  ====================================================  ================
What crosses                          Clocks                Scheme                                                Bound, func
====================================  ====================  ====================================================  ================
Report FIFO words and write pointer   clk_qtr to clk_fab    eight-word asynchronous FIFO, Gray write pointer      2.0 ns
                                                            through a two-flop synchronizer, words read only
                                                            below it
FIFO read pointer                     clk_fab to clk_qtr    Gray read pointer through a two-flop synchronizer     2.0 ns
FIFO flush handshake                  clk_qtr and clk_fab   request and acknowledge through two-flop              2.0 ns
                                                            synchronizers
Configuration set                     clk_ring to clk_core  toggle handshake, the set held in clk_ring            893 ps
                                                            registers until the core acknowledges
Status snapshot, core reset level     clk_core to clk_ring  toggle handshake, the snapshot held in clk_core       893 ps
                                                            registers until the ring acknowledges, reset level
                                                            through a synchronizer
``rst_core_n``, ``rst_fab_n``,        pins to every domain  asynchronous assertion, release through the           one period of
``rst_ring_n``                                              domains' own synchronizers                            the domain
====================================  ====================  ====================================================  ================

In shift mode every bound is 10 ns.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are its M7
straps, 18 of each net, 0.544 um wide, running north-south from y 2.151 to
130.419 um at a pitch of 10.8 um (die coordinates):

=====  ==========================  =========  ========================
Net    Centre of the first strap   Pitch      Centre of the last strap
=====  ==========================  =========  ========================
VSS    x 4.160 um                  10.8 um    x 187.760 um
VDD    x 5.024 um                  10.8 um    x 188.624 um
=====  ==========================  =========  ========================

Your M8 straps must run east-west at a pitch of 40 um for each net, centred
at y 10, 50, 90 and 130 um for VDD and at y 30, 70 and 110 um for VSS. They
then cross the block's pins at 72 VDD and 54 VSS points, and the IR
analysis of the block takes exactly these crossings as ideal supplies
(``scripts/power_sources.tcl`` writes them from the power grid, and ``make
power-sources`` reruns it). If your straps lie elsewhere, the block's drop
must be analysed again with your pitch and offsets.

The specification allows a static drop of 3% on each rail, and the drops of
the levels add. Of 0.63 V at SS, the block takes:

=====  ===============  =====================  ==========================
Rail   Block            Limit                  Left to the levels above
=====  ===============  =====================  ==========================
VDD    1.06%, 6.7 mV    3%, 18.9 mV            1.94%, 12.2 mV
VSS    1.05%, 6.6 mV    3%, 18.9 mV            1.95%, 12.3 mV
=====  ===============  =====================  ==========================

The worst points lie at span A (VDD) and near the south edge at x 37 um
(VSS).

On the bench's sustained workload (76.1 us) the block draws 31.47 mW at SS,
against the specification's 40 mW. Version 1.1 (commit 4e8127e) drew
30.99 mW and version 1.0.1 (commit b987dac) 58.41 mW on the same run.

==========================  =========  ========  ===========
Kind                        1.0.1, mW  1.1, mW   Run P1, mW
==========================  =========  ========  ===========
Macros, stated power        17.00      17.00     17.00
Macros, Liberty power       26.03      2.06      2.06
Flip-flops and latches      8.58       5.14      5.15
Clock gates                 0.01       0.58      0.53
Clock tree                  4.84       4.23      4.72
Other logic                 1.96       1.98      2.00
Spare cells                 --         --        0.01
==========================  =========  ========  ===========

The saving comes from clock gating. Each SRAM's clock stops in every cycle
without chip enable, and 13 banks of registers that hold between their load
cycles are gated too. The gates' enabled shares on the workload are in the
specification's clock gate table, and a traffic mix that enables the
memories more often draws more. The activity comes from a simulation
without cell delays, so glitch power is left out, and the macros' own power
rests on their views and the stated figures.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched
by location after placement, so their lengths change from run to run, and
``make scan-sim`` traces and prints them. Every SDFH cell inverts, so a
chain inverts when it holds an odd number of flip-flops and inverters.

=====  ========  ============  ===============
Chain  Clock     Flip-flops    Polarity
=====  ========  ============  ===============
0      clk_core  1,631         inverting
1      clk_core  1,631         inverting
2      clk_core  1,633         inverting
3      clk_core  1,631         inverting
4      clk_half  1,389         inverting
5      clk_qtr   1,806         non-inverting
6      clk_fab   85            inverting
7      clk_ring  376           non-inverting
=====  ========  ============  ===============

The lengths come from the scan shift simulation on the final database. In
shift, ``scan_en`` opens every clock gate, so every scan
flip-flop and macro sees every shift edge. The divider flip-flops and the asynchronous flip-flops of the reset
synchronizers are on no chain.

To shift, set ``scan_mode`` and ``scan_en`` high and run ``clk_core``,
``clk_fab`` and ``clk_ring`` at 100 MHz. The divided clocks then follow the
``clk_core`` pin through delay cells matched to the dividers. The shift
constraints time every clock at 10 ns with 300 ps of setup and 8 ps of hold
uncertainty. ``scan_en`` is left free in them, so the capture cycle is timed
as well as the shift. ``scan_out`` is held low while ``scan_mode`` is low.
The shift views (see Views) let you time these pins at the top without the
block's netlist.

Estimates
---------

The kit's SRAM macros have typical-only timing and power views and no
layout. The following figures therefore rest on those models and are
estimates:

- setup and hold at SS and FF of every path into or out of a macro, which
  is timed on the typical view with a 10% derate, and the hold repair at
  the macros' inputs
- the clock arrival at the ten macro clock pins
- the power, whose macro part is the macros' Liberty power plus 5 mW for
  the template macro and 1.5 mW for each other macro
- the IR drop, which counts the same macro power

In the GDS the macros are empty cells, and DRC and LVS take them as their
LEF pins.

Views
-----

``make views`` builds the hand-off views from the final routed database
into ``build/views/`` (``VIEWS=`` names another folder). It never rebuilds
the database and stops when ``build/flow/final.odb`` or
``build/flow/final.gds`` is missing, so run ``make finish`` or ``make
signoff`` first. ``make signoff`` builds the views itself before the
sign-off runs, unless ``build/views`` already holds a passed read-back of
the same final database and view scripts. The committed views were built by
``make views`` on the final database, and the sign-off's ``rebuilt`` check
found them equal to its own.

===========  ==========================================  ==============================
View         File                                        Use
===========  ==========================================  ==============================
GDS          ``cascabel_dfs.gds``                        chip assembly
LEF          ``cascabel_dfs.lef``                        top-level placement and route
Liberty      ``cascabel_dfs_func_SS_late.lib``,          top-level timing in the
             ``cascabel_dfs_func_SS_early.lib``,         functional mode, a late and an
             ``cascabel_dfs_func_FF_late.lib``,          early view for each corner
             ``cascabel_dfs_func_FF_early.lib``
Liberty,     ``cascabel_dfs_shift_SS_late.lib``,         top-level timing of scan in the
shift        ``cascabel_dfs_shift_SS_early.lib``,        shift mode, a late and an early
             ``cascabel_dfs_shift_FF_late.lib``,         view for each corner
             ``cascabel_dfs_shift_FF_early.lib``
Netlist      ``cascabel_dfs.v``                          gate-level simulation, LVS
SPEF         ``cascabel_dfs_SS.spef``,                   flat timing of the top
             ``cascabel_dfs_FF.spef``
SDC          ``cascabel_dfs_func_handoff.sdc``,          the block's constraints by
             ``cascabel_dfs_shift_handoff.sdc``          mode for SS, TT and FF, every
                                                         value resolved
Crossings    ``crossing_report.txt``                     clock arrivals on every
                                                         core-half and core-quarter
                                                         pair, and the asynchronous
                                                         crossings with their schemes
===========  ==========================================  ==============================

Liberty views
~~~~~~~~~~~~~

Read the late view of a corner as the maximum library and the early view
as the minimum library of the same corner. In OpenSTA this is
``read_liberty -max cascabel_dfs_func_SS_late.lib`` and ``read_liberty
-min cascabel_dfs_func_SS_early.lib``, and timers with a minimum library
command take the early view there. Setup checks at the top then use the
block's late clock-to-output and hold checks its early one. The two views
differ only in the clock-to-output tables. The setup and hold constraints
at the inputs and the clock tree delays are the same in both.

The block's OCV is inside the arcs. Each figure is measured on the routed
block with the derates of its constraints (5% early and late on cells and
wires, 10% on the macros): the late clock-to-output with late delays, the
early one with early delays, each setup constraint as late data against the
early clock and each hold constraint as early data against the late clock.
Do not derate the block's arcs again. Set its instance to 1.0 at the top,
for example ``set_timing_derate -cell_delay -early 1.0 [get_cells u_dfs]``
and the same with ``-late``, and derate your own cells and wires as usual.
A clock-to-output table holds the measured delay at the constraints' load
of 5 fF, and follows the output driver's own table at other loads, scaled
by the derate. The timer adds the pin's own capacitance (the block's net to
the pin) to your load, so the measured delay stands where the table reads
5 fF plus that capacitance.

Each view is written in a session of its own mode and corner, with only
that corner's Liberty loaded, so that the fast view keeps the fast delays.
OpenSTA's ``write_timing_model`` gives the arcs and their load tables, and
``scripts/views_liberty.py`` then puts the measured figures into them. The
clock tree arcs give the block's earliest and latest clock arrival at its
registers and macros, derated. Every input arc is measured from a clock
edge at the block's pin. The chains of the divided clocks enter the model
at ``scan_in[4]`` (clk_half) and ``scan_in[5]`` (clk_qtr). Their arcs are
related to ``clk_core``, their source, because a divided clock reaches no
pin, so they include the divider and its tree, and they hold at the
clk_core period. The reset pins have setup arcs only. Under their
``set_max_delay -ignore_clock_latency`` bounds these hold the data delay
and the recovery time, so your clock latency at the pin does not belong in
their check.
Bound the reset paths at the top as the hand-off SDC does.

The views of release 1.1 timed the inputs of the divided chains from an
edge of clk_half or clk_qtr, which starts after the divider. Their hold arcs
were short by the divider's delay and their setup arcs long by the same
amount. On a trial database with spare cells (run I) the hold arcs of
``scan_in[4]`` and ``scan_in[5]`` are 93 to 111 ps larger than in 1.1 at SS
and 56 to 69 ps larger at FF, and their setup arcs 81 to 90 ps and 50 to
56 ps smaller. The 1.1 views also measured the clock-to-output without the
extracted wire from the output buffer to the pin. The other arcs moved with
the new placement, by at most 59 ps (setup of ``hdr_data[28]``) and on
clock-to-output by at most 29 ps.

Shift views
~~~~~~~~~~~

The shift views let you time scan at the top without the block's netlist.
They are written from the block's shift constraints, with ``scan_mode``
high and ``scan_en`` free, so every arc covers both the shift and the
capture cycle. Read them in a timing session of the shift mode:

- Read ``cascabel_dfs_shift_SS_late.lib`` as the maximum and
  ``cascabel_dfs_shift_SS_early.lib`` as the minimum library, or the two FF
  views, and set the block's instance to a derate of 1.0, as for the
  functional views.
- Use your own shift constraints. Run ``clk_core``, ``clk_fab`` and
  ``clk_ring`` at 100 MHz, propagated through your tree to the block's
  pins, and hold ``scan_mode`` high. The views have no arc from
  ``scan_mode`` and are valid only while it is high.
- Leave ``scan_en`` free, so that you time the capture cycle as well as the
  shift, as the block's sign-off does.
- Constrain your own side of ``scan_in``, ``scan_out`` and ``scan_en``
  with your scan controller's or tester's timing. The block's shift
  hand-off SDC is not read with the views. The block's exceptions are
  already in the arcs, and its scan budgets are those of the table under
  Port budgets.

The libraries are named ``cascabel_dfs_shift_SS_late`` and so on, apart
from the functional ones, but the cell is ``cascabel_dfs`` in both modes.
Read the views of one mode in a session, and time the functional and the
shift mode in sessions of their own.

======================================  ===============================  ====================
Ports                                   Related pin                      Arcs
======================================  ===============================  ====================
``scan_in[0]`` to ``scan_in[5]``        ``clk_core``                     setup, hold
``scan_in[6]``                          ``clk_fab``                      setup, hold
``scan_in[7]``                          ``clk_ring``                     setup, hold
``scan_out[0]`` to ``scan_out[5]``      ``clk_core``                     clock-to-output
``scan_out[6]``                         ``clk_fab``                      clock-to-output
``scan_out[7]``                         ``clk_ring``                     clock-to-output
``scan_en``                             ``clk_core``, ``clk_fab``,       setup, hold
                                        ``clk_ring``
``scan_mode``                           none
other ports                             as in the functional views       as in the functional
                                                                         views
======================================  ===============================  ====================

In shift the ``clk_core`` pin clocks the clk_half and clk_qtr registers
through the scan clock muxes. Chains 4 and 5 are therefore related to
``clk_core``, and so is the part of ``scan_en`` that reaches those
registers. ``scan_en`` reaches every domain, so it has a setup and a hold
arc to each clock pin, each the worst over the registers that the pin
clocks. For the same reason the clock tree arcs of ``clk_core`` cover the
clk_half and clk_qtr registers in the shift views, while in the functional
views those registers lie behind the dividers and the arcs cover the
clk_core registers only. In the views both read 17.1 to 303.1 ps on the
rising edge at SS. The arcs of the ports outside scan are equal in both
modes. Those of ``scan_in[4]`` and ``scan_in[5]`` differ by up to 9.3 ps
(the hold of ``scan_in[4]`` at SS), because the matched delay stands in for
the divider in shift.

The table gives the largest figures at the scan pins and the smallest
early clock-to-output. They come from the committed shift views. Each
figure is the worse of the rising and falling data edge:

======================================  =================================  =================================
Figure                                  SS                                 FF
======================================  =================================  =================================
``scan_in`` setup                       58.6 ps (``scan_in[6]``)           31.0 ps (``scan_in[6]``)
``scan_in`` hold                        212.2 ps (``scan_in[4]``)          137.5 ps (``scan_in[5]``)
``scan_en`` setup (``clk_core``)        1,633.5 ps                         1,117.9 ps
``scan_en`` hold (``clk_core``)         173.5 ps                           121.3 ps
``scan_out`` late                       635.1 ps (``scan_out[1]``)         399.0 ps (``scan_out[1]``)
``scan_out`` early, smallest            267.5 ps (``scan_out[6]``)         150.2 ps (``scan_out[6]``)
======================================  =================================  =================================

Netlist, SPEF and SDC
~~~~~~~~~~~~~~~~~~~~~

The kit has one extraction deck, so both SPEF files hold the same
parasitics under their corner's name. The netlist leaves out the fillers
and taps.

The hand-off SDC holds the block's constraints of one mode, and it reads in
your own timing session as it stands. There is one file for each mode,
``cascabel_dfs_func_handoff.sdc`` and ``cascabel_dfs_shift_handoff.sdc``,
and each file serves SS, TT and FF. Read the file of the mode that a
session times, in a session with only one corner loaded, as the block's
sign-off does. TT uses the SS parasitics.

``scripts/handoff_sdc.tcl`` writes the files from the block's constraints
in one timing session a corner on the final database, with every value
resolved and the constraints' comments kept, so each exception keeps its
reason. A file sources nothing and uses no procedure, variable or loop.
Each port delay counts from a named register clock pin
(``-reference_pin``). At each corner the block's sign-off takes the
register whose clock arrival, midway between early and late, lies nearest
the mean of its clock's registers. A port path timed from another pin moves
against the block's figures by the difference between the two pins in late
arrival (setup) or early arrival (hold).

The script ranks every register of a clock by its largest late or early
difference from the sign-off's pin at SS, TT and FF. It writes one file per
mode when the best pin of every clock stays within 1 ps at all three
corners, and one file per mode and corner otherwise. On the final database
every clock has such a pin, so each mode has one file, and its pins lie
within 0.83 ps of the sign-off's own at every corner. Each file's header
gives the pins chosen and their measured late and early differences at each
corner.

========  =============================================================  ===============
Clock     Best single register over SS, TT and FF                        Largest
                                                                         difference (ps)
========  =============================================================  ===============
clk_core  ``train_u[184]``                                               0.68
clk_half  ``u_header_decoder.metrics[375]``                              0.53
clk_qtr   ``u_report_stream.u_fifo.u_read_pointer_sync.first_stage[3]``  0.83
clk_ring  ``u_register_ring.margin_in_effect[15]``                       0.09
clk_fab   ``u_report_stream.u_fifo.u_write_rst_sync.first_stage``        0.06
========  =============================================================  ===============

``make handoff-sdc-check``, which ``make signoff`` runs after the sign-off,
reads each mode's file back at each corner on the netlist and the SPEF.
Timed in OpenSTA with the hand-off SDC, the worst setup and hold slacks
must lie within 1 ps of the sign-off's figures. The same netlist and SPEF
are then timed with the block's own constraints, and the worst setup and
hold slack of every launch and capture clock pair and of every port group
is compared between the two sessions, each row within 1 ps. A row with
paths on one side only is a miss. A clock pair holds the paths between the
block's registers, macros and clock gates. A port group holds the paths
from the inputs, or to the outputs, of one name prefix (``smp_``,
``hdr_``, ``rpt_``, ``ring_``, ``scan_`` and ``rst_``, each direction a
group), split by the clock at the far end, so that one chain's error cannot
hide behind another's slack. The block's own constraints are timed in OpenROAD, on the netlist
linked with the LEF views. Their arrival helper leaves the macros out of
the mean clock arrival only when it finds them in a database, as in the
sign-off. Plain OpenSTA counts the nine macro clock pins and takes another
clk_core pin, which moved the hold slack at SS by 1.36 ps in a trial.

On the final database the read-back gave:

=====================  ======  =================================
Comparison             Rows    Largest difference (ps)
=====================  ======  =================================
Worst slacks           12      0.677
Pairs and port groups  948     0.827 (528 rows without paths on
                               either side)
=====================  ======  =================================

``make handoff-sdc-bad`` runs the read-back on two damaged copies of the
files, and each must fail. On the 1.2 layout (run K), without the report
FIFO's clk_qtr to clk_fab bound, the functional setup slack at SS dropped
by 489 ps, and the clk_qtr to clk_fab setup row failed in both modes.
Without the same crossing's hold false path, the crossing's hold slack at
FF was 139 ps, so every worst slack stayed as it was. Only the clk_qtr to
clk_fab hold row failed then, in both modes and at every corner, with paths
on the hand-off side only.

Read-back
~~~~~~~~~

``make views`` ends by reading the views back. The LEF is compared with the
database (size, pins and their sides, supply pins, obstructions), and the
GDS with the netlist. For each mode and corner, a wrapper links the model
with the late view as maximum and the early view as minimum library, as the
top will, and every setup, hold and clock-to-output arc is timed on both
edges from clocks at the pins, each against its own related pin. Each
figure is compared with the same figure of the netlist and SPEF views timed
with the block's derates and that mode's constraints, and the clock tree
arcs with the block's latency report, all within 3 ps. A figure on one side
without its match on the other is a miss. The last line is ``PASS
views-readback``. ``make views-bad`` runs the read-back on a LEF without
``hdr_valid`` and with the late SS view of each mode in place of the
early one, and must fail on the missing pin and on the early
clock-to-output of both modes. ``make views-commit`` copies the LEF, the
eight Liberty views
and the hand-off SDC files into ``views/``, where the sign-off compares
them with each new build.

In ``make views`` on the final database, each corner's read-back compared
796 figures in the functional mode and 840 in shift. Every difference, in
both modes and at both corners, rounded to 0.00 ps:

=========================  ==========  ===========
Figure                     Arcs, func  Arcs, shift
=========================  ==========  ===========
Setup constraint           244         250
Hold constraint            240         246
Late clock-to-output       150         166
Early clock-to-output      150         166
Clock tree delays          12          12
=========================  ==========  ===========

On every functional output the early clock-to-output lies 25 to 31 ps below
the late one at SS, and 13 to 16 ps below it at FF. On ``scan_out`` it lies
37 to 90 ps below at SS, and 20 to 60 ps below at FF. On the 1.2 layout
(run K), with the late SS view read as the early one, every one of the 166
early clock-to-output figures of the shift read-back missed by more than
3 ps.

Metal-only changes
------------------

The base layers hold spare cells, so that a change of function after tape-out
can be made in metal and vias alone. The flow places them after the first
global placement, fixes them at their sites, and lets the timing-driven
placement fill around them. The block holds 135 clusters of 1,587 cells,
270 of them tie cells, which take 0.69 points of the placed utilization
(``make spare-report``).

Spare set
~~~~~~~~~

A cluster holds one of three sets. Full sets of kinds ``a`` and ``b``
alternate, so that each pair of neighbouring clusters offers both polarities
of every gate, two flip-flops and four hold delay cells.

==========  ===============================  ===============================  ============================
Cell        Kind ``a``                       Kind ``b``                       Kind ``h`` (half)
==========  ===============================  ===============================  ============================
Inverter    ``INVx1_ASAP7_75t_R``            ``INVx3_ASAP7_75t_R``            ``INVx2_ASAP7_75t_R``
Buffer      ``BUFx2_ASAP7_75t_R``            ``BUFx4_ASAP7_75t_R``            ``BUFx2_ASAP7_75t_R``
LVT buffer  ``BUFx2_ASAP7_75t_L``            ``BUFx4_ASAP7_75t_L``            ``BUFx4_ASAP7_75t_L``
Gates       ``NAND2x1``, ``AOI21x1``,        ``NOR2x1``, ``OAI21x1``,         ``NAND2x1``, ``NOR2x1``
            ``AOI22x1``, ``XOR2x1`` (RVT)    ``OAI22x1``, ``XNOR2x1`` (RVT)   (RVT)
Flip-flop   ``DFFHQNx1_ASAP7_75t_L``         ``DFFHQNx1_ASAP7_75t_L``         ``DFFHQNx1_ASAP7_75t_L``
Hold delay  ``HB1xp67``, ``HB2xp67`` (RVT)   ``HB3xp67``, ``HB4xp67`` (RVT)   ``HB2xp67`` (RVT)
==========  ===============================  ===============================  ============================

Clusters stand in these places, each as two stacked rows of cells:

============  ================================================================
Cluster       Place
============  ================================================================
``a``, ``b``  a 15 um grid over the core, the two kinds in a checkerboard
``c``         the corner of each 15 um square whose registers are mostly
              control registers (20 or more), which doubles the density there
``h``         every 20 um along each channel of 20 um or less between two
              macros, such as the history channel (``hhist``)
``f``         gaps that the others leave, until every sampled row site lies
              within 13 um of a cluster centre
============  ================================================================

No spare stands over the accumulate loop of the mask engine and the
template builder (the 4 um tiles that hold two or more of its registers),
because cells there would lengthen its paths. Cells are named
``spare_<cluster>_<cell>`` (``spare_a0305_nand2``, for example). Every input
is tied low through the cluster's own ``TIELOx1_ASAP7_75t_L`` cells, nine
inputs at most on each (``spare_<cluster>_tie<n>``, net
``spare_<cluster>_tie<n>_low``), and every output is open. Gates, delay
cells and ties are marked dont_touch, and so are the tie nets that reach no
flip-flop (124 of the 270). The
flip-flops have clock and data tied low, are on no scan chain and in no
clock tree, and are not dont_touch, since the tree builder stops on a
dont_touch net at a clock pin.

``make spare-report`` lists the clusters, checks every tie and open output
and the 15 um reach from every standard cell, and gives for each cluster and
clock domain the free leaf clock buffer to use. ``make test`` runs it on the
placed block and ``make signoff`` on the final one, with the extracted
wires.

Using a spare gate
~~~~~~~~~~~~~~~~~~

Take the gate from a cluster within 15 um of the logic that it joins, take
the inputs that you need off the cluster's tie net, and connect them and
the output to nets of the final netlist. The tie cell stays in place for
the cluster's other inputs, and an input that the function does not need
stays on its tie (an ``XNOR2`` with B tied low is an inverter, an ``AOI21``
with A1 and A2 joined is a NOR2). Write the change as a patch file of named
connections, as ``eco/netlist_patch.tsv`` of version 1.3 does, because a
fresh synthesis shares no gate or net name with the final netlist. Clear
dont_touch on the used cells and on every tie net that loses a pin, and
count those tie nets among the nets that you reroute.

Route only the patch's nets. The stock router also moves neighbours and
clock trunks, so hold every other net as special wiring in a scratch
session read from the DEF, route the patch's nets there, and splice their
wiring into the patched DEF (``eco/flow/route.sh`` of version 1.3). Then
load the spliced wiring onto the patched database rather than reading the
DEF into a new one: a database read from the DEF gave hand-off Liberty
views with VDD and VSS as signal pins and a LEF with another port order.
The router checks no corner spacing between its wires and special wiring,
so compare its own check around the patch with the base's in the same
region, and block the places of new markers for another round.

Using a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~

Connect the clock pin to the leaf buffer that the spare report names for
the cluster and the flop's domain. That leaf is free, never behind a clock
gate, and its arrival must lie within 10 ps of the arrivals of the flop's
launching and capturing registers at SS and at FF. Never take the nearest
leaf on trust. Of the 532 clk_core leaves, 346 are copies of the bank
gates (``make spare-report``), and near the header capture the nearest one
is enabled on 0.13% of edges, so a flop there would load only in load
cycles, in reset and in shift.

Repair hold on every new path in both modes at SS, TT and FF, with the
cluster's delay cells. The flow's own ECO stage repairs hold in the
functional mode only, while the block's worst hold is a shift path at FF.

The spare flip-flop stays off the scan chains, because restitching a chain
needs changes in the base layers. Its state is then neither set nor read
by scan, so the stuck-at faults of the flop and of the logic between it and
the nearest scanned register are left out of the scan coverage. List them
with the change.

Judging the change
~~~~~~~~~~~~~~~~~~

A metal-only change is judged against the released block rebuilt, since the
repository holds no database, DEF or GDS. The taped-out DEF and GDS are
kept outside it. Before you start, build the tagged commit of the release
in a clean clone with ``make finish`` on eight threads (the flow's fixed
count) and run ``make base-check BASE_RECORD=FILE``, where ``FILE`` is
``runs/base_release.txt`` of the commit that records the release (the
tagged commit cannot hold its own build's record). The target compares the
tool versions and the checksums of the instance list (every instance's
name, master, place and orientation, fill included) and of the GDS with
that record, and stops the change on any difference, because
a drifted rebuild would pass the sign-off's frozen check against itself
while its metal no longer fits the silicon. The GDS is written without
dates, so the same commit and tools give the same bytes. ``make
base-record`` writes the record of a release build.

Give the change a sign-off configuration of its own whose ``[frozen]``
section starts from the rebuilt final database and keeps ``base_layers``,
``pins`` and ``outline``. The sign-off then fails the change if any cell,
fill included, was added, removed or moved.

Revision 2 at version 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Version 1.3 is revision 2 (long pulses reported at MAX_RUN 255 and the
revision in ID) made in this way on the rebuilt 1.2 base. It uses 17 spare
gates of five clusters and no spare flip-flop, so its scan coverage is that
of 1.2. The two-antenna block in this tree holds revision 2 in its RTL and
is laid out from it by the flow, so its masks are new and the 1.3 change
does not apply to it.

The kit of the 1.3 change runs at commit 3d36b62 (tag ``v1.3``), whose
Makefile includes ``eco/eco.mk`` and builds the 1.2 base that it patches.
This tree keeps the kit, but its make and CI run none of it:

- ``eco/``: the patches of revision 2's RTL, model, generator, cases, bench
  and design list, the netlist patch ``eco/netlist_patch.tsv``, the stage
  scripts in ``eco/flow/`` and their make file ``eco/eco.mk``
- ``signoff/cascabel_dfs_rev2.toml``, the change's sign-off configuration,
  with its limits and ``[frozen]`` table
- ``views/rev2/``, the hand-off views of 1.3
- the scripts that only the change uses: the wiring and GDS comparisons
  with their bad cases (``scripts/eco_wiring_*`` and
  ``scripts/eco_gds_*``), ``scripts/eco_stream.tcl`` and
  ``scripts/layout_patch.py``

Two records of 1.3 are kept with the kit. ``runs/base_release_1_3.txt``
holds the tool versions and the instance and GDS checksums of the 1.3
build, and ``scripts/eco_record_check.py`` compares a rebuild of the change
with it. ``runs/frozen_inputs.sha256`` holds the checksums of the stage
inputs of the 1.2 base and of the change at tag ``v1.3``, and
``scripts/frozen_inputs.py`` compares a tree with it. Neither script has a
make target in this tree.

At commit 3d36b62, ``make eco`` rebuilds the change on the rebuilt base in
these stages:

========================  ==================================================
Stage                     What it does
========================  ==================================================
``make eco-src``          applies ``eco/*.patch`` to a copy of the RTL,
                          model, cases and bench in ``build/eco/src``
``make eco-synth``        synthesizes the patched RTL, for equiv
``make eco-patch``        runs ``make base-check`` against the 1.2 record and
                          stops on any difference, then applies
                          ``eco/netlist_patch.tsv`` to the final database
``make eco-patch-equiv``  proves the patched netlist against the patched
                          RTL's synthesis, before any routing
``make eco-route``        routes the patch's 44 nets with every other net
                          held, in rounds until no new router marker stands
                          around the patch
``make eco-timing``       times both modes at SS, TT and FF on extracted
                          wires, and stops on a miss
``make eco-finish``       writes the final database, DEF and GDS
``make eco-signoff``      builds the views, runs the spare report, the
                          wiring and GDS comparisons, the sign-off of
                          ``signoff/cascabel_dfs_rev2.toml`` and the own
                          checks on the ECO block
========================  ==================================================

The timing stage repairs with spare buffers and delay cells alone, written
into the patch file, and found nothing to repair. At version 1.3, ``make
eco-instances`` showed that every instance of 1.2, fill included, keeps its
name, master, place and orientation, and ``make eco-gds`` that the cells
and fill of the GDS equal those of 1.2 and only routing and via layers
changed. ``runs/base_release_1_3.txt`` holds the record against which a
later change of 1.3 is judged, and the spare report of the ECO block lists
the spares left in each cluster (``spares_left.tsv`` in its build folder).
