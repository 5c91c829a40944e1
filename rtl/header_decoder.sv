// Header decoder

module header_decoder (
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        core_rst,
  input  logic        half_rst,
  // Only bit 0 is used, which tells whether a clk_core cycle ends at a
  // clk_half edge.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  core_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [63:0] hdr_data,
  input  logic        hdr_valid,
  input  logic        hdr_first,
  input  logic        hdr_last,
  input  logic [7:0]  hdr_age,
  input  logic [15:0] port_frame,
  input  logic        port_frame_old,
  input  logic        slot_waiting,
  output logic        last_beat,
  output logic        slot_request,
  output logic [15:0] slot_start,
  output logic [15:0] slot_end,
  output logic [7:0]  slot_mask,
  output logic        slot_blank,
  output logic        header_drop
);

  logic [24*64-1:0]  capture_buffer;
  logic [15:0]       header_frame;
  logic [7:0]        header_age;
  logic              decode_request;
  logic              decode_done;
  logic              decode_drop;
  logic [15:0]       span_start;
  logic [15:0]       span_end;
  logic [7:0]        mask;

  logic              decode_start;
  logic [2:0]        subchannel;
  logic [4:0]        step;
  logic [3:0]        soft_first;
  logic [3:0]        soft_second;
  logic              first_step;
  logic              acs_gate_enable;
  logic              acs_clk;
  logic [63:0]       decisions;
  logic [63:0][10:0] metrics;
  logic [5:0]        best_state;
  logic [10:0]       best_metric;

  logic              write_enable;
  logic [5:0]        write_address;
  logic              read_enable;
  logic [5:0]        read_address;
  logic [63:0]       read_data;

  logic              traceback_start;
  logic              traceback_gate_enable;
  logic              traceback_clk;
  logic              decoded_valid;
  logic [17:0]       decoded_bits;
  logic              decoded_zero;
  logic [10:0]       decoded_metric;

  logic              result_valid;
  logic              any_pass;
  logic [2:0]        reference_rate;
  logic [11:0]       reference_length;
  logic              span_valid;
  logic              age_drop;

  // Capture on clk_core
  header_capture u_capture (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .half_edge      (core_phase[0]),
    .hdr_data       (hdr_data),
    .hdr_valid      (hdr_valid),
    .hdr_first      (hdr_first),
    .hdr_last       (hdr_last),
    .hdr_age        (hdr_age),
    .port_frame     (port_frame),
    .port_frame_old (port_frame_old),
    .capture_buffer (capture_buffer),
    .header_frame   (header_frame),
    .header_age     (header_age),
    .decode_request (decode_request),
    .decode_done    (decode_done),
    .decode_drop    (decode_drop),
    .span_start     (span_start),
    .span_end       (span_end),
    .span_mask      (mask),
    .slot_waiting   (slot_waiting),
    .last_beat      (last_beat),
    .slot_request   (slot_request),
    .slot_start     (slot_start),
    .slot_end       (slot_end),
    .slot_mask      (slot_mask),
    .slot_blank     (slot_blank),
    .header_drop    (header_drop)
  );

  // Sequence the decode on clk_half
  decode_sequencer u_sequencer (
    .clk             (clk_half),
    .half_rst        (half_rst),
    .decode_request  (decode_request),
    .decode_start    (decode_start),
    .subchannel      (subchannel),
    .step            (step),
    .first_step      (first_step),
    .acs_gate_enable (acs_gate_enable),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .traceback_start (traceback_start),
    .span_valid      (span_valid),
    .any_pass        (any_pass),
    .age_drop        (age_drop),
    .decode_done     (decode_done),
    .decode_drop     (decode_drop)
  );

  soft_select u_soft_select (
    .clk            (clk_half),
    .capture_buffer (capture_buffer),
    .subchannel     (subchannel),
    .step           (step),
    .soft_first     (soft_first),
    .soft_second    (soft_second)
  );

  // Gate the array between headers
  clock_gate u_acs_gate (
    .clk         (clk_half),
    .enable      (acs_gate_enable),
    .test_enable (scan_en),
    .gclk        (acs_clk)
  );

  viterbi_acs u_acs (
    .clk         (clk_half),
    .acs_clk     (acs_clk),
    .soft_first  (soft_first),
    .soft_second (soft_second),
    .first_step  (first_step),
    .decisions   (decisions),
    .metrics     (metrics)
  );

  best_state_search u_best (
    .clk         (clk_half),
    .metrics     (metrics),
    .best_state  (best_state),
    .best_metric (best_metric)
  );

  // Keep the survivors in a ring of 64 rows
  sram_64x64 u_survivors (
    .clk     (clk_half),
    .scan_en (scan_en),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (decisions),
    .wmask ({64{1'b1}})
  );

  // Gate the traceback between headers
  clock_gate u_traceback_gate (
    .clk         (clk_half),
    .enable      (traceback_gate_enable),
    .test_enable (scan_en),
    .gclk        (traceback_clk)
  );

  viterbi_traceback u_traceback (
    .clk            (clk_half),
    .half_rst       (half_rst),
    .traceback_clk  (traceback_clk),
    .start          (traceback_start),
    .last_row       (write_address),
    .best_state     (best_state),
    .best_metric    (best_metric),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .gate_enable    (traceback_gate_enable),
    .decoded_valid  (decoded_valid),
    .decoded_bits   (decoded_bits),
    .decoded_zero   (decoded_zero),
    .decoded_metric (decoded_metric)
  );

  // Check the subchannels and pick the reference
  lsig_check u_check (
    .clk              (clk_half),
    .half_rst         (half_rst),
    .decode_start     (decode_start),
    .decoded_valid    (decoded_valid),
    .decoded_bits     (decoded_bits),
    .decoded_zero     (decoded_zero),
    .decoded_metric   (decoded_metric),
    .result_valid     (result_valid),
    .any_pass         (any_pass),
    .reference_rate   (reference_rate),
    .reference_length (reference_length),
    .mask             (mask)
  );

  // Predict the span
  duration_divider u_duration (
    .clk          (clk_half),
    .half_rst     (half_rst),
    .start        (result_valid),
    .rate         (reference_rate),
    .length       (reference_length),
    .header_frame (header_frame),
    .header_age   (header_age),
    .span_valid   (span_valid),
    .age_drop     (age_drop),
    .span_start   (span_start),
    .span_end     (span_end)
  );

endmodule
