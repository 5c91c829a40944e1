// Simulation model of the ASAP7 kit macro fakeram7_64x256 (64 words of 256 bits).
// Same pin names as the kit's LEF and Liberty views. Differences from the
// kit's own model, on purpose:
//   - a write replaces the word (the kit's model ORs it into the old word);
//   - rd_out holds read data only in the cycle after a read (ce_in high,
//     we_in low); after a write cycle or a cycle without ce_in it is 'x;
//   - an unknown ce_in, or an unknown we_in or addr_in with ce_in high,
//     corrupts the whole array.
// For simulation only: synthesis treats the macro as a black box.
module fakeram7_64x256 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int DEPTH = 64;
  logic [255:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (^ce_in === 1'bx) begin
      for (int i = 0; i < DEPTH; i++) mem[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < DEPTH; i++) mem[i] <= 'x;
        rd_out <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
