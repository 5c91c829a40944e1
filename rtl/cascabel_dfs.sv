// Cascabel-DFS top level

module cascabel_dfs (
  // west: samples
  input  logic [23:0] smp_data,
  input  logic        smp_valid,
  input  logic [1:0]  smp_ant,
  // north: headers
  input  logic [63:0] hdr_data,
  input  logic        hdr_valid,
  input  logic        hdr_first,
  input  logic        hdr_last,
  input  logic [7:0]  hdr_age,
  // east: reports
  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  // south: ring, clocks, resets and scan
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // clocks and resets
  logic         clk_half;
  logic         clk_qtr;
  logic         core_rst;
  logic         half_rst;
  logic         qtr_rst;
  logic         fab_rst;
  logic         fab_core_rst;
  logic         ring_rst;
  logic [1:0]   core_phase;

  // frames
  logic [15:0]  port_frame;
  logic         port_frame_old;
  logic         frame_event;
  logic [15:0]  frame_number;
  logic [255:0] frame_energy;
  logic         frame_strobe;
  logic [15:0]  delayed_frame;
  logic [255:0] delayed_energy;
  logic         primed;

  // headers and slots
  logic         slot_request;
  logic         slot_waiting;
  logic [15:0]  slot_start;
  logic [15:0]  slot_end;
  logic [7:0]   slot_mask;
  logic         slot_blank;
  logic         last_beat;
  logic [255:0] scan_template;
  logic [15:0]  scan_acc;
  logic [15:0]  scan_blank;
  logic [255:0] train_u;

  // configuration in effect
  logic [15:0]  cfg_threshold;
  logic [15:0]  cfg_margin;
  logic [7:0]   cfg_max_run;

  // residual frames
  logic         res_toggle;
  logic [15:0]  res_frame;
  logic [15:0]  res_hit;
  logic [255:0] res_value;
  logic [7:0]   res_max_run;

  // count events
  logic         slot_written;
  logic [15:0]  slot_latency;
  logic         header_drop;
  logic         full_drop;
  logic         residual_frame;
  logic         overrun;
  logic         order_error;

  // queue and clk_qtr counters
  logic         queue_read;
  logic [7:0]   queue_read_address;
  logic         queue_read_grant;
  logic [63:0]  queue_read_data;
  logic [8:0]   queue_head;
  logic [8:0]   queue_tail;
  logic [15:0]  records;
  logic [15:0]  queue_drops;
  logic [15:0]  fifo_lost;

  // ring handshakes
  logic         set_request;
  logic [15:0]  set_threshold;
  logic [15:0]  set_margin;
  logic [7:0]   set_max_run;
  logic         set_acknowledge;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic [15:0]  snapshot_slot_latency;
  logic [15:0]  snapshot_slot_writes;
  logic [15:0]  snapshot_headers_dropped;
  logic [31:0]  snapshot_residual_frames;
  logic [15:0]  snapshot_overruns;
  logic [15:0]  snapshot_order_errors;
  logic [15:0]  snapshot_records;
  logic [15:0]  snapshot_queue_drops;
  logic [15:0]  snapshot_fifo_lost;
  logic [15:0]  snapshot_threshold;
  logic [15:0]  snapshot_margin;
  logic [7:0]   snapshot_max_run;

  // Scan chains are stitched in the flow
  logic         scan_unused;

  assign scan_out = '0;
  assign scan_unused = ^scan_in;

  clock_reset u_clock_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_fab    (clk_fab),
    .rst_fab_n  (rst_fab_n),
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .scan_mode  (scan_mode),
    .clk_half   (clk_half),
    .clk_qtr    (clk_qtr),
    .core_rst   (core_rst),
    .half_rst   (half_rst),
    .qtr_rst    (qtr_rst),
    .fab_rst    (fab_rst),
    .fab_core_rst (fab_core_rst),
    .ring_rst   (ring_rst),
    .core_phase (core_phase)
  );

  channelizer u_channelizer (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_ant        (smp_ant),
    .port_frame     (port_frame),
    .port_frame_old (port_frame_old),
    .frame_event    (frame_event),
    .frame_number   (frame_number),
    .frame_energy   (frame_energy),
    .order_error    (order_error)
  );

  history u_history (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .frame_event    (frame_event),
    .frame_number   (frame_number),
    .frame_energy   (frame_energy),
    .frame_strobe   (frame_strobe),
    .delayed_frame  (delayed_frame),
    .delayed_energy (delayed_energy),
    .primed         (primed),
    .overrun        (overrun)
  );

  header_decoder u_header_decoder (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .clk_half       (clk_half),
    .half_rst       (half_rst),
    .core_phase     (core_phase),
    .scan_en        (scan_en),
    .hdr_data       (hdr_data),
    .hdr_valid      (hdr_valid),
    .hdr_first      (hdr_first),
    .hdr_last       (hdr_last),
    .hdr_age        (hdr_age),
    .port_frame     (port_frame),
    .port_frame_old (port_frame_old),
    .slot_waiting   (slot_waiting),
    .slot_request   (slot_request),
    .slot_start     (slot_start),
    .slot_end       (slot_end),
    .slot_mask      (slot_mask),
    .slot_blank     (slot_blank),
    .last_beat      (last_beat),
    .header_drop    (header_drop)
  );

  template_builder u_template_builder (
    .clk           (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .frame_strobe  (frame_strobe),
    .delayed_frame (delayed_frame),
    .last_beat     (last_beat),
    .slot_request  (slot_request),
    .slot_start    (slot_start),
    .slot_end      (slot_end),
    .slot_mask     (slot_mask),
    .slot_blank    (slot_blank),
    .slot_waiting  (slot_waiting),
    .scan_template (scan_template),
    .scan_acc      (scan_acc),
    .scan_blank    (scan_blank),
    .train_u       (train_u),
    .slot_written  (slot_written),
    .slot_latency  (slot_latency),
    .full_drop     (full_drop)
  );

  mask_engine u_mask_engine (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .frame_strobe   (frame_strobe),
    .delayed_frame  (delayed_frame),
    .delayed_energy (delayed_energy),
    .primed         (primed),
    .cfg_threshold  (cfg_threshold),
    .cfg_margin     (cfg_margin),
    .cfg_max_run    (cfg_max_run),
    .scan_template  (scan_template),
    .scan_acc       (scan_acc),
    .scan_blank     (scan_blank),
    .train_u        (train_u),
    .res_toggle     (res_toggle),
    .res_frame      (res_frame),
    .res_hit        (res_hit),
    .res_value      (res_value),
    .res_max_run    (res_max_run),
    .residual_frame (residual_frame)
  );

  pulse_extractor u_pulse_extractor (
    .clk_qtr            (clk_qtr),
    .qtr_rst            (qtr_rst),
    .scan_en            (scan_en),
    .res_toggle         (res_toggle),
    .res_frame          (res_frame),
    .res_hit            (res_hit),
    .res_value          (res_value),
    .res_max_run        (res_max_run),
    .queue_read         (queue_read),
    .queue_read_address (queue_read_address),
    .queue_read_grant   (queue_read_grant),
    .queue_read_data    (queue_read_data),
    .queue_head         (queue_head),
    .queue_tail         (queue_tail),
    .records            (records),
    .queue_drops        (queue_drops)
  );

  report_stream u_report_stream (
    .clk_qtr            (clk_qtr),
    .qtr_rst            (qtr_rst),
    .clk_fab            (clk_fab),
    .fab_rst            (fab_rst),
    .fab_core_rst       (fab_core_rst),
    .queue_read         (queue_read),
    .queue_read_address (queue_read_address),
    .queue_read_grant   (queue_read_grant),
    .queue_read_data    (queue_read_data),
    .queue_head         (queue_head),
    .queue_tail         (queue_tail),
    .rpt_tdata          (rpt_tdata),
    .rpt_tvalid         (rpt_tvalid),
    .rpt_tlast          (rpt_tlast),
    .rpt_tready         (rpt_tready),
    .fifo_lost          (fifo_lost)
  );

  register_ring u_register_ring (
    .clk_ring                 (clk_ring),
    .ring_rst                 (ring_rst),
    .ring_in                  (ring_in),
    .ring_in_valid            (ring_in_valid),
    .ring_out                 (ring_out),
    .ring_out_valid           (ring_out_valid),
    .core_rst                 (core_rst),
    .set_request              (set_request),
    .set_threshold            (set_threshold),
    .set_margin               (set_margin),
    .set_max_run              (set_max_run),
    .set_acknowledge          (set_acknowledge),
    .snapshot_request         (snapshot_request),
    .snapshot_acknowledge     (snapshot_acknowledge),
    .snapshot_slot_latency    (snapshot_slot_latency),
    .snapshot_slot_writes     (snapshot_slot_writes),
    .snapshot_headers_dropped (snapshot_headers_dropped),
    .snapshot_residual_frames (snapshot_residual_frames),
    .snapshot_overruns        (snapshot_overruns),
    .snapshot_order_errors    (snapshot_order_errors),
    .snapshot_records         (snapshot_records),
    .snapshot_queue_drops     (snapshot_queue_drops),
    .snapshot_fifo_lost       (snapshot_fifo_lost),
    .snapshot_threshold       (snapshot_threshold),
    .snapshot_margin          (snapshot_margin),
    .snapshot_max_run         (snapshot_max_run)
  );

  status_bridge u_status_bridge (
    .clk                      (clk_core),
    .core_rst                 (core_rst),
    .scan_en                  (scan_en),
    .core_phase               (core_phase),
    .frame_strobe             (frame_strobe),
    .set_request              (set_request),
    .set_threshold            (set_threshold),
    .set_margin               (set_margin),
    .set_max_run              (set_max_run),
    .set_acknowledge          (set_acknowledge),
    .cfg_threshold            (cfg_threshold),
    .cfg_margin               (cfg_margin),
    .cfg_max_run              (cfg_max_run),
    .slot_written             (slot_written),
    .slot_latency             (slot_latency),
    .header_drop              (header_drop),
    .full_drop                (full_drop),
    .residual_frame           (residual_frame),
    .overrun                  (overrun),
    .order_error              (order_error),
    .records                  (records),
    .queue_drops              (queue_drops),
    .fifo_lost                (fifo_lost),
    .snapshot_request         (snapshot_request),
    .snapshot_acknowledge     (snapshot_acknowledge),
    .snapshot_slot_latency    (snapshot_slot_latency),
    .snapshot_slot_writes     (snapshot_slot_writes),
    .snapshot_headers_dropped (snapshot_headers_dropped),
    .snapshot_residual_frames (snapshot_residual_frames),
    .snapshot_overruns        (snapshot_overruns),
    .snapshot_order_errors    (snapshot_order_errors),
    .snapshot_records         (snapshot_records),
    .snapshot_queue_drops     (snapshot_queue_drops),
    .snapshot_fifo_lost       (snapshot_fifo_lost),
    .snapshot_threshold       (snapshot_threshold),
    .snapshot_margin          (snapshot_margin),
    .snapshot_max_run         (snapshot_max_run)
  );

endmodule
