// Register ring node

module ring_node
  import cascabel_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  // register access
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_strobe,
  output logic [7:0]  write_address,
  output logic [15:0] write_data
);

  logic [2:0]  position;
  logic        addressed_now;
  logic        addressed;
  logic        is_write;
  logic [7:0]  register_number;
  logic [31:0] read_value;
  logic [7:0]  write_collect;
  logic [7:0]  out_byte;

  // Match the header byte
  assign addressed_now = (ring_in[5:0] == NODE_ID) && !ring_in[6];
  assign read_address = ring_in;

  // Track the byte position
  // A gap in ring_in_valid ends the packet, and the next valid byte starts
  // a new one.
  always_ff @(posedge clk) begin
    if (rst || !ring_in_valid || (position == 3'd5)) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // Capture the fields
  always_ff @(posedge clk) begin
    if (rst) begin
      addressed <= 1'b0;
      is_write <= 1'b0;
    end else if (ring_in_valid && (position == 3'd0)) begin
      addressed <= addressed_now;
      is_write <= ring_in[7];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && (position == 3'd1)) begin
      register_number <= ring_in;
      read_value <= read_data;
    end
    if (ring_in_valid && (position == 3'd4)) begin
      write_collect <= ring_in;
    end
  end

  // Write the register when byte 5 arrives
  // No writable register is wider than 16 bits, so bytes 2 and 3 of a write
  // are passed on and otherwise ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= ring_in_valid && (position == 3'd5) && addressed && is_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= register_number;
    write_data <= {write_collect, ring_in};
  end

  // Pass every byte on, one cycle later
  always_comb begin
    out_byte = ring_in;
    if (position == 3'd0) begin
      out_byte[6] = ring_in[6] || addressed_now;
    end else if (addressed && !is_write) begin
      case (position)
        3'd2: out_byte = read_value[31:24];
        3'd3: out_byte = read_value[23:16];
        3'd4: out_byte = read_value[15:8];
        3'd5: out_byte = read_value[7:0];
        default: out_byte = ring_in;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= out_byte;
      ring_out_valid <= ring_in_valid;
    end
  end

endmodule
