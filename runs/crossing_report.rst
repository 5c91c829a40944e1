Crossing report, run E
======================

Excerpt of ``build/views/crossing_report.txt``, which ``make views`` writes with
``scripts/clock_report.sh`` and ``scripts/crossing_report.py`` from the final database of
run E (clean checkout of commit 11fbeac) and its extracted SPEF at SS and FF. Every
register pair is listed in the report's TSV files, which stay build outputs.

::

    Worst arrival difference in ps and pairs over the 60.0 ps limit
                                                       SS func        SS shift         FF func        FF shift
      crossing                                     worst  over     worst  over     worst  over     worst  over
      decoder results to slot request               19.1     0      10.3     0      20.7     0      14.4     0
      extractor counters to status bridge           17.8     0      13.8     0       9.4     0       5.8     0
      header capture to decoder                    -32.6     0     -23.8     0     -33.0     0     -26.6     0
      mask engine to pulse extractor               -23.6     0     -19.7     0     -13.9     0     -10.3     0
      stream counters to status bridge              23.1     0      19.1     0      13.0     0       9.4     0

Worst pairs at SS in func, from the same report::

      crossing                                 clocks             pairs  min ps  max ps  over  worst pair
      decoder results to slot request          clk_half>clk_core     87     9.4    19.1     0  19.1 ps u_header_decoder.decode_drop$_SDFFE_PN0P_/CLK -> u_header_decoder.u_capture.drops_owed[0]$_SDFF_PN0_/CLK
      extractor counters to status bridge      clk_qtr>clk_core      32    12.5    17.8     0  17.8 ps queue_drops[9]$_SDFFE_PN0P_/CLK -> snapshot_queue_drops[9]$_DFFE_PP_/CLK
      header capture to decoder                clk_core>clk_half   1608   -32.6    -4.5     0  -32.6 ps u_header_decoder.decode_request$_SDFFE_PP0P_/CLK -> u_header_decoder.u_sequencer.row[3]$_SDFFE_PP0P_/CLK
      mask engine to pulse extractor           clk_core>clk_qtr     302   -23.6    -1.3     0  -23.6 ps res_value[17]$_DFFE_PP_/CLK -> u_pulse_extractor.value[1]$_DFF_P_/CLK
      stream counters to status bridge         clk_qtr>clk_core      16    13.0    23.1     0  23.1 ps fifo_lost[6]$_SDFFE_PN0P_/CLK -> snapshot_fifo_lost[6]$_DFFE_PP_/CLK
      worst crossings, limit 60.0 ps

Asynchronous crossings, from the same report::

    
    Report FIFO between clk_qtr and clk_fab
      direction             pairs launch capture  crossing  scheme        launch -> capture registers
      clk_fab>clk_qtr           4      4       4  1         synchroniser  u_report_stream.u_fifo.read_binary, u_report_stream.u_fifo.read_gray -> u_report
      clk_fab>clk_qtr           1      1       1  5         reset         u_clock_reset.u_fab_sync.stage -> u_report_stream.u_fifo.u_read_rst_sync.first_s
      clk_qtr>clk_fab           5      5       5  1         synchroniser  u_report_stream.u_fifo.flush_ack, u_report_stream.u_fifo.u_write_pointer_sync.da
      clk_qtr>clk_fab           1      1       1  5         reset         u_clock_reset.u_qtr_sync.stage -> u_report_stream.u_fifo.u_write_rst_sync.first_
      clk_qtr>clk_fab         512    512      64  8         qualified     u_report_stream.u_fifo.memory -> rpt_tdata, rpt_tlast
    
    Configuration and status handshakes between clk_ring and clk_core
      direction             pairs launch capture  crossing  scheme        launch -> capture registers
      clk_core>clk_ring         2      2       2  1         synchroniser  set_acknowledge, snapshot_request -> u_register_ring.u_set_acknowledge_sync.firs
      clk_core>clk_ring         1      1       1  5         reset         u_clock_reset.u_core_hold.stage -> u_register_ring.u_core_rst_sync.first_stage
      clk_core>clk_ring       200    200     200  7         qualified     snapshot_fifo_lost, snapshot_headers_dropped, snapshot_margin and 9 more -> u_re
      clk_ring>clk_core         2      2       2  1         synchroniser  set_request, snapshot_acknowledge -> u_status_bridge.u_set_request_sync.first_st
      clk_ring>clk_core        40     40      40  6         qualified     set_margin, set_max_run, set_threshold -> u_status_bridge.copy_margin, u_status_
    
    Reset pins
      direction             pairs launch capture  crossing  scheme        launch -> capture registers
      rst_core_n>clk_core       2      1       2  2         reset         rst_core_n -> u_clock_reset.core_release, u_clock_reset.u_core_sync.stage
      rst_core_n>clk_half       5      1       5  2         reset         rst_core_n -> u_clock_reset.u_half_sync.stage
      rst_core_n>clk_qtr        3      1       3  2         reset         rst_core_n -> u_clock_reset.u_qtr_sync.stage
      rst_fab_n>clk_fab         2      1       2  3         reset         rst_fab_n -> u_clock_reset.u_fab_sync.stage
      rst_ring_n>clk_ring       2      1       2  4         reset         rst_ring_n -> u_clock_reset.u_ring_sync.stage
