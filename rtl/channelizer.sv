// Channelizer

module channelizer
  import cascabel_pkg::*;
(
  input  logic         clk,             // clk_core
  input  logic         core_rst,
  input  logic         scan_en,
  // sample port pins
  input  logic [23:0]  smp_data,
  input  logic         smp_valid,
  input  logic [1:0]   smp_ant,
  // frame number to header decoder
  output logic [15:0]  port_frame,
  output logic         port_frame_old,
  // frames to history
  output logic         frame_event,
  output logic [15:0]  frame_number,
  output logic [255:0] frame_energy,
  // count event
  output logic         order_error
);

  localparam logic [1:0] ANT_LAST = 2'(ANTENNAS - 1);

  // Register the sample at the pins with no logic ahead and no reset,
  // because the 580 ps input delay leaves under 300 ps to the first flip-flop.
  logic [23:0] pin_data;
  logic        pin_valid;
  logic [1:0]  pin_ant;

  always_ff @(posedge clk) begin
    pin_data  <= smp_data;
    pin_valid <= smp_valid;
    pin_ant   <= smp_ant;
  end

  // Count antennas, slots and frames
  logic        accept;
  logic [1:0]  ant_cnt;    // k mod ANTENNAS
  logic [3:0]  slot_cnt;   // m of the next accepted sample
  logic [15:0] frame_cnt;  // frame of the next accepted sample
  logic        old;

  assign accept = pin_valid && ({1'b0, pin_ant} < 3'(ANTENNAS)) && !core_rst;

  // Accepted sample
  logic               s_valid;
  logic signed [11:0] s_re, s_im;
  logic [3:0]         s_slot;
  logic [1:0]         s_ant;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ant_cnt     <= '0;
      slot_cnt    <= '0;
      frame_cnt   <= '0;
      old         <= 1'b0;
      s_valid     <= 1'b0;
      order_error <= 1'b0;
    end else begin
      s_valid     <= accept;
      order_error <= accept && (pin_ant != ant_cnt);
      if (accept) begin
        if (ant_cnt == ANT_LAST) begin
          ant_cnt  <= '0;
          slot_cnt <= slot_cnt + 4'd1;
          if (slot_cnt == 4'd15) begin
            frame_cnt <= frame_cnt + 16'd1;
            if (frame_cnt == 16'd255) old <= 1'b1;
          end
        end else begin
          ant_cnt <= ant_cnt + 2'd1;
        end
      end
    end
  end

  // Capture the accepted sample
  always_ff @(posedge clk) begin
    if (accept) begin
      s_re   <= pin_data[23:12];
      s_im   <= pin_data[11:0];
      s_slot <= slot_cnt;
      s_ant  <= ant_cnt;
    end
  end

  // A header beat registered at its pin meets its own frame number here
  // in the same cycle.
  assign port_frame     = frame_cnt;
  assign port_frame_old = old;

  // Radix-2^2 FFT stages
  logic               v1, v2, vt, v3, v4;
  logic signed [12:0] re1, im1;
  logic signed [13:0] re2, im2;
  logic signed [14:0] ret, imt;
  logic signed [15:0] re3, im3;
  logic signed [16:0] re4, im4;
  logic [3:0]         slot1, slot2, slott, slot3, slot4;
  logic [1:0]         ant1, ant2, antt, ant3, ant4;

  fft_sdf_stage #(.W(12), .DEPTH(8 * ANTENNAS), .SELBIT(3), .NEGJ(1'b0)) u_bf1 (
    .clk, .rst(core_rst),
    .in_valid(s_valid), .in_re(s_re), .in_im(s_im), .in_slot(s_slot), .in_ant(s_ant),
    .out_valid(v1), .out_re(re1), .out_im(im1), .out_slot(slot1), .out_ant(ant1)
  );

  fft_sdf_stage #(.W(13), .DEPTH(4 * ANTENNAS), .SELBIT(2), .NEGJ(1'b1)) u_bf2 (
    .clk, .rst(core_rst),
    .in_valid(v1), .in_re(re1), .in_im(im1), .in_slot(slot1), .in_ant(ant1),
    .out_valid(v2), .out_re(re2), .out_im(im2), .out_slot(slot2), .out_ant(ant2)
  );

  // Look up twiddles a stage early
  fft_twiddle #(.W(14)) u_tw (
    .clk, .rst(core_rst),
    .coef_load(v1), .coef_slot(slot1 - 4'd4),
    .in_valid(v2), .in_re(re2), .in_im(im2), .in_slot(slot2), .in_ant(ant2),
    .out_valid(vt), .out_re(ret), .out_im(imt), .out_slot(slott), .out_ant(antt)
  );

  fft_sdf_stage #(.W(15), .DEPTH(2 * ANTENNAS), .SELBIT(1), .NEGJ(1'b0)) u_bf3 (
    .clk, .rst(core_rst),
    .in_valid(vt), .in_re(ret), .in_im(imt), .in_slot(slott), .in_ant(antt),
    .out_valid(v3), .out_re(re3), .out_im(im3), .out_slot(slot3), .out_ant(ant3)
  );

  fft_sdf_stage #(.W(16), .DEPTH(ANTENNAS), .SELBIT(0), .NEGJ(1'b1)) u_bf4 (
    .clk, .rst(core_rst),
    .in_valid(v3), .in_re(re3), .in_im(im3), .in_slot(slot3), .in_ant(ant3),
    .out_valid(v4), .out_re(re4), .out_im(im4), .out_slot(slot4), .out_ant(ant4)
  );

  // Power per bin
  // Output slot s holds bin bitrev(s), with one word per antenna in turn.
  // Words ahead of the first slot-0 word of antenna 0 after reset belong
  // to no frame, so started holds back the frame event until then.

  // Square each part in halves
  logic               p1_valid;
  logic [3:0]         p1_slot;
  logic               p1_first, p1_last;
  logic [14:0]        p1_rhh, p1_ihh;   // rh^2
  logic signed [16:0] p1_rhl, p1_ihl;   // rh * rl
  logic [17:0]        p1_rll, p1_ill;   // rl^2

  logic signed [7:0]  rh, ih;
  logic signed [9:0]  rl, il;
  assign rh = re4[16:9];
  assign ih = im4[16:9];
  assign rl = $signed({1'b0, re4[8:0]});
  assign il = $signed({1'b0, im4[8:0]});

  always_ff @(posedge clk) begin
    if (v4) begin
      p1_rhh   <= 15'(rh * rh);
      p1_ihh   <= 15'(ih * ih);
      p1_rhl   <= 17'(rh * rl);
      p1_ihl   <= 17'(ih * il);
      p1_rll   <= 18'(rl * rl);
      p1_ill   <= 18'(il * il);
      p1_slot  <= slot4;
      p1_first <= (ant4 == 2'd0);
      p1_last  <= (ant4 == ANT_LAST);
    end
  end

  // Complete the squares
  logic               p2_valid;
  logic [3:0]         p2_slot;
  logic               p2_first, p2_last;
  logic [33:0]        p2_re2, p2_im2;

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      // Wrap at 2^34, which is safe because the true squares are below 2^33
      p2_re2   <= {p1_rhh, 18'd0} + {24'(p1_rhl), 10'd0} + 34'(p1_rll);
      p2_im2   <= {p1_ihh, 18'd0} + {24'(p1_ihl), 10'd0} + 34'(p1_ill);
      p2_slot  <= p1_slot;
      p2_first <= p1_first;
      p2_last  <= p1_last;
    end
  end

  // Add the two squares a stage ahead of the antenna sum, because doing
  // both in one cycle missed the 893 ps period by 14 ps at SS.
  logic        p3_valid;
  logic [3:0]  p3_slot;
  logic        p3_first, p3_last;
  logic [34:0] p3_power;

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_power <= 35'(p2_re2) + 35'(p2_im2);
      p3_slot  <= p2_slot;
      p3_first <= p2_first;
      p3_last  <= p2_last;
    end
  end

  // Sum over the antennas
  logic        p4_valid;
  logic [3:0]  p4_slot;
  logic        p4_last;
  logic [35:0] p4_acc;

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      p4_acc  <= (p3_first ? 36'd0 : p4_acc) + 36'(p3_power);
      p4_slot <= p3_slot;
      p4_last <= p3_last;
    end
  end

  // Saturate and stage the energies
  logic [15:0] energy;
  assign energy = (|p4_acc[35:32]) ? 16'hFFFF : p4_acc[31:16];

  logic [3:0] p4_bin;
  assign p4_bin = {p4_slot[0], p4_slot[1], p4_slot[2], p4_slot[3]};

  logic [15:0] stage_e [16];   // bins 0 to 14, bin 15 comes last
  logic        started;
  logic [15:0] ev_cnt;
  logic        ev_now;

  // The frame event comes 117 cycles after the pins register the last
  // sample of a frame, when samples arrive four in every seven cycles.
  assign ev_now = p4_valid && p4_last && (p4_slot == 4'd15) && started;

  // The staged energies and the frame energies each have a clock gate, on
  // when one of their words loads and while the core is in reset. The words
  // keep their load enables, so an extra edge loads nothing new.
  logic stage_load;
  logic stage_clk;
  logic energy_clk;

  assign stage_load = p4_valid && p4_last && (p4_slot != 4'd15);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load || core_rst),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (ev_now || core_rst),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (stage_load) stage_e[p4_bin] <= energy;
  end

  always_ff @(posedge energy_clk) begin
    if (ev_now) begin
      for (int k = 0; k < 15; k++) frame_energy[16*k +: 16] <= stage_e[k];
      frame_energy[255:240] <= energy;
    end
  end

  // Advance valids and number frames
  always_ff @(posedge clk) begin
    if (core_rst) begin
      p1_valid     <= 1'b0;
      p2_valid     <= 1'b0;
      p3_valid     <= 1'b0;
      p4_valid     <= 1'b0;
      started      <= 1'b0;
      ev_cnt       <= '0;
      frame_event  <= 1'b0;
      frame_number <= '0;
    end else begin
      p1_valid    <= v4;
      p2_valid    <= p1_valid;
      p3_valid    <= p2_valid;
      p4_valid    <= p3_valid;
      frame_event <= ev_now;
      // Start once the first word of frame 0 has passed P3, when the last
      // word of the partial frame ahead of it has already been judged at P4
      if (p3_valid && p3_slot == 4'd0 && p3_first) started <= 1'b1;
      if (ev_now) begin
        frame_number <= ev_cnt;
        ev_cnt       <= ev_cnt + 16'd1;
      end
    end
  end

endmodule
