// Four-state check that no control output of saft is unknown once both resets have ended
`timescale 1ns/1ps

module saft_xcheck_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.3;
  localparam real RST_MINIMUM = 4 * RING_PERIOD;
  localparam real RING_RST_MINIMUM = 2 * RING_PERIOD;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 8000;
  localparam int RECORDS = 2;
  localparam int SAMPLES = 512;
  localparam int COLUMN_BEATS = 65;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Every input but the clocks and the scan straps starts unknown
  logic        rst_n;
  logic        ring_rst_n;
  logic        rec_valid;
  logic        rec_first;
  logic [15:0] rec_data;
  logic        img_ready;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [15:0] ring_in_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in;

  wire         rec_ready;
  wire         img_valid;
  wire         img_first;
  wire         img_last;
  wire [63:0]  img_data;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire [15:0]  ring_out_data;
  wire [7:0]   scan_out;

  saft dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_first      (rec_first),
    .rec_data       (rec_data),
    .img_valid      (img_valid),
    .img_ready      (img_ready),
    .img_first      (img_first),
    .img_last       (img_last),
    .img_data       (img_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs
  // scan_out is included because the RTL drives it low outside scan.
  wire [13:0] control = {rec_ready, img_valid, img_first, img_last, ring_out_valid, ring_out_first, scan_out};

  bit checking = 1'b0;
  int unknowns = 0;
  int checked_cycles = 0;

  task automatic check_control(string event_name);
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("XCHECK: unknown at %0.1f ns (%s): rec_ready=%b img_valid=%b img_first=%b img_last=%b ring_out_valid=%b ring_out_first=%b scan_out=%b",
                 $realtime, event_name, rec_ready, img_valid, img_first, img_last, ring_out_valid, ring_out_first, scan_out);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_control("clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking)
      check_control("ring_clk");
  end

  always @(control) begin
    if (checking)
      check_control("change");
  end

  // Traffic counters
  int record_beats = 0;
  int image_beats = 0;
  int image_lasts = 0;
  int ring_answers = 0;

  always @(posedge clk) begin
    if (checking && rec_valid === 1'b1 && rec_ready === 1'b1)
      record_beats++;
    if (checking && img_valid === 1'b1 && img_ready === 1'b1) begin
      image_beats++;
      if (img_last === 1'b1)
        image_lasts++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1 && ring_out_first === 1'b1 && ring_out_data[15:13] == 3'd2)
      ring_answers++;
  end

  // Record stream
  // Payload is left unknown whenever rec_valid is low.
  task automatic send_beat(input logic first, input logic [15:0] data);
    while ($urandom_range(3) == 0) begin
      @(posedge clk);
      #1;
    end
    rec_valid = 1'b1;
    rec_first = first;
    rec_data = data;
    do
      @(posedge clk);
    while (rec_ready !== 1'b1);
    #1;
    rec_valid = 1'b0;
    rec_first = 1'bx;
    rec_data = 'x;
  endtask

  task automatic send_record(input logic [14:0] column);
    send_beat(1'b1, {1'b0, column});
    for (int i = 0; i < SAMPLES; i++)
      send_beat(1'b0, 16'($urandom));
  endtask

  // Ring packets
  // The word is left unknown in idle ring cycles. The first-word flag is driven, as the upstream
  // node's own ring_out_first is, because the node passes it on without regard to valid.
  task automatic ring_word(input logic first, input logic [15:0] data);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 'x;
  endtask

  task automatic ring_packet(input logic write, input logic [9:0] address, input logic [31:0] value);
    ring_word(1'b1, {3'd2, write, 2'd0, address});
    ring_word(1'b0, value[15:0]);
    ring_word(1'b0, value[31:16]);
    repeat (12)
      @(posedge ring_clk);
  endtask

  // Resets at their minimum lengths, then idle, then traffic
  initial begin
    scan_in = 'x;
    rec_valid = 1'bx;
    rec_first = 1'bx;
    rec_data = 'x;
    img_ready = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_first = 1'bx;
    ring_in_data = 'x;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;

    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      begin
        #(RING_RST_MINIMUM);
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_first = 1'b0;
      end
      begin
        #(RST_MINIMUM);
        rst_n = 1'b1;
        rec_valid = 1'b0;
      end
    join
    checking = 1'b1;

    repeat (IDLE_CYCLES)
      @(posedge clk);
    $display("XCHECK: idle for %0d cycles after reset, %0d unknown samples", IDLE_CYCLES, unknowns);

    fork
      begin
        ring_packet(1'b1, 10'h003, 32'h0000_0010);
        ring_packet(1'b1, 10'h008, 32'h8040_2010);
        ring_packet(1'b1, 10'h001, 32'h0000_0001);
        ring_packet(1'b0, 10'h000, 32'h0000_0000);
        ring_packet(1'b0, 10'h000, 32'h0000_0000);
      end
      begin
        for (int record = 0; record < RECORDS; record++)
          send_record(15'(200 + record));
      end
      begin
        for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
          @(posedge clk);
          #1;
          img_ready = 1'($urandom_range(1));
          if (image_lasts >= RECORDS)
            break;
        end
        img_ready = 1'b1;
      end
    join

    repeat (100)
      @(posedge clk);
    checking = 1'b0;

    $display("XCHECK: traffic: %0d record beats, %0d image beats, %0d image last, %0d ring answers",
             record_beats, image_beats, image_lasts, ring_answers);
    if (unknowns == 0 && record_beats == RECORDS * (SAMPLES + 1) && image_beats == RECORDS * COLUMN_BEATS
        && image_lasts == RECORDS && ring_answers == 5)
      $display("XCHECK PASS %0d cycles checked, no unknown control output", checked_cycles);
    else if (unknowns != 0)
      $display("XCHECK FAIL %0d unknown samples of a control output in %0d cycles", unknowns, checked_cycles);
    else
      $display("XCHECK FAIL traffic did not complete");
    $finish;
  end

  // Watchdog
  initial begin
    #(RST_MINIMUM + (IDLE_CYCLES + TRAFFIC_CYCLES + 1000) * CLK_PERIOD);
    $display("XCHECK FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
