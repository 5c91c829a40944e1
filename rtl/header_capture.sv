// Header capture and hand-off

module header_capture (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                half_edge,
  input  logic [63:0]         hdr_data,
  input  logic                hdr_valid,
  input  logic                hdr_first,
  input  logic                hdr_last,
  input  logic [7:0]          hdr_age,
  input  logic [15:0]         port_frame,
  input  logic                port_frame_old,
  output logic [24*64-1:0]    capture_buffer,
  output logic [15:0]         header_frame,
  output logic [7:0]          header_age,
  output logic                decode_request,
  input  logic                decode_done,
  input  logic                decode_drop,
  input  logic [15:0]         span_start,
  input  logic [15:0]         span_end,
  input  logic [7:0]          span_mask,
  input  logic                slot_waiting,
  output logic                last_beat,
  output logic                slot_request,
  output logic [15:0]         slot_start,
  output logic [15:0]         slot_end,
  output logic [7:0]          slot_mask,
  output logic                slot_blank,
  output logic                header_drop
);

  localparam int BEATS = 24;

  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_first;
  logic        pin_last;
  logic [7:0]  pin_age;

  logic        capturing;
  logic        busy;
  logic [4:0]  beat_count;
  logic        header_blank;
  logic        start_wait;
  logic        done_seen;
  logic [2:0]  drops_owed;

  logic        new_header;
  logic        interrupted;
  logic        busy_drop;
  logic        beat_zero;
  logic        next_beat;
  logic        final_beat;
  logic        framing_error;
  logic        take;
  logic        take_drop;
  logic [2:0]  drop_events;
  logic [2:0]  drops_total;

  // Register the header pins
  always_ff @(posedge clk) begin
    pin_data  <= hdr_data;
    pin_valid <= hdr_valid;
    pin_first <= hdr_first;
    pin_last  <= hdr_last;
    pin_age   <= hdr_age;
  end

  // Classify the registered beat
  // A first beat that interrupts a capture drops the old header and starts
  // a new one, because only the capture, not the decoder, was busy.
  assign new_header    = pin_valid && pin_first;
  assign interrupted   = new_header && capturing;
  assign busy_drop     = new_header && !capturing && busy;
  assign beat_zero     = new_header && (capturing || !busy);
  assign next_beat     = pin_valid && !pin_first && capturing;
  assign final_beat    = beat_count == 5'(BEATS - 1);
  assign last_beat     = next_beat && pin_last && final_beat;
  assign framing_error = (beat_zero && pin_last) || (next_beat && (pin_last != final_beat));

  // Track the header in progress
  always_ff @(posedge clk) begin
    if (core_rst) begin
      capturing  <= 1'b0;
      busy       <= 1'b0;
      beat_count <= '0;
    end else begin
      if (beat_zero) begin
        capturing  <= !pin_last;
        busy       <= !pin_last;
        beat_count <= 5'd1;
      end else if (next_beat) begin
        beat_count <= beat_count + 5'd1;
        if (pin_last || final_beat) begin
          capturing <= 1'b0;
          busy      <= last_beat;
        end
      end
      if (take) begin
        busy <= 1'b0;
      end
    end
  end

  // Store the beats
  // Six clock gates each serve four beats of the buffer, 256 flip-flops, and
  // the first also the start frame, the age and the early start. A gate is
  // on when one of its beats loads and while the core is in reset; the
  // beats keep their load enables, so an extra edge loads nothing new.
  localparam int GROUPS = BEATS / 4;

  logic [GROUPS-1:0] capture_enable;
  logic [GROUPS-1:0] capture_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_capture
    assign capture_enable[g] = ((g == 0) && beat_zero)
                               || (next_beat && (beat_count[4:2] == 3'(g)))
                               || core_rst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[g]),
      .test_enable (scan_en),
      .gclk        (capture_clk[g])
    );

    always_ff @(posedge capture_clk[g]) begin
      for (int beat = 4 * g; beat < 4 * g + 4; beat++) begin
        if (beat == 0) begin
          if (beat_zero) capture_buffer[63:0] <= pin_data;
        end else if (next_beat && (beat_count == 5'(beat))) begin
          capture_buffer[64*beat +: 64] <= pin_data;
        end
      end
    end
  end

  // Note the start frame, the age and an early start
  always_ff @(posedge capture_clk[0]) begin
    if (beat_zero) begin
      header_frame <= port_frame;
      header_age   <= pin_age;
      header_blank <= !port_frame_old && ({8'd0, pin_age} > port_frame);
    end
  end

  // Request the decode
  // The request changes only at clk_core edges where clk_half does not rise,
  // so the decoder never samples it in the cycle that it changes.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_wait     <= 1'b0;
      decode_request <= 1'b0;
    end else begin
      start_wait <= (last_beat || start_wait) && half_edge;
      if ((last_beat || start_wait) && !half_edge) begin
        decode_request <= 1'b1;
      end
      if (take) begin
        decode_request <= 1'b0;
      end
    end
  end

  // Sample the result at a clk_half edge and take it at the next core edge.
  // A result that writes a slot waits while the template builder still holds
  // an earlier slot request, so the decoder stays busy and the request is
  // never overwritten. A dropped result is taken at once.
  assign take      = !half_edge && decode_request && done_seen && (decode_drop || !slot_waiting);
  assign take_drop = take && decode_drop;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      done_seen <= 1'b0;
    end else if (half_edge) begin
      done_seen <= decode_done;
    end
  end

  // Hand the span to the template builder
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_request <= 1'b0;
      slot_start   <= '0;
      slot_end     <= '0;
      slot_mask    <= '0;
      slot_blank   <= 1'b0;
    end else begin
      slot_request <= take && !decode_drop;
      if (take && !decode_drop) begin
        slot_start <= span_start;
        slot_end   <= span_end;
        slot_mask  <= span_mask;
        slot_blank <= header_blank;
      end
    end
  end

  // Count drops, one pulse each
  // An interrupted capture and an immediately ended new header, or a busy
  // drop and a decoded drop, can meet in one cycle, so drops queue here.
  assign drop_events = 3'(interrupted) + 3'(busy_drop) + 3'(framing_error) + 3'(take_drop);
  assign drops_total = drops_owed + drop_events;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drops_owed  <= '0;
      header_drop <= 1'b0;
    end else begin
      header_drop <= drops_total != 3'd0;
      drops_owed  <= drops_total - 3'(drops_total != 3'd0);
    end
  end

endmodule
