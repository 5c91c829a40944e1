// Report FIFO, clk_qtr to clk_fab

module report_fifo (
  // write side, clk_qtr
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_en,
  input  logic [63:0] write_data,
  output logic        write_full,
  output logic        write_flush,
  output logic        lost_valid,
  output logic [3:0]  lost_words,
  // read side, clk_fab
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_core_rst,   // the core reset on read_clk, asserted with the pin
  input  logic        read_en,
  output logic [63:0] read_data,
  output logic        read_empty,
  output logic        read_idle
);

  typedef enum logic [1:0] {
    FLUSH_NONE,
    FLUSH_SETTLE,
    FLUSH_ACK
  } flush_state_t;

  logic [63:0]  memory [8];

  logic [3:0]   write_binary;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray_seen;
  logic [3:0]   read_binary_seen;
  logic         read_rst_seen;
  flush_state_t flush_state;
  logic [1:0]   settle;
  logic         flush_ack;
  logic         push;

  logic [3:0]   read_binary;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_seen;
  logic [3:0]   write_binary_seen;
  logic         write_rst_seen;
  logic         flush_ack_seen;
  logic         realign_pending;
  logic         pop;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Bring each side's pointer and reset across
  sync_bits #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  sync_bits u_read_rst_sync (
    .clk      (write_clk),
    .data_in  (read_rst),
    .data_out (read_rst_seen)
  );

  sync_bits #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  sync_bits u_write_rst_sync (
    .clk      (read_clk),
    .data_in  (write_rst),
    .data_out (write_rst_seen)
  );

  sync_bits u_flush_ack_sync (
    .clk      (read_clk),
    .data_in  (flush_ack),
    .data_out (flush_ack_seen)
  );

  assign read_binary_seen = from_gray(read_gray_seen);
  assign write_binary_seen = from_gray(write_gray_seen);

  // Write side
  assign write_full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_flush = write_rst || read_rst_seen || (flush_state != FLUSH_NONE);
  assign push = write_en && !write_full && !write_flush;

  always_ff @(posedge write_clk) begin
    if (push) begin
      memory[write_binary[2:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= to_gray(write_binary + 4'd1);
    end
  end

  // Count the words lost to a read-side reset
  // Writes stop as soon as the reset is seen. The read pointer froze when the
  // reset asserted, but its synchronizer may trail the reset's by a cycle, so
  // the count waits two cycles. Only then does the acknowledge let the read
  // side jump to the write pointer, and the flush ends once that jump is seen.
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      flush_state <= FLUSH_NONE;
      settle <= '0;
      flush_ack <= 1'b0;
      lost_valid <= 1'b0;
      lost_words <= '0;
    end else begin
      lost_valid <= 1'b0;
      case (flush_state)
        FLUSH_NONE: begin
          settle <= '0;
          if (read_rst_seen) begin
            flush_state <= FLUSH_SETTLE;
          end
        end
        FLUSH_SETTLE: begin
          settle <= settle + 2'd1;
          if (settle == 2'd1) begin
            lost_valid <= 1'b1;
            lost_words <= write_binary - read_binary_seen;
            flush_ack <= 1'b1;
            flush_state <= FLUSH_ACK;
          end
        end
        default: begin
          if (!read_rst_seen && (read_gray_seen == write_gray)) begin
            flush_ack <= 1'b0;
            flush_state <= FLUSH_NONE;
          end
        end
      endcase
    end
  end

  // Read side
  assign read_data = memory[read_binary[2:0]];
  assign read_empty = read_gray == write_gray_seen;
  // The reader stops as soon as the core reset asserts, not two edges later
  // when write_rst_seen follows it, so no word leaves after the assertion.
  assign read_idle = read_rst || read_core_rst || write_rst_seen || realign_pending;
  assign pop = read_en && !read_empty && !read_idle;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      realign_pending <= 1'b1;
    end else if (write_rst_seen || flush_ack_seen) begin
      realign_pending <= 1'b0;
    end
  end

  // Empty the FIFO from this end
  // After a core reset the write pointer restarts at zero. After a fabric
  // reset the writer keeps its pointer and this end catches up to it.
  always_ff @(posedge read_clk) begin
    if (write_rst_seen) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if ((read_rst || realign_pending) && flush_ack_seen) begin
      read_binary <= write_binary_seen;
      read_gray <= write_gray_seen;
    end else if (pop) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= to_gray(read_binary + 4'd1);
    end
  end

endmodule
