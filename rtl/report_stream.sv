// Report stream

module report_stream (
  input  logic        clk_qtr,
  input  logic        qtr_rst,
  input  logic        clk_fab,
  input  logic        fab_rst,
  input  logic        fab_core_rst,
  // queue read port
  output logic        queue_read,
  output logic [7:0]  queue_read_address,
  input  logic        queue_read_grant,
  input  logic [63:0] queue_read_data,
  output logic [8:0]  queue_head,
  input  logic [8:0]  queue_tail,
  // AXI4-Stream master
  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready,
  // counter
  output logic [15:0] fifo_lost
);

  logic [8:0]  fetch;
  logic        read_pending;
  logic        hold_valid;
  logic [63:0] hold_record;
  logic        fifo_write;
  logic        fifo_full;
  logic        fifo_flush;
  logic        lost_valid;
  logic [3:0]  lost_words;
  logic [63:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_idle;
  logic        load;

  // Read the queue into the hold register
  // A record keeps its queue word until it enters the FIFO, so the hold
  // register is part of the queue's 256 and survives a fabric reset.
  assign fifo_write = hold_valid && !fifo_full && !fifo_flush;
  assign queue_read = !qtr_rst && !fifo_flush && !read_pending && (!hold_valid || fifo_write) && (fetch != queue_tail);
  assign queue_read_address = fetch[7:0];

  always_ff @(posedge clk_qtr) begin
    if (qtr_rst) begin
      fetch <= '0;
      queue_head <= '0;
      read_pending <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_pending <= queue_read_grant;
      if (queue_read_grant) begin
        fetch <= fetch + 9'd1;
      end
      if (fifo_write) begin
        queue_head <= queue_head + 9'd1;
      end
      if (read_pending) begin
        hold_valid <= 1'b1;
      end else if (fifo_write) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (read_pending) begin
      hold_record <= queue_read_data;
    end
  end

  // Cross to clk_fab
  report_fifo u_fifo (
    .write_clk   (clk_qtr),
    .write_rst   (qtr_rst),
    .write_en    (fifo_write),
    .write_data  (hold_record),
    .write_full  (fifo_full),
    .write_flush (fifo_flush),
    .lost_valid  (lost_valid),
    .lost_words  (lost_words),
    .read_clk    (clk_fab),
    .read_rst    (fab_rst),
    .read_core_rst (fab_core_rst),
    .read_en     (load),
    .read_data   (fifo_data),
    .read_empty  (fifo_empty),
    .read_idle   (fifo_idle)
  );

  // Count words lost to a fabric reset
  always_ff @(posedge clk_qtr) begin
    if (qtr_rst) begin
      fifo_lost <= '0;
    end else if (lost_valid) begin
      fifo_lost <= fifo_lost + 16'(lost_words);
    end
  end

  // Offer records on the output register
  // Only the fabric reset clears it, so an offered record holds through a
  // core reset until rpt_tready takes it.
  assign load = !fifo_idle && !fifo_empty && (!rpt_tvalid || rpt_tready);

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      rpt_tvalid <= 1'b0;
    end else if (load) begin
      rpt_tvalid <= 1'b1;
    end else if (rpt_tready) begin
      rpt_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      rpt_tdata <= '0;
    end else if (load) begin
      rpt_tdata <= fifo_data;
    end
  end

  assign rpt_tlast = rpt_tdata[0];

endmodule
