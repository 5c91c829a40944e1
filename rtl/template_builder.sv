// Template builder

module template_builder
  import cascabel_pkg::*;
(
  input  logic         clk,             // clk_core
  input  logic         core_rst,
  input  logic         scan_en,
  // frame
  input  logic         frame_strobe,    // F
  input  logic [15:0]  delayed_frame,   // f, valid from cycle 1 after F
  // decoded headers
  input  logic         last_beat,
  input  logic         slot_request,
  input  logic [15:0]  slot_start,
  input  logic [15:0]  slot_end,
  input  logic [7:0]   slot_mask,
  input  logic         slot_blank,
  output logic         slot_waiting,    // a slot request waits for its decision
  // mask engine
  // Both masks are zero outside cycles 4 to 67 after F. train_u holds the
  // frame's unblanked residual in cycles 69 to 111.
  output logic [255:0] scan_template,
  output logic [15:0]  scan_acc,
  output logic [15:0]  scan_blank,
  input  logic [255:0] train_u,
  // count events
  output logic         slot_written,
  output logic [15:0]  slot_latency,
  output logic         full_drop
);

  localparam int NLIST = 8;   // read-modify-writes per frame

  // Subchannel mask to bins
  function automatic logic [15:0] bins_of(input logic [7:0] m);
    logic [15:0] b;
    b = '0;
    for (int j = 0; j < 8; j++) begin
      if (m[j]) begin
        b[(2 * j + 8) % 16]  = 1'b1;
        b[(2 * j + 9) % 16]  = 1'b1;
        b[(2 * j + 10) % 16] = 1'b1;
      end
    end
    return b;
  endfunction

  // Frame cycle counter
  logic [6:0] cyc;
  logic       run;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      run <= 1'b0;
      cyc <= '0;
    end else if (frame_strobe) begin
      run <= 1'b1;
      cyc <= 7'd1;
    end else if (run) begin
      if (cyc == 7'(FRAME_CYCLES - 1)) run <= 1'b0;
      cyc <= cyc + 7'd1;
    end
  end

  // Slot macros
  // Every macro input comes straight from a flip-flop or a constant, and every
  // output is registered at the pin edge before any logic. Span A bits 27:25
  // and span B bits 27:16 are unused and written as zero.
  logic         t_ce, t_we;
  logic [5:0]   t_addr;
  logic [255:0] t_wd, t_rd;
  logic         s_ce, s_we;
  logic [5:0]   s_addr;
  logic [24:0]  a_wd;
  logic [15:0]  b_wd;
  logic [27:0]  a_rd, b_rd;

  sram_64x256 u_template (.clk, .scan_en, .ce(t_ce), .we(t_we), .addr(t_addr), .wdata(t_wd), .rdata(t_rd));
  sram_64x28  u_span_a   (.clk, .scan_en, .ce(s_ce), .we(s_we), .addr(s_addr), .wdata({3'b000, a_wd}), .rdata(a_rd));
  sram_64x28  u_span_b   (.clk, .scan_en, .ce(s_ce), .we(s_we), .addr(s_addr), .wdata({12'h000, b_wd}), .rdata(b_rd));

  // Register the read data at the macro pins, leaving out the unused bits
  logic [255:0] t_q;
  logic [24:0]  a_q;
  logic [15:0]  b_q;

  always_ff @(posedge clk) begin
    t_q <= t_rd;
    a_q <= a_rd[24:0];
    b_q <= b_rd[15:0];
  end

  logic unused_span_bits;
  assign unused_span_bits = ^{a_rd[27:25], b_rd[27:16]};

  // Slot bits
  logic [SLOTS-1:0] valid, fresh;

  // Scan pipeline
  // Slot s is read in cycle s + 2 and evaluated in cycle s + 4, so slot 63
  // is judged in cycle 67 and the first slot write can come in cycle 69.
  logic       scan_rd;             // this cycle is a scan read
  logic       p1_on, ev_on;
  logic [5:0] p1_slot, ev_slot;
  logic       ev_valid, ev_fresh;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p1_on <= 1'b0;
      ev_on <= 1'b0;
    end else begin
      p1_on <= scan_rd;
      ev_on <= p1_on;
    end
  end

  // Pipe slot number and bits
  always_ff @(posedge clk) begin
    p1_slot  <= t_addr;
    ev_slot  <= p1_slot;
    ev_valid <= valid[p1_slot];
    ev_fresh <= fresh[p1_slot];
  end

  // Slot state from span words
  // The states are found without forming d = (f - start) mod 2^16, from
  // comparisons with constants registered from f (f holds from cycle 1, the
  // constants from cycle 2, the first evaluation is in cycle 4).
  // Pending compares the low bytes of start and f + 1 to choose one of
  // two high-byte equalities. The head and training checks compare the
  // low nibbles to choose one of two 12-bit equalities. For d > L, f > end
  // decides when f and end lie on the same side of start, and otherwise d > L
  // holds exactly when f has wrapped past 2^16.
  logic [11:0] k_fhm1;   // f[15:4] - 1
  logic [15:0] k_g;      // f + 1
  logic [7:0]  k_gh1;    // (f + 1)[15:8] + 1

  // Register per-frame constants from f
  always_ff @(posedge clk) begin
    k_fhm1 <= delayed_frame[15:4] - 12'd1;
    k_g    <= delayed_frame + 16'd1;
    k_gh1  <= delayed_frame[15:8] + {7'd0, delayed_frame[7:0] == 8'hFF} + 8'd1;
  end

  logic [15:0] sp_start, sp_end;
  logic [7:0]  sp_mask;
  logic        sp_blank;
  logic        sv, pending, ended, st_blank, st_head, st_train, st_active;
  logic        lo_le, d_lt16, d_lt2, d_lt10;
  logic [3:0]  d_lo;
  logic        f_lt_start, end_lt_start, f_gt_end, d_gt_l;
  logic [15:0] binset;

  assign sp_start = a_q[15:0];
  assign sp_mask  = a_q[23:16];
  assign sp_blank = a_q[24];
  assign sp_end   = b_q[15:0];
  assign binset   = bins_of(sp_mask);

  assign sv = ev_on && ev_valid;

  assign pending = (sp_start[7:0] >= k_g[7:0]) ? (sp_start[15:8] == k_g[15:8])
                                               : (sp_start[15:8] == k_gh1);

  assign lo_le  = sp_start[3:0] <= delayed_frame[3:0];
  assign d_lo   = delayed_frame[3:0] - sp_start[3:0];
  assign d_lt16 = lo_le ? (sp_start[15:4] == delayed_frame[15:4]) : (sp_start[15:4] == k_fhm1);
  assign d_lt2  = d_lt16 && (d_lo < 4'(HEAD_FRAMES));
  assign d_lt10 = d_lt16 && (d_lo < 4'(HEAD_FRAMES + TRAIN_FRAMES));

  assign f_lt_start   = delayed_frame < sp_start;
  assign end_lt_start = sp_end < sp_start;
  assign f_gt_end     = delayed_frame > sp_end;
  assign d_gt_l       = (f_lt_start == end_lt_start) ? f_gt_end : f_lt_start;

  assign ended     = !pending && d_gt_l;
  assign st_blank  = !pending && !d_gt_l && sp_blank;
  assign st_head   = !pending && !d_gt_l && !sp_blank && d_lt2;
  assign st_train  = !pending && !d_gt_l && !sp_blank && !d_lt2 && d_lt10;
  assign st_active = !pending && !d_gt_l && !sp_blank && !d_lt10;

  // Feed the mask engine combinationally from the pin registers, because
  // its accumulators are placed beside them.
  assign scan_template = t_q;
  assign scan_acc      = (sv && st_active) ? binset : 16'd0;
  assign scan_blank    = (sv && (st_blank || st_head || st_train)) ? binset : 16'd0;

  // First eight training slots
  logic [5:0]  l_slot  [NLIST];
  logic [15:0] l_bins  [NLIST];
  logic        l_fresh [NLIST];
  logic [3:0]  l_count;
  logic [15:0] claimed;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      l_count <= '0;
      claimed <= '0;
    end else if (frame_strobe) begin
      l_count <= '0;
      claimed <= '0;
    end else if (sv && st_train) begin
      claimed <= claimed | binset;
      if (l_count < 4'(NLIST)) l_count <= l_count + 4'd1;
    end
  end

  // Record each entry's unclaimed bins
  always_ff @(posedge clk) begin
    if (sv && st_train && l_count < 4'(NLIST)) begin
      l_slot[l_count[2:0]]  <= ev_slot;
      l_bins[l_count[2:0]]  <= binset & ~claimed;
      l_fresh[l_count[2:0]] <= ev_fresh;
    end
  end

  // Slot requests and latency
  logic        pending_req;
  logic [24:0] req_a;
  logic [15:0] req_b;
  logic [15:0] lb_cnt, req_cnt;
  logic        alloc_go, alloc_drop;   // decisions in this cycle
  logic        aw_now;                 // this cycle is a slot write

  function automatic logic [15:0] inc_sat(input logic [15:0] v);
    return (v == 16'hFFFF) ? v : v + 16'd1;
  endfunction

  // Count the latency from the last_beat cycle to the edge at which the
  // span macros capture the write, saturating at 65535. It is valid from
  // the slot_written pulse and held until the next write.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending_req  <= 1'b0;
      lb_cnt       <= '0;
      req_cnt      <= '0;
      slot_written <= 1'b0;
      slot_latency <= '0;
      full_drop    <= 1'b0;
    end else begin
      lb_cnt       <= last_beat ? 16'd1 : inc_sat(lb_cnt);
      req_cnt      <= slot_request ? inc_sat(lb_cnt) : inc_sat(req_cnt);
      pending_req  <= slot_request || (pending_req && !alloc_go && !alloc_drop);
      full_drop    <= alloc_drop;
      slot_written <= aw_now;
      if (aw_now) slot_latency <= inc_sat(req_cnt);
    end
  end

  assign slot_waiting = pending_req;

  // Hold the request's span words
  always_ff @(posedge clk) begin
    if (slot_request) begin
      req_a <= {slot_blank, slot_mask, slot_start};
      req_b <= slot_end;
    end
  end

  // Find the lowest free slot in groups of eight, which gives two short
  // priority chains instead of one of 64
  logic       any_free;
  logic [5:0] free_idx;
  logic [7:0] group_free;
  logic [2:0] group_idx [8];
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = 1'b0;
      group_idx[g]  = '0;
      for (int i = 7; i >= 0; i--) begin
        if (!valid[8 * g + i]) begin
          group_free[g] = 1'b1;
          group_idx[g]  = 3'(i);
        end
      end
    end
    any_free = |group_free;
    free_idx = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) free_idx = {3'(g), group_idx[g]};
    end
  end

  // Read-modify-write and slot-write sequencer
  // The two never share a cycle. At each decision point (cycle 68, then every
  // cycle with no read-modify-write in progress) a waiting slot write goes
  // first. A read-modify-write reads in cycle c, computes from the pin
  // register and train_u in c + 2 and writes in c + 3, so eight entries and
  // one slot write end by cycle 102. A slot write also writes the slot's
  // template word to zero, in the same cycle as its span words, so a slot
  // that the training list leaves out subtracts nothing.
  // rp is 0 when idle or writing, 1 reading, 2 waiting for data, 3 computing.
  logic [1:0]  rp;
  logic [3:0]  r_idx;          // next training-list entry
  logic [2:0]  cur;
  logic        decide;         // a decision point for the next cycle
  logic        scan_next;      // next cycle is a scan read (cycles 2 to 65)
  logic        rmw_go;         // next cycle reads the next entry's template
  logic        rmw_wr;         // compute cycle: next cycle writes the template
  logic        clr_fresh;      // this cycle writes a fresh slot's first template
  logic [5:0]  clr_slot;

  assign cur        = r_idx[2:0];
  assign scan_next  = run && (cyc >= 7'd1) && (cyc <= 7'd64);
  assign decide     = run && (cyc >= 7'd68) && (cyc <= 7'(FRAME_CYCLES - 2)) && (rp == 2'd0);
  assign alloc_go   = decide && pending_req && !aw_now && any_free;
  assign alloc_drop = decide && pending_req && !aw_now && !any_free;
  assign rmw_go     = decide && !(pending_req && !aw_now) && (r_idx < l_count)
                      && (cyc <= 7'(FRAME_CYCLES - 5));
  assign rmw_wr     = (rp == 2'd3);

  // Form the new template word
  logic [255:0] new_word;
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [12:0] add;
      logic [16:0] sum;
      logic [15:0] old;
      old = t_q[16*k +: 16];
      add = train_u[16*k + 3 +: 13];
      sum = {1'b0, old} + 17'(add);
      if (l_bins[cur][k])
        new_word[16*k +: 16] = l_fresh[cur] ? 16'(add) : (sum[16] ? 16'hFFFF : sum[15:0]);
      else
        new_word[16*k +: 16] = l_fresh[cur] ? 16'h0000 : old;
    end
  end

  // Macro controls and slot bits
  // A scan cycle enables the slot macros only for a valid slot, since an
  // invalid slot's words are never used: its state is qualified by ev_valid,
  // and a slot's valid bit cannot change between this cycle and the one
  // that registers ev_valid. Each macro's clock gate follows its chip enable.
  logic scan_valid;   // the slot that the next scan cycle reads is valid
  assign scan_valid = valid[6'(cyc - 7'd1)];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      t_ce      <= 1'b0;
      t_we      <= 1'b0;
      s_ce      <= 1'b0;
      s_we      <= 1'b0;
      scan_rd   <= 1'b0;
      aw_now    <= 1'b0;
      clr_fresh <= 1'b0;
      rp        <= '0;
      r_idx     <= '0;
      valid     <= '0;
      fresh     <= '0;
    end else begin
      t_ce      <= (scan_next && scan_valid) || rmw_go || rmw_wr || alloc_go;
      t_we      <= rmw_wr || alloc_go;
      s_ce      <= (scan_next && scan_valid) || alloc_go;
      s_we      <= alloc_go;
      scan_rd   <= scan_next;
      aw_now    <= alloc_go;
      clr_fresh <= rmw_wr && l_fresh[cur];

      if (frame_strobe)                   rp <= 2'd0;
      else if (rmw_go)                    rp <= 2'd1;
      else if (rp != 2'd0)                rp <= rp + 2'd1;   // 3 wraps to 0

      if (frame_strobe)                   r_idx <= '0;
      else if (rmw_wr)                    r_idx <= r_idx + 4'd1;

      if (sv && ended) valid[ev_slot] <= 1'b0;
      if (aw_now) begin
        valid[s_addr] <= 1'b1;
        fresh[s_addr] <= 1'b1;
      end
      if (clr_fresh) fresh[clr_slot] <= 1'b0;
    end
  end

  // Register addresses and write data
  always_ff @(posedge clk) begin
    if (scan_next) begin
      t_addr <= 6'(cyc - 7'd1);
      s_addr <= 6'(cyc - 7'd1);
    end
    if (alloc_go) begin
      s_addr <= free_idx;
      t_addr <= free_idx;
      a_wd   <= req_a;
      b_wd   <= req_b;
    end
    if (rmw_go) t_addr <= l_slot[cur];
    if (rmw_wr || alloc_go) t_wd <= rmw_wr ? new_word : '0;
    if (rmw_wr) clr_slot <= l_slot[cur];
  end

endmodule
