// Survivor register file model

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Replace the masked bits
  // The kit's own model ORs a write into the row, which the macro does not
  // do. An unknown enable, or an unknown address with the enable high,
  // corrupts the whole array.
  always_ff @(posedge wclk) begin
    if ((wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read one row
  // Data is unknown after a cycle without a read, and after a read of the
  // row written at the same edge, which is only seen when both clock pins
  // share one clock.
  always_ff @(posedge rclk) begin
    if ((ren_in === 1'b1) && (^raddr_in !== 1'bx) && !(wen_in && (waddr_in == raddr_in))) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
