// Survivor memory wrapper

module sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Gate each clock pin with its own enable
  // The write clock runs only with the write enable and the read clock only
  // with the read enable, so a cycle without either gives its pin no edge.
  // Read data is used only in the cycle after a read. Both gates follow
  // their enables in reset, since the memory holds no reset state, and
  // scan_en opens them in shift.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .ren_in    (ren),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
