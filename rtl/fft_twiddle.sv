// Twiddle rotation between the two radix-4 stages of the 16-point FFT
// (specification, "FFT arithmetic", step 2).
//
// For a word of slot t of the first radix-4 stage's output order, m0 is
// t[1:0] and k0 is t[3] + 2 t[2]; the word is rotated by e = m0 * k0 with
// the specification's integer table. The coefficients are looked up one
// stage ahead: coef_load pulses when the stage before this one registers a
// word, and coef_slot is that word's slot; the coefficients are registered
// with it, so the multipliers start from flip-flops. The rotation is
//   re = (a c - b d + 512) >>> 10,  im = (a d + b c + 512) >>> 10.
// The coefficients are split as c = ch * 64 + cl (cl unsigned 6 bits), so
// the first cycle forms 15 x 7 bit partial products and the second cycle
// adds them with the rounding constant. Two cycles, free running; the slot
// and antenna tags travel with the word. The result always fits in 15 bits.
module fft_twiddle #(
  parameter int W = 14
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                coef_load,
  input  logic [3:0]          coef_slot,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [3:0]          in_slot,
  input  logic [1:0]          in_ant,
  output logic                out_valid,
  output logic signed [14:0]  out_re,
  output logic signed [14:0]  out_im,
  output logic [3:0]          out_slot,
  output logic [1:0]          out_ant
);

  localparam int PW = W + 7;   // partial product width
  localparam int SW = W + 14;  // sum width before the shift

  // integer twiddles (c, d) of e = m0 * k0, registered with the input word
  logic signed [11:0] rom_c, rom_d, c, d;
  always_comb begin
    logic [3:0] e;
    e = 4'(coef_slot[1:0] * {coef_slot[2], coef_slot[3]});
    case (e)
      4'd1:    begin rom_c = 12'sd946;   rom_d = -12'sd392;  end
      4'd2:    begin rom_c = 12'sd724;   rom_d = -12'sd724;  end
      4'd3:    begin rom_c = 12'sd392;   rom_d = -12'sd946;  end
      4'd4:    begin rom_c = 12'sd0;     rom_d = -12'sd1024; end
      4'd6:    begin rom_c = -12'sd724;  rom_d = -12'sd724;  end
      4'd9:    begin rom_c = -12'sd946;  rom_d = 12'sd392;   end
      default: begin rom_c = 12'sd1024;  rom_d = 12'sd0;     end
    endcase
  end

  always_ff @(posedge clk) begin
    if (coef_load) begin
      c <= rom_c;
      d <= rom_d;
    end
  end

  logic signed [6:0] cl, dl;   // low six bits, zero extended
  logic signed [5:0] ch, dh;   // high six bits, signed
  assign cl = $signed({1'b0, c[5:0]});
  assign dl = $signed({1'b0, d[5:0]});
  assign ch = c[11:6];
  assign dh = d[11:6];

  // cycle 1: partial products
  logic               v1;
  logic [3:0]         slot1;
  logic [1:0]         ant1;
  logic signed [PW-1:0] ach, acl, bdh, bdl, adh, adl, bch, bcl;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      ach   <= PW'(in_re * ch);
      acl   <= PW'(in_re * cl);
      bdh   <= PW'(in_im * dh);
      bdl   <= PW'(in_im * dl);
      adh   <= PW'(in_re * dh);
      adl   <= PW'(in_re * dl);
      bch   <= PW'(in_im * ch);
      bcl   <= PW'(in_im * cl);
      slot1 <= in_slot;
      ant1  <= in_ant;
    end
  end

  // cycle 2: sums, rounding and shift
  logic signed [SW-1:0] re_s, im_s;
  assign re_s = ((SW'(ach) - SW'(bdh)) <<< 6) + SW'(acl) - SW'(bdl) + SW'(512);
  assign im_s = ((SW'(adh) + SW'(bch)) <<< 6) + SW'(adl) + SW'(bcl) + SW'(512);

  // the rotated value always fits in 15 bits (specification)
  logic signed [14:0] re_r, im_r;
  assign re_r = 15'(re_s >>> 10);
  assign im_r = 15'(im_s >>> 10);

  always_ff @(posedge clk) begin
    if (v1) begin
      out_re   <= re_r;
      out_im   <= im_r;
      out_slot <= slot1;
      out_ant  <= ant1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v1        <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      v1        <= in_valid;
      out_valid <= v1;
    end
  end

endmodule
