Release 1.1
===========

Version 1.1 of ``cascabel_dfs`` is released from commit 4e8127e, tagged
``v1.1``. It is the block of 1.0.1 with its SRAM clocks and its idle
register banks clock-gated, at the same ports, outline, macro placement,
grid and modes, and with the same behaviour at every port, cycle for cycle.
The locked bench and its cases pass unchanged on the RTL and on both
netlists. The power on the workload at SS falls from 58.41 mW (1.0.1,
commit b987dac) to 30.99 mW, against the goal of 40 mW.

What changed since 1.0.1
------------------------

- Each SRAM wrapper holds a clock gate whose enable is the net on the
  macro's own enable pin, one for each of the survivor memory's two clock
  pins, ten in all. The span and template chip enables are qualified by the
  slot's valid flip-flop in the scan cycles.
- Thirteen register-bank gates stop the header capture buffer (six gates),
  the staged and frame energies, the delayed energies, the training and
  reported residuals, the configuration copies and the status snapshot
  outside their load cycles. Each register keeps its load enable.
- The clock stage places each macro gate (ICGx8DC SLVT) where the macro's
  leaf buffer stood, clusters the banks' registers with the free core
  registers and puts a copy of their gate (ICGx5 SLVT) in place of each leaf
  buffer that drives them (325 copies), and pads the core leaves that arrive
  more than 40 ps ahead of the latest core sink.
- Clock repair and the ECO repair slew on the enable and scan enable nets
  that the gate copies share.
- New project reports: ``make gate-activity`` (each gate's enabled share
  against the specification), ``make power-cts`` (power on the clock-tree
  database) and ``make path-report``. The clock report counts the ten
  macro clock pins and lists free, gated and macro sinks apart.

Power
-----

The baseline is ``power_baseline.rst``. Both columns are the sign-off's
power at SS on the whole workload run (76.1 us), split by
``scripts/power_breakdown.py --before --after``.

.. table:: Power by kind (mW)

   ======================  ======  =====  ======
   Kind                    Before  After  Change
   ======================  ======  =====  ======
   Macro stated power       17.00  17.00   +0.00
   Macro Liberty power      26.03   2.06  -23.96
   Flip-flops and latches    8.58   5.14   -3.44
   Clock gates               0.01   0.58   +0.57
   Clock tree                4.84   4.23   -0.61
   Other logic               1.96   1.98   +0.02
   Fill and tap cells        0.00   0.00   +0.00
   Total                    58.41  30.99  -27.43
   ======================  ======  =====  ======

.. table:: Macro Liberty power by instance (mW)

   =========================================  ======  =====  ======
   Instance                                   Before  After  Change
   =========================================  ======  =====  ======
   ``u_header_decoder.u_survivors.u_macro``    3.140  0.306  -2.835
   ``u_history.u_bank0.u_macro``               3.143  0.181  -2.963
   ``u_history.u_bank1.u_macro``               3.143  0.181  -2.962
   ``u_history.u_bank2.u_macro``               3.143  0.181  -2.962
   ``u_history.u_bank3.u_macro``               3.144  0.181  -2.963
   ``u_pulse_extractor.u_queue.u_macro``       0.882  0.132  -0.750
   ``u_template_builder.u_span_a.u_macro``     3.143  0.298  -2.845
   ``u_template_builder.u_span_b.u_macro``     3.143  0.298  -2.845
   ``u_template_builder.u_template.u_macro``   3.146  0.305  -2.841
   =========================================  ======  =====  ======

.. table:: Flip-flops and latches by unit (mW)

   ======================  ================  ======  ===============  =====  ======
   Unit                    Registers before  Before  Registers after  After  Change
   ======================  ================  ======  ===============  =====  ======
   ``u_channelizer``                   2062   2.680             2062  2.165  -0.516
   ``u_template_builder``              1108   1.309             1108  1.308  -0.001
   ``u_header_decoder``                3082   2.243             3082  0.577  -1.665
   ``u_mask_engine``                    979   1.141              979  0.479  -0.661
   ``u_report_stream``                  724   0.234              724  0.234  +0.000
   ``u_status_bridge``                  398   0.467              398  0.150  -0.317
   ``u_pulse_extractor``               1167   0.106             1167  0.106  -0.000
   ``u_register_ring``                  376   0.048              376  0.048  +0.000
   ``u_history``                        285   0.326              285  0.046  -0.280
   ``u_clock_reset``                     26   0.028               26  0.028  +0.000
   ======================  ================  ======  ===============  =====  ======

Almost all of the saving is the fakerams' clock-pin internal power, which
the Liberty views charge on every edge. The bank gates take 3.4 mW from the
flip-flops. The 366 gate cells cost 0.58 mW, and the clock tree, with
its 359 padding buffers, draws 4.23 mW.

On the clock-tree database, ``make power-cts`` estimated 2.14 mW of macro
Liberty power and 4.33 mW of clock tree (1.0.1's clock-tree database: 26.17
and 4.98 mW, against 26.03 and 4.84 mW at its sign-off). Its data activity is
a fixed 0.1 toggles a cycle, so its flip-flop and logic rows, and its total,
are far above the sign-off's and were used only to judge the trees.

Enabled shares
--------------

The gates' shares on the workload run are those of the specification's
clock gate table. ``make gate-activity`` measured every one of the 41 RTL
gates within 0.15 points of its figure, and with one enable held high
(``make gate-activity-bad``) it failed as it must.

==========================================  =====================
Gates                                       Enabled, % of edges
==========================================  =====================
history banks 0 to 3                        1.69
span A and B, template                      5.60, 5.60, 5.79
survivor write and read                     5.86, 5.86
queue                                       0.38
header capture groups 0 to 5                0.13
staged energy                               12.73
frame energy, delayed energy, residuals     0.91
configuration, snapshot                     0.91, 3.04
==========================================  =====================

Clock trees
-----------

At the clock tree, on placement estimates after clock repair
(``make clock-report`` on ``7_clock.odb``), and on the routed block with the
sign-off's extracted wires (the views' clock report):

============================  ====================  ====================  ====================  ====================
Figure                        CTS, SS func          CTS, FF shift         routed, SS func       routed, FF shift
============================  ====================  ====================  ====================  ====================
clk_core sinks                285.4 to 324.0 ps     176.3 to 219.5 ps     269.4 to 315.6 ps     171.3 to 214.5 ps
clk_core skew                 38.6 ps               43.2 ps               46.1 ps               43.1 ps
clk_core free / gated         33.2 / 38.6 ps skew   --                    30.5 / 46.1 ps skew   27.4 / 43.1 ps skew
clk_core macro pins           307.1 to 315.7 ps     --                    292.8 to 306.9 ps     186.7 to 198.8 ps
clk_half sinks                299.9 to 349.9 ps     186.1 to 226.5 ps     272.9 to 332.0 ps     165.6 to 203.9 ps
clk_qtr sinks                 276.2 to 301.1 ps     166.8 to 186.8 ps     264.9 to 301.1 ps     159.8 to 184.2 ps
worst core-half / core-qtr    -53.2 / 26.6 ps       -45.3 / 24.5 ps       -30.9 / 36.0 ps       36.8 / 32.7 ps
============================  ====================  ====================  ====================  ====================

Every one of the four corner and mode reports passed at both stages
(limits: 350 ps on clk_core, 420 ps on the divided clocks, 80 ps of skew,
60 ps on a crossing). The CTS figures are ``make clock-report`` on
``build/flow/7_clock.odb``, the routed ones the clock report of ``make
views`` with the views' SPEF. The padding put 359 LVT BUFx2 in front of 307
core leaves, which draw 0.59 mW of the clock tree's 4.23 mW.

The first tree with gated branches, built with each bank gate on a tree of
its own joined where its arrival matched, read 94.3 ps of skew on clk_core
and -73.8 ps on the header hand-off at SS on placement estimates, and was
not routed. Copies of the gates at the leaves brought the skew to 68.9 ps
and the hand-off to -62.6 ps. That tree was routed once as a trial: the
sign-off (run G) then failed only on slew at 183 test-enable pins of the gate
copies (up to 0.65 ns against 0.32 ns), and drew 30.61 mW. The padding of
early leaves and the slew repairs of the clock and ECO stages are the fixes.

Worst paths
-----------

The sign-off's worst paths, over every mode and corner:

==============================  ===========  =================================================================
Check                           Slack        Path
==============================  ===========  =================================================================
setup, func, SS                 +19.8 ps     ``residual_frame`` to ``u_status_bridge.residual_frames[31]``
setup, func, TT / FF            +135.3 /     ``smp_data[9]`` to ``u_channelizer.pin_data[9]``
                                +174.1 ps
hold, func, FF                  +7.1 ps      ``capture_buffer[983]`` to ``capture_buffer[1148]``, scan input
hold, shift, FF                 +5.5 ps      ``u_header_decoder.mask[1]`` to ``slot_mask[1]``
hold, SS / TT                   +12.2 /      ``scan_in[1]`` to ``pin_data[14]``, ``read_address[2]`` to
                                +9.8 ps      ``decisions[25]``
==============================  ===========  =================================================================

The setup paths into the accumulators, which stay on the free core tree,
from ``make path-report`` (OpenSTA at SS on the views' SPEF, functional
mode)::

    u_mask_engine.acc[9][21]$_SDFFCE_PN0P_/D   required 1113.11  arrival 1092.50  slack 20.61
    u_mask_engine.acc[4][21]$_SDFFCE_PN0P_/D   required 1122.03  arrival 1093.44  slack 28.59
    u_mask_engine.acc[14][7]$_SDFFCE_PN0P_/D   required 1118.47  arrival 1089.57  slack 28.90

In 1.0.1 the accumulate loop closed at +30.2 ps and was the worst setup
path. It lost about 10 ps, since the core tree now reaches its latest sink
about 20 ps later at SS, and the worst path moved to the residual frame
counter of the status bridge.

Verdicts
--------

::

    SIGNOFF PASS cascabel_dfs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS views-readback: all 4 read-backs of build/views passed
    FAIL handoff-sdc: 2 of 12 comparisons missed
    PASS reset-sim: 4 control outputs known from the reset release on
    PASS scan-sim: all 8 chains shift at their length
    PASS cell-mix: SLVT 9.9% of cells, within 35.0%
    PASS clock-report: insertion, skew and crossing arrivals within limits in all 4 corner and mode reports
    gate activity: PASS, 41 gates within 0.15 points of their figure
    SIGNOFF PASS cascabel_dfs: 30 passed; not applicable: frozen, antenna, levels, faults  (signoff run --release)

Run H is ``make signoff RECORD=--record`` in a clean checkout of commit
4e8127e with the build folder of the working tree, whose flow stages and
views it found current, so it rebuilt neither. The flow stages had been
built by ``make finish`` on eight threads from the committed scripts, and
the views by ``make views`` on that final database, whose read-back passed.
The sign-off's ``rebuilt`` check passed 7 of 7 against the committed views.
``signoff run --release`` ran in the same checkout once the sign-off had
recorded its figures.

The hand-off SDC read-back missed its 1 ps bound at TT and FF in the
functional mode (setup 1.68 and 1.62 ps below the sign-off's). The SDC's
one clk_core reference pin lies exactly that far from the sign-off's
per-corner pin, as its header lists. It stays a listed miss.

Not checked
-----------

Figures on the SRAM pins rest on the macros' typical-only timing and power
views, and are estimates. There is no Liberty view of the shift mode. The
sign-off's mutant check counts the survivors that ``doc/verification.rst``
lists. The power estimate at the clock tree uses a fixed data activity. The
gate copies add 325 ICG cells, whose clock pins toggle every cycle; a
merge of copies on one leaf input was not tried.
