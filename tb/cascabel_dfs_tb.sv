// Cascabel-DFS top-level testbench

`timescale 1ns / 1ps

module cascabel_dfs_tb;

  import cascabel_pkg::*;

  localparam int SAMPLE_DEPTH = 1 << 19;
  localparam int HEADER_DEPTH = 1 << 15;
  localparam int RECORD_DEPTH = 1 << 14;
  localparam int SCRIPT_DEPTH = 1 << 12;
  localparam int MAX_ERRORS = 20;

  // case folder and ID of revision 2
  localparam string CASES = "tests/cases";
  localparam logic [31:0] EXPECTED_ID = 32'hDF5C0202;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WATCHDOG = 8'h01;
  localparam logic [7:0] OP_WAIT_PS = 8'h02;
  localparam logic [7:0] OP_WAIT_CYCLE = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_SAMPLES = 8'h05;
  localparam logic [7:0] OP_HEADERS = 8'h06;
  localparam logic [7:0] OP_TREADY = 8'h07;
  localparam logic [7:0] OP_RING_WRITE = 8'h08;
  localparam logic [7:0] OP_RING_READ = 8'h09;
  localparam logic [7:0] OP_EXPECT = 8'h0A;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h0B;
  localparam logic [7:0] OP_ACCOUNT = 8'h0C;
  localparam logic [7:0] OP_POLL = 8'h0D;
  localparam logic [7:0] OP_FIGURES = 8'h0E;
  localparam logic [7:0] OP_PRINT = 8'h0F;
  localparam logic [7:0] OP_WAIT_OFFER = 8'h10;
  localparam logic [7:0] OP_WAIT_TRANSFER = 8'h11;
  localparam logic [7:0] OP_RING_RAW = 8'h12;
  localparam logic [7:0] OP_RING_WRITE_READ = 8'h13;
  localparam logic [7:0] OP_WAIT_CONFIG = 8'h14;
  localparam logic [7:0] OP_WAIT_SAMPLES = 8'h15;
  localparam logic [7:0] OP_WAIT_HEADERS = 8'h16;
  localparam logic [7:0] OP_WAIT_SLOTS = 8'h17;
  localparam logic [7:0] OP_RING_FIRST = 8'h18;
  localparam logic [7:0] OP_RELEASE = 8'h19;
  localparam logic [7:0] OP_SCAN_MODE = 8'h1A;
  localparam logic [7:0] OP_SLOT_LATENCY = 8'h1B;
  localparam logic [7:0] OP_SAMPLES_AT = 8'h1C;
  localparam logic [7:0] OP_OLD_RECORDS = 8'h1D;

  // ring packet byte 0
  localparam logic [7:0] RING_READ_REQUEST = {2'b00, NODE_ID};
  localparam logic [7:0] RING_WRITE_REQUEST = {2'b10, NODE_ID};

  // header descriptor outcome of a dropped header
  localparam logic [1:0] OUTCOME_DROPPED = 2'd0;

  // run selection, read by the sequencer at time 0
  // A list of cases in +test=, separated by commas, runs them in turn.
  localparam int MAX_CASES = 8;
  string test_name;
  string cases;
  real core_period = 0.892857;

  // ports
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [23:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [1:0] smp_ant = '0;
  logic [63:0] hdr_data = '0;
  logic hdr_valid = 1'b0;
  logic hdr_first = 1'b0;
  logic hdr_last = 1'b0;
  logic [7:0] hdr_age = '0;
  logic [63:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tlast;
  logic rpt_tready = 1'b0;
  logic [7:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  cascabel_dfs dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ant(smp_ant),
    .hdr_data(hdr_data),
    .hdr_valid(hdr_valid),
    .hdr_first(hdr_first),
    .hdr_last(hdr_last),
    .hdr_age(hdr_age),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tlast(rpt_tlast),
    .rpt_tready(rpt_tready),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) $display("ERROR limit reached, later errors are counted only");
  endtask

  function automatic string stamp();
    return $sformatf("[%9.3f us]", $realtime / 1000.0);
  endfunction

  // clocks
  // Each edge is placed at its absolute time, so that rounding to the
  // 1 ps precision never accumulates into the period.
  real core_next_edge = 0.31;
  real core_last_rise = 0.0;
  real fab_next_edge = 0.77;
  real fab_last_rise = 0.0;
  real ring_next_edge = 3.3;
  real ring_last_rise = 0.0;

  initial begin
    #0.001;
    forever begin
      #(core_next_edge - $realtime);
      clk_core = ~clk_core;
      if (clk_core) core_last_rise = $realtime;
      core_next_edge = core_next_edge + core_period / 2.0;
    end
  end

  initial begin
    forever begin
      #(fab_next_edge - $realtime);
      clk_fab = ~clk_fab;
      if (clk_fab) fab_last_rise = $realtime;
      fab_next_edge = fab_next_edge + 1.0;
    end
  end

  initial begin
    forever begin
      #(ring_next_edge - $realtime);
      clk_ring = ~clk_ring;
      if (clk_ring) ring_last_rise = $realtime;
      ring_next_edge = ring_next_edge + 5.0;
    end
  end

  // edge counters
  // Edge 1 of a domain is its first rising edge that samples the reset pin high.
  int core_edge = 0;
  int fab_edge = 0;
  int ring_edge = 0;
  longint core_ticks = 0;
  longint ring_ticks = 0;

  always @(posedge clk_core) begin
    core_ticks <= core_ticks + 1;
    if (!rst_core_n) core_edge <= 0;
    else core_edge <= core_edge + 1;
  end

  always @(posedge clk_fab) begin
    if (!rst_fab_n) fab_edge <= 0;
    else fab_edge <= fab_edge + 1;
  end

  always @(posedge clk_ring) begin
    ring_ticks <= ring_ticks + 1;
    if (!rst_ring_n) ring_edge <= 0;
    else ring_edge <= ring_edge + 1;
  end

  function automatic int model_cycle();
    return core_edge - 11;
  endfunction

  // stimulus and expectations
  logic [31:0] sample_word [SAMPLE_DEPTH];
  logic [63:0] header_word [HEADER_DEPTH];
  logic [63:0] record_word [RECORD_DEPTH];
  logic [63:0] script_word [SCRIPT_DEPTH];

  // resets
  // A pin changes at least 60 ps away from its own clock's rising edges, so
  // that the bench's edge count and the synchronizer agree on edge 1.
  function automatic real rise_distance(input real last_rise, input real period);
    real since;
    since = $realtime - last_rise;
    while (since >= period) since = since - period;
    return (since < period - since) ? since : period - since;
  endfunction

  task automatic avoid_edge(input real last_rise, input real period);
    if (rise_distance(last_rise, period) < 0.06) #0.12;
  endtask

  int core_resets = 0;
  int fab_resets = 0;
  int ring_resets = 0;

  // sample driver
  int sample_index = 0;
  int sample_first = 0;
  int sample_stop = 0;
  int sample_due = 0;
  int sample_standard = 0;
  bit sample_on = 1'b0;
  bit sample_loop = 1'b0;
  bit sample_junk = 1'b0;
  int sample_start_cycle = 0;
  int sample_frame_first = 0;
  int sample_frame_last = 0;
  int sample_frames = 0;

  function automatic int sample_gap(input logic [3:0] code);
    if (code != 4'd0) return int'(code);
    return (sample_standard % 4 == 3) ? 4 : 1;
  endfunction

  always @(posedge clk_core) begin
    int upcoming;
    logic [31:0] word;
    upcoming = core_edge - 9;
    smp_valid <= 1'b0;
    smp_ant <= 2'd0;
    smp_data <= 24'h5a5a5a;
    if (!rst_core_n || upcoming < 0) begin
      if (sample_junk) begin
        smp_valid <= 1'b1;
        smp_ant <= 2'd0;
        smp_data <= 24'h7ff801;
      end
    end else if (sample_on && upcoming > sample_due) begin
      fail($sformatf("sample %0d due at cycle %0d was started late", sample_index, sample_due));
      sample_on = 1'b0;
    end else if (sample_on && upcoming == sample_due) begin
      word = sample_word[sample_index];
      sample_junk = 1'b0;
      smp_valid <= 1'b1;
      smp_data <= word[23:0];
      smp_ant <= word[25:24];
      if ((sample_index - sample_first) % 64 == 0) begin
        if (sample_frames == 0) sample_frame_first = upcoming;
        sample_frame_last = upcoming;
        sample_frames++;
        if (sample_frames % 100 == 0) $display("%s frame %0d of the sample stream", stamp(), sample_frames);
      end
      sample_index++;
      if (sample_index == sample_stop) begin
        if (sample_loop) sample_index = sample_first;
        else sample_on = 1'b0;
      end
      if (sample_on) begin
        word = sample_word[sample_index];
        sample_due = sample_due + sample_gap(word[31:28]);
        if (word[31:28] == 4'd0) sample_standard++;
      end
    end
  end

  task automatic start_samples(input int first, input int count, input bit loop, input bit junk);
    sample_index = first;
    sample_first = first;
    sample_stop = first + count;
    sample_loop = loop;
    sample_junk = junk;
    sample_standard = 0;
    sample_frames = 0;
    sample_due = sample_start_cycle + int'(sample_word[first][31:28]);
    sample_start_cycle = 0;
    sample_on = (count > 0);
  endtask

  // header driver
  // A descriptor word is followed by its beats: [31:0] cycle of beat 0,
  // [39:32] hdr_age, [47:40] beats, [55:48] idle cycles between beats,
  // [61:56] beat carrying hdr_last (63 for none), [63:62] expected outcome.
  int header_index = 0;
  int header_left = 0;
  int header_beat = 0;
  int header_due = 0;
  bit header_on = 1'b0;
  bit header_junk = 1'b0;
  int headers_sent = 0;
  int headers_expect_slot = 0;
  int header_slot_queue [1024];
  int header_last_cycle [1024];

  always @(posedge clk_core) begin
    int upcoming;
    logic [63:0] descriptor;
    upcoming = core_edge - 9;
    hdr_valid <= 1'b0;
    hdr_first <= 1'b0;
    hdr_last <= 1'b0;
    hdr_data <= 64'hc3c3_3c3c_a5a5_5a5a;
    hdr_age <= 8'hff;
    if (!rst_core_n || upcoming < 0) begin
      if (header_junk) begin
        hdr_valid <= 1'b1;
        hdr_first <= 1'b1;
        hdr_age <= 8'd0;
        hdr_data <= 64'hffff_0000_ffff_0000;
      end
    end else if (header_on && upcoming > header_due) begin
      fail($sformatf("header beat due at cycle %0d was started late", header_due));
      header_on = 1'b0;
    end else if (header_on && upcoming == header_due) begin
      descriptor = header_word[header_index];
      header_junk = 1'b0;
      hdr_valid <= 1'b1;
      hdr_first <= (header_beat == 0);
      hdr_last <= (header_beat == int'(descriptor[61:56]));
      hdr_data <= header_word[header_index + 1 + header_beat];
      hdr_age <= (header_beat == 0) ? descriptor[39:32] : ~descriptor[39:32];
      header_beat++;
      if (header_beat == int'(descriptor[47:40])) begin
        if (headers_sent < 1024) header_last_cycle[headers_sent] = upcoming;
        if (descriptor[63:62] != OUTCOME_DROPPED && headers_expect_slot < 1024) begin
          header_slot_queue[headers_expect_slot] = headers_sent;
          headers_expect_slot++;
        end
        headers_sent++;
        header_index = header_index + 1 + int'(descriptor[47:40]);
        header_beat = 0;
        header_left--;
        if (header_left == 0) header_on = 1'b0;
        else header_due = int'(header_word[header_index][31:0]);
      end else begin
        header_due = upcoming + 1 + int'(descriptor[55:48]);
      end
    end
  end

  task automatic start_headers(input int first, input int count, input bit junk);
    header_index = first;
    header_left = count;
    header_beat = 0;
    header_junk = junk;
    headers_sent = 0;
    headers_expect_slot = 0;
    header_due = int'(header_word[first][31:0]);
    header_on = (count > 0);
  endtask

  // stop the drivers at a core reset
  always @(negedge rst_core_n) begin
    sample_on = 1'b0;
    header_on = 1'b0;
  end

  // report sink
  // tready modes: 0 always high, 1 always low, 2 random with probability
  // [15:8]/256, 3 high for [31:16] cycles then low for [47:32] cycles.
  logic [7:0] ready_mode = 8'd0;
  logic [7:0] ready_chance = 8'd128;
  int ready_on_cycles = 1;
  int ready_off_cycles = 1;
  int ready_count = 0;
  logic [31:0] ready_lfsr = 32'h1d87_2b41;

  always @(posedge clk_fab) begin
    ready_lfsr <= {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    case (ready_mode)
      8'd0: rpt_tready <= 1'b1;
      8'd1: rpt_tready <= 1'b0;
      8'd2: rpt_tready <= (ready_lfsr[7:0] < ready_chance);
      default: begin
        ready_count = (ready_count + 1) % (ready_on_cycles + ready_off_cycles);
        rpt_tready <= (ready_count < ready_on_cycles);
      end
    endcase
  end

  // record matching
  // After a core reset, only the record offered at the reset may still leave
  // from the old epoch. After a fab reset, up to nine records may be missing
  // before the next one.
  int expect_base = 0;
  int expect_count = 0;
  int expect_pointer = 0;
  int old_base = 0;
  int old_count = 0;
  int old_pointer = 0;
  bit old_open = 1'b0;
  bit skip_open = 1'b0;
  int received = 0;
  int received_epoch = 0;
  int skipped_epoch = 0;
  int offered_lost_epoch = 0;
  int old_after_reset = 0;
  longint transfers = 0;

  task automatic take_record(input logic [63:0] record);
    bit matched;
    matched = 1'b0;
    received++;
    // The clk_core edge count restarts only at the first edge in reset, so
    // the old epoch closes by it only once the reset has been released.
    if (old_open && rst_core_n && core_edge > 28000) old_open = 1'b0;
    if (old_open && old_pointer < old_count && record == record_word[old_base + old_pointer]) begin
      old_pointer++;
      old_after_reset++;
      matched = 1'b1;
      $display("%s record %h of the epoch before the core reset", stamp(), record);
      if (old_after_reset > 1)
        fail("more records left after rst_core_n than the one offered at it");
    end else if (expect_pointer < expect_count && record == record_word[expect_base + expect_pointer]) begin
      expect_pointer++;
      received_epoch++;
      old_open = 1'b0;
      matched = 1'b1;
    end else if (skip_open) begin
      for (int skip = 1; skip <= 9 && !matched; skip++) begin
        if (expect_pointer + skip < expect_count && record == record_word[expect_base + expect_pointer + skip]) begin
          $display("%s %0d records lost to rst_fab_n", stamp(), skip);
          expect_pointer = expect_pointer + skip + 1;
          skipped_epoch = skipped_epoch + skip;
          received_epoch++;
          old_open = 1'b0;
          matched = 1'b1;
        end
      end
    end
    skip_open = 1'b0;
    if (!matched) begin
      if (expect_pointer < expect_count)
        fail($sformatf("record %h received, %h expected (record %0d of %0d)", record,
                       record_word[expect_base + expect_pointer], expect_pointer, expect_count));
      else
        fail($sformatf("record %h received, none expected", record));
    end
  endtask

  // report port monitor
  logic fab_held = 1'b0;
  logic [63:0] fab_held_data = '0;
  logic fab_valid_before = 1'b0;
  bit fab_rise_allowed = 1'b0;
  bit fab_reset_seen = 1'b0;
  int fab_low_edges = 0;
  bit fab_reset_acted = 1'b0;

  always @(negedge rst_fab_n) fab_reset_seen = 1'b1;

  // No FIFO word may reach the port once rst_core_n has fallen. A fall in
  // the same time step as a clk_fab edge may still meet a load at that edge.
  real core_fall_time = -1.0;

  always @(posedge clk_fab) begin
    bit core_ready;
    core_ready = (rst_core_n && core_edge >= 11) || (!rst_core_n && core_fall_time == $realtime);

    if (!rst_fab_n) begin
      fab_low_edges++;
      if (fab_low_edges >= 2) fab_reset_acted = 1'b1;
    end else begin
      fab_low_edges = 0;
    end

    if (fab_reset_acted && ($isunknown(rpt_tvalid) || $isunknown(rpt_tlast)))
      fail("rpt_tvalid or rpt_tlast is unknown after reset");

    if (!rst_fab_n && fab_low_edges >= 2 && rpt_tvalid === 1'b1)
      fail("rpt_tvalid high while rst_fab_n is asserted");

    if (rst_fab_n && rpt_tvalid === 1'b1 && !fab_valid_before && !fab_rise_allowed)
      fail($sformatf("rpt_tvalid rose too early (clk_fab edge %0d, clk_core edge %0d)", fab_edge, core_edge));

    if (fab_held && !fab_reset_seen) begin
      if (rpt_tvalid !== 1'b1) fail("rpt_tvalid fell before its record was accepted");
      else if (rpt_tdata !== fab_held_data) fail("rpt_tdata changed while offered");
    end

    if (rst_fab_n && rpt_tvalid === 1'b1 && rpt_tlast !== rpt_tdata[0])
      fail("rpt_tlast differs from record bit 0");

    if (rst_fab_n && rpt_tvalid === 1'b1 && rpt_tready) begin
      transfers++;
      take_record(rpt_tdata);
    end

    // conditions for a rise at this edge, judged at the next
    fab_rise_allowed = rst_fab_n && (fab_edge + 1 >= 3) && core_ready;
    fab_held = rst_fab_n && rpt_tvalid === 1'b1 && !rpt_tready;
    fab_held_data = rpt_tdata;
    fab_valid_before = (rpt_tvalid === 1'b1);
    fab_reset_seen = 1'b0;
  end

  // ring receiver
  logic [7:0] ring_rx_byte [16];
  longint ring_rx_tick [16];
  int ring_rx_count = 0;
  bit ring_capture = 1'b0;
  int ring_low_edges = 0;
  bit ring_reset_acted = 1'b0;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_low_edges++;
      if (ring_low_edges >= 2) ring_reset_acted = 1'b1;
    end else begin
      ring_low_edges = 0;
    end
    if (ring_reset_acted && $isunknown(ring_out_valid)) fail("ring_out_valid is unknown after reset");
    if (ring_reset_acted && !scan_mode && scan_out !== 8'h00)
      fail($sformatf("scan_out is %h in functional use", scan_out));
    if (!rst_ring_n && ring_low_edges >= 2 && ring_out_valid === 1'b1)
      fail("ring_out_valid high while rst_ring_n is asserted");
    if (ring_out_valid === 1'b1 && rst_ring_n) begin
      if (ring_capture && ring_rx_count < 16) begin
        ring_rx_byte[ring_rx_count] = ring_out;
        ring_rx_tick[ring_rx_count] = ring_ticks;
        ring_rx_count++;
      end else begin
        fail($sformatf("stray byte %h on ring_out", ring_out));
      end
    end
  end

  // ring sender
  // Bytes change at the falling edge of clk_ring, so that the node samples
  // them half a cycle later with no race. A transfer sends up to 16 bytes,
  // each with its own valid, and returns after the node has passed them.
  logic [7:0] ring_tx_byte [16];
  bit ring_tx_valid [16];
  longint ring_tx_tick [16];
  bit ring_busy = 1'b0;

  // The node takes bytes from clk_ring edge 3 after its reset, so a
  // transfer waits until edge 2 has passed.
  task automatic ring_lock();
    while (ring_busy || !rst_ring_n || ring_edge < 2) @(posedge clk_ring);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  task automatic ring_drive(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      @(negedge clk_ring);
      ring_in = ring_tx_byte[i];
      ring_in_valid = ring_tx_valid[i];
      ring_tx_tick[i] = ring_ticks;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
    repeat (2) @(negedge clk_ring);
  endtask

  task automatic ring_exchange(input int count);
    ring_rx_count = 0;
    ring_capture = 1'b1;
    ring_drive(0, count);
    ring_capture = 1'b0;
  endtask

  task automatic load_packet(input int at, input logic [47:0] packet);
    for (int i = 0; i < 6; i++) begin
      ring_tx_byte[at + i] = packet[47 - 8 * i -: 8];
      ring_tx_valid[at + i] = 1'b1;
    end
  endtask

  function automatic logic [47:0] received_packet(input int at);
    logic [47:0] packet;
    for (int i = 0; i < 6; i++) packet[47 - 8 * i -: 8] = ring_rx_byte[at + i];
    return packet;
  endfunction

  // check that output byte i left one cycle after input byte first + i
  task automatic check_ring_timing(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      if (ring_rx_tick[i] != ring_tx_tick[first + i] + 1)
        fail($sformatf("ring byte %0d passed after %0d cycles", i, ring_rx_tick[i] - ring_tx_tick[first + i]));
    end
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] value);
    logic [47:0] response;
    ring_lock();
    load_packet(0, {RING_READ_REQUEST, register, 32'h0});
    ring_exchange(6);
    value = 32'hx;
    if (ring_rx_count != 6) begin
      fail($sformatf("read of register %h returned %0d bytes", register, ring_rx_count));
    end else begin
      response = received_packet(0);
      check_ring_timing(0, 6);
      if (response[47:32] != {RING_READ_REQUEST | 8'h40, register})
        fail($sformatf("read of register %h returned header %h", register, response[47:32]));
      value = response[31:0];
    end
    ring_unlock();
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] value);
    logic [47:0] response;
    ring_lock();
    load_packet(0, {RING_WRITE_REQUEST, register, value});
    ring_exchange(6);
    if (ring_rx_count != 6) begin
      fail($sformatf("write of register %h returned %0d bytes", register, ring_rx_count));
    end else begin
      response = received_packet(0);
      check_ring_timing(0, 6);
      if (response != {RING_WRITE_REQUEST | 8'h40, register, value})
        fail($sformatf("write of register %h returned %h", register, response));
    end
    ring_unlock();
  endtask

  // write and read back with no gap between the packets
  task automatic ring_write_read(input logic [7:0] register, input logic [31:0] value);
    logic [47:0] response;
    ring_lock();
    load_packet(0, {RING_WRITE_REQUEST, register, value});
    load_packet(6, {RING_READ_REQUEST, register, 32'h0});
    ring_exchange(12);
    if (ring_rx_count != 12) begin
      fail($sformatf("write and read of register %h returned %0d bytes", register, ring_rx_count));
    end else begin
      check_ring_timing(0, 12);
      response = received_packet(0);
      if (response != {RING_WRITE_REQUEST | 8'h40, register, value})
        fail($sformatf("write of register %h returned %h", register, response));
      response = received_packet(6);
      if (response != {RING_READ_REQUEST | 8'h40, register, value})
        fail($sformatf("read after write of register %h returned %h", register, response));
    end
    ring_unlock();
  endtask

  // A packet that the node must pass unchanged: another node's, a response,
  // or one cut short by a gap in ring_in_valid. The node marks byte 0 of a
  // packet addressed to it before it can know that the packet will be cut,
  // so such a byte leaves with the response bit set.
  task automatic ring_raw(input logic [47:0] packet, input int length, input bit marked);
    ring_lock();
    load_packet(0, packet);
    ring_exchange(length);
    if (ring_rx_count != length) begin
      fail($sformatf("packet %h of %0d bytes came back as %0d bytes", packet, length, ring_rx_count));
    end else begin
      check_ring_timing(0, length);
      for (int i = 0; i < length; i++) begin
        if (ring_rx_byte[i] != (ring_tx_byte[i] | ((i == 0 && marked) ? 8'h40 : 8'h00)))
          fail($sformatf("byte %0d of packet %h changed to %h", i, packet, ring_rx_byte[i]));
      end
    end
    ring_unlock();
  endtask

  // The first ring access after rst_ring_n: a stray byte at edge 2 must be
  // ignored, and a read of ID whose byte 0 is at edge 3 must be answered.
  task automatic ring_first_access();
    logic [47:0] response;
    while (ring_busy) @(posedge clk_ring);
    ring_busy = 1'b1;
    ring_tx_byte[0] = RING_WRITE_REQUEST;
    ring_tx_valid[0] = 1'b1;
    load_packet(1, {RING_READ_REQUEST, REG_ID, 32'h0});
    @(negedge clk_ring);
    while (!(rst_ring_n && ring_edge == 1)) @(negedge clk_ring);
    ring_rx_count = 0;
    ring_capture = 1'b1;
    ring_in = ring_tx_byte[0];
    ring_in_valid = 1'b1;
    ring_tx_tick[0] = ring_ticks;
    ring_drive(1, 6);
    ring_capture = 1'b0;
    if (ring_rx_count != 6) begin
      fail($sformatf("first ring access after reset returned %0d bytes", ring_rx_count));
    end else begin
      response = received_packet(0);
      check_ring_timing(1, 6);
      if (response != {RING_READ_REQUEST | 8'h40, REG_ID, EXPECTED_ID})
        fail($sformatf("first ring access after reset returned %h", response));
      else
        $display("%s ring byte at clk_ring edge 3 accepted, edge 2 ignored", stamp());
    end
    ring_unlock();
  endtask

  // latency logging
  // SLOT_WRITES is read on both sides of SLOT_LATENCY, so that the latency
  // is taken only from a snapshot that holds the same write count.
  bit poll_on = 1'b0;
  int write_phase [1024];
  int poll_writes = 0;
  int slots_logged = 0;
  int latency_max = 0;
  int latency_expected [1024];
  bit latency_given [1024];
  int latencies_given = 0;
  int latencies_matched = 0;

  initial begin
    logic [31:0] writes_before;
    logic [31:0] latency;
    logic [31:0] writes_after;
    int header;
    forever begin
      wait (poll_on);
      ring_read(REG_SLOT_WRITES, writes_before);
      ring_read(REG_SLOT_LATENCY, latency);
      ring_read(REG_SLOT_WRITES, writes_after);
      if (poll_on && writes_before == writes_after && int'(writes_before[15:0]) != poll_writes) begin
        if (int'(writes_before[15:0]) != poll_writes + 1)
          fail($sformatf("slot writes went from %0d to %0d between polls", poll_writes, writes_before[15:0]));
        header = (slots_logged < headers_expect_slot) ? header_slot_queue[slots_logged] : -1;
        $display("%s header %0d (last beat at cycle %0d): slot write %0d, latency %0d cycles", stamp(), header,
                 (header >= 0) ? header_last_cycle[header] : -1, writes_before[15:0], latency[15:0]);
        if (int'(latency[15:0]) > latency_max) latency_max = int'(latency[15:0]);
        if (header >= 0 && slots_logged < 1024)
          write_phase[slots_logged] = (header_last_cycle[header] + int'(latency[15:0])) % 112;
        if (latency[15:0] > 16'd4480) fail($sformatf("slot latency %0d exceeds 4480 cycles", latency[15:0]));
        if (writes_before[15:0] < 16'd1024 && latency_given[writes_before[15:0]]) begin
          if (int'(latency[15:0]) != latency_expected[writes_before[15:0]])
            fail($sformatf("slot write %0d: latency %0d cycles, %0d expected", writes_before[15:0], latency[15:0],
                           latency_expected[writes_before[15:0]]));
          else
            latencies_matched++;
        end
        if (latency[15:0] < 16'd24) fail($sformatf("slot latency %0d is implausibly short", latency[15:0]));
        slots_logged++;
        poll_writes = int'(writes_before[15:0]);
      end
    end
  end

  // resets
  task automatic assert_reset(input logic [2:0] which);
    bit offered;
    if (which[0]) avoid_edge(core_last_rise, core_period);
    if (which[1]) avoid_edge(fab_last_rise, 2.0);
    if (which[2]) avoid_edge(ring_last_rise, 10.0);
    offered = rst_fab_n && fab_reset_acted && fab_edge >= 3 && rpt_tvalid === 1'b1;

    if (which[0]) begin
      old_base = expect_base;
      old_count = expect_count;
      old_pointer = expect_pointer;
      old_open = 1'b1;
      old_after_reset = 0;
      expect_count = 0;
      expect_pointer = 0;
      received_epoch = 0;
      skipped_epoch = 0;
      offered_lost_epoch = 0;
      core_resets++;
      core_fall_time = $realtime;
      rst_core_n = 1'b0;
    end
    if (which[1]) begin
      if (offered) offered_lost_epoch++;
      skip_open = 1'b1;
      fab_resets++;
      rst_fab_n = 1'b0;
    end
    if (which[2]) begin
      ring_resets++;
      rst_ring_n = 1'b0;
    end
  endtask

  task automatic release_reset(input logic [2:0] which);
    if (which[0]) begin
      avoid_edge(core_last_rise, core_period);
      rst_core_n = 1'b1;
    end
    if (which[1]) begin
      avoid_edge(fab_last_rise, 2.0);
      rst_fab_n = 1'b1;
    end
    if (which[2]) begin
      avoid_edge(ring_last_rise, 10.0);
      rst_ring_n = 1'b1;
    end
  endtask

  // Assert for the given length and release; a zero length leaves the pins
  // asserted until a release command
  task automatic apply_reset(input logic [2:0] which, input real length_ns);
    $display("%s reset%s%s%s low for %0.3f ns", stamp(), which[0] ? " rst_core_n" : "",
             which[1] ? " rst_fab_n" : "", which[2] ? " rst_ring_n" : "", length_ns);
    assert_reset(which);
    if (length_ns > 0.0) begin
      #(length_ns);
      release_reset(which);
    end
  endtask

  // waits
  task automatic wait_until_cycle(input int cycle);
    while (!(rst_core_n && model_cycle() >= cycle)) @(posedge clk_core);
  endtask

  task automatic wait_records(input longint timeout_ns);
    real limit;
    limit = $realtime + real'(timeout_ns);
    while (expect_pointer < expect_count && $realtime < limit) #10;
    if (expect_pointer < expect_count)
      fail($sformatf("%0d of %0d expected records arrived", expect_pointer, expect_count));
    else
      $display("%s %0d records matched (%0d received in all)", stamp(), expect_count, received);
  endtask

  task automatic wait_offer(input longint timeout_ns);
    real limit;
    limit = $realtime + real'(timeout_ns);
    while (rpt_tvalid !== 1'b1 && $realtime < limit) @(posedge clk_fab);
    if (rpt_tvalid !== 1'b1) fail("no record offered");
  endtask

  task automatic wait_transfer(input longint timeout_ns);
    real limit;
    longint count_before;
    limit = $realtime + real'(timeout_ns);
    count_before = transfers;
    while (transfers == count_before && $realtime < limit) @(posedge clk_fab);
    if (transfers == count_before) fail("no record transferred");
  endtask

  task automatic wait_config(input longint timeout_ns);
    real limit;
    logic [31:0] state;
    limit = $realtime + real'(timeout_ns);
    state = 32'h2;
    while (state[1] && $realtime < limit) ring_read(REG_RING_STATE, state);
    if (state[1]) fail("configuration set still waiting for the core");
  endtask

  task automatic wait_slots(input longint timeout_ns);
    real limit;
    limit = $realtime + real'(timeout_ns);
    while (slots_logged < headers_expect_slot && $realtime < limit) #100;
    if (slots_logged < headers_expect_slot)
      fail($sformatf("%0d of %0d slot writes logged", slots_logged, headers_expect_slot));
  endtask

  // record accounting since the latest core reset
  // RECORDS counts the records written to the queue, so every one of them
  // must have been transferred, lost from the FIFO or offered at rst_fab_n.
  task automatic check_accounting();
    logic [31:0] records;
    logic [31:0] queue_drops;
    logic [31:0] fifo_lost;
    ring_read(REG_RECORDS, records);
    ring_read(REG_QUEUE_DROPS, queue_drops);
    ring_read(REG_FIFO_LOST, fifo_lost);
    $display("%s accounting: RECORDS %0d, QUEUE_DROPS %0d, transferred %0d, FIFO_LOST %0d, offered at rst_fab_n %0d",
             stamp(), records, queue_drops, received_epoch, fifo_lost, offered_lost_epoch);
    if (records[15:0] != 16'(received_epoch + skipped_epoch))
      fail("records written to the queue differ from those transferred and lost");
    if (skipped_epoch != int'(fifo_lost) + offered_lost_epoch)
      fail($sformatf("%0d records missing, FIFO_LOST %0d and %0d offered at rst_fab_n", skipped_epoch, fifo_lost,
                     offered_lost_epoch));
  endtask

  // Slot writes fall in cycles 66 to 111 after F, and F comes every 112
  // cycles at the nominal sample rate, so the write cycles taken modulo 112
  // must lie within 46 consecutive values.
  task automatic check_write_phases();
    int widest_gap;
    int gap;
    bit seen [112];
    int first;
    int previous;
    if (slots_logged < 2) return;
    for (int i = 0; i < 112; i++) seen[i] = 1'b0;
    for (int i = 0; i < slots_logged && i < 1024; i++) seen[write_phase[i]] = 1'b1;
    first = -1;
    previous = -1;
    widest_gap = 0;
    for (int i = 0; i < 112; i++) begin
      if (seen[i]) begin
        if (first < 0) first = i;
        else if (i - previous > widest_gap) widest_gap = i - previous;
        previous = i;
      end
    end
    gap = first + 112 - previous;
    if (gap > widest_gap) widest_gap = gap;
    $display("%s slot writes span %0d cycles of the frame", stamp(), 112 - widest_gap);
    if (112 - widest_gap > 45) fail("slot writes fall outside one 46-cycle window of the frame");
  endtask

  // The last frame fed is never processed, since its energies complete only
  // when the next frame's samples enter, so the workload's cycles run from
  // its first sample to the first sample of its last frame.
  task automatic print_figures();
    logic [31:0] frames;
    real cycles;
    ring_read(REG_RESIDUAL_FRAMES, frames);
    cycles = real'(sample_frame_last - sample_frame_first);
    $display("%s workload: %0d frames fed, %0.0f cycles to the start of the last, %0d residual frames", stamp(),
             sample_frames, cycles, frames);
    if (frames == 0) fail("no residual frames counted");
    else $display("FIGURE frame_cycles %0.3f", cycles / real'(frames));
    $display("FIGURE slot_latency_cycles %0d", latency_max);
    if (latencies_given > 0) begin
      $display("%s %0d of %0d slot latencies exact", stamp(), latencies_matched, latencies_given);
      if (latencies_matched != latencies_given) fail("a slot latency was not checked");
    end
    check_write_phases();
  endtask

  // watchdog
  real watchdog_ns = 1.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    $display("ERROR watchdog: the run did not finish in %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // A missing case file would leave an empty script, which passes
  function automatic bit case_file_present(input string path);
    int file;
    int first;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR case file %s is missing", path);
      return 1'b0;
    end
    first = $fgetc(file);
    $fclose(file);
    if (first < 0) begin
      $display("ERROR case file %s is empty", path);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // sequencer
  initial begin
    logic [63:0] command;
    logic [7:0] operation;
    logic [31:0] value;
    string label;
    int pointer;
    bit done;
    string test_list;
    string case_names [MAX_CASES];
    int case_count;
    int name_start;
    bit complete;
    real case_start;

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = CASES;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.892857;

    // Split the list of cases
    case_count = 0;
    name_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if ((i == test_list.len() || test_list[i] == ",") && case_count < MAX_CASES) begin
        case_names[case_count] = test_list.substr(name_start, i - 1);
        case_count++;
        name_start = i + 1;
      end
    end

    // Check every case file before the run
    complete = 1'b1;
    for (int number = 0; number < case_count; number++) begin
      test_name = case_names[number];
      if (!(case_file_present($sformatf("%s/%s/script.hex", cases, test_name))
            & case_file_present($sformatf("%s/%s/samples.hex", cases, test_name))
            & case_file_present($sformatf("%s/%s/headers.hex", cases, test_name))
            & case_file_present($sformatf("%s/%s/records.hex", cases, test_name)))) begin
        $display("BENCH FAIL: case %s is incomplete", test_name);
        complete = 1'b0;
      end
    end
    if (!complete) begin
      $finish;

      // Stop here, since $finish ends the run only after this time step
      #1;
    end

    for (int number = 0; number < case_count; number++) begin
      test_name = case_names[number];
      $readmemh($sformatf("%s/%s/script.hex", cases, test_name), script_word);
      $readmemh($sformatf("%s/%s/samples.hex", cases, test_name), sample_word);
      $readmemh($sformatf("%s/%s/headers.hex", cases, test_name), header_word);
      $readmemh($sformatf("%s/%s/records.hex", cases, test_name), record_word);
      $display("%s run %s, clk_core period %0.6f ns", stamp(), test_name, core_period);
      for (int i = 0; i < 1024; i++) latency_given[i] = 1'b0;
      latencies_given = 0;
      latencies_matched = 0;
      slots_logged = 0;
      poll_writes = 0;

      // A case's watchdog counts from its own start
      case_start = $realtime;

      // Let the reset pins fall after time 0, so that their asynchronous
      // assertion is an event whatever state the flip-flops start in
      if (number == 0) #0.05;

      pointer = 0;
      done = 1'b0;
      while (!done && pointer < SCRIPT_DEPTH) begin
        command = script_word[pointer];
        pointer++;
        operation = command[63:56];
        case (operation)
          OP_END: done = 1'b1;
          OP_WATCHDOG: watchdog_ns = case_start + real'(command[47:0]);
          OP_WAIT_PS: #(real'(command[47:0]) / 1000.0);
          OP_WAIT_CYCLE: wait_until_cycle(int'(command[31:0]));
          OP_RESET: apply_reset(command[2:0], real'(command[47:8]) / 1000.0);
          OP_RING_FIRST: ring_first_access();
          OP_RELEASE: release_reset(command[2:0]);
          OP_SAMPLES: start_samples(int'(command[23:0]), int'(command[47:24]), command[48], command[49]);
          OP_SAMPLES_AT: sample_start_cycle = int'(command[31:0]);
          OP_HEADERS: start_headers(int'(command[23:0]), int'(command[47:24]), command[49]);
          OP_TREADY: begin
            ready_mode = command[7:0];
            ready_chance = command[15:8];
            ready_on_cycles = int'(command[31:16]);
            ready_off_cycles = int'(command[47:32]);

            // Return at the clk_fab edge that applies the mode
            if (command[48]) @(posedge clk_fab);
          end
          OP_RING_WRITE: ring_write(command[39:32], command[31:0]);
          OP_RING_READ: begin
            ring_read(command[39:32], value);
            if (command[40] && value !== command[31:0])
              fail($sformatf("register %h reads %h, %h expected", command[39:32], value, command[31:0]));
            else
              $display("%s register %h reads %h", stamp(), command[39:32], value);
          end
          OP_EXPECT: begin
            expect_base = int'(command[23:0]);
            expect_count = int'(command[47:24]);
            expect_pointer = 0;
          end
          OP_WAIT_RECORDS: wait_records(longint'(command[47:0]));
          OP_ACCOUNT: check_accounting();
          OP_POLL: poll_on = command[0];
          OP_FIGURES: print_figures();
          OP_PRINT: begin
            label = "";
            for (int i = 6; i >= 0; i--) begin
              if (command[8 * i +: 8] != 8'h00) label = $sformatf("%s%c", label, command[8 * i +: 8]);
            end
            $display("%s step %s", stamp(), label);
          end
          OP_WAIT_OFFER: wait_offer(longint'(command[47:0]));
          OP_WAIT_TRANSFER: wait_transfer(longint'(command[47:0]));
          OP_RING_RAW: ring_raw(command[47:0], int'(command[51:48]), command[52]);
          OP_RING_WRITE_READ: ring_write_read(command[39:32], command[31:0]);
          OP_WAIT_CONFIG: wait_config(longint'(command[47:0]));
          OP_WAIT_SAMPLES: while (sample_on) @(posedge clk_core);
          OP_WAIT_HEADERS: while (header_on) @(posedge clk_core);
          OP_WAIT_SLOTS: wait_slots(longint'(command[47:0]));
          OP_SCAN_MODE: begin
            // Change the static select only while clk_core is low, so that the divided clocks see no extra edge
            @(negedge clk_core);
            scan_mode = command[0];
            $display("%s scan_mode %0d, scan_en %0d", stamp(), scan_mode, scan_en);
          end
          OP_OLD_RECORDS: begin
            if (old_after_reset != int'(command[31:0]))
              fail($sformatf("%0d records of the epoch before the core reset left after it, %0d expected",
                             old_after_reset, command[31:0]));
            else
              $display("%s %0d records of the epoch before the core reset left after it", stamp(), old_after_reset);
          end
          OP_SLOT_LATENCY: begin
            latency_expected[command[31:16]] = int'(command[15:0]);
            latency_given[command[31:16]] = 1'b1;
            latencies_given++;
          end
          default: fail($sformatf("unknown script operation %h", operation));
        endcase
      end

      poll_on = 1'b0;
      $display("%s end: %0d records received, %0d core, %0d fab and %0d ring resets", stamp(), received, core_resets,
               fab_resets, ring_resets);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
