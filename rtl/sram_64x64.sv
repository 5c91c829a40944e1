// Survivor memory wrapper

module sram_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .ren_in    (ren),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
