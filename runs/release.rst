Release 1.0
===========

Version 1.0 of ``cascabel_dfs`` is released from commit e99a605, tagged
``v1.0``.

How it was built
----------------

Run E built the block with ``make signoff RECORD=--record`` in a clean
checkout of commit 11fbeac, on eight threads, from synthesis to GDS, and
then ran the sign-off and the project's checks. Its only sign-off failure
was ``rebuilt``, which compared the hand-off views committed before the run
with the ones that it built. Commit e99a605 commits run E's views, its
recorded figures and the documents; it changes no flow input, so the flow's
stages, which rerun only when the content of their inputs changes, were not
rebuilt.

At commit e99a605, in a clean checkout with run E's build folder,
``make signoff RECORD=--record`` built the views again, ran the sign-off and
the project's checks, and ``signoff run signoff/cascabel_dfs.toml
--release`` followed. The views were built from the same final database,
and the recorded figures came out identical to run E's, so
``runs/signoff.csv`` did not change.

Verdicts
--------

::

    SIGNOFF PASS cascabel_dfs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS views-readback: all 5 read-backs of build/views passed
    PASS reset-sim: 4 control outputs known from the reset release on
    PASS scan-sim: all 8 chains shift at their length
    PASS cell-mix: SLVT 9.5% of cells, within 35.0%
    PASS clock-report: insertion, skew and crossing arrivals within limits in all 4 corner and mode reports
    SIGNOFF PASS cascabel_dfs: 30 passed; not applicable: frozen, antenna, levels, faults  (signoff run --release)

The floorplan and scan check passed every item, among them the outline of
RTL freeze (core 191.754 x 128.250 um, die 196.074 x 132.570 um, 1.495 to 1)
and all eight chains (1,631, 1,631, 1,633 and 1,631 flops on clk_core,
1,389 on clk_half, 1,806 on clk_qtr, 85 on clk_fab and 376 on clk_ring).

Figures
-------

==========================================  ============================
Figure                                      Value
==========================================  ============================
Setup slack, func, SS / TT / FF             +30.2 / +159.0 / +191.0 ps
Hold slack, both modes, SS / TT / FF        +25.9 / +13.6 / +6.7 ps
clk_core insertion, SS / FF                 266 to 295 / 165 to 186 ps
clk_half insertion, SS / FF                 287 to 345 / 186 to 222 ps
clk_qtr insertion, SS / FF                  283 to 318 / 173 to 198 ps
Largest skew in a domain                    57.8 ps (clk_half, SS)
Worst crossing arrival difference           33.0 ps (FF, func), limit 60
Static IR drop, VDD / VSS                   2.37% / 1.77%
Power on the workload, SS                   58.4 mW
Die area                                    25,993.5 um2
Cells after synthesis                       57,752
Cell area, macros apart                     9,065.6 um2
Routed utilization                          59.6%
Wire length                                 332,549 um
Mutants caught, all / control               26 of 30 / 19 of 20
Line and branch coverage                    100% / 99.3%
Frame throughput, slot latency              112 cycles, 549 cycles
==========================================  ============================

Clock figures come from the clock report on the final database with the
sign-off's extracted SPEF, the rest from the sign-off. The crossing report
excerpt is ``crossing_report.rst``.

Not checked
-----------

Figures on the SRAM pins rest on the macros' typical-only timing views with
a 10% derate, and are estimates. The kit has no antenna rules, so
``antenna`` had nothing to judge. The Liberty views carry no OCV derate and
use the late clock-to-output for hold, as the integration notes describe.
