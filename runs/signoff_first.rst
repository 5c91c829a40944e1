First full sign-off run
=======================

``signoff run`` ran every check on the routed database of the routing
record (``build/route/b``: detailed route, fillers, merged GDS) with the
configuration of commit 7748992 and its files pointed at that database, in
both modes at SS, TT and FF with extracted parasitics. It took 19 minutes on
six cores and ended ``SIGNOFF FAIL``: 22 checks passed, 7 failed and 5 were
not applicable.

======================  =======  ==========================================================
Check                   Result   Figure or cause
======================  =======  ==========================================================
lock, design, size      pass
structure, equiv        pass     equivalence compared with scan_en and scan_mode at 0
placement, macros,      pass
grid, parasitics
lvs, drc                pass     the macros are black boxes taken as their LEF pins
bench, gatesim          pass     every run on the synthesized and the final netlist, from
                                 random and all-ones starts
coverage, mutants       pass     26 of 30 and 19 of 20 mutants
power                   pass     62.1 mW on the workload, macro figures added
corners, clocks, sdc,   pass
constrained,
exceptions, goals
crossings               fail     782 crossings had no entry; fixed in 0503a7c, and the check
                                 then passed on the same database
slack                   fail     setup -43.6 ps at SS in func; hold down to -453.8 ps in func
                                 and -561.0 ps in shift
ir                      fail     VDD 16.6%, VSS 6.4% at the span macros (limit 3%)
routing                 fail     3 M4 spacing markers between stacked macros
electrical              fail     no output buffer on the eight scan_out ports
rtl                     fail     the routed netlist predates the report register's reset
record                  error    no recorded row yet
======================  =======  ==========================================================

The tool's own lines for the failures::

    fail setup/func/SS: -0.043632 ns (at least 0), u_header_decoder.decode_drop$_SDFFE_PN0P_/QN to u_header_decoder.u_capture.drops_owed[1]$_SDFF_PN0_/D; 49 of 21096 endpoints miss, by 1.011 ns in all
    fail hold/func/FF: -0.25687 ns (at least 0), u_header_decoder.header_age[0]$_DFFE_PP_/QN to u_header_decoder.u_duration.age_copy[0]$_DFFE_PP_/D; 1288 of 21080 endpoints miss, by 107.2 ns in all
    fail hold/shift/SS: -0.56104 ns (at least 0), ...; 2357 of 31243 endpoints miss, by 275.4 ns in all
    fail drop/VDD: 16.57 % (at most 3), 104 mV at u_template_builder.u_span_a.u_macro (186.059, 70.416)
    fail drop/VSS: 6.3684 % (at most 3), 40.1 mV at u_template_builder.u_span_b.u_macro (186.059, 64.032)
    fail rules/Metal_Spacing/M4: 3 ... inst:u_history.u_bank0.u_macro and u_history.u_bank1.rdata[0] at 82.194 66.216 um ...
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
    fail registers: 1208 of 9850 registers' next states differ from the RTL: rpt_tdata[10], ...

Diagnosis. The hold misses and most of the setup miss come from the stock
clock tree of the clock record: the worst hold path runs from clk_core into
the clk_half decoder, whose tree arrives about 700 ps late. The IR-drop peak
sits on the two small span macros, which the grid feeds only through their
own M5 and M6 straps. The spacing markers are where the floorplan stacks
macros flush. The scan outputs leave from the scan-mode gates without a
buffer. The ``rtl`` failure only shows that the layout is older than the
RTL. Each miss stands in ``signoff/pending`` until the fix lands:

- a designed clock tree (dividers at the root, the macros on the register
  trees, the divided trees balanced against clk_core), then hold repair;
- a 10 um channel between the stacked macros, and more M6 to M7 vias at the
  span macros;
- an output buffer after each scan-mode gate;
- a rebuild from the current RTL.
