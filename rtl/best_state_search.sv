// Best state search

module best_state_search (
  input  logic              clk,
  input  logic [63:0][10:0] metrics,
  output logic [5:0]        best_state,
  output logic [10:0]       best_metric
);

  // Keep the smaller of two {metric, state} candidates
  // The first argument is the lower-numbered one and wins a tie.
  function automatic logic [16:0] pick(logic [16:0] lower, logic [16:0] upper);
    return (upper[16:6] < lower[16:6]) ? upper : lower;
  endfunction

  logic [16:0] pair [32];
  logic [16:0] quad [16];
  logic [16:0] group_next [8];
  logic [13:0] group_best [8];
  logic [16:0] overall_pair [4];
  logic [16:0] overall_quad [2];
  logic [16:0] overall_next;

  // Reduce each group of eight states
  for (genvar index = 0; index < 32; index++) begin : g_pair
    assign pair[index] = pick({metrics[2*index], 6'(2*index)}, {metrics[2*index + 1], 6'(2*index + 1)});
  end

  for (genvar index = 0; index < 16; index++) begin : g_quad
    assign quad[index] = pick(pair[2*index], pair[2*index + 1]);
  end

  for (genvar index = 0; index < 8; index++) begin : g_group
    assign group_next[index] = pick(quad[2*index], quad[2*index + 1]);
  end

  // Reduce the eight groups
  // A group keeps only the low three bits of its state, since the group
  // number gives the rest.
  for (genvar index = 0; index < 4; index++) begin : g_overall_pair
    assign overall_pair[index] = pick({group_best[2*index][13:3], 3'(2*index), group_best[2*index][2:0]},
                                      {group_best[2*index + 1][13:3], 3'(2*index + 1),
                                       group_best[2*index + 1][2:0]});
  end

  for (genvar index = 0; index < 2; index++) begin : g_overall_quad
    assign overall_quad[index] = pick(overall_pair[2*index], overall_pair[2*index + 1]);
  end

  assign overall_next = pick(overall_quad[0], overall_quad[1]);

  // Register both stages on every edge
  for (genvar index = 0; index < 8; index++) begin : g_group_register
    always_ff @(posedge clk) begin
      group_best[index] <= {group_next[index][16:6], group_next[index][2:0]};
    end
  end

  always_ff @(posedge clk) begin
    best_metric <= overall_next[16:6];
    best_state  <= overall_next[5:0];
  end

endmodule
