// FFT twiddle rotation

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

  localparam int MW = W + 10;  // a multiple of the input, up to 1024 times
  localparam int SW = W + 14;  // sum width before the shift

  // Every twiddle component is 0, 392, 724, 946 or 1024 with a sign, so the
  // rotation forms those multiples of each input and picks from them. This
  // keeps a multiplier out of the clk_core cycle.
  localparam logic [2:0] MAG_0    = 3'd0;
  localparam logic [2:0] MAG_392  = 3'd1;
  localparam logic [2:0] MAG_724  = 3'd2;
  localparam logic [2:0] MAG_946  = 3'd3;
  localparam logic [2:0] MAG_1024 = 3'd4;

  // Twiddle magnitudes and signs
  logic [2:0] rom_c_mag, rom_d_mag;
  logic       rom_c_neg, rom_d_neg;
  always_comb begin
    logic [3:0] e;
    e = 4'(coef_slot[1:0] * {coef_slot[2], coef_slot[3]});
    rom_c_neg = 1'b0;
    rom_d_neg = 1'b0;
    case (e)
      4'd1:    begin rom_c_mag = MAG_946;  rom_d_mag = MAG_392;  rom_d_neg = 1'b1; end
      4'd2:    begin rom_c_mag = MAG_724;  rom_d_mag = MAG_724;  rom_d_neg = 1'b1; end
      4'd3:    begin rom_c_mag = MAG_392;  rom_d_mag = MAG_946;  rom_d_neg = 1'b1; end
      4'd4:    begin rom_c_mag = MAG_0;    rom_d_mag = MAG_1024; rom_d_neg = 1'b1; end
      4'd6:    begin rom_c_mag = MAG_724;  rom_d_mag = MAG_724;  rom_c_neg = 1'b1; rom_d_neg = 1'b1; end
      4'd9:    begin rom_c_mag = MAG_946;  rom_d_mag = MAG_392;  rom_c_neg = 1'b1; end
      default: begin rom_c_mag = MAG_1024; rom_d_mag = MAG_0;    end
    endcase
  end

  // Register the twiddle with the input word
  logic [2:0] c_mag, d_mag;
  logic       c_neg, d_neg;

  always_ff @(posedge clk) begin
    if (coef_load) begin
      c_mag <= rom_c_mag;
      d_mag <= rom_d_mag;
      c_neg <= rom_c_neg;
      d_neg <= rom_d_neg;
    end
  end

  // Multiply by shifts and adds
  function automatic logic signed [MW-1:0] times_392(input logic signed [W-1:0] x);
    return (MW'(x) <<< 8) + (MW'(x) <<< 7) + (MW'(x) <<< 3);
  endfunction

  function automatic logic signed [MW-1:0] times_724(input logic signed [W-1:0] x);
    return (MW'(x) <<< 9) + (MW'(x) <<< 8) - (MW'(x) <<< 5) - (MW'(x) <<< 3) - (MW'(x) <<< 2);
  endfunction

  function automatic logic signed [MW-1:0] times_946(input logic signed [W-1:0] x);
    return (MW'(x) <<< 10) - (MW'(x) <<< 6) - (MW'(x) <<< 4) + (MW'(x) <<< 1);
  endfunction

  // Form both inputs' multiples
  logic                 v1;
  logic [3:0]           slot1;
  logic [1:0]           ant1;
  logic [2:0]           c_mag1, d_mag1;
  logic                 c_neg1, d_neg1;
  logic signed [W-1:0]  a1, b1;
  logic signed [MW-1:0] a392, a724, a946, b392, b724, b946;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a1     <= in_re;
      b1     <= in_im;
      a392   <= times_392(in_re);
      a724   <= times_724(in_re);
      a946   <= times_946(in_re);
      b392   <= times_392(in_im);
      b724   <= times_724(in_im);
      b946   <= times_946(in_im);
      c_mag1 <= c_mag;
      d_mag1 <= d_mag;
      c_neg1 <= c_neg;
      d_neg1 <= d_neg;
      slot1  <= in_slot;
      ant1   <= in_ant;
    end
  end

  // Pick, sum, round and shift
  function automatic logic signed [SW-1:0] pick(
    input logic [2:0]           mag,
    input logic signed [W-1:0]  x,
    input logic signed [MW-1:0] x392,
    input logic signed [MW-1:0] x724,
    input logic signed [MW-1:0] x946
  );
    case (mag)
      MAG_392:  return SW'(x392);
      MAG_724:  return SW'(x724);
      MAG_946:  return SW'(x946);
      MAG_1024: return SW'(x) <<< 10;
      default:  return '0;
    endcase
  endfunction

  logic signed [SW-1:0] ac, bd, ad, bc;
  assign ac = pick(c_mag1, a1, a392, a724, a946);
  assign bd = pick(d_mag1, b1, b392, b724, b946);
  assign ad = pick(d_mag1, a1, a392, a724, a946);
  assign bc = pick(c_mag1, b1, b392, b724, b946);

  // Negate a product as its complement plus one, so that the signs join the
  // sum as carry-in bits instead of adders of their own.
  logic                 ac_neg, bd_neg, ad_neg, bc_neg;
  logic signed [SW-1:0] re_s, im_s;
  assign ac_neg = c_neg1;
  assign bd_neg = !d_neg1;
  assign ad_neg = d_neg1;
  assign bc_neg = c_neg1;
  assign re_s = (ac ^ {SW{ac_neg}}) + (bd ^ {SW{bd_neg}}) + SW'(ac_neg) + SW'(bd_neg) + SW'(512);
  assign im_s = (ad ^ {SW{ad_neg}}) + (bc ^ {SW{bc_neg}}) + SW'(ad_neg) + SW'(bc_neg) + SW'(512);

  // Truncate to 15 bits, which always hold the rotated value
  logic signed [14:0] re_r, im_r;
  assign re_r = 15'(re_s >>> 10);
  assign im_r = 15'(im_s >>> 10);

  // Register the rotated word
  always_ff @(posedge clk) begin
    if (v1) begin
      out_re   <= re_r;
      out_im   <= im_r;
      out_slot <= slot1;
      out_ant  <= ant1;
    end
  end

  // Advance the valids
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
