// fakeram_256x64 simulation model

module fakeram_256x64 (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int DEPTH = 256;
  logic [63:0] mem [DEPTH];

  // Write or read one word
  // A write replaces the word, where the kit's own model ORs it into the
  // old word. Read data holds only in the cycle after a read, and an
  // unknown ce_in, or an unknown we_in or addr_in with ce_in high,
  // corrupts the whole array.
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
