// Deinterleaver and soft value registers

module soft_select (
  input  logic             clk,
  input  logic [24*64-1:0] capture_buffer,
  input  logic [2:0]       subchannel,
  input  logic [4:0]       step,
  output logic [3:0]       soft_first,
  output logic [3:0]       soft_second
);

  localparam int SUBCHANNELS = 8;
  localparam int STEPS = 24;

  // Find a coded bit's soft value in the capture buffer
  function automatic int value_offset(int subchannel_index, int coded);
    int received;
    received = 3 * (coded % 16) + coded / 16;
    return 64 * (3 * subchannel_index + received / 16) + 4 * (received % 16);
  endfunction

  logic [255:0][3:0] first_values;
  logic [255:0][3:0] second_values;

  // Wire both outputs of every step in subchannel and step order
  for (genvar j = 0; j < SUBCHANNELS; j++) begin : g_subchannel
    for (genvar t = 0; t < 32; t++) begin : g_step
      if (t < STEPS) begin : g_used
        assign first_values[32*j + t]  = capture_buffer[value_offset(j, 2*t) +: 4];
        assign second_values[32*j + t] = capture_buffer[value_offset(j, 2*t + 1) +: 4];
      end else begin : g_unused
        assign first_values[32*j + t]  = '0;
        assign second_values[32*j + t] = '0;
      end
    end
  end

  // Register the step's pair on every edge
  // This multiplexer is the whole path from the clk_core capture buffer to
  // clk_half, so the registers take no enable and nothing else may be placed
  // between them and the buffer.
  always_ff @(posedge clk) begin
    soft_first  <= first_values[{subchannel, step}];
    soft_second <= second_values[{subchannel, step}];
  end

endmodule
