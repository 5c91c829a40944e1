// Clocks and resets

module clock_reset (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       clk_fab,
  input  logic       rst_fab_n,
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  logic       scan_mode,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       core_rst,
  output logic       half_rst,
  output logic       qtr_rst,
  output logic       fab_rst,
  output logic       fab_core_rst,
  output logic       ring_rst,
  output logic [1:0] core_phase
);

  logic core_sync_rst;
  logic core_release;
  logic half_divided;
  logic qtr_divided;
  logic qtr_toggle;
  logic half_shift;
  logic qtr_shift;

  // Synchronize the core reset pin
  reset_sync #(
    .STAGES (2)
  ) u_core_sync (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .rst     (core_sync_rst)
  );

  assign core_release = !core_sync_rst;

  // Divide by two and by four
  // Both flip-flops are held set while the synchronizer is in reset, which
  // drives QN low, so the divided clocks start low and their first rising
  // edge is the clk_core edge after the synchronizer releases.
  DFFASRHQNx1_ASAP7_75t_L u_half_divider (
    .CLK    (clk_core),
    .D      (half_divided),
    .RESETN (1'b1),
    .SETN   (core_release),
    .QN     (half_divided)
  );

  XOR2xp5_ASAP7_75t_R u_qtr_toggle (
    .A (qtr_divided),
    .B (half_divided),
    .Y (qtr_toggle)
  );

  DFFASRHQNx1_ASAP7_75t_L u_qtr_divider (
    .CLK    (clk_core),
    .D      (qtr_toggle),
    .RESETN (1'b1),
    .SETN   (core_release),
    .QN     (qtr_divided)
  );

  // Delay the shift clocks to match the dividers
  clock_delay u_half_delay (
    .clk_in  (clk_core),
    .clk_out (half_shift)
  );

  clock_delay u_qtr_delay (
    .clk_in  (clk_core),
    .clk_out (qtr_shift)
  );

  // Select the scan clocks
  clock_mux u_half_mux (
    .clk_func     (half_divided),
    .clk_shift    (half_shift),
    .select_shift (scan_mode),
    .clk_out      (clk_half)
  );

  clock_mux u_qtr_mux (
    .clk_func     (qtr_divided),
    .clk_shift    (qtr_shift),
    .select_shift (scan_mode),
    .clk_out      (clk_qtr)
  );

  // Hold the related domains in reset until edge 11
  // Counting from the first clk_core edge that samples the pin high, the
  // synchronizer releases at edge 2 and both divided clocks first rise at
  // edge 3. Each chain below then shifts in one stage per edge of its own
  // clock, so all three domain resets fall together at edge 11. The half and
  // quarter chains are cleared by the pin itself, like the other domains.
  // Their clocks stand still from the pin's fall until edge 3, so their
  // release still follows the divided clocks.
  reset_sync #(
    .STAGES (9)
  ) u_core_hold (
    .clk     (clk_core),
    .reset_n (core_release),
    .rst     (core_rst)
  );

  reset_sync #(
    .STAGES (5)
  ) u_half_sync (
    .clk     (clk_half),
    .reset_n (rst_core_n),
    .rst     (half_rst)
  );

  reset_sync #(
    .STAGES (3)
  ) u_qtr_sync (
    .clk     (clk_qtr),
    .reset_n (rst_core_n),
    .rst     (qtr_rst)
  );

  // Count the core phase
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_phase <= 2'd0;
    end else begin
      core_phase <= core_phase + 2'd1;
    end
  end

  // Synchronize the fabric and ring reset pins
  reset_sync #(
    .STAGES (2)
  ) u_fab_sync (
    .clk     (clk_fab),
    .reset_n (rst_fab_n),
    .rst     (fab_rst)
  );

  // The core reset on clk_fab, which asserts with the pin and idles the
  // report FIFO's reader at once
  reset_sync #(
    .STAGES (2)
  ) u_fab_core_sync (
    .clk     (clk_fab),
    .reset_n (rst_core_n),
    .rst     (fab_core_rst)
  );

  reset_sync #(
    .STAGES (2)
  ) u_ring_sync (
    .clk     (clk_ring),
    .reset_n (rst_ring_n),
    .rst     (ring_rst)
  );

endmodule
