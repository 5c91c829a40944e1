// Matched clock delay

module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic [1:0] tap;

  // Three BUFx2 stages come within about 10 ps of the divider flip-flop's
  // clock-to-output at SS and FF, so the shift clock keeps the divided trees'
  // insertion delay. Keep the cells and their size through synthesis and CTS.
  BUFx2_ASAP7_75t_L u_cell_0 (
    .A (clk_in),
    .Y (tap[0])
  );

  BUFx2_ASAP7_75t_L u_cell_1 (
    .A (tap[0]),
    .Y (tap[1])
  );

  BUFx2_ASAP7_75t_L u_cell_2 (
    .A (tap[1]),
    .Y (clk_out)
  );

endmodule
