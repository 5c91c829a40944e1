// FFT delay feedback stage

module fft_sdf_stage #(
  parameter int W      = 12,
  parameter int DEPTH  = 32,
  parameter int SELBIT = 3,
  parameter bit NEGJ   = 1'b0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [3:0]          in_slot,
  input  logic [1:0]          in_ant,
  output logic                out_valid,
  output logic signed [W:0]   out_re,
  output logic signed [W:0]   out_im,
  output logic [3:0]          out_slot,
  output logic [1:0]          out_ant
);

  localparam int WO = W + 1;
  localparam logic [3:0] SLOT_STEP = 4'(1 << SELBIT);

  // Delay line, DEPTH-1 leaves first
  logic [2*WO-1:0] line [DEPTH];

  logic signed [WO-1:0] d_re, d_im;
  logic signed [WO-1:0] x_re, x_im;
  logic                 sel, negj;
  logic signed [WO-1:0] sum_re, sum_im, dif_re, dif_im;
  logic signed [WO-1:0] nxt_re, nxt_im;
  logic [2*WO-1:0]      line_in;

  assign {d_re, d_im} = line[DEPTH-1];
  assign x_re = WO'(in_re);
  assign x_im = WO'(in_im);
  assign sel  = in_slot[SELBIT];
  assign negj = NEGJ && in_slot[(SELBIT + 1) % 4];

  // Form the sum and difference
  always_comb begin
    if (negj) begin
      sum_re = d_re + x_im;
      sum_im = d_im - x_re;
      dif_re = d_re - x_im;
      dif_im = d_im + x_re;
    end else begin
      sum_re = d_re + x_re;
      sum_im = d_im + x_im;
      dif_re = d_re - x_re;
      dif_im = d_im - x_im;
    end
  end

  // Store input or difference
  always_comb begin
    if (sel) begin
      nxt_re  = sum_re;
      nxt_im  = sum_im;
      line_in = {dif_re, dif_im};
    end else begin
      nxt_re  = d_re;
      nxt_im  = d_im;
      line_in = {x_re, x_im};
    end
  end

  // Shift the line and register the output. The word leaving belongs to
  // slot in_slot - 2^SELBIT of the output order, so out_slot is moved back.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      line[0] <= line_in;
      for (int i = 1; i < DEPTH; i++) line[i] <= line[i-1];
      out_re   <= nxt_re;
      out_im   <= nxt_im;
      out_slot <= in_slot - SLOT_STEP;
      out_ant  <= in_ant;
    end
  end

  // Follow in_valid
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= in_valid;
  end

endmodule
