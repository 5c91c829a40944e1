// L-SIG checks and reference selection

module lsig_check (
  input  logic        clk,
  input  logic        half_rst,
  input  logic        decode_start,
  input  logic        decoded_valid,
  input  logic [17:0] decoded_bits,
  input  logic        decoded_zero,
  input  logic [10:0] decoded_metric,
  output logic        result_valid,
  output logic        any_pass,
  output logic [2:0]  reference_rate,
  output logic [11:0] reference_length,
  output logic [7:0]  mask
);

  logic [2:0]       subchannel;
  logic             last_checked;
  logic [7:0]       passed;
  logic [7:0][2:0]  rate;
  logic [7:0][11:0] length;
  logic             reference_found;
  logic [10:0]      reference_metric;
  logic             passes;
  logic             better;

  // Check tail state, parity, reserved bit and R4
  assign passes = decoded_zero && !(^decoded_bits[17:0]) && !decoded_bits[4] && decoded_bits[3];
  assign better = passes && (!reference_found || (decoded_metric < reference_metric));

  // Keep every subchannel's outcome and the best passing one so far
  // A later subchannel replaces the reference only with a strictly smaller
  // metric, so the lowest subchannel wins a tie.
  always_ff @(posedge clk) begin
    if (half_rst || decode_start) begin
      subchannel      <= '0;
      last_checked    <= 1'b0;
      reference_found <= 1'b0;
    end else begin
      last_checked <= decoded_valid && (subchannel == 3'd7);
      if (decoded_valid) begin
        subchannel <= subchannel + 3'd1;
        if (better) begin
          reference_found  <= 1'b1;
          reference_metric <= decoded_metric;
          reference_rate   <= decoded_bits[2:0];
          reference_length <= decoded_bits[16:5];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_valid) begin
      passed[subchannel] <= passes;
      rate[subchannel]   <= decoded_bits[2:0];
      length[subchannel] <= decoded_bits[16:5];
    end
  end

  // Build the mask once all eight are checked
  // R4 is set in every passing subchannel, so R1 to R3 decide the rate.
  always_ff @(posedge clk) begin
    if (half_rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= last_checked;
    end
    if (last_checked) begin
      any_pass <= reference_found;
      for (int index = 0; index < 8; index++) begin
        mask[index] <= passed[index] && (rate[index] == reference_rate)
                       && (length[index] == reference_length);
      end
    end
  end

endmodule
