// Template memory wrapper

module sram_64x256 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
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

  fakeram7_64x256 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
