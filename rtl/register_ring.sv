// Register ring

module register_ring
  import cascabel_pkg::*;
(
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  // core reset level, clk_core
  input  logic        core_rst,
  // configuration set to the core
  output logic        set_request,
  output logic [15:0] set_threshold,
  output logic [15:0] set_margin,
  output logic [7:0]  set_max_run,
  input  logic        set_acknowledge,
  // status snapshot from the core
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  input  logic [15:0] snapshot_slot_latency,
  input  logic [15:0] snapshot_slot_writes,
  input  logic [15:0] snapshot_headers_dropped,
  input  logic [31:0] snapshot_residual_frames,
  input  logic [15:0] snapshot_overruns,
  input  logic [15:0] snapshot_order_errors,
  input  logic [15:0] snapshot_records,
  input  logic [15:0] snapshot_queue_drops,
  input  logic [15:0] snapshot_fifo_lost,
  input  logic [15:0] snapshot_threshold,
  input  logic [15:0] snapshot_margin,
  input  logic [7:0]  snapshot_max_run
);

  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;

  logic [15:0] threshold;
  logic [15:0] margin;
  logic [7:0]  max_run;
  logic        config_write;

  logic        core_in_reset;
  logic        set_acknowledge_seen;
  logic        set_in_flight;
  logic        send_needed;
  logic        launch;

  logic        snapshot_request_seen;
  logic [15:0] slot_latency;
  logic [15:0] slot_writes;
  logic [15:0] headers_dropped;
  logic [31:0] residual_frames;
  logic [15:0] overruns;
  logic [15:0] order_errors;
  logic [15:0] records;
  logic [15:0] queue_drops;
  logic [15:0] fifo_lost;
  logic [15:0] threshold_in_effect;
  logic [15:0] margin_in_effect;
  logic [7:0]  max_run_in_effect;

  ring_node u_node (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_strobe   (write_strobe),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // Write the configuration registers
  assign config_write = write_strobe && ((write_address == REG_THRESHOLD) || (write_address == REG_MARGIN) || (write_address == REG_MAX_RUN));

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      threshold <= THRESHOLD_DEFAULT;
      margin <= MARGIN_DEFAULT;
      max_run <= MAX_RUN_DEFAULT;
    end else if (write_strobe) begin
      case (write_address)
        REG_THRESHOLD: threshold <= write_data[15:0];
        REG_MARGIN: margin <= write_data[15:0];
        REG_MAX_RUN: max_run <= write_data[7:0];
        default: ;
      endcase
    end
  end

  // Send the configuration set to the core
  // A set is due after this reset, after every configuration write and for
  // as long as the core is seen in reset, so an acknowledge from a core in
  // reset never ends the need. The set registers load only at a launch and
  // then hold until the core acknowledges.
  sync_bits u_core_rst_sync (
    .clk      (clk_ring),
    .data_in  (core_rst),
    .data_out (core_in_reset)
  );

  sync_bits u_set_acknowledge_sync (
    .clk      (clk_ring),
    .data_in  (set_acknowledge),
    .data_out (set_acknowledge_seen)
  );

  assign set_in_flight = set_request != set_acknowledge_seen;
  assign launch = send_needed && !set_in_flight && !core_in_reset;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      send_needed <= 1'b1;
      set_request <= 1'b0;
    end else begin
      send_needed <= core_in_reset || config_write || (send_needed && !launch);
      if (launch) begin
        set_request <= !set_request;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (launch) begin
      set_threshold <= threshold;
      set_margin <= margin;
      set_max_run <= max_run;
    end
  end

  // Take each status snapshot
  sync_bits u_snapshot_request_sync (
    .clk      (clk_ring),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_seen)
  );

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      snapshot_acknowledge <= 1'b0;
      slot_latency <= '0;
      slot_writes <= '0;
      headers_dropped <= '0;
      residual_frames <= '0;
      overruns <= '0;
      order_errors <= '0;
      records <= '0;
      queue_drops <= '0;
      fifo_lost <= '0;
      threshold_in_effect <= '0;
      margin_in_effect <= '0;
      max_run_in_effect <= '0;
    end else if (snapshot_request_seen != snapshot_acknowledge) begin
      snapshot_acknowledge <= snapshot_request_seen;
      slot_latency <= snapshot_slot_latency;
      slot_writes <= snapshot_slot_writes;
      headers_dropped <= snapshot_headers_dropped;
      residual_frames <= snapshot_residual_frames;
      overruns <= snapshot_overruns;
      order_errors <= snapshot_order_errors;
      records <= snapshot_records;
      queue_drops <= snapshot_queue_drops;
      fifo_lost <= snapshot_fifo_lost;
      threshold_in_effect <= snapshot_threshold;
      margin_in_effect <= snapshot_margin;
      max_run_in_effect <= snapshot_max_run;
    end
  end

  // Read the register map
  always_comb begin
    case (read_address)
      REG_ID: read_data = ID_VALUE;
      REG_THRESHOLD: read_data = {16'd0, threshold};
      REG_MARGIN: read_data = {16'd0, margin};
      REG_MAX_RUN: read_data = {24'd0, max_run};
      REG_RING_STATE: read_data = {30'd0, send_needed || set_in_flight, core_in_reset};
      REG_SLOT_LATENCY: read_data = {16'd0, slot_latency};
      REG_SLOT_WRITES: read_data = {16'd0, slot_writes};
      REG_HEADERS_DROPPED: read_data = {16'd0, headers_dropped};
      REG_RESIDUAL_FRAMES: read_data = residual_frames;
      REG_OVERRUNS: read_data = {16'd0, overruns};
      REG_ORDER_ERRORS: read_data = {16'd0, order_errors};
      REG_RECORDS: read_data = {16'd0, records};
      REG_QUEUE_DROPS: read_data = {16'd0, queue_drops};
      REG_FIFO_LOST: read_data = {16'd0, fifo_lost};
      REG_THRESHOLD_IN_EFFECT: read_data = {16'd0, threshold_in_effect};
      REG_MARGIN_IN_EFFECT: read_data = {16'd0, margin_in_effect};
      REG_MAX_RUN_IN_EFFECT: read_data = {24'd0, max_run_in_effect};
      default: read_data = '0;
    endcase
  end

endmodule
