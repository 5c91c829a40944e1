// Pulse extractor

module pulse_extractor
  import cascabel_pkg::*;
(
  input  logic         clk_qtr,
  input  logic         qtr_rst,
  input  logic         scan_en,
  // residual frames from clk_core
  input  logic         res_toggle,
  input  logic [15:0]  res_frame,
  input  logic [15:0]  res_hit,
  input  logic [255:0] res_value,
  input  logic [7:0]   res_max_run,
  // queue read port
  input  logic         queue_read,
  input  logic [7:0]   queue_read_address,
  output logic         queue_read_grant,
  output logic [63:0]  queue_read_data,
  input  logic [8:0]   queue_head,
  output logic [8:0]   queue_tail,
  // counters
  output logic [15:0]  records,
  output logic [15:0]  queue_drops
);

  localparam logic [18:0] SUM_LIMIT = 19'h7FFFF;

  logic        toggle_seen;
  logic        busy;
  logic [3:0]  bin;
  logic        frame_end;
  logic [15:0] bin_enable;

  logic [7:0]  run_length [BINS];
  logic [15:0] run_start [BINS];
  logic [15:0] run_peak [BINS];
  logic [18:0] run_sum [BINS];

  logic        step_valid;
  logic [3:0]  step_bin;
  logic        hit;
  logic [15:0] value;
  logic [15:0] step_frame;
  logic [7:0]  step_max_run;
  logic        in_run;
  logic [7:0]  next_length;
  logic [15:0] next_start;
  logic [15:0] next_peak;
  logic [18:0] next_sum;
  logic [19:0] sum_wide;
  logic        saturated_end;
  logic        emit;
  logic [62:0] record;

  logic        pending_valid;
  logic [62:0] pending_record;
  logic        write_valid;
  logic [63:0] write_data;
  logic        queue_full;
  logic        write_now;

  // Walk the bins once per residual frame
  always_ff @(posedge clk_qtr) begin
    if (qtr_rst) begin
      toggle_seen <= res_toggle;
      busy <= 1'b0;
      bin <= '0;
      step_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      step_valid <= busy;
      frame_end <= step_valid && (step_bin == 4'd15);
      if (busy) begin
        bin <= bin + 4'd1;
        if (bin == 4'd15) begin
          busy <= 1'b0;
        end
      end else if (res_toggle != toggle_seen) begin
        toggle_seen <= res_toggle;
        busy <= 1'b1;
        bin <= '0;
      end
    end
  end

  // Register the bin's residual on clk_qtr
  // The clk_core residual registers hold for a whole frame, but the path is
  // timed in one clk_core period, so only the bin multiplexer stands on it.
  always_ff @(posedge clk_qtr) begin
    step_bin <= bin;
    hit <= res_hit[bin];
    value <= res_value[16 * bin +: 16];
    step_frame <= res_frame;
    step_max_run <= res_max_run;
  end

  // Step the current bin's tracker
  assign in_run = run_length[step_bin] != 8'd0;
  assign sum_wide = {1'b0, run_sum[step_bin]} + {4'b0, value};

  always_comb begin
    if (!hit) begin
      next_length = 8'd0;
    end else if (!in_run) begin
      next_length = 8'd1;
    end else if (run_length[step_bin] == 8'hFF) begin
      next_length = 8'hFF;
    end else begin
      next_length = run_length[step_bin] + 8'd1;
    end
  end

  always_comb begin
    if (!in_run) begin
      next_start = step_frame;
      next_peak = value;
      next_sum = {3'b0, value};
    end else begin
      next_start = run_start[step_bin];
      next_peak = (value > run_peak[step_bin]) ? value : run_peak[step_bin];
      next_sum = sum_wide[19] ? SUM_LIMIT : sum_wide[18:0];
    end
  end

  // Report a run that ends within MAX_RUN
  // With MAX_RUN at 255, a run that ends after saturating at 255 is reported
  // too, so a long pulse gives a record with length 255.
  assign saturated_end = step_valid && !hit && (run_length[step_bin] == 8'hFF) && (step_max_run == 8'hFF);
  assign emit = (step_valid && !hit && in_run && (run_length[step_bin] <= step_max_run) && (run_length[step_bin] != 8'hFF)) || saturated_end;
  assign record = {run_start[step_bin], step_bin, run_length[step_bin], run_peak[step_bin], run_sum[step_bin]};

  // Clock each tracker only at its own step
  for (genvar k = 0; k < BINS; k++) begin : gen_bin
    logic tracker_clk;

    assign bin_enable[k] = (step_valid && (step_bin == 4'(k))) || qtr_rst;

    clock_gate u_gate (
      .clk         (clk_qtr),
      .enable      (bin_enable[k]),
      .test_enable (scan_en),
      .gclk        (tracker_clk)
    );

    logic [7:0]  length;
    logic [15:0] start;
    logic [15:0] peak;
    logic [18:0] sum;

    always_ff @(posedge tracker_clk) begin
      if (qtr_rst) begin
        length <= 8'd0;
      end else begin
        length <= next_length;
      end
    end

    always_ff @(posedge tracker_clk) begin
      start <= next_start;
      peak <= next_peak;
      sum <= next_sum;
    end

    assign run_length[k] = length;
    assign run_start[k] = start;
    assign run_peak[k] = peak;
    assign run_sum[k] = sum;
  end

  // Hold one record back to mark the frame's last
  always_ff @(posedge clk_qtr) begin
    if (qtr_rst) begin
      pending_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= (emit && pending_valid) || (frame_end && pending_valid);
      if (emit) begin
        pending_valid <= 1'b1;
      end else if (frame_end) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (emit) begin
      pending_record <= record;
    end
    write_data <= {pending_record, frame_end};
  end

  // Write the queue ahead of any read
  assign queue_full = (queue_tail[8] != queue_head[8]) && (queue_tail[7:0] == queue_head[7:0]);
  assign write_now = write_valid && !queue_full;
  assign queue_read_grant = queue_read && !write_now;

  sram_256x64 u_queue (
    .clk     (clk_qtr),
    .scan_en (scan_en),
    .ce    (write_now || queue_read),
    .we    (write_now),
    .addr  (write_now ? queue_tail[7:0] : queue_read_address),
    .wdata (write_data),
    .rdata (queue_read_data)
  );

  always_ff @(posedge clk_qtr) begin
    if (qtr_rst) begin
      queue_tail <= '0;
      records <= '0;
      queue_drops <= '0;
    end else if (write_valid) begin
      if (queue_full) begin
        queue_drops <= queue_drops + 16'd1;
      end else begin
        queue_tail <= queue_tail + 9'd1;
        records <= records + 16'd1;
      end
    end
  end

endmodule
