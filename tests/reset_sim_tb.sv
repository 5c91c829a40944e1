// Four-state reset testbench

// top under test: cascabel_dfs unless DUT names another
`ifndef DUT
`define DUT cascabel_dfs
`endif

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real CORE_PERIOD_NS = 0.892857;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_LENGTH_NS = 40.0;
  localparam real RUN_AFTER_NS = 1000.0;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n;
  logic        rst_fab_n;
  logic        rst_ring_n;

  logic [63:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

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
    .rpt_tready     (1'b1),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0)
  );

  // Run the three pin clocks
  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;
  always #(FAB_PERIOD_NS / 2.0) clk_fab = !clk_fab;
  always #(RING_PERIOD_NS / 2.0) clk_ring = !clk_ring;

  // Watch the control outputs
  localparam int OUTPUTS = 4;
  string       names [OUTPUTS] = '{"rpt_tvalid", "rpt_tlast", "ring_out_valid", "scan_out"};
  logic        watching = 1'b0;
  int          unknown_events [OUTPUTS];
  real         first_unknown_ns [OUTPUTS];
  real         last_unknown_ns [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] unknown_now();
    unknown_now[0] = $isunknown(rpt_tvalid);
    unknown_now[1] = $isunknown(rpt_tlast);
    unknown_now[2] = $isunknown(ring_out_valid);
    unknown_now[3] = $isunknown(scan_out);
  endfunction

  function automatic string value_text(int index);
    case (index)
      0: return $sformatf("%b", rpt_tvalid);
      1: return $sformatf("%b", rpt_tlast);
      2: return $sformatf("%b", ring_out_valid);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  task automatic sample_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown = unknown_now();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        if (unknown_events[index] == 0) begin
          first_unknown_ns[index] = $realtime;
        end
        unknown_events[index]++;
        last_unknown_ns[index] = $realtime;
      end
    end
  endtask

  always @(rpt_tvalid or rpt_tlast or ring_out_valid or scan_out) begin
    if (watching) begin
      #0 sample_outputs();
    end
  end

  always @(posedge clk_core or posedge clk_fab or posedge clk_ring) begin
    if (watching) begin
      sample_outputs();
    end
  end

  // Count the divided clocks' edges
  int half_edges = 0;
  int qtr_edges = 0;

  always @(posedge dut.clk_half) half_edges++;
  always @(posedge dut.clk_qtr) qtr_edges++;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_events[index] = 0;
    end

    // Assert every reset pin from power-up for its minimum length
    // The pins go from unknown to low at time 0, before any clock edge, so no
    // register sees an edge with an unknown reset and takes its else branch.
    $display("reset_sim: %0.1f ns, resets asserted for %0.1f ns", $realtime, RESET_LENGTH_NS);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("reset_sim: %0.1f ns, resets released, watching the outputs", $realtime);

    // Check from the release on
    watching = 1'b1;
    sample_outputs();
    for (int step = 1; step <= 4; step++) begin
      #(RUN_AFTER_NS / 4.0);
      $display("reset_sim: %0.1f ns, rpt_tvalid %b rpt_tlast %b ring_out_valid %b scan_out %b",
               $realtime, rpt_tvalid, rpt_tlast, ring_out_valid, scan_out);
    end

    // Show that every domain ran and left reset
    $display("reset_sim: clk_half rose %0d times, clk_qtr %0d times", half_edges, qtr_edges);
    $display("reset_sim: domain resets core %b half %b qtr %b fab %b ring %b", dut.core_rst, dut.half_rst,
             dut.qtr_rst, dut.fab_rst, dut.ring_rst);

    // Report each output's state
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_events[index] == 0) begin
        $display("OUTPUT %-15s known from the release on, now %s", names[index], value_text(index));
      end else begin
        $display("OUTPUT %-15s UNKNOWN %0d times between %0.3f and %0.3f ns, now %s", names[index],
                 unknown_events[index], first_unknown_ns[index], last_unknown_ns[index], value_text(index));
      end
    end
    $display("reset_sim: done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
