// Decode sequencer

module decode_sequencer (
  input  logic       clk,
  input  logic       half_rst,
  input  logic       decode_request,
  output logic       decode_start,
  output logic [2:0] subchannel,
  output logic [4:0] step,
  output logic       first_step,
  output logic       acs_gate_enable,
  output logic       write_enable,
  output logic [5:0] write_address,
  output logic       traceback_start,
  input  logic       span_valid,
  input  logic       any_pass,
  input  logic       age_drop,
  output logic       decode_done,
  output logic       decode_drop
);

  localparam int STEPS = 24;

  logic       active;
  logic       feeding;
  logic [5:0] row;

  logic       soft_valid;
  logic       soft_first;
  logic       soft_last;
  logic [5:0] soft_row;
  logic       acs_valid;
  logic       acs_last;
  logic [5:0] acs_row;
  logic       write_last;

  assign decode_start = decode_request && !active && !decode_done;

  // Walk the subchannels and steps, one step a cycle
  // The survivor row follows the step count around a ring of 64, which
  // gives row 24j + t - 1 for step t of subchannel j.
  always_ff @(posedge clk) begin
    if (half_rst) begin
      feeding    <= 1'b0;
      subchannel <= '0;
      step       <= '0;
      row        <= '0;
    end else if (decode_start) begin
      feeding    <= 1'b1;
      subchannel <= '0;
      step       <= '0;
      row        <= '0;
    end else if (feeding) begin
      row <= row + 6'd1;
      if (step == 5'(STEPS - 1)) begin
        step       <= '0;
        subchannel <= subchannel + 3'd1;
        if (subchannel == 3'd7) begin
          feeding <= 1'b0;
        end
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // Carry each step through soft values, branch metrics and the array
  always_ff @(posedge clk) begin
    if (half_rst) begin
      soft_valid   <= 1'b0;
      acs_valid    <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      soft_valid   <= feeding;
      acs_valid    <= soft_valid;
      write_enable <= acs_valid;
    end
    soft_first    <= step == 5'd0;
    soft_last     <= step == 5'(STEPS - 1);
    soft_row      <= row;
    first_step    <= soft_first;
    acs_last      <= soft_last;
    acs_row       <= soft_row;
    write_last    <= acs_last;
    write_address <= acs_row;
  end

  assign acs_gate_enable = acs_valid || half_rst;

  // Start a traceback as the last row of a subchannel is written
  assign traceback_start = write_enable && write_last;

  // Hold the result until the capture side drops its request
  always_ff @(posedge clk) begin
    if (half_rst) begin
      active      <= 1'b0;
      decode_done <= 1'b0;
      decode_drop <= 1'b0;
    end else begin
      if (decode_start) begin
        active <= 1'b1;
      end
      if (span_valid) begin
        active      <= 1'b0;
        decode_done <= 1'b1;
        decode_drop <= !any_pass || age_drop;
      end
      if (decode_done && !decode_request) begin
        decode_done <= 1'b0;
      end
    end
  end

endmodule
