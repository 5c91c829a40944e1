// Packet duration and span

module duration_divider (
  input  logic        clk,
  input  logic        half_rst,
  input  logic        start,
  input  logic [2:0]  rate,
  input  logic [11:0] length,
  input  logic [15:0] header_frame,
  input  logic [7:0]  header_age,
  output logic        span_valid,
  output logic        age_drop,
  output logic [15:0] span_start,
  output logic [15:0] span_end
);

  import cascabel_pkg::MAX_AGE;

  localparam int QUOTIENT_BITS = 11;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    ROUND,
    SCALE,
    SPAN
  } phase_t;

  phase_t      phase;
  logic [3:0]  count;
  logic [15:0] remainder;
  logic [17:0] divisor;
  logic [10:0] quotient;
  logic [10:0] symbols;
  logic [12:0] frame_eighths;
  logic [15:0] frame_copy;
  logic [7:0]  age_copy;
  logic [7:0]  bits_per_symbol;

  // Look up N_DBPS from R1 to R3
  // R4 is set in every passing subchannel.
  always_comb begin
    case (rate)
      3'b011:  bits_per_symbol = 8'd24;
      3'b111:  bits_per_symbol = 8'd36;
      3'b010:  bits_per_symbol = 8'd48;
      3'b110:  bits_per_symbol = 8'd72;
      3'b001:  bits_per_symbol = 8'd96;
      3'b101:  bits_per_symbol = 8'd144;
      3'b000:  bits_per_symbol = 8'd192;
      default: bits_per_symbol = 8'd216;
    endcase
  end

  // Step the sequence
  always_ff @(posedge clk) begin
    if (half_rst) begin
      phase      <= IDLE;
      count      <= '0;
      span_valid <= 1'b0;
    end else begin
      span_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DIVIDE;
            count <= 4'(QUOTIENT_BITS - 1);
          end
        end
        DIVIDE: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            phase <= ROUND;
          end
        end
        ROUND: begin
          phase <= SCALE;
        end
        SCALE: begin
          phase <= SPAN;
        end
        default: begin
          phase      <= IDLE;
          span_valid <= 1'b1;
        end
      endcase
    end
  end

  // Divide 22 + 8 LENGTH by N_DBPS, one quotient bit a cycle
  // The quotient is below 2^11 for every LENGTH and rate, so the divisor
  // starts shifted by ten places.
  always_ff @(posedge clk) begin
    if ((phase == IDLE) && start) begin
      remainder <= 16'd22 + {1'b0, length, 3'b000};
      divisor   <= {bits_per_symbol, 10'd0};
      quotient  <= '0;
    end else if (phase == DIVIDE) begin
      if ({2'd0, remainder} >= divisor) begin
        remainder <= remainder - divisor[15:0];
        quotient  <= {quotient[9:0], 1'b1};
      end else begin
        quotient  <= {quotient[9:0], 1'b0};
      end
      divisor <= divisor >> 1;
    end
  end

  // Copy the start frame and age, then form the span
  always_ff @(posedge clk) begin
    if ((phase == IDLE) && start) begin
      frame_copy <= header_frame;
      age_copy   <= header_age;
    end
    if (phase == ROUND) begin
      symbols    <= quotient + 11'(remainder != 16'd0);
      span_start <= frame_copy - 16'(age_copy);
      age_drop   <= age_copy > 8'(MAX_AGE);
    end
    // The span of 201 + 40 N_SYM frames always ends in 3'b001, so only its upper
    // bits are registered.
    if (phase == SCALE) begin
      frame_eighths <= 13'd25 + {symbols, 2'd0} + {2'd0, symbols};
    end
    if (phase == SPAN) begin
      span_end <= span_start + {frame_eighths, 3'b001};
    end
  end

endmodule
