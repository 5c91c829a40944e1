// Wrapper of the fakeram7_64x256 macro (64 words of 256 bits).
// Single port: at a rising clk edge with ce high, a write (we high) stores
// wdata at addr, a read (we low) returns the word at addr on rdata in the
// following cycle only. rdata is unknown after any other cycle. The macro
// instance is u_macro.
module sram_64x256 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
