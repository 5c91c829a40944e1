// Traceback last-row data

module traceback_last_row (
  input logic        clk,
  input logic        half_rst,
  input logic        start,
  input logic [5:0]  last_row,
  input logic [5:0]  best_state,
  input logic [10:0] best_metric,
  input logic [63:0] read_data,
  input logic [63:0] other_data
);

  logic        read_enable [2];
  logic [5:0]  read_address [2];
  logic        gate_enable [2];
  logic        decoded_valid [2];
  logic [17:0] decoded_bits [2];
  logic        decoded_zero [2];
  logic [10:0] decoded_metric [2];
  logic [63:0] data_b;

  // Give copy b other data on the row of every last read
`ifdef BAD
  assign data_b = u_a.data_first ? other_data : read_data;
`else
  assign data_b = u_a.data_last ? other_data : read_data;
`endif

  viterbi_traceback u_a (
    .clk            (clk),
    .half_rst       (half_rst),
    .traceback_clk  (clk),
    .start          (start),
    .last_row       (last_row),
    .best_state     (best_state),
    .best_metric    (best_metric),
    .read_enable    (read_enable[0]),
    .read_address   (read_address[0]),
    .read_data      (read_data),
    .gate_enable    (gate_enable[0]),
    .decoded_valid  (decoded_valid[0]),
    .decoded_bits   (decoded_bits[0]),
    .decoded_zero   (decoded_zero[0]),
    .decoded_metric (decoded_metric[0])
  );

  viterbi_traceback u_b (
    .clk            (clk),
    .half_rst       (half_rst),
    .traceback_clk  (clk),
    .start          (start),
    .last_row       (last_row),
    .best_state     (best_state),
    .best_metric    (best_metric),
    .read_enable    (read_enable[1]),
    .read_address   (read_address[1]),
    .read_data      (data_b),
    .gate_enable    (gate_enable[1]),
    .decoded_valid  (decoded_valid[1]),
    .decoded_bits   (decoded_bits[1]),
    .decoded_zero   (decoded_zero[1]),
    .decoded_metric (decoded_metric[1])
  );

  // Start both copies alike and from a reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= started || half_rst;

  always_comb begin
    if (!started) begin
      assume (half_rst);
      assume (u_a.state == u_b.state);
      assume (u_a.bits == u_b.bits);
      assume (u_a.survivor_row == u_b.survivor_row);
      assume (u_a.decoded_zero == u_b.decoded_zero);
      assume (u_a.decoded_metric == u_b.decoded_metric);
      assume (u_a.read_enable == u_b.read_enable);
      assume (u_a.read_address == u_b.read_address);
      assume (u_a.reads_left == u_b.reads_left);
      assume (u_a.first_read == u_b.first_read);
      assume (u_a.data_valid == u_b.data_valid);
      assume (u_a.data_first == u_b.data_first);
      assume (u_a.data_last == u_b.data_last);
      assume (u_a.step_valid == u_b.step_valid);
      assume (u_a.step_last == u_b.step_last);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    if (started) begin
      same_read_enable : assert (read_enable[0] == read_enable[1]);
      same_read_address : assert (read_address[0] == read_address[1]);
      same_gate_enable : assert (gate_enable[0] == gate_enable[1]);
      same_decoded_valid : assert (decoded_valid[0] == decoded_valid[1]);
      same_decoded_bits : assert (decoded_bits[0] == decoded_bits[1]);
      same_decoded_zero : assert (decoded_zero[0] == decoded_zero[1]);
      same_decoded_metric : assert (decoded_metric[0] == decoded_metric[1]);
    end
  end

endmodule
