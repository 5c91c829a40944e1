// Clock gate activity

module gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned edges;
  longint unsigned enabled;

  initial begin
    edges = 0;
    enabled = 0;
  end

  // Count the edges that the gate passes
  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable === 1'b1 || test_enable === 1'b1) enabled <= enabled + 1;
  end

  final $display("GATE %m %0d %0d", enabled, edges);

endmodule

bind clock_gate gate_activity u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
