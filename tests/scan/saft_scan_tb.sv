// Scan shift through every chain of a saft netlist
`timescale 1ns/1ps

module saft_scan_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam real PERIOD = 40.0;

  // Shift clocks at 25 MHz
  // ring_clk runs a quarter period behind clk, so that a chain that mixes the two clocks shifts
  // one flop short and no longer adds up to the scan flop count.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      clk = 1'b1;
      #(PERIOD / 4) ring_clk = 1'b1;
      #(PERIOD / 4) clk = 1'b0;
      #(PERIOD / 4) ring_clk = 1'b0;
      #(PERIOD / 4);
    end
  end

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         rec_ready;
  wire         img_valid;
  wire         img_first;
  wire         img_last;
  wire  [63:0] img_data;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [15:0] ring_out_data;

  saft dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_valid      (1'b0),
    .rec_ready      (rec_ready),
    .rec_first      (1'b0),
    .rec_data       (16'd0),
    .img_valid      (img_valid),
    .img_ready      (1'b0),
    .img_first      (img_first),
    .img_last       (img_last),
    .img_data       (img_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Limits from the netlist
  int scan_flops = 0;
  int limit;

  // Results of each chain
  int  length [CHAINS];
  int  errors [CHAINS];
  bit  finished [CHAINS];
  bit  go = 1'b0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire chain_clock = (chain < CORE_CHAINS) ? clk : ring_clk;

    // Bits captured at each rising edge, and the edge that took the walking one
    bit history [$];
    int walk_edge;

    task automatic drive(bit value);
      scan_in[chain] = value;
      @(posedge chain_clock);
      history.push_back(value);
      @(negedge chain_clock);
    endtask

    initial begin
      bit expected;
      bit pattern [];
      logic [15:0] lfsr;
      length[chain] = 0;
      errors[chain] = 0;
      finished[chain] = 1'b0;
      wait (go);
      @(negedge chain_clock);

      // Walking one: its first arrival at scan_out gives the length
      // Flops start at 0, so the first 1 out is the walking one. A length taken from a stray 1
      // would fail the pattern compare below.
      drive(1'b1);
      walk_edge = history.size() - 1;
      while (length[chain] == 0 && history.size() - walk_edge <= limit) begin
        if (scan_out[chain] === 1'b1)
          length[chain] = history.size() - walk_edge;
        else
          drive(1'b0);
      end
      if (length[chain] == 0) begin
        $display("SCAN: chain %0d: the walking one never arrived within %0d shifts, scan_out is %b",
                 chain, limit, scan_out[chain]);
        errors[chain] = 1;
      end else begin
        // Alternating bits, then a pseudo-random sequence seeded by the chain number
        pattern = new[2 * length[chain]];
        lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
        foreach (pattern[index]) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[index] = index < length[chain] ? index[0] : lfsr[0];
        end

        // Pattern in and out, each output compared with the bit taken length edges earlier
        for (int index = 0; index < 3 * length[chain]; index++) begin
          drive(index < pattern.size() ? pattern[index] : 1'b0);
          expected = history[history.size() - length[chain]];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("SCAN: chain %0d: shift %0d gives %b, expected %b",
                       chain, index, scan_out[chain], expected);
          end
        end
      end
      finished[chain] = 1'b1;
    end
  end

  initial begin
    bit pass;
    int total;
    if (!$value$plusargs("flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("SCAN FAIL no scan flop count given (+flops=N)");
      $finish;
    end
    limit = scan_flops + 1;

    // Resets pulse straight to the flops in scan mode, then stay released for the shift
    clocks_on = 1'b1;
    #(3 * PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(2 * PERIOD);
    go = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++)
      wait (finished[chain]);

    pass = 1'b1;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN: chain %0d on %0s: %0d flops, %0d errors", chain,
               chain < CORE_CHAINS ? "clk" : "ring_clk", length[chain], errors[chain]);
      total += length[chain];
      if (length[chain] == 0 || errors[chain] != 0)
        pass = 1'b0;
    end
    if (total != scan_flops) begin
      $display("SCAN: the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      pass = 1'b0;
    end
    if (pass)
      $display("SCAN PASS 8 chains, %0d flops", total);
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
