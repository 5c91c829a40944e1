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

  logic [7:0][13:0] group_best;
  logic [7:0][16:0] group_best_next;
  logic [16:0]      overall_next;

  // Reduce each group of eight states
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic [7:0][16:0] candidate;
      logic [3:0][16:0] pair;
      logic [1:0][16:0] quad;
      for (int member = 0; member < 8; member++) begin
        candidate[member] = {metrics[8*group + member], 6'(8*group + member)};
      end
      for (int index = 0; index < 4; index++) begin
        pair[index] = pick(candidate[2*index], candidate[2*index + 1]);
      end
      for (int index = 0; index < 2; index++) begin
        quad[index] = pick(pair[2*index], pair[2*index + 1]);
      end
      group_best_next[group] = pick(quad[0], quad[1]);
    end
  end

  // Reduce the eight groups
  always_comb begin
    logic [3:0][16:0] pair;
    logic [1:0][16:0] quad;
    for (int index = 0; index < 4; index++) begin
      pair[index] = pick({group_best[2*index][13:3], 3'(2*index), group_best[2*index][2:0]},
                         {group_best[2*index + 1][13:3], 3'(2*index + 1), group_best[2*index + 1][2:0]});
    end
    for (int index = 0; index < 2; index++) begin
      quad[index] = pick(pair[2*index], pair[2*index + 1]);
    end
    overall_next = pick(quad[0], quad[1]);
  end

  // Register both stages on every edge
  // A group keeps only the low three bits of its state, since the group
  // number gives the rest.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      group_best[group] <= {group_best_next[group][16:6], group_best_next[group][2:0]};
    end
    best_metric <= overall_next[16:6];
    best_state  <= overall_next[5:0];
  end

endmodule
