Flow and sign-off timing on the final database
==============================================

The ECO stage of Cascabel-DFS repairs hold on the routed block with the
flow's own extraction. It loads SS and FF in one OpenROAD session, reads the
func constraints first and the SPEF after them, and repairs within
``eco_hold_margin_ps``. Sign-off times each mode and corner in a session of
its own and reads its SPEF both before and after the constraints. In run B
sign-off found one hold miss::

    fail hold/func/SS: -0.000625 ns (at least 0), scan_in[1] to u_header_decoder.u_capture.pin_data[17]$_DFF_P_/SI

The flow had passed that path, so the ECO of run B left the block
unchanged. The ECO's report of the routed block before repair
(``10_eco_before.rpt``, run C) still reads for clk_core::

    clk_core  SS  hold   2.13185 ps  tns        0.0 ps  failing 0

This record measures the gap endpoint by endpoint on the final database of
run C, ``build/flow/final.odb``. Its SHA-256 is the one that sign-off's
``report.json`` lists as input, and the constraints are unchanged since that
run.

What was run
------------

``scripts/hold_compare.tcl`` opens a copy of the database with the flow's
own procedures from ``flow/lib/stage.tcl`` and writes the worst path to
every setup and hold endpoint, together with the reference registers that
the port budgets count from. Each session ran with 4 threads, two at a time,
in 2 to 4 minutes. Given a SPEF that does not exist, the script stops with
an error and exit status 1, as a session on a wrong path was seen to do.

=====================  ===========  =================  ===========================  ========================
Session                Modes        Corners            Parasitics                   Order
=====================  ===========  =================  ===========================  ========================
flow                   func, shift  SS and FF at once  flow's extraction, as ECO    constraints, SPEF
sign-off SPEF          func         SS and FF at once  sign-off's ``CORNER.spef``   constraints, SPEF
sign-off order         func, shift  SS, TT, FF apart   sign-off's ``CORNER.spef``   SPEF, constraints, SPEF
flow, SPEF first       func         SS and FF at once  flow's extraction            SPEF, constraints, SPEF
=====================  ===========  =================  ===========================  ========================

The flow's figures were then compared with sign-off's own endpoint lists
(``timing/MODE/CORNER/sta.tsv``) and ``report.json``. Slack is in ps, and a
positive difference (flow minus sign-off) means that the flow is optimistic.

Results
-------

The flow session reproduces the ECO stage's final report to the last digit
(``10_eco.rpt``, for example ``clk_core FF hold 5.041245 ps``). The SPEF
that the flow's extraction writes for ``final.odb`` is identical to
sign-off's ``SS.spef`` except for its date line, and sign-off's TT and FF
files are copies of that one. The sign-off order sessions, with the flow's
own Liberty files, match sign-off at every endpoint to 0.00 ps in both
modes and at all three corners. Every difference below therefore comes from
the way the flow's session is set up, and none from extraction or from the
clock gate view that sign-off edits.

In the tables below, Flow and Sign-off give the worst slack, and Min,
Median and Max the difference over every endpoint that both list. The flow
has no TT corner, so only sign-off's figures stand at TT.

.. table:: SS

   ============  =======  ========  =========  ======  ======  ======
   Check         Flow     Sign-off  Endpoints  Min     Median  Max
   ============  =======  ========  =========  ======  ======  ======
   hold, func    +12.0    +12.0     21250      -55.70  0.00    +2.76
   setup, func   +19.6    +19.6     21280      -55.70  0.00    +14.42
   hold, shift   +3.7     +12.0     31463      -45.61  0.00    +13.87
   setup, shift  +4872.0  +4874.4   31493      -47.99  0.00    +14.42
   ============  =======  ========  =========  ======  ======  ======

.. table:: TT

   ============  ====  ========
   Check         Flow  Sign-off
   ============  ====  ========
   hold, func    none  +8.0
   setup, func   none  +155.5
   hold, shift   none  +8.0
   setup, shift  none  +5259.5
   ============  ====  ========

.. table:: FF

   ============  =======  ========  =========  ======  ======  ======
   Check         Flow     Sign-off  Endpoints  Min     Median  Max
   ============  =======  ========  =========  ======  ======  ======
   hold, func    +5.0     +4.2      21250      -65.83  0.00    +5.06
   setup, func   +186.4   +188.8    21280      -2.91   0.00    +12.09
   hold, shift   +5.0     +4.2      31463      -54.80  0.00    +6.94
   setup, shift  +5384.8  +5383.4   31493      -7.97   0.00    +12.09
   ============  =======  ========  =========  ======  ======  ======

Both tools list exactly the same endpoints. The hold difference splits by
the kind of endpoint as follows (least to largest):

===========  ===============  ==============  ===============  ===============
Endpoints    func, SS         func, FF        shift, SS        shift, FF
===========  ===============  ==============  ===============  ===============
same clock   0.00 to 0.00     0.00 to +5.06   0.00 to 0.00     0.00 to +5.06
crossing     -55.70 to 0.00   -65.83 to 0.00  -45.61 to 0.00   -54.80 to 0.00
input port   -13.87 to +2.76  -6.94 to +2.01  -13.87 to +2.76  -52.79 to +2.01
output port  -1.90 to +1.52   -1.56 to +1.18  -2.76 to +13.87  -2.01 to +6.94
===========  ===============  ==============  ===============  ===============

The 20 worst hold endpoints in the flow's view of func mode are listed
below with sign-off's slack at the same endpoint. In shift mode the FF list
is the same, and at SS fifteen of the twenty are the half-to-core crossings
into ``slot_end``, ``slot_start`` and ``slot_mask``, which the flow reads
44.1 ps below sign-off.

.. table:: func, SS

   =======================================================  ========================================================  =====  ========  ==========
   Endpoint                                                 From                                                      Flow   Sign-off  Difference
   =======================================================  ========================================================  =====  ========  ==========
   ``u_header_decoder.metrics[414]$_SDFF_PP0_/SI``          ``u_header_decoder.u_best.group_best[1][2]$_DFF_P_/QN``   12.03  12.03     +0.00
   ``u_header_decoder.metrics[64]$_SDFF_PP1_/SI``           ``u_header_decoder.u_best.group_best[0][0]$_DFF_P_/QN``   12.56  12.56     +0.00
   ``slot_end[10]$_SDFFE_PN0P_/D``                          ``u_header_decoder.span_end[10]$_DFFE_PP_/QN``            13.32  69.02     -55.70
   ``slot_end[9]$_SDFFE_PN0P_/D``                           ``u_header_decoder.span_end[9]$_DFFE_PP_/QN``             14.57  70.27     -55.70
   ``u_header_decoder.metrics[700]$_SDFF_PP0_/SI``          ``u_header_decoder.u_acs.branch[0]$_DFF_P_/QN``           15.17  15.17     +0.00
   ``u_header_decoder.metrics[320]$_DFF_P_/SI``             ``u_header_decoder.u_best.group_best[1][53]$_DFF_P_/QN``  15.49  15.49     +0.00
   ``slot_end[5]$_SDFFE_PN0P_/D``                           ``u_header_decoder.span_end[5]$_DFFE_PP_/QN``             15.57  71.27     -55.70
   ``slot_end[13]$_SDFFE_PN0P_/D``                          ``u_header_decoder.span_end[13]$_DFFE_PP_/QN``            15.60  71.30     -55.70
   ``u_header_decoder.soft_second[0]$_DFF_P_/SI``           ``scan_in[4]``                                            15.62  29.49     -13.87
   ``slot_start[15]$_SDFFE_PN0P_/D``                        ``u_header_decoder.span_start[15]$_DFFE_PP_/QN``          16.23  71.94     -55.70
   ``u_header_decoder.metrics[402]$_SDFF_PP0_/SI``          ``u_header_decoder.u_best.group_best[0][1]$_DFF_P_/QN``   16.56  16.56     +0.00
   ``u_header_decoder.metrics[636]$_SDFF_PP1_/SI``          ``u_header_decoder.u_best.group_best[1][33]$_DFF_P_/QN``  16.76  16.76     +0.00
   ``slot_end[8]$_SDFFE_PN0P_/D``                           ``u_header_decoder.span_end[8]$_DFFE_PP_/QN``             17.57  73.28     -55.70
   ``u_header_decoder.u_capture.done_seen$_SDFFE_PN0P_/D``  ``u_header_decoder.decode_done$_SDFFE_PP0P_/QN``          17.93  73.63     -55.70
   ``u_header_decoder.metrics[357]$_SDFF_PP0_/SI``          ``u_header_decoder.u_acs.branch[13]$_DFF_P_/QN``          18.81  18.81     +0.00
   ``slot_end[4]$_SDFFE_PN0P_/D``                           ``u_header_decoder.span_end[4]$_DFFE_PP_/QN``             19.07  74.77     -55.70
   ``u_header_decoder.metrics[358]$_SDFF_PP0_/SI``          ``u_header_decoder.u_acs.branch[12]$_DFF_P_/QN``          19.75  19.75     +0.00
   ``slot_end[14]$_SDFFE_PN0P_/D``                          ``u_header_decoder.span_end[14]$_DFFE_PP_/QN``            20.14  75.84     -55.70
   ``slot_end[15]$_SDFFE_PN0P_/D``                          ``u_header_decoder.span_end[15]$_DFFE_PP_/QN``            20.28  75.98     -55.70
   ``u_header_decoder.metrics[368]$_SDFF_PP0_/SI``          ``u_header_decoder.u_acs.branch[14]$_DFF_P_/QN``          20.47  20.47     +0.00
   =======================================================  ========================================================  =====  ========  ==========

.. table:: func, FF

   =====================================================  ========================================================  ====  ========  ==========
   Endpoint                                               From                                                      Flow  Sign-off  Difference
   =====================================================  ========================================================  ====  ========  ==========
   ``u_pulse_extractor.gen_bin[6].length[0]$_DFF_P_/SI``  ``fifo_lost[13]$_SDFFE_PN0P_/QN``                         5.00  5.00      +0.00
   ``u_template_builder.u_template.u_macro/addr_in[5]``   ``u_template_builder.t_addr[5]$_DFFE_PP_/QN``             5.04  5.04      +0.00
   ``u_status_bridge.residual_frames[28]$_SDFF_PN0_/SI``  ``u_status_bridge.residual_frames[11]$_SDFF_PN0_/QN``     5.08  5.08      +0.00
   ``u_header_decoder.metrics[271]$_SDFF_PP0_/SI``        ``u_header_decoder.u_best.group_best[0][14]$_DFF_P_/QN``  5.09  5.09      +0.00
   ``u_history.u_bank0.u_macro/wd_in[10]``                ``frame_energy[10]$_DFFE_PP_/QN``                         5.13  5.13      +0.00
   ``snapshot_order_errors[2]$_DFFE_PP_/SI``              ``snapshot_order_errors[4]$_DFFE_PP_/QN``                 5.17  5.17      +0.00
   ``u_template_builder.u_template.u_macro/wd_in[21]``    ``u_template_builder.t_wd[21]$_DFFE_PP_/QN``              5.18  5.18      +0.00
   ``u_pulse_extractor.gen_bin[5].peak[8]$_DFF_P_/SI``    ``u_pulse_extractor.gen_bin[7].sum[3]$_DFF_P_/QN``        5.20  5.20      +0.00
   ``u_pulse_extractor.gen_bin[8].length[2]$_DFF_P_/SI``  ``u_pulse_extractor.gen_bin[7].length[1]$_DFF_P_/QN``     5.38  5.38      +0.00
   ``u_pulse_extractor.u_queue.u_macro/wd_in[60]``        ``u_pulse_extractor.u_queue.wdata[60]$_DFF_P_/QN``        5.49  5.49      +0.00
   ``u_pulse_extractor.gen_bin[13].peak[4]$_DFF_P_/SI``   ``u_pulse_extractor.gen_bin[7].peak[12]$_DFF_P_/QN``      5.56  5.56      +0.00
   ``u_header_decoder.u_check.length[61]$_DFFE_PP_/SI``   ``u_header_decoder.u_check.length[69]$_DFFE_PP_/QN``      5.71  5.71      +0.00
   ``u_channelizer.p3_power[29]$_DFFE_PP_/SI``            ``u_channelizer.p4_acc[34]$_DFFE_PP_/QN``                 5.74  5.74      +0.00
   ``u_header_decoder.capture_buffer[805]$_DFFE_PP_/SI``  ``u_header_decoder.capture_buffer[863]$_DFFE_PP_/QN``     5.76  5.76      +0.00
   ``snapshot_residual_frames[1]$_DFFE_PP_/SI``           ``snapshot_slot_writes[2]$_DFFE_PP_/QN``                  5.79  5.79      +0.00
   ``u_header_decoder.metrics[64]$_SDFF_PP1_/SI``         ``u_header_decoder.u_best.group_best[0][0]$_DFF_P_/QN``   5.83  5.83      +0.00
   ``u_template_builder.u_template.u_macro/ce_in``        ``u_template_builder.t_ce$_SDFF_PN0_/QN``                 5.86  5.86      +0.00
   ``u_header_decoder.metrics[320]$_DFF_P_/SI``           ``u_header_decoder.u_best.group_best[1][53]$_DFF_P_/QN``  6.04  6.04      +0.00
   ``u_pulse_extractor.gen_bin[3].sum[17]$_DFF_P_/SI``    ``u_pulse_extractor.gen_bin[7].start[0]$_DFF_P_/QN``      6.05  6.05      +0.00
   ``u_header_decoder.u_capture.pin_valid$_DFF_P_/D``     ``hdr_valid``                                             6.21  4.20      +2.01
   =====================================================  ========================================================  ====  ========  ==========

The four ``u_macro`` endpoints are timed against the SRAMs' typical-only
views with the flow's 10% derate, so their figures are estimates.

Causes
------

Three settings of the flow's session account for every difference.

Port budgets count from the register that ``at_mean_arrival`` picks when the
constraints are read. The flow reads them before the SPEF, with both corners
loaded, and picks ``delayed_energy[103]$_DFFE_PP_/CLK`` for clk_core, whose
latency is 280.4 ps at SS against a mean of 277.8 ps (167.0 against 164.9 at
FF). Sign-off picks a register on the mean at each corner. Every clk_core
input (``hdr_*``, ``smp_*``, ``scan_in[0]`` to ``scan_in[3]``, and
``scan_en`` in shift) therefore reads 2.76 ps more hold at SS and 2.01 ps
more at FF than at sign-off. This accounts for the run B miss, read at
+2.1 ps in the flow and -0.6 ps at sign-off. The other references are off
by less (``scan_in[5]`` on clk_qtr +2.6 ps, ``rpt_tready`` on clk_fab
+1.9 ps at SS). The flow's clk_half reference lies 14 ps
before the mean, which costs ``scan_in[4]`` 13.9 ps of hold and gives
``scan_out[4]`` 13.9 ps too much output hold in shift at SS. With the SPEF
read before the constraints (the last session), the clk_core reference
falls within 0.02 ps of the mean and the 2.76 ps are gone. At most 1.8 ps
of hold optimism then remains at SS, on the ports of the divided clocks,
whose means are themselves shifted by the next cause.

With both corners in one session, OpenSTA takes the early latency of
clk_half and clk_qtr up to their clock muxes from FF and the late one from
SS, at both corners. At SS, the launch of ``span_end[10]`` shows the FF
delays on the clk_core pin, the root buffer and the divider (2.1, 13.8 and
35.2 ps), and at FF the capture of ``metrics[188]`` shows the SS ones. The
mean latency of clk_half in the flow's session is therefore 300.9 ps at SS,
against 328.8 ps at sign-off. Clock reconvergence pessimism removal
cancels this on paths within one divided clock, so it shows only on
crossings, where the flow reads hold up to 55.7 ps (SS) and 65.8 ps (FF)
lower than sign-off and never higher.

The kit's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` holds the newer
view (library ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``), whose XOR2, XNOR2
and HAxp5 RVT cells have an unconditional arc that the SS view lacks. The
cells are linked to the SS view, which is read first, so the FF arcs are
dropped::

    [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R.

On the path from ``metrics[385]`` to ``metrics[188]`` the XNOR2x2
``_057092_`` then takes 23.96 ps at FF in the flow and 18.73 ps at sign-off.
At FF, 45 same-clock endpoints read more hold in the flow, 6 of them by
over 3 ps and one by 5.06 ps. The same arcs give the flow up to 12.1 ps more
FF setup slack in the channelizer's twiddle multipliers. SS is not affected,
and at SS the flow and sign-off agree on setup at every register-to-register
endpoint.

ECO hold margin
---------------

The ECO stage repairs func mode at SS and FF. There, the flow is at most
5.06 ps optimistic on hold (FF, ``u_header_decoder.metrics[188]$_DFF_P_/D``)
and 2.76 ps at SS (clk_core inputs). Rounded up to 6 ps and with 1 ps added,
the ECO's hold margin should be 7 ps. It is set by ``eco_hold_margin_ps`` in
``flow/cascabel_dfs/eco.tcl``, in the step that begins "Repair hold within 5
ps", and that step's comment should name the causes above in place of the
extraction. On the final database, 41 FF endpoints lie under 7 ps in the
flow's view and none at SS. The present margin of 5 ps is below the 5.06 ps
measured here.

The largest optimism in any mode and corner is 13.9 ps, on the output hold
of ``scan_out[4]`` in shift at SS. The ECO does not time shift mode, and
sign-off reads 259 ps there, so this figure is left out of the margin. A
15 ps margin would put 2,092 FF endpoints under it.

The setup margin of 0 can stay. The flow's optimism on setup is confined to
ports with over 0.7 ns of slack and to FF, where the worst setup slack is
186 ps.

Not run or not checked
----------------------

- The ECO was not rerun with 7 ps, so its buffer count, its effect on setup
  and the routing of the added cells are not known.
- The nets that the ECO reroutes change after its repair. That change was
  not measured, and the 1 ps on top of 5.06 ps is a judgement.
- The flow has no TT corner and repairs none. Sign-off's TT hold (+8.0 ps)
  lies between its SS and FF figures on the same header decoder endpoints.
- The causes were traced on single paths (``metrics[188]``, ``slot_end[10]``,
  ``pin_valid``, ``scan_out[4]``). Their share of each of the other
  differences was not split out.
- The reference registers follow the clock tree, so the port budget offset
  (2.76 ps here, which also accounts for run B's miss) will move with any
  change to the tree.
- Sessions read the working copy's ``flow/cascabel_dfs/setup.tcl``, which
  differs from the one that built the database only in clock tree cells that
  timing does not read.

Change made
-----------

The ECO stage now reads the extracted wires ahead of the constraints, so
that the port budgets take their reference registers on the routed tree,
and repairs hold within 7 ps. The rebuilt block's run record gives the
figures that followed.
