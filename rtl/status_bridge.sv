// Status and configuration bridge

module status_bridge
  import cascabel_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [1:0]  core_phase,
  input  logic        frame_strobe,
  // configuration set from the ring
  input  logic        set_request,
  input  logic [15:0] set_threshold,
  input  logic [15:0] set_margin,
  input  logic [7:0]  set_max_run,
  output logic        set_acknowledge,
  // configuration in effect
  output logic [15:0] cfg_threshold,
  output logic [15:0] cfg_margin,
  output logic [7:0]  cfg_max_run,
  // count events
  input  logic        slot_written,
  input  logic [15:0] slot_latency,
  input  logic        header_drop,
  input  logic        full_drop,
  input  logic        residual_frame,
  input  logic        overrun,
  input  logic        order_error,
  // clk_qtr counters
  input  logic [15:0] records,
  input  logic [15:0] queue_drops,
  input  logic [15:0] fifo_lost,
  // status snapshot to the ring
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  output logic [15:0] snapshot_slot_latency,
  output logic [15:0] snapshot_slot_writes,
  output logic [15:0] snapshot_headers_dropped,
  output logic [31:0] snapshot_residual_frames,
  output logic [15:0] snapshot_overruns,
  output logic [15:0] snapshot_order_errors,
  output logic [15:0] snapshot_records,
  output logic [15:0] snapshot_queue_drops,
  output logic [15:0] snapshot_fifo_lost,
  output logic [15:0] snapshot_threshold,
  output logic [15:0] snapshot_margin,
  output logic [7:0]  snapshot_max_run
);

  logic        set_request_seen;
  logic [15:0] copy_threshold;
  logic [15:0] copy_margin;
  logic [7:0]  copy_max_run;

  logic [15:0] latest_latency;
  logic [15:0] slot_writes;
  logic [15:0] headers_dropped;
  logic [31:0] residual_frames;
  logic [15:0] overruns;
  logic [15:0] order_errors;

  logic        snapshot_acknowledge_seen;
  logic        capture;

  // Take each configuration set at once
  // The ring holds the set still from its toggle until this acknowledge, so
  // the set is read straight from the clk_ring registers.
  sync_bits u_set_request_sync (
    .clk      (clk),
    .data_in  (set_request),
    .data_out (set_request_seen)
  );

  // The set's copy and the configuration in effect share a clock gate, on
  // while a set is taken, at F and while the core is in reset. The
  // registers keep their load enables, so an extra edge loads nothing new.
  logic set_take;
  logic config_clk;

  assign set_take = set_request_seen != set_acknowledge;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (set_take || frame_strobe || core_rst),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      set_acknowledge <= 1'b0;
      copy_threshold <= THRESHOLD_DEFAULT;
      copy_margin <= MARGIN_DEFAULT;
      copy_max_run <= MAX_RUN_DEFAULT;
    end else if (set_take) begin
      set_acknowledge <= set_request_seen;
      copy_threshold <= set_threshold;
      copy_margin <= set_margin;
      copy_max_run <= set_max_run;
    end
  end

  // Put the copy into effect at the next frame
  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      cfg_threshold <= THRESHOLD_DEFAULT;
      cfg_margin <= MARGIN_DEFAULT;
      cfg_max_run <= MAX_RUN_DEFAULT;
    end else if (frame_strobe) begin
      cfg_threshold <= copy_threshold;
      cfg_margin <= copy_margin;
      cfg_max_run <= copy_max_run;
    end
  end

  // Count the core events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      latest_latency <= '0;
      slot_writes <= '0;
      headers_dropped <= '0;
      residual_frames <= '0;
      overruns <= '0;
      order_errors <= '0;
    end else begin
      if (slot_written) begin
        latest_latency <= slot_latency;
        slot_writes <= slot_writes + 16'd1;
      end
      headers_dropped <= headers_dropped + 16'(header_drop) + 16'(full_drop);
      residual_frames <= residual_frames + 32'(residual_frame);
      overruns <= overruns + 16'(overrun);
      order_errors <= order_errors + 16'(order_error);
    end
  end

  // Capture a snapshot once the ring has taken the last one
  // Capture happens only in the cycle that ends on a clk_qtr edge, so the
  // clk_qtr counters are sampled at the edge that coincides with their launch.
  sync_bits u_snapshot_acknowledge_sync (
    .clk      (clk),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_seen)
  );

  assign capture = !core_rst && (snapshot_request == snapshot_acknowledge_seen) && (core_phase == 2'd3);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      snapshot_request <= 1'b0;
    end else if (capture) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // Holding registers load only here and then hold until the ring acknowledges,
  // so they need no reset. Their clock gate is on in the capture cycle and
  // while the core is in reset.
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture || core_rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (capture) begin
      snapshot_slot_latency <= latest_latency;
      snapshot_slot_writes <= slot_writes;
      snapshot_headers_dropped <= headers_dropped;
      snapshot_residual_frames <= residual_frames;
      snapshot_overruns <= overruns;
      snapshot_order_errors <= order_errors;
      snapshot_records <= records;
      snapshot_queue_drops <= queue_drops;
      snapshot_fifo_lost <= fifo_lost;
      snapshot_threshold <= cfg_threshold;
      snapshot_margin <= cfg_margin;
      snapshot_max_run <= cfg_max_run;
    end
  end

endmodule
