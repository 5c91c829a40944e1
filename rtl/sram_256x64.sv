// 256x64 SRAM wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Gate the macro's clock with its own chip enable
  // A cycle without chip enable gives the macro no edge, so it charges no
  // clock-pin power and its read data holds. Read data is used only in the
  // cycle after a read, so every read must be captured in a register. The
  // gate follows the enable in reset, since the macro holds no reset state,
  // and scan_en opens it in shift.
  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  fakeram_256x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
