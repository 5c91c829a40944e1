// Add-compare-select array

module viterbi_acs (
  input  logic              clk,
  input  logic              acs_clk,
  input  logic [3:0]        soft_first,
  input  logic [3:0]        soft_second,
  input  logic              first_step,
  output logic [63:0]       decisions,
  output logic [63:0][10:0] metrics
);

  localparam int STATES = 64;
  localparam logic [10:0] OTHER_START = 11'd512;

  // Give the encoder outputs of a branch as {g0, g1}
  function automatic logic [1:0] expected(logic input_bit, logic [5:0] predecessor);
    return {input_bit ^ (^(predecessor & 6'b011011)), input_bit ^ (^(predecessor & 6'b111001))};
  endfunction

  logic [3:0][4:0] branch;

  // Register the four branch metrics, indexed by {g0, g1}
  always_ff @(posedge clk) begin
    branch[0] <= 5'(soft_first) + 5'(soft_second);
    branch[1] <= 5'(soft_first) + 5'(4'd15 - soft_second);
    branch[2] <= 5'(4'd15 - soft_first) + 5'(soft_second);
    branch[3] <= 5'(4'd15 - soft_first) + 5'(4'd15 - soft_second);
  end

  // Run one step in every state
  // Every enabled edge of acs_clk is a trellis step, so the registers below
  // take no enable of their own. The first step of a subchannel starts from
  // metric 0 in state 0 and 512 elsewhere. Its result is selected after the
  // compare rather than at the adders, which keeps the widely loaded
  // first_step off the start of the add-compare-select path.
  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int EVEN = 2 * (s % 32);
    localparam int ODD  = EVEN + 1;
    localparam logic [1:0] EVEN_OUTPUT = expected(s >= 32, 6'(EVEN));
    localparam logic [1:0] ODD_OUTPUT  = expected(s >= 32, 6'(ODD));

    logic [10:0] even_sum;
    logic [10:0] odd_sum;
    logic        take_odd;
    logic [10:0] first_metric;
    logic        first_odd;

    assign even_sum = metrics[EVEN] + 11'(branch[EVEN_OUTPUT]);
    assign odd_sum  = metrics[ODD] + 11'(branch[ODD_OUTPUT]);
    assign take_odd = odd_sum < even_sum;

    if (EVEN == 0) begin : g_from_zero
      assign first_odd    = 1'b0;
      assign first_metric = 11'(branch[EVEN_OUTPUT]);
    end else begin : g_from_other
      assign first_odd    = branch[ODD_OUTPUT] < branch[EVEN_OUTPUT];
      assign first_metric = OTHER_START + 11'(first_odd ? branch[ODD_OUTPUT] : branch[EVEN_OUTPUT]);
    end

    always_ff @(posedge acs_clk) begin
      if (first_step) begin
        metrics[s]   <= first_metric;
        decisions[s] <= first_odd;
      end else begin
        metrics[s]   <= take_odd ? odd_sum : even_sum;
        decisions[s] <= take_odd;
      end
    end
  end

endmodule
