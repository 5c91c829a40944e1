// Best-state pair compare

module best_state_pair (
  input logic       clk,
  input logic [3:0] soft_first,
  input logic [3:0] soft_second,
  input logic       first_step
);

  logic [63:0]       decisions;
  logic [63:0][10:0] metrics;
  logic [5:0]        state_a;
  logic [5:0]        state_b;
  logic [10:0]       metric_a;
  logic [10:0]       metric_b;

  // Take a trellis step at every edge
  // The sequencer enables the array for the 24 steps of each subchannel and
  // holds it between them, so a step at every edge reaches every metric set
  // that the array can hold.
  viterbi_acs u_acs (
    .clk         (clk),
    .acs_clk     (clk),
    .soft_first  (soft_first),
    .soft_second (soft_second),
    .first_step  (first_step),
    .decisions   (decisions),
    .metrics     (metrics)
  );

  best_state_search u_a (
    .clk         (clk),
    .metrics     (metrics),
    .best_state  (state_a),
    .best_metric (metric_a)
  );

  // Copy b is the search with the compare of one pair changed by Yosys
  best_state_mutant u_b (
    .clk         (clk),
    .metrics     (metrics),
    .best_state  (state_b),
    .best_metric (metric_b)
  );

  // Count the steps since the last first step
  // The branch registers hold real branch metrics from the second edge on,
  // so only a first step after that starts a subchannel.
  logic       loaded = 1'b0;
  logic       started = 1'b0;
  logic [4:0] steps = 5'd0;
  logic       parity = 1'b0;
  logic [1:0] checked = 2'b00;

  always_ff @(posedge clk) begin
    loaded <= 1'b1;
    if (first_step && loaded) started <= 1'b1;
    steps <= first_step ? 5'd0 : ((steps == 5'd31) ? steps : steps + 5'd1);
    parity <= first_step ? u_acs.branch[0][0] : (parity ^ u_acs.branch[0][0]);
    checked <= {checked[0], started && (steps <= 5'd23)};
  end

  // Start a new subchannel at least every 24 steps
  always_comb begin
    if (started && (steps >= 5'd23)) assume (first_step);
  end

  // Metrics of paths from state 0 stay below 512, and their low bit is the
  // parity of the soft values so far plus that of state bits 4 to 1
  logic [63:0] bounded;
  logic [63:0] reached;

  for (genvar s = 0; s < 64; s++) begin : g_state
    localparam logic STATE_PARITY = ^(6'(s) >> 1 & 6'b001111);

    assign bounded[s] = 12'(metrics[s]) <= 12'd542 + 12'd30 * 12'(steps);
    assign reached[s] = 12'(metrics[s]) <= 12'd15 * (12'(steps) + 12'd1);

    always_comb begin
      if (started && (steps <= 5'd23)) begin
        metric_bound : assert (bounded[s]);
        metric_parity : assert ((metrics[s] >= 11'd512) || (metrics[s][0] == (parity ^ STATE_PARITY)));
      end
    end
  end

  always_comb begin
    if (started && (steps <= 5'd23)) begin
      some_metric_low : assert (|reached);
    end
  end

  // Both searches agree on a best state of 0 and on the best metric
  always_comb begin
    if (checked[1]) begin
      same_zero : assert ((state_a == 6'd0) == (state_b == 6'd0));
      same_metric : assert (metric_a == metric_b);
    end
  end

endmodule
