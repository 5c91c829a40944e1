// Viterbi traceback

module viterbi_traceback (
  input  logic        clk,
  input  logic        half_rst,
  input  logic        traceback_clk,
  input  logic        start,
  input  logic [5:0]  last_row,
  input  logic [5:0]  best_state,
  input  logic [10:0] best_metric,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        gate_enable,
  output logic        decoded_valid,
  output logic [17:0] decoded_bits,
  output logic        decoded_zero,
  output logic [10:0] decoded_metric
);

  localparam int STEPS = 24;

  logic [4:0]  reads_left;
  logic        first_read;
  logic        data_valid;
  logic        data_first;
  logic        data_last;
  logic        step_valid;
  logic        step_last;

  logic [63:0] survivor_row;
  logic [5:0]  state;
  logic [16:0] bits;

  // Read the 24 rows of a subchannel, newest first
  // The next subchannel's start may come with this one's last read, and
  // then takes over the port without a gap.
  always_ff @(posedge clk) begin
    if (half_rst) begin
      read_enable  <= 1'b0;
      read_address <= '0;
      reads_left   <= '0;
      first_read   <= 1'b0;
    end else if (start) begin
      read_enable  <= 1'b1;
      read_address <= last_row;
      reads_left   <= 5'(STEPS - 1);
      first_read   <= 1'b1;
    end else begin
      first_read <= 1'b0;
      if (read_enable) begin
        read_address <= read_address - 6'd1;
        reads_left   <= reads_left - 5'd1;
        if (reads_left == 5'd0) begin
          read_enable <= 1'b0;
        end
      end
    end
  end

  // Follow the read data down the pipeline
  always_ff @(posedge clk) begin
    if (half_rst) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last  <= 1'b0;
      step_valid <= 1'b0;
      step_last  <= 1'b0;
    end else begin
      data_valid <= read_enable;
      data_first <= read_enable && first_read;
      data_last  <= read_enable && (reads_left == 5'd0);
      step_valid <= data_valid;
      step_last  <= data_last;
    end
  end

  assign gate_enable = data_valid || step_valid || half_rst;

  // Register the row at the macro pins, then step back one state
  // A subchannel's first row arrives in the cycle of the previous one's last
  // step, whose successor state is never used, so the new start state wins.
  always_ff @(posedge traceback_clk) begin
    survivor_row <= read_data;
    if (data_first) begin
      state          <= best_state;
      decoded_zero   <= best_state == 6'd0;
      decoded_metric <= best_metric;
    end else if (step_valid) begin
      state <= {state[4:0], survivor_row[state]};
    end
    if (step_valid) begin
      bits <= {bits[15:0], state[5]};
    end
  end

  // Present L-SIG bits 0 to 17 during the last step
  // The tail bits have left the shift register by then, and a best state of
  // zero already implies that they are zero.
  assign decoded_valid = step_valid && step_last;
  assign decoded_bits  = {bits, state[5]};

endmodule
