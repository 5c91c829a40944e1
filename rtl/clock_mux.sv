// Scan clock multiplexer

module clock_mux (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic select_shift,
  output logic clk_out
);

  logic select_func;

  // Invert the static select
  INVx1_ASAP7_75t_R u_select (
    .A (select_shift),
    .Y (select_func)
  );

  // Pick the divided or the shift clock
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_shift),
    .B2 (select_shift),
    .Y  (clk_out)
  );

endmodule
