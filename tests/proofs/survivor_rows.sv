// Survivor row use

module survivor_rows (
  input logic       clk,
  input logic       half_rst,
  input logic       decode_request,
  input logic [15:0] header_frame,
  input logic [7:0] header_age,
  input logic [5:0] best_state,
  input logic [10:0] best_metric,
  input logic [63:0] read_data
);

  logic       decode_start;
  logic [2:0] subchannel;
  logic [4:0] step;
  logic       first_step;
  logic       acs_gate_enable;
  logic       write_enable;
  logic [5:0] write_address;
  logic       traceback_start;
  logic       decode_done;
  logic       decode_drop;
  logic       read_enable;
  logic [5:0] read_address;
  logic       gate_enable;
  logic       decoded_valid;
  logic [17:0] decoded_bits;
  logic       decoded_zero;
  logic [10:0] decoded_metric;
  logic       result_valid;
  logic       any_pass;
  logic [2:0] reference_rate;
  logic [11:0] reference_length;
  logic [7:0] mask;
  logic       span_valid;
  logic       age_drop;
  logic [15:0] span_start;
  logic [15:0] span_end;

  decode_sequencer u_sequencer (
    .clk             (clk),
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

  // Run the traceback's gated registers on clk, which only adds edges while
  // the gate is off, when they hold no state that the checks below depend on
  viterbi_traceback u_traceback (
    .clk            (clk),
    .half_rst       (half_rst),
    .traceback_clk  (clk),
    .start          (traceback_start),
    .last_row       (write_address),
    .best_state     (best_state),
    .best_metric    (best_metric),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .gate_enable    (gate_enable),
    .decoded_valid  (decoded_valid),
    .decoded_bits   (decoded_bits),
    .decoded_zero   (decoded_zero),
    .decoded_metric (decoded_metric)
  );

  lsig_check u_check (
    .clk              (clk),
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

  duration_divider u_duration (
    .clk          (clk),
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

  // Mark the rows of first-step writes and of idle-cycle writes
  // An idle-cycle write is one that a write enable stuck at 1 would add.
  // A real write clears both marks of its row, since it replaces the row.
  logic        write_first = 1'b0;
  logic [63:0] first_row = '0;
  logic [63:0] idle_row = '0;
  logic        started = 1'b0;

  always_ff @(posedge clk) begin
    write_first <= first_step;
    if (write_enable) begin
      first_row[write_address] <= write_first;
      idle_row[write_address] <= 1'b0;
    end else begin
      idle_row[write_address] <= 1'b1;
    end
  end

  // Start from a reset, as the block does
  always_ff @(posedge clk) started <= started || half_rst;

  always_comb begin
    if (!started) assume (half_rst);
  end

  // Check every read against the marks, counting a write at the same edge
  logic read_meets_first;
  logic read_meets_idle;

  assign read_meets_first = first_row[read_address]
                            || (write_enable && write_first && write_address == read_address);
  assign read_meets_idle  = idle_row[read_address] || (!write_enable && write_address == read_address);

  always_comb begin
    if (started && read_enable) begin
`ifdef BAD
      first_step_row_read_last : assert (!read_meets_first);
`else
      first_step_row_read_last : assert (!read_meets_first || u_traceback.reads_left == 5'd0);
`endif
      idle_row_never_read : assert (!read_meets_idle);
    end
  end

endmodule
