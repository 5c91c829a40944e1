// Scan shift testbench

// top under test: cascabel_dfs unless DUT names another
`ifndef DUT
`define DUT cascabel_dfs
`endif

`timescale 1ns / 1ps

module scan_sim_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 96;
  localparam int MAX_CYCLES = 8192;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       rpt_tdata;
  logic              rpt_tvalid;
  logic              rpt_tlast;
  logic [7:0]        ring_out;
  logic              ring_out_valid;

  // Shift clocks: clk_core, clk_fab and clk_ring at 100 MHz, resets released
  `DUT dut (
    .smp_data       (24'd0),
    .smp_valid      (1'b0),
    .smp_ant        (2'd0),
    .hdr_data       (64'd0),
    .hdr_valid      (1'b0),
    .hdr_first      (1'b0),
    .hdr_last       (1'b0),
    .hdr_age        (8'd0),
    .rpt_tdata      (rpt_tdata),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tlast      (rpt_tlast),
    .rpt_tready     (1'b0),
    .clk_fab        (clk),
    .rst_fab_n      (1'b1),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .scan_mode      (1'b1)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk = !clk;

  int                length [CHAINS];
  bit                invert [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       lfsr [CHAINS];

  task automatic next_bits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] = lfsr[chain][0];
    end
  endtask

  // Find the shortest delay and polarity that explain the last COMPARED bits
  function automatic string observed(int chain, int cycles);
    for (int delay = 1; delay <= cycles - COMPARED; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = cycles - COMPARED + 1; cycle <= cycles && match; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - delay + 1][chain] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return $sformatf("%0d %s", delay, polarity ? "inverting" : "non-inverting");
        end
      end
    end
    return "none";
  endfunction

  initial begin
    int cycles;
    int failures;
    int mismatches;
    int first;
    int value_length;
    int value_invert;

    // Read each chain's length and polarity
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value_invert)) begin
        $display("scan_sim: no length or polarity for chain %0d", chain);
        $finish;
      end
      length[chain] = value_length;
      invert[chain] = value_invert[0];
      if (length[chain] + COMPARED > cycles) begin
        cycles = length[chain] + COMPARED;
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    if (cycles >= MAX_CYCLES) begin
      $display("scan_sim: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan_sim: shifting %0d cycles at %0.1f ns", cycles, SHIFT_PERIOD_NS);

    // Shift: read what each rising edge shifted out, then drive the next bit at the falling edge
    next_bits();
    sent[1] = scan_in;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      next_bits();
      sent[cycle + 1] = scan_in;
      if (cycle % 500 == 0) begin
        $display("scan_sim: cycle %0d, scan_out %b", cycle, scan_out);
      end
    end

    // Bit k in appears at scan_out after the chain's length in rising edges
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < length[chain] + COMPARED; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length[chain] + 1][chain] ^ invert[chain])) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (mismatches == 0) begin
        $display("CHAIN %0d length %0d %s: %0d bits match, PASS", chain, length[chain],
                 invert[chain] ? "inverting" : "non-inverting", COMPARED);
      end else begin
        failures++;
        $display("CHAIN %0d length %0d %s: %0d of %0d bits differ from cycle %0d, seen delay %s, FAIL", chain,
                 length[chain], invert[chain] ? "inverting" : "non-inverting", mismatches, COMPARED, first,
                 observed(chain, cycles));
      end
    end
    $display("scan_sim: done, %0d chains failed", failures);
    $finish;
  end

endmodule
