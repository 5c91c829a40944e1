// History

module history
  import cascabel_pkg::*;
(
  input  logic         clk,             // clk_core
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         frame_event,
  input  logic [15:0]  frame_number,
  input  logic [255:0] frame_energy,
  output logic         frame_strobe,
  output logic [15:0]  delayed_frame,
  output logic [255:0] delayed_energy,
  output logic         primed,
  output logic         overrun          // count event
);

  // Frame gap of 112 cycles
  logic [6:0] gap;      // cycles since the previous F, while below 112
  logic       gap_ok;   // at least 112 cycles since the previous F, or none

  assign frame_strobe = frame_event && gap_ok;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gap     <= '0;
      gap_ok  <= 1'b1;
      overrun <= 1'b0;
    end else begin
      overrun <= frame_event && !gap_ok;
      if (frame_strobe) begin
        gap    <= 7'd1;
        gap_ok <= 1'b0;
      end else if (!gap_ok) begin
        gap <= gap + 7'd1;
        if (gap == 7'(FRAME_CYCLES - 1)) gap_ok <= 1'b1;
      end
    end
  end

  // History banks
  // The channelizer holds frame_number and frame_energy until its next
  // event, at least 2 * 16 * ANTENNAS cycles later, so they drive the bank
  // pins with no register in this unit.
  logic        wr_cycle;   // cycle 1 of any event
  logic        rd_f;       // cycle 1 of an event that raised F
  logic        bank_ce;
  logic [63:0] rdata [4];

  assign bank_ce = frame_event || wr_cycle;

  sram_256x64 u_bank0 (.clk, .scan_en, .ce(bank_ce), .we(wr_cycle), .addr(frame_number[7:0]),
                       .wdata(frame_energy[63:0]),    .rdata(rdata[0]));
  sram_256x64 u_bank1 (.clk, .scan_en, .ce(bank_ce), .we(wr_cycle), .addr(frame_number[7:0]),
                       .wdata(frame_energy[127:64]),  .rdata(rdata[1]));
  sram_256x64 u_bank2 (.clk, .scan_en, .ce(bank_ce), .we(wr_cycle), .addr(frame_number[7:0]),
                       .wdata(frame_energy[191:128]), .rdata(rdata[2]));
  sram_256x64 u_bank3 (.clk, .scan_en, .ce(bank_ce), .we(wr_cycle), .addr(frame_number[7:0]),
                       .wdata(frame_energy[255:192]), .rdata(rdata[3]));

  // Register the read data at the bank pins, only for F. It is valid from
  // cycle 2 after F and holds until cycle 2 after the next F. The register's
  // clock gate is on in the cycle after F and while the core is in reset.
  logic energy_clk;

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (rd_f || core_rst),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (rd_f) delayed_energy <= {rdata[3], rdata[2], rdata[1], rdata[0]};
  end

  // Delayed frame number and primed
  logic big;   // a frame numbered 256 or more since reset has had its event

  // Register both at F, so that they are valid from cycle 1 after F
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wr_cycle      <= 1'b0;
      rd_f          <= 1'b0;
      big           <= 1'b0;
      primed        <= 1'b0;
      delayed_frame <= '0;
    end else begin
      wr_cycle <= frame_event;
      rd_f     <= frame_strobe;
      if (frame_event && (frame_number[15:8] != 8'd0)) big <= 1'b1;
      if (frame_strobe) begin
        delayed_frame <= frame_number - 16'(HISTORY_FRAMES);
        if (big || (frame_number[15:8] != 8'd0)) primed <= 1'b1;
      end
    end
  end

endmodule
