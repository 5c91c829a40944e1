// Mask engine

module mask_engine
  import cascabel_pkg::*;
(
  input  logic         clk,             // clk_core
  input  logic         core_rst,
  input  logic         scan_en,
  // frame
  input  logic         frame_strobe,    // F
  input  logic [15:0]  delayed_frame,   // f, valid from cycle 1 after F
  input  logic [255:0] delayed_energy,  // E, valid from cycle 2 after F
  input  logic         primed,
  // configuration in effect
  input  logic [15:0]  cfg_threshold,
  input  logic [15:0]  cfg_margin,
  input  logic [7:0]   cfg_max_run,
  // template builder
  input  logic [255:0] scan_template,
  input  logic [15:0]  scan_acc,
  input  logic [15:0]  scan_blank,
  output logic [255:0] train_u,
  // hand-off to clk_qtr
  output logic         res_toggle,
  output logic [15:0]  res_frame,
  output logic [15:0]  res_hit,
  output logic [255:0] res_value,
  output logic [7:0]   res_max_run,
  // count event
  output logic         residual_frame
);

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

  logic at_u, at_res;
  assign at_u   = run && (cyc == 7'd68);
  assign at_res = run && (cyc == 7'd69);

  // Accumulators
  // The template builder presents one slot per cycle in cycles 4 to 67
  // after F, with scan_acc and scan_blank zero in every other cycle.
  logic [21:0] acc [16];
  logic [15:0] blank, covered;

  // Add one slot per cycle
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (frame_strobe)     acc[k] <= '0;
      else if (scan_acc[k]) acc[k] <= acc[k] + 22'(scan_template[16*k +: 16]);
    end
  end

  // Collect blank and covered bins
  always_ff @(posedge clk) begin
    if (core_rst || frame_strobe) begin
      blank   <= '0;
      covered <= '0;
    end else begin
      blank   <= blank | scan_blank;
      covered <= covered | scan_acc;
    end
  end

  // Residual and limits
  logic [16:0] lim_lo, lim_hi;

  // Register u in cycle 68. The template builder reads train_u from
  // cycle 69 until cycle 68 of the next processed frame. These registers,
  // and the reported ones below, each have a clock gate, on in their load
  // cycle and while the core is in reset; they keep their load enables.
  logic u_clk;
  logic res_clk;

  clock_gate u_u_gate (
    .clk         (clk),
    .enable      (at_u || core_rst),
    .test_enable (scan_en),
    .gclk        (u_clk)
  );

  clock_gate u_res_gate (
    .clk         (clk),
    .enable      (at_res || core_rst),
    .test_enable (scan_en),
    .gclk        (res_clk)
  );

  always_ff @(posedge u_clk) begin
    if (at_u) begin
      for (int k = 0; k < 16; k++) begin
        // Subtract only when acc <= E, so that the difference fits in 16 bits
        train_u[16*k +: 16] <= ({6'd0, delayed_energy[16*k +: 16]} >= acc[k])
                               ? delayed_energy[16*k +: 16] - acc[k][15:0] : 16'd0;
      end
      lim_lo <= {1'b0, cfg_threshold};
      lim_hi <= {1'b0, cfg_threshold} + {1'b0, cfg_margin};
    end
  end

  // Reported residual and hits
  logic [255:0] r;
  logic [15:0]  hit;

  // Blank and threshold each bin
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      r[16*k +: 16] = (primed && !blank[k]) ? train_u[16*k +: 16] : 16'd0;
      hit[k]        = {1'b0, r[16*k +: 16]} > (covered[k] ? lim_hi : lim_lo);
    end
  end

  // Register the reported residual
  always_ff @(posedge res_clk) begin
    if (at_res) res_value <= r;
  end

  // Hand off to clk_qtr
  // These registers change only here, once per processed frame and at least
  // 112 cycles apart, so clk_qtr can sample them at any of its edges once
  // it sees res_toggle change.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      res_toggle     <= 1'b0;
      residual_frame <= 1'b0;
    end else begin
      residual_frame <= at_res;
      if (at_res) begin
        res_toggle <= !res_toggle;
      end
    end
  end

  always_ff @(posedge res_clk) begin
    if (core_rst) begin
      res_frame   <= '0;
      res_hit     <= '0;
      res_max_run <= MAX_RUN_DEFAULT;
    end else if (at_res) begin
      res_frame   <= delayed_frame;
      res_hit     <= hit;
      res_max_run <= cfg_max_run;
    end
  end

endmodule
