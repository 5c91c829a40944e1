Sign-off on the rebuilt block
=============================

``make signoff`` rebuilt the block from synthesis with the 10 um macro
channels, the reinforced east power grid, buffered scan outputs, LVT
dividers and the designed clock tree, and ran ``signoff run`` on the final
database in both modes at SS, TT and FF with extracted parasitics. Three runs
were made, each on six cores in 16 to 19 minutes.

Run A, commit 6160264
---------------------

The first rebuild cleared every miss of the first full run except the rtl
comparison. Its new failure was in the clocks check::

    fail tree/func: clk_core: drives 2 registers with no tree between

The clk_core pin drove the two divider flip-flops directly. Commit 33b601f
put a BUFx8 root buffer beside the pin ahead of the dividers and shift
delays, which moved the divided trees about 22 ps later (``clock_tree.rst``).

Run B, commit 33b601f
---------------------

The clocks check passed. One hold path at SS missed in both modes::

    fail hold/func/SS: -0.000625 ns (at least 0), scan_in[1] to u_header_decoder.u_capture.pin_data[17]$_DFF_P_/SI; 1 of 21164 endpoints miss

The flow's own extraction had passed it, and the ECO stage, which repaired
only misses, left the routed block unchanged. Commit da09618 lets the ECO
repair hold within 5 ps at both corners. It added nine buffers, rerouted 18
nets with no router violation and no antenna fault, and left hold at 5.0 ps
or more at FF on the flow's extraction.

Run C, commit da09618
---------------------

The run ended ``SIGNOFF OPEN``: 27 checks passed, five were not applicable
(frozen, antenna, rebuilt, levels, faults) and record wrote its first
figures to ``runs/signoff.csv``. Only the register comparison of ``rtl``
stayed open, as in both earlier runs of the rebuilt block::

    fail registers: 311 of 10088 registers' next states differ from the RTL: u_header_decoder.age_drop, u_header_decoder.span_end[0], ...

All 75 outputs, every register's clock and reset, and the 858 macro inputs
were proved equal to the RTL, and the netlist-to-netlist equivalence and the
gate-level bench on both netlists passed. The same comparison lists 213
RTL and 304 netlist registers without a partner, most in the channelizer's
butterfly delay lines, whose names synthesis changes, and the constant top
bits of ``train_u``. Whether the differing registers follow from these was
not checked, so the item stands in ``signoff/pending`` with its cause open.

Figures
-------

==========================  ==============================================
Figure                      Run C
==========================  ==============================================
Setup, func, SS             +19.6 ps, ``u_template_builder.a_q[1]`` into
                            ``u_mask_engine.acc[0][43]``
Setup, shift, SS            +4,874 ps
Hold, worst                 +4.2 ps at FF, ``hdr_valid`` into the capture
                            registers
Hold, SS                    +12.0 ps
IR drop                     VDD 2.37% at span A, VSS 1.77% at span B
Power, workload             57.7 mW at SS
Port skew, clk_core         25.1 ps at SS (limit 44.6)
Cell area                   9,121.7 um2
Wire length                 341,590 um
Coverage                    100% lines, 99.3% branches
Mutants                     26 of 30 and 19 of 20 caught
==========================  ==============================================

The project's own checks ran after it on the final database (``make
checks``): the floorplan and scan check, the four-state reset simulation,
the scan shift simulation through all eight chains and the cell mix (SLVT
9.4% of cells) passed. The clock report passed insertion and skew at SS and
FF in both modes, and both shift reports, but missed the crossing target in
func mode:

==========  ==============  ==============  ==============  ====================
Corner      clk_core        clk_half        clk_qtr         Worst crossing
==========  ==============  ==============  ==============  ====================
SS, func    304 to 344 ps   351 to 409 ps   321 to 348 ps   -81.5 ps, 1,516 over
SS, shift   304 to 344 ps   327 to 385 ps   305 to 331 ps   -56.9 ps
FF, func    179 to 206 ps   208 to 252 ps   184 to 208 ps   -63.8 ps, 200 over
FF, shift   179 to 206 ps   196 to 240 ps   176 to 200 ps   -51.7 ps
==========  ==============  ==============  ==============  ====================

The worst pairs run from the header decoder's capture buffer (clk_core) into
its soft-value registers on the gated add-compare-select tree (clk_half).
The tree on the same placement without the root buffer had passed at
-47.8 ps. The miss stands in ``signoff/pending`` under ``clock-report``.

Not run or not judged
---------------------

The sign-off's DRC deck ran on 56 of the die's 280 windows, as it samples
them, and it does not judge 16 rules that stock blocks break too. The macros
have no layout in the kit, so DRC and LVS take them as their LEF pins. The
kit has no antenna rules for the sign-off's antenna check, which is therefore
not applicable; the flow's own ``check_antennas`` found no violation. The
hand-off views (``make views``) were not built from this database.
