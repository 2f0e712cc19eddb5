// Self-checking top-level testbench of saft, driven by the command lists in tests/cases
module saft_tb;

  // Command codes, shared with model/make_cases.py
  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] WRITE_ERROR = 8'h02;
  localparam logic [7:0] READ = 8'h03;
  localparam logic [7:0] READ_ERROR = 8'h04;
  localparam logic [7:0] MASK = 8'h05;
  localparam logic [7:0] READ_AFTER_ANY = 8'h06;
  localparam logic [7:0] WAIT_IDLE = 8'h07;
  localparam logic [7:0] SEND = 8'h08;
  localparam logic [7:0] WAIT_SENT = 8'h09;
  localparam logic [7:0] WAIT_CYCLES = 8'h0A;
  localparam logic [7:0] CONFIG = 8'h0B;
  localparam logic [7:0] STALL_IMAGE = 8'h0C;
  localparam logic [7:0] RESET_NOW = 8'h0D;
  localparam logic [7:0] ARM_RESET = 8'h0E;
  localparam logic [7:0] FIGURE = 8'h0F;
  localparam logic [7:0] END = 8'h10;
  localparam logic [7:0] WRITE_ANY = 8'h11;
  localparam logic [7:0] READ_ANY = 8'h12;
  localparam logic [7:0] WAIT_RESET = 8'h13;
  localparam logic [7:0] PACKET_RAW = 8'h14;
  localparam logic [7:0] FIRST_RING_WRITE = 8'h15;
  localparam logic [7:0] CHECK_FIRST_RECORD = 8'h16;
  localparam logic [7:0] READ_EITHER = 8'h17;
  localparam logic [7:0] RESET_AT_BEAT = 8'h19;
  localparam logic [7:0] SCAN_MODE = 8'h20;
  localparam logic [7:0] READ_ONCE = 8'h21;
  localparam logic [7:0] FOCUSED = 8'h30;

  localparam logic [2:0] NODE = 3'd2;
  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam int RECORD_CYCLES_LIMIT = 1200;

  // Planned period: the store is busy for 1,184 cycles a record, and the hand-overs cost a cycle or two
  localparam int RECORD_CYCLES_PLANNED = 1190;

  localparam real WATCHDOG_NS = 4.0e6;
  localparam real NEVER = 1.0e18;

  // Clocks
  real period_ns;
  real ring_period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Ports
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic rec_valid = 1'b0;
  logic rec_first = 1'b0;
  logic [15:0] rec_data = 16'd0;
  wire rec_ready;
  wire img_valid;
  logic img_ready = 1'b1;
  wire img_first;
  wire img_last;
  wire [63:0] img_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  saft dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_first(rec_first),
    .rec_data(rec_data),
    .img_valid(img_valid),
    .img_ready(img_ready),
    .img_first(img_first),
    .img_last(img_last),
    .img_data(img_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  string test_name;
  logic [63:0] command_memory [0:16383];
  logic [16:0] record_memory [0:65535];
  logic [67:0] image_memory [0:32767];

  // Verdict
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("[%0t] MISMATCH %s", $time, message);
  endtask

  // Own random streams, so a run repeats on any simulator
  int unsigned record_random = 32'h1234_5678;
  int unsigned image_random = 32'h8765_4321;
  int unsigned ring_random = 32'h0BAD_F00D;

  function automatic int unsigned step_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Settings from CONFIG
  int record_gap_percent = 0;
  int image_ready_percent = 100;
  int ring_gap_percent = 0;

  // Reset bookkeeping
  bit started = 1'b0;
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  bit checker_armed = 1'b0;
  int core_edges_since_rise = 100;
  int ring_edges_since_core_rise = 100;
  int ring_edges_since_ring_rise = 100;
  real core_fall_time = NEVER;
  real core_rise_time = 0.0;
  real ring_rise_time = 0.0;
  real armed_fall_time = NEVER;
  real armed_rise_time = NEVER;
  int abort_count = 0;
  int jump_count = 0;

  // Armed reset, fired relative to the next ring packet
  bit armed = 1'b0;
  bit armed_ring = 1'b0;
  real armed_offset = 0.0;
  real armed_length = 0.0;
  int pulses_pending = 0;
  event core_pulse_event;
  event ring_pulse_event;
  real core_pulse_delay;
  real core_pulse_length;
  real ring_pulse_delay;
  real ring_pulse_length;

  // Record stream sender
  int segment_count = 0;
  int segment_start [0:4095];
  int segment_length [0:4095];
  int sender_segment = 0;
  int sender_position = 0;
  int sender_abort_seen = 0;
  bit presenting = 1'b0;
  int gap_left = 0;
  longint cycle = 0;
  int header_count = 0;
  longint header_cycle [0:4095];
  real header_time [0:4095];
  bit first_accept_taken = 1'b1;
  int first_accept_edge = 0;

  // Image checker
  int image_pointer = 0;
  int section = 0;
  int section_received = 0;
  int total_received = 0;
  int jump_seen = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = 64'd0;
  logic held_last = 1'b0;
  logic held_first = 1'b0;
  int stall_total = 0;
  int stall_next = 0;
  int stall_beat [0:63];
  int stall_cycles [0:63];
  bit stall_active = 1'b0;
  int stall_count = 0;

  // Columns that the checker saw complete, by first and last beat of the whole stream
  bit column_open = 1'b0;
  int column_start = 0;
  int complete_first [$];
  int complete_last [$];

  // Receiver that frames columns from the image ports alone
  bit frame_open = 1'b0;
  int frame_start = 0;
  int frames = 0;
  int frames_discarded = 0;

  // Ring monitor
  real last_ring_edge_time = 0.0;
  bit rst_n_at_ring_edge = 1'b1;
  int data_words_exempt = 0;
  logic in_at_edge_valid = 1'b0;
  logic in_at_edge_first = 1'b0;
  logic [15:0] in_at_edge_data = 16'd0;

  // Clocks: the ring clock is 4.01 core periods, so its phase walks against clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    ring_period_ns = 4.01 * period_ns;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.37 * period_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0t ns, test %s, %0d image beats received", $time, test_name, total_received);
    $finish;
  end

  // Reset pulses that start during a ring packet
  initial forever begin
    @(core_pulse_event);
    #(core_pulse_delay);
    core_reset_assert();
    #(core_pulse_length);
    core_reset_release();
    pulses_pending--;
  end

  initial forever begin
    @(ring_pulse_event);
    #(ring_pulse_delay);
    ring_rst_n = 1'b0;
    #(ring_pulse_length);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    armed_rise_time = $realtime;
    pulses_pending--;
  end

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_fall_time = $realtime;
    armed_fall_time = $realtime;
    first_accept_taken = 1'b0;
    abort_count++;
    jump_count++;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_rise_time = $realtime;
    armed_rise_time = $realtime;
  endtask

  // Edges after each reset, and what held at each ring edge
  always @(posedge ring_clk) begin
    in_at_edge_valid = ring_in_valid;
    in_at_edge_first = ring_in_first;
    in_at_edge_data = ring_in_data;
    last_ring_edge_time = $realtime;
    rst_n_at_ring_edge = rst_n;
    if (!rst_n) ring_edges_since_core_rise = 0;
    else if (ring_edges_since_core_rise < 100) ring_edges_since_core_rise++;
    if (started && !ring_rst_n) ring_judged = 1'b1;
    if (!ring_rst_n) ring_edges_since_ring_rise = 0;
    else if (ring_edges_since_ring_rise < 100) ring_edges_since_ring_rise++;
  end

  // Core ports held low in reset and while the synchronizer still holds it, then the record sender
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) core_edges_since_rise = 0;
    else if (core_edges_since_rise < 100) core_edges_since_rise++;

    if (core_judged && (!rst_n || core_edges_since_rise <= 2)) begin
      if (rec_ready !== 1'b0) fail($sformatf("rec_ready is %b in core reset (edge %0d after release)", rec_ready, core_edges_since_rise));
      if (img_valid !== 1'b0) fail($sformatf("img_valid is %b in core reset (edge %0d after release)", img_valid, core_edges_since_rise));
    end

    if (rec_valid && rec_ready && rst_n) begin
      if (!first_accept_taken) begin
        first_accept_taken = 1'b1;
        first_accept_edge = core_edges_since_rise;
      end
      if (rec_first) begin
        header_cycle[header_count % 4096] = cycle;
        header_time[header_count % 4096] = $realtime;
        header_count++;
      end
      sender_position++;
      if (sender_position == segment_length[sender_segment]) begin
        sender_segment++;
        sender_position = 0;
      end
      presenting = 1'b0;
      rec_valid <= 1'b0;
      gap_left = (step_random(record_random) % 100 < record_gap_percent) ? 1 + int'(step_random(record_random) % 4) : 0;
    end
    if (abort_count != sender_abort_seen) begin
      sender_abort_seen = abort_count;
      sender_segment = segment_count;
      sender_position = 0;
      presenting = 1'b0;
      gap_left = 0;
      rec_valid <= 1'b0;
    end else if (!presenting && sender_segment < segment_count) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        {rec_first, rec_data} <= record_memory[segment_start[sender_segment] + sender_position];
        rec_valid <= 1'b1;
        presenting = 1'b1;
      end
    end

    // Outputs are judged from the second edge of the first reset, once it has acted
    if (started && !rst_n) core_judged = 1'b1;
  end

  // Image stream checker
  always @(posedge clk) begin
    logic [67:0] expected;
    if (checker_armed && jump_seen != jump_count) begin
      jump_seen = jump_count;
      while (!image_memory[image_pointer][67]) image_pointer++;
      image_pointer++;
      section++;
      section_received = 0;
      held_valid = 1'b0;
      column_open = 1'b0;
      if (stall_active) stall_next++;
      stall_active = 1'b0;
    end

    if (core_judged && rst_n && held_valid) begin
      if (img_valid !== 1'b1) fail($sformatf("image beat %0d of section %0d withdrawn before it was taken", section_received, section));
      else if (img_data !== held_data || img_last !== held_last || img_first !== held_first) fail($sformatf("image beat %0d of section %0d changed while stalled", section_received, section));
    end

    held_valid = 1'b0;
    if (core_judged && rst_n && img_valid === 1'b1) begin
      if (img_ready) begin
        expected = image_memory[image_pointer];
        if (expected[67]) begin
          fail($sformatf("extra image beat: section %0d expects %0d beats, got data %h last %b", section, section_received, img_data, img_last));
        end else begin
          if (img_data !== expected[63:0] || img_last !== expected[64] || img_first !== expected[65])
            fail($sformatf("image beat %0d of section %0d (overall %0d): expected data %h first %b last %b, got data %h first %b last %b", section_received, section, total_received, expected[63:0], expected[65], expected[64], img_data, img_first, img_last));
          if (!column_open) column_start = total_received;
          column_open = !expected[64];
          if (expected[64]) begin
            complete_first.push_back(column_start);
            complete_last.push_back(total_received);
          end
          image_pointer++;
        end
        frame_beat(total_received);
        section_received++;
        total_received++;
      end else begin
        held_valid = 1'b1;
        held_data = img_data;
        held_last = img_last;
        held_first = img_first;
      end
    end

    // Ready: random, with stalls armed at a given beat of the section
    if (!stall_active && stall_next < stall_total && section_received >= stall_beat[stall_next]) begin
      stall_active = 1'b1;
      stall_count = 0;
    end
    if (stall_active) begin
      img_ready <= 1'b0;
      if (img_valid === 1'b1) stall_count++;
      if (stall_count >= stall_cycles[stall_next]) begin
        stall_active = 1'b0;
        stall_next++;
      end
    end else begin
      img_ready <= (step_random(image_random) % 100 < image_ready_percent);
    end
  end

  // A column starts on img_first and ends on img_last. A column still open at the next img_first was cut by a
  // core reset and is dropped. Every column framed so must be one that the checker saw complete.
  task automatic frame_beat(input int index);
    if (img_first) begin
      if (frame_open) frames_discarded++;
      frame_open = 1'b1;
      frame_start = index;
    end else if (!frame_open) begin
      fail($sformatf("receiver got beat %0d outside a column", index));
      return;
    end
    if (img_last) begin
      frame_open = 1'b0;
      frames++;
      if (complete_first.size() == 0 || complete_first[0] != frame_start || complete_last[0] != index)
        fail($sformatf("receiver framed beats %0d to %0d as a column, the next complete column is beats %0d to %0d",
                       frame_start, index, complete_first.size() ? complete_first[0] : -1, complete_last.size() ? complete_last[0] : -1));
      while (complete_last.size() && complete_last[0] <= index) begin
        void'(complete_first.pop_front());
        void'(complete_last.pop_front());
      end
    end
  endtask

  // Ring monitor: at each falling edge ring_out holds the word taken at the rising edge before it
  always @(negedge ring_clk) begin
    logic [2:0] node;
    logic [1:0] status;
    if (ring_judged) begin
      if (!ring_rst_n || ring_edges_since_ring_rise <= 2) begin
        if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is high in ring reset (%0d edges after release)", ring_edges_since_ring_rise));
        if (ring_out_first !== 1'b0) fail($sformatf("ring_out_first is high in ring reset (%0d edges after release)", ring_edges_since_ring_rise));
      end else if (ring_edges_since_ring_rise >= 3) begin
        node = in_at_edge_data[15:13];
        status = in_at_edge_data[11:10];
        if (ring_out_valid !== in_at_edge_valid) begin
          fail($sformatf("ring word lost or invented: in valid %b, out valid %b", in_at_edge_valid, ring_out_valid));
        end else if (in_at_edge_valid) begin
          if (ring_out_first !== in_at_edge_first) fail("ring first-word flag not passed through");
          if (in_at_edge_first) begin
            data_words_exempt = 0;
            if (node == NODE && status == STATUS_REQUEST) begin
              if (ring_out_data[15:12] !== in_at_edge_data[15:12] || ring_out_data[9:0] !== in_at_edge_data[9:0] || ring_out_data[11:10] === STATUS_REQUEST)
                fail($sformatf("ring header %h answered as %h", in_at_edge_data, ring_out_data));
              if ((!rst_n_at_ring_edge || ring_edges_since_core_rise <= 2) && ring_out_data[11:10] !== STATUS_ERROR)
                fail($sformatf("ring header %h answered %h while the core is in reset", in_at_edge_data, ring_out_data));
              if (!in_at_edge_data[12] && ring_out_data[11:10] === STATUS_DONE) data_words_exempt = 2;
            end else if (ring_out_data !== in_at_edge_data) begin
              fail($sformatf("ring header %h not for this node changed to %h", in_at_edge_data, ring_out_data));
            end
          end else if (data_words_exempt > 0) begin
            data_words_exempt--;
          end else if (ring_out_data !== in_at_edge_data) begin
            fail($sformatf("ring data word %h changed to %h", in_at_edge_data, ring_out_data));
          end
        end
      end
    end
  end

  // Ring host: one packet, words driven and echoes sampled on falling edges
  logic [15:0] packet_out [0:2];
  int packet_echoes;
  real packet_header_time;

  task automatic ring_packet(input logic [15:0] header, input logic [15:0] first_data, input logic [15:0] second_data,
                             input bit start_now = 1'b0);
    logic [15:0] words [0:2];
    int waits;
    words[0] = header;
    words[1] = first_data;
    words[2] = second_data;
    packet_echoes = 0;
    packet_out[0] = 16'hxxxx;
    packet_out[1] = 16'hxxxx;
    packet_out[2] = 16'hxxxx;
    if (!start_now) @(negedge ring_clk);
    if (armed) begin
      armed = 1'b0;
      waits = 0;
      if (armed_offset < 0.0) waits = int'($ceil(-armed_offset / ring_period_ns));
      armed_fall_time = NEVER;
      armed_rise_time = NEVER;
      pulses_pending++;
      if (armed_ring) begin
        ring_pulse_delay = waits * ring_period_ns + armed_offset;
        ring_pulse_length = armed_length;
        -> ring_pulse_event;
      end else begin
        core_pulse_delay = waits * ring_period_ns + armed_offset;
        core_pulse_length = armed_length;
        -> core_pulse_event;
      end
      repeat (waits) @(negedge ring_clk);
    end
    for (int i = 0; i < 3; i++) begin
      if (i > 0 && step_random(ring_random) % 100 < ring_gap_percent) begin
        ring_in_valid = 1'b0;
        repeat (1 + step_random(ring_random) % 2) begin
          @(negedge ring_clk);
          if (ring_out_valid) begin
            packet_out[packet_echoes % 3] = ring_out_data;
            packet_echoes++;
          end
        end
      end
      ring_in_valid = 1'b1;
      ring_in_first = (i == 0);
      ring_in_data = words[i];
      @(negedge ring_clk);
      if (i == 0) packet_header_time = last_ring_edge_time;
      if (ring_out_valid && ring_out_first == (i == 0)) begin
        packet_out[packet_echoes % 3] = ring_out_data;
        packet_echoes++;
      end
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  function automatic logic [15:0] header_word(input bit write, input logic [9:0] address);
    return {NODE, write, STATUS_REQUEST, address};
  endfunction

  // Full accesses: a busy answer is repeated
  logic [1:0] access_status;
  logic [31:0] access_value;
  int access_tries;

  task automatic ring_access(input bit write, input logic [9:0] address, input logic [31:0] value);
    int tries;
    tries = 0;
    forever begin
      ring_packet(header_word(write, address), value[15:0], value[31:16]);
      tries++;
      access_tries = tries;
      access_status = (packet_echoes == 3) ? packet_out[0][11:10] : STATUS_REQUEST;
      access_value = {packet_out[2], packet_out[1]};
      if (packet_echoes != 3) begin
        fail($sformatf("ring packet to %h lost (%0d words came back)", address, packet_echoes));
        return;
      end
      if (access_status != STATUS_BUSY) return;
      if (tries > 4000) begin
        fail($sformatf("ring access to %h busy for %0d tries", address, tries));
        return;
      end
    end
  endtask

  task automatic expect_status(input logic [1:0] status, input string what, input logic [9:0] address);
    if (access_status !== status)
      fail($sformatf("%s of %h answered status %0d, expected %0d", what, address, access_status, status));
  endtask

  // Interpreter
  logic [63:0] command;
  logic [7:0] code;
  logic [23:0] argument;
  logic [31:0] value;
  int pc = 0;
  logic [31:0] read_mask = 32'hFFFF_FFFF;
  logic [1:0] any_status = 2'd0;
  real any_header_time = 0.0;
  int figure_from = 0;
  int any_answers [0:3] = '{0, 0, 0, 0};
  int writes_landed = 0;

  // Records that the model focuses over the whole run, -1 until the case gives the count
  int records_focused = -1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sender_done();
    int guard;
    guard = 0;
    while (sender_segment < segment_count) begin
      @(posedge clk);
      guard++;
      if (guard > 400000) begin
        fail("record stream stuck");
        return;
      end
    end
  endtask

  task automatic do_wait_idle(input int expected_beats);
    int polls;
    wait_sender_done();
    polls = 0;
    forever begin
      ring_access(1'b0, 10'h002, 32'd0);
      // A value fetched after a busy answer is younger than that answer, and an idle engine sends no more beats
      if (access_status == STATUS_DONE && access_value[8]) begin
        if (access_tries > 1 && section_received != expected_beats)
          fail($sformatf("STATUS.idle read with %0d image beats of section %0d still to come", expected_beats - section_received, section));
        break;
      end
      if (access_status != STATUS_DONE) begin
        expect_status(STATUS_DONE, "STATUS read", 10'h002);
        return;
      end
      polls++;
      if (polls > 20000) begin
        fail("STATUS.idle never set");
        return;
      end
    end
    for (int i = 0; i < 200 && section_received < expected_beats; i++) @(posedge clk);
    if (section_received != expected_beats)
      fail($sformatf("idle with %0d image beats of section %0d received, expected %0d", section_received, section, expected_beats));
  endtask

  task automatic print_figure();
    longint longest;
    longint interval;
    int intervals;
    longest = 0;
    intervals = 0;
    for (int i = figure_from + 2; i + 1 < header_count; i++) begin
      interval = header_cycle[i + 1] - header_cycle[i];
      if (interval > longest) longest = interval;
      intervals++;
    end
    $display("FIGURE record_cycles %0d", longest);
    $display("FIGURE workload_from_ns %0d", longint'(header_time[figure_from + 2]));
    $display("FIGURE workload_to_ns %0d", longint'(header_time[header_count - 1]));
    if (intervals < 2) fail($sformatf("only %0d steady-state record intervals", intervals));
    if (longest > longint'(RECORD_CYCLES_LIMIT)) fail($sformatf("record interval of %0d cycles over the limit of %0d", longest, RECORD_CYCLES_LIMIT));
    else if (longest > longint'(RECORD_CYCLES_PLANNED)) fail($sformatf("record interval of %0d cycles over the planned %0d", longest, RECORD_CYCLES_PLANNED));
  endtask

  task automatic reset_now(input bit core, input bit ring, input real core_length, input real ring_length);
    @(negedge clk);
    #(0.13 * period_ns);
    if (core) core_reset_assert();
    if (ring) ring_rst_n = 1'b0;
    if (core && ring && ring_length < core_length) begin
      #(ring_length);
      ring_rst_n = 1'b1;
      ring_rise_time = $realtime;
      #(core_length - ring_length);
      core_reset_release();
    end else if (core && ring) begin
      #(core_length);
      core_reset_release();
      #(ring_length - core_length);
      ring_rst_n = 1'b1;
      ring_rise_time = $realtime;
    end else if (core) begin
      #(core_length);
      core_reset_release();
    end else begin
      #(ring_length);
      ring_rst_n = 1'b1;
      ring_rise_time = $realtime;
    end
  endtask

  function automatic int ring_edges_since_release();
    return (ring_edges_since_core_rise < ring_edges_since_ring_rise) ? ring_edges_since_core_rise : ring_edges_since_ring_rise;
  endfunction

  // Drives the header on the falling edge before the third rising edge after the release
  task automatic first_ring_write(input logic [9:0] address, input logic [31:0] data);
    do @(negedge ring_clk); while (ring_edges_since_release() < 2);
    if (ring_edges_since_release() != 2) fail($sformatf("bench late for the first ring access: %0d edges after release", ring_edges_since_release()));
    ring_packet(header_word(1'b1, address), data[15:0], data[31:16], 1'b1);
    access_status = packet_out[0][11:10];
    if (packet_echoes != 3) begin
      fail($sformatf("first ring write after reset lost (%0d words back)", packet_echoes));
    end else if (access_status == STATUS_BUSY) begin
      // a busy answer is a valid answer: the host repeats the write, which must then be taken
      $display("[%0t] note: first write after reset answered busy, repeated", $time);
      ring_access(1'b1, address, data);
      expect_status(STATUS_DONE, "repeated first write after reset", address);
    end else begin
      expect_status(STATUS_DONE, "first write after reset", address);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    command_memory[0] = 64'd0;
    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, command_memory);
    $readmemh({"tests/cases/", test_name, ".rec.hex"}, record_memory);
    $readmemh({"tests/cases/", test_name, ".img.hex"}, image_memory);
    if (command_memory[0][63:56] != CONFIG) begin
      $display("BENCH FAIL no command list for test %s", test_name);
      $finish;
    end

    // Both resets together at their minimum lengths, from the power-up state
    wait (ring_period_ns > 0.0);
    #(0.11 * period_ns);
    started = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_time = $realtime;
    #(2.0 * ring_period_ns);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    #(2.0 * ring_period_ns);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    repeat (3) @(posedge ring_clk);
    repeat (3) @(posedge clk);
    checker_armed = 1'b1;

    forever begin
      command = command_memory[pc];
      code = command[63:56];
      argument = command[55:32];
      value = command[31:0];
      pc++;
      case (code)
        CONFIG: begin
          case (argument)
            0: record_gap_percent = value;
            1: image_ready_percent = value;
            2: ring_gap_percent = value;
            default: begin
              record_random = 32'h1234_5678 ^ (value * 32'h9E37_79B9);
              image_random = 32'h8765_4321 ^ (value * 32'h85EB_CA6B);
              ring_random = 32'h0BAD_F00D ^ (value * 32'hC2B2_AE35);
            end
          endcase
        end
        WRITE: begin
          ring_access(1'b1, argument[9:0], value);
          expect_status(STATUS_DONE, "write", argument[9:0]);
        end
        WRITE_ERROR: begin
          ring_access(1'b1, argument[9:0], value);
          expect_status(STATUS_ERROR, "write", argument[9:0]);
        end
        READ: begin
          ring_access(1'b0, argument[9:0], 32'd0);
          expect_status(STATUS_DONE, "read", argument[9:0]);
          if (access_status == STATUS_DONE && (access_value & read_mask) !== value)
            fail($sformatf("read of %h gave %h, expected %h (mask %h)", argument[9:0], access_value, value, read_mask));
          read_mask = 32'hFFFF_FFFF;
        end
        READ_ERROR: begin
          ring_access(1'b0, argument[9:0], 32'd0);
          expect_status(STATUS_ERROR, "read", argument[9:0]);
        end
        MASK: read_mask = value;
        READ_EITHER: begin
          ring_access(1'b0, argument[9:0], 32'd0);
          expect_status(STATUS_DONE, "read", argument[9:0]);
          if (access_status == STATUS_DONE && access_value !== {16'd0, value[15:0]} && access_value !== {16'd0, value[31:16]})
            fail($sformatf("read of %h gave %h, expected %h or %h", argument[9:0], access_value, value[15:0], value[31:16]));
        end
        READ_ONCE: begin
          ring_packet(header_word(1'b0, argument[9:0]), 16'h0000, 16'h0000);
          if (packet_echoes != 3 || packet_out[0][11:10] !== argument[21:20])
            fail($sformatf("single read of %h answered %h (%0d words back), expected status %0d", argument[9:0], packet_out[0], packet_echoes, argument[21:20]));
          else if (argument[21:20] == STATUS_DONE && {packet_out[2], packet_out[1]} !== value)
            fail($sformatf("single read of %h gave %h, expected %h", argument[9:0], {packet_out[2], packet_out[1]}, value));
        end
        SCAN_MODE: begin
          @(negedge clk);
          scan_mode = value[0];
        end
        WRITE_ANY: begin
          ring_packet(header_word(1'b1, argument[9:0]), value[15:0], value[31:16]);
          any_status = (packet_echoes == 3) ? packet_out[0][11:10] : STATUS_REQUEST;
          any_header_time = packet_header_time;
          any_answers[any_status]++;
        end
        READ_AFTER_ANY: begin
          // a write answered done whose header came after the reset must land, any other must not
          logic [31:0] expected_value;
          expected_value = (any_status == STATUS_DONE && any_header_time > armed_rise_time) ? value : 32'd0;
          if (expected_value != 0) writes_landed++;
          ring_access(1'b0, argument[9:0], 32'd0);
          expect_status(STATUS_DONE, "read", argument[9:0]);
          if (access_status == STATUS_DONE && access_value !== expected_value)
            fail($sformatf("read of %h after a reset during a write (answered %0d) gave %h, expected %h", argument[9:0], any_status, access_value, expected_value));
        end
        READ_ANY: begin
          ring_packet(header_word(1'b0, argument[9:0]), 16'h0000, 16'h0000);
          if (packet_echoes == 3) any_answers[packet_out[0][11:10]]++;
          if (!argument[23] && packet_echoes == 3 && packet_out[0][11:10] == STATUS_DONE) begin
            logic [31:0] expected_value;
            expected_value = (packet_header_time < armed_fall_time) ? value : 32'd0;
            if ({packet_out[2], packet_out[1]} !== expected_value)
              fail($sformatf("read of %h answered done with %h, expected %h", argument[9:0], {packet_out[2], packet_out[1]}, expected_value));
          end
        end
        PACKET_RAW: ring_packet(argument[15:0], value[15:0], value[31:16]);
        ARM_RESET: begin
          armed = 1'b1;
          armed_ring = argument[23];
          armed_offset = 0.01 * real'(signed'({{9{argument[22]}}, argument[22:0]}));
          armed_length = 0.01 * real'(value);
        end
        WAIT_RESET: begin
          while (armed || pulses_pending > 0) @(posedge clk);
          if (argument == 0) begin
            repeat (3) @(posedge ring_clk);
            repeat (3) @(posedge clk);
          end
        end
        RESET_NOW: reset_now(argument[0], argument[1], 0.01 * real'(value), 0.01 * real'(argument[23:8]));
        FIRST_RING_WRITE: first_ring_write(argument[9:0], value);
        CHECK_FIRST_RECORD: begin
          for (int i = 0; i < 2000 && !first_accept_taken; i++) @(posedge clk);
          if (!first_accept_taken) fail("no record beat accepted after the core reset");
          else if (first_accept_edge != 4)
            fail($sformatf("first record beat after the core reset accepted at edge %0d after release, expected 4", first_accept_edge));
        end
        RESET_AT_BEAT: begin
          int guard;
          guard = 0;
          while (section_received < int'(argument[15:0]) && guard < 400000) begin
            @(negedge clk);
            guard++;
          end
          if (section_received != int'(argument[15:0]))
            fail($sformatf("reset wanted at image beat %0d of section %0d, reached %0d", argument[15:0], section, section_received));
          repeat (argument[23:16]) @(negedge clk);
          #(0.13 * period_ns);
          core_reset_assert();
          #(0.01 * real'(value));
          core_reset_release();
        end
        SEND: begin
          segment_start[segment_count] = value;
          segment_length[segment_count] = int'(argument);
          segment_count++;
        end
        WAIT_SENT: begin
          int guard;
          guard = 0;
          while (guard < 400000 && !(sender_segment > argument || (value != 32'hFFFF_FFFF && sender_segment == argument && sender_position >= value))) begin
            @(posedge clk);
            guard++;
          end
          if (guard >= 400000) fail("record stream stuck");
        end
        WAIT_CYCLES: wait_cycles(value);
        WAIT_IDLE: do_wait_idle(value);
        STALL_IMAGE: begin
          stall_beat[stall_total] = int'(argument);
          stall_cycles[stall_total] = value;
          stall_total++;
        end
        FIGURE: begin
          if (argument == 0) figure_from = header_count;
          else print_figure();
        end
        FOCUSED: records_focused = int'(value);
        END: begin
          for (int i = 0; i < 200000 && section_received < value; i++) @(posedge clk);
          wait_cycles(300);
          if (section_received != value)
            fail($sformatf("section %0d ended with %0d image beats, expected %0d", section, section_received, value));
          if (!image_memory[image_pointer][67]) fail("expected image beats left over");
          if (complete_first.size() != 0) fail($sformatf("%0d complete columns never framed by the receiver", complete_first.size()));
          $display("receiver: %0d columns framed, %0d unfinished columns discarded", frames, frames_discarded);
          $display("%s: %0d image beats checked, %0d commands, %0d errors", test_name, total_received, pc, errors);
          $display("single packets answered: %0d request, %0d done, %0d busy, %0d error; %0d writes landed across a reset",
                   any_answers[0], any_answers[1], any_answers[2], any_answers[3], writes_landed);
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
          $finish;
        end
        default: begin
          $display("BENCH FAIL unknown command %h at %0d", command, pc - 1);
          $finish;
        end
      endcase
    end
  end

endmodule
