// Pixel loop alone against a sequential model of the read-modify-write, with a first contribution reading nothing
`timescale 1ns/1ps

module saft_pixel_loop_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam int PIXELS = 1024;
  localparam int LATENCY = 4;
  localparam int DEPTH = 16;
  localparam int RANDOM_CYCLES = 4000;
  localparam longint MOST = 64'sd2147483647;
  localparam longint LEAST = -64'sd2147483648;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic        pick_valid = 1'b0;
  logic        pick_first = 1'b0;
  logic [9:0]  pick_address = '0;
  logic [15:0] pick_sample = '0;
  logic [7:0]  pick_weight = '0;
  logic        drain_read = 1'b0;
  logic [9:0]  drain_address = '0;
  logic [31:0] bank_data;
  wire         bank_read_enable;
  wire  [9:0]  bank_read_address;
  wire         bank_write_enable;
  wire  [9:0]  bank_write_address;
  wire  [31:0] bank_write_data;
  wire         active;

  saft_pixel_loop dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pick_valid        (pick_valid),
    .pick_first        (pick_first),
    .pick_address      (pick_address),
    .pick_sample       (pick_sample),
    .pick_weight       (pick_weight),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_data         (bank_data),
    .bank_write_enable (bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .active            (active)
  );

  // Verdict
  int errors = 0;
  string first_error = "";
  longint edge_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("[%0t] ECO UNIT MISMATCH %s", $time, message);
  endtask

  // Bank and the lane's read data register
  // The word of a port A read reaches bank_data two edges after the read edge. Every other cycle gets the poison
  // value (all unknown in the first pass, random in the second), as does a read that meets a write of its address
  // on the same edge, whose data the macro leaves undefined.
  logic [31:0] image [PIXELS];
  logic [31:0] pins;
  bit          pins_read = 1'b0;
  bit          data_read = 1'b0;
  bit          poison_unknown = 1'b1;

  function automatic logic [31:0] poison();
    if (poison_unknown) return 'x;
    return $urandom;
  endfunction

  initial bank_data = 'x;

  always @(posedge clk) begin
    bank_data <= pins;
    data_read <= pins_read;
    if (bank_read_enable === 1'b1 &&
        !(bank_write_enable === 1'b1 && bank_write_address === bank_read_address)) begin
      pins <= image[bank_read_address];
      pins_read <= 1'b1;
    end else begin
      pins <= poison();
      pins_read <= 1'b0;
    end
    if (bank_write_enable === 1'b1) image[bank_write_address] <= bank_write_data;
  end

  // Sequential model
  logic [31:0] model [PIXELS];
  int saturations = 0;

  function automatic logic [31:0] model_add(input logic [31:0] old, input logic [15:0] sample,
                                            input logic [7:0] weight);
    longint total;
    total = longint'($signed(old)) + longint'($signed(sample)) * longint'(weight);
    if (total > MOST) begin
      saturations++;
      return MOST[31:0];
    end
    if (total < LEAST) begin
      saturations++;
      return LEAST[31:0];
    end
    return total[31:0];
  endfunction

  // Expected writes, in order
  int          write_due [DEPTH];
  logic [9:0]  write_address [DEPTH];
  logic [31:0] write_value [DEPTH];
  int          head = 0;
  int          count = 0;

  // Case counts, per poison pass
  int drain_beside_first [2];
  int first_behind [2][1:LATENCY];
  int after_first [2][1:LATENCY];
  int first_unread [2];
  int drain_words [2];

  int pass = 0;
  int last_edge [PIXELS];
  bit last_first [PIXELS];

  initial begin
    foreach (last_edge[pixel]) last_edge[pixel] = -100;
    for (int p = 0; p < 2; p++) begin
      drain_beside_first[p] = 0;
      first_unread[p] = 0;
      drain_words[p] = 0;
      for (int d = 1; d <= LATENCY; d++) begin
        first_behind[p][d] = 0;
        after_first[p][d] = 0;
      end
    end
  end

  // Checks on each edge, from the values before it
  bit          read_expected = 1'b0;
  logic [9:0]  read_expected_address;
  bit          read_for_first = 1'b0;
  bit          drain_due [3] = '{1'b0, 1'b0, 1'b0};
  logic [31:0] drain_word [3];
  bit          drain_first [3] = '{1'b0, 1'b0, 1'b0};
  bit          first_due [3] = '{1'b0, 1'b0, 1'b0};

  always @(posedge clk) begin
    logic [9:0] address;
    logic [31:0] value;
    int distance;

    edge_count++;
    if (rst_n !== 1'b1) begin
      read_expected = 1'b0;
      count = 0;
      drain_due = '{1'b0, 1'b0, 1'b0};
      first_due = '{1'b0, 1'b0, 1'b0};
    end else begin
      // Outputs known
      if ((^{bank_read_enable, bank_write_enable, active}) === 1'bx)
        fail($sformatf("unknown enable: read %b write %b active %b", bank_read_enable, bank_write_enable, active));
      if (active !== (count != 0))
        fail($sformatf("active %b with %0d contributions in flight", active, count));

      // Read enable: a drain read or a contribution that is not first, and nothing else
      if (bank_read_enable === 1'b1 && !read_expected) begin
        if (read_for_first)
          fail($sformatf("bank read of %h for a first contribution with no drain read", bank_read_address));
        else
          fail($sformatf("bank read of %h with neither a contribution nor a drain read", bank_read_address));
      end
      if (bank_read_enable !== 1'b1 && read_expected)
        fail($sformatf("no bank read of %h for a drain read or a contribution that adds to the bank",
                       read_expected_address));
      if (bank_read_enable === 1'b1 && read_expected && bank_read_address !== read_expected_address)
        fail($sformatf("bank read of %h, expected %h", bank_read_address, read_expected_address));

      // Drain word, two edges after its read
      if (drain_due[2]) begin
        if (bank_data !== drain_word[2] || !data_read) begin
          fail($sformatf("drain word %h, expected %h%0s", bank_data, drain_word[2],
                         drain_first[2] ? " (read beside a first contribution)" : ""));
        end else begin
          drain_words[pass]++;
          if (drain_first[2]) drain_beside_first[pass]++;
        end
      end

      // A first contribution's sum is taken on this edge while the bank gives poison
      if (first_due[2] && !data_read) first_unread[pass]++;

      // Bank write, exactly LATENCY edges after acceptance
      if (count > 0 && write_due[head] == edge_count) begin
        if (bank_write_enable !== 1'b1)
          fail($sformatf("no bank write of pixel %h, %0d edges after acceptance", write_address[head], LATENCY));
        else if (bank_write_address !== write_address[head] || bank_write_data !== write_value[head])
          fail($sformatf("bank write %h to %h, expected %h to %h", bank_write_data, bank_write_address,
                         write_value[head], write_address[head]));
        head = (head + 1) % DEPTH;
        count--;
      end else if (bank_write_enable === 1'b1) begin
        fail($sformatf("bank write %h to %h with no write due", bank_write_data, bank_write_address));
      end

      // Stimulus taken on this edge
      drain_due[2] = drain_due[1];
      drain_word[2] = drain_word[1];
      drain_first[2] = drain_first[1];
      drain_due[1] = drain_due[0];
      drain_word[1] = drain_word[0];
      drain_first[1] = drain_first[0];
      first_due[2] = first_due[1];
      first_due[1] = first_due[0];

      drain_due[0] = drain_read;
      drain_word[0] = model[drain_address];
      drain_first[0] = drain_read && pick_valid && pick_first;
      first_due[0] = pick_valid && pick_first && !drain_read;

      read_expected = (pick_valid && !pick_first) || drain_read;
      read_expected_address = drain_read ? drain_address : pick_address;
      read_for_first = pick_valid && pick_first;

      if (pick_valid) begin
        address = drain_read ? drain_address : pick_address;
        distance = int'(edge_count) - last_edge[address];
        if (distance >= 1 && distance <= LATENCY) begin
          if (pick_first) first_behind[pass][distance]++;
          else if (last_first[address]) after_first[pass][distance]++;
        end
        last_edge[address] = int'(edge_count);
        last_first[address] = pick_first;

        value = model_add(pick_first ? 32'd0 : model[address], pick_sample, pick_weight);
        model[address] = value;
        if (count == DEPTH) begin
          fail("more contributions in flight than the bench holds");
        end else begin
          write_due[(head + count) % DEPTH] = int'(edge_count) + LATENCY;
          write_address[(head + count) % DEPTH] = address;
          write_value[(head + count) % DEPTH] = value;
          count++;
        end
      end
    end
  end

  // Stimulus, changed just after each edge
  int quiet = 100;

  task automatic idle();
    pick_valid = 1'b0;
    pick_first = 1'($urandom);
    pick_address = 10'($urandom);
    pick_sample = 16'($urandom);
    pick_weight = 8'($urandom);
    drain_read = 1'b0;
    drain_address = 10'($urandom);
    @(posedge clk);
    #1;
    quiet++;
  endtask

  task automatic contribute(input logic [9:0] address, input logic first);
    pick_valid = 1'b1;
    pick_first = first;
    pick_address = address;
    pick_sample = 16'($urandom);
    pick_weight = 8'($urandom);
    drain_read = 1'b0;
    drain_address = 10'($urandom);
    @(posedge clk);
    #1;
    quiet = 0;
  endtask

  // The drain only reads while no contribution is in flight. When a contribution comes in the same cycle, the
  // loop reads the drain's address for both, so the bench gives them the same pixel.
  task automatic drain(input logic [9:0] address, input bit with_contribution, input logic first);
    while (quiet < LATENCY) idle();
    pick_valid = with_contribution;
    pick_first = first;
    pick_address = address;
    pick_sample = 16'($urandom);
    pick_weight = 8'($urandom);
    drain_read = 1'b1;
    drain_address = address;
    @(posedge clk);
    #1;
    quiet = with_contribution ? 0 : quiet + 1;
  endtask

  // Pixels near the saturation bounds, the rest random
  initial begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      case (pixel % 4)
        0: image[pixel] = 32'h7fff_0000 + 32'($urandom_range(65535));
        1: image[pixel] = 32'h8000_ffff - 32'($urandom_range(65535));
        default: image[pixel] = $urandom;
      endcase
      model[pixel] = image[pixel];
    end
  end

  initial begin
    logic [9:0] pixel;
    int next;

    idle();
    idle();
    rst_n = 1'b1;
    repeat (4) idle();

    for (pass = 0; pass < 2; pass++) begin
      poison_unknown = pass == 0;

      // First contributions alone, and a drain read alone
      for (int i = 0; i < 8; i++) begin
        contribute(10'($urandom), 1'b1);
        repeat ($urandom_range(3)) idle();
      end
      drain(10'($urandom), 1'b0, 1'b0);

      // A first contribution beside a drain read of its pixel, then more on that pixel
      for (int gap = 1; gap <= LATENCY + 1; gap++) begin
        pixel = 10'($urandom);
        drain(pixel, 1'b1, 1'b1);
        repeat (gap - 1) idle();
        contribute(pixel, 1'b0);
        repeat (LATENCY) idle();
        drain(pixel, 1'b0, 1'b0);
        drain(pixel, 1'b1, 1'b0);
        repeat (LATENCY) idle();
        drain(pixel, 1'b0, 1'b0);
      end

      // A first contribution d cycles behind one to the same pixel, and the next one e cycles behind it
      for (int d = 1; d <= LATENCY; d++) begin
        for (int e = 1; e <= LATENCY; e++) begin
          pixel = 10'($urandom);
          contribute(pixel, 1'b0);
          repeat (d - 1) contribute(pixel ^ 10'd1, 1'b0);
          contribute(pixel, 1'b1);
          repeat (e - 1) contribute(pixel ^ 10'd2, 1'b0);
          contribute(pixel, 1'b0);
          contribute(pixel, 1'b0);
          repeat (LATENCY) idle();
          drain(pixel, 1'b0, 1'b0);
        end
      end

      // Random traffic on a few pixels, with drain reads in the gaps
      for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
        pixel = 10'(16 * pass + $urandom_range(5));
        next = $urandom_range(99);
        if (next < 70)
          contribute(pixel, $urandom_range(3) == 0);
        else if (next < 80 && quiet >= LATENCY)
          drain(pixel, $urandom_range(1), $urandom_range(1));
        else
          idle();
      end

      repeat (LATENCY + 2) idle();
      while (quiet < LATENCY) idle();
    end

    // Verdict
    for (int p = 0; p < 2; p++) begin
      $display("ECO UNIT pass %0d (bank word %0s when not read): drain words %0d, beside a first contribution %0d, first contributions summed on an unread word %0d",
               p, p == 0 ? "unknown" : "random", drain_words[p], drain_beside_first[p], first_unread[p]);
      $display("ECO UNIT pass %0d: first contribution 1 to 4 cycles behind the same pixel %0d %0d %0d %0d, next one 1 to 4 cycles behind it %0d %0d %0d %0d",
               p, first_behind[p][1], first_behind[p][2], first_behind[p][3], first_behind[p][4],
               after_first[p][1], after_first[p][2], after_first[p][3], after_first[p][4]);
      if (drain_beside_first[p] == 0) fail($sformatf("pass %0d: no drain read beside a first contribution seen", p));
      if (first_unread[p] == 0) fail($sformatf("pass %0d: no first contribution summed on an unread word seen", p));
      for (int d = 1; d <= LATENCY; d++) begin
        if (first_behind[p][d] == 0)
          fail($sformatf("pass %0d: no first contribution %0d cycles behind its pixel seen", p, d));
        if (after_first[p][d] == 0)
          fail($sformatf("pass %0d: no contribution %0d cycles behind a first one seen", p, d));
      end
    end
    $display("ECO UNIT %0d saturated sums in the model", saturations);
    if (errors == 0) begin
      $display("ECO UNIT PASS");
      $finish;
    end
    $display("ECO UNIT FAIL: %0d errors, first: %s", errors, first_error);
    $fatal(1, "ECO UNIT FAIL");
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * 100000);
    $display("ECO UNIT FAIL: watchdog at %0t", $time);
    $fatal(1, "ECO UNIT FAIL");
  end

endmodule
