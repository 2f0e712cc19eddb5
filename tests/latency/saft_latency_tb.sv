// Pixel latency check: the top-level testbench, with every lane followed from its pixel loop to its image bank
module saft_latency_tb;

  localparam int LANES = 4;
  localparam int LATENCY_LIMIT = 5;
  localparam int DEPTH = 16;

  saft_tb bench ();

  // Verdict
  int errors = 0;
  string first_error = "";
  int followed = 0;
  int worst = 0;
  longint edge_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("[%0t] LATENCY MISMATCH %s", $time, message);
  endtask

  always @(posedge bench.clk) edge_count <= edge_count + 1;

  // A contribution is accepted on the edge that registers it in the pixel loop, and written on the edge that the
  // bank's write port samples it. Both are taken from values before the edge, and each lane writes in order.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    longint accepted_edge [DEPTH];
    logic [9:0] accepted_address [DEPTH];
    int head = 0;
    int count = 0;
    bit head_reported = 1'b0;

    always @(posedge bench.clk) begin
      int latency;

      // A core reset drops the contributions in flight
      if (!bench.rst_n) begin
        count = 0;
        head_reported = 1'b0;
      end else begin
        if (bench.dut.u_lane[lane].u_unit.u_bank.write_enable === 1'b1) begin
          if (count == 0) begin
            fail($sformatf("lane %0d bank write to %h with no contribution in flight", lane,
                           bench.dut.u_lane[lane].u_unit.u_bank.write_address));
          end else begin
            latency = int'(edge_count - accepted_edge[head]);
            if (latency > worst) worst = latency;
            if (bench.dut.u_lane[lane].u_unit.u_bank.write_address !== accepted_address[head])
              fail($sformatf("lane %0d contribution for pixel %h written to %h", lane, accepted_address[head],
                             bench.dut.u_lane[lane].u_unit.u_bank.write_address));
            if (latency > LATENCY_LIMIT && !head_reported)
              fail($sformatf("pixel latency: lane %0d contribution for pixel %h written %0d cycles after acceptance, limit %0d",
                             lane, accepted_address[head], latency, LATENCY_LIMIT));
            followed++;
            head = (head + 1) % DEPTH;
            count--;
            head_reported = 1'b0;
          end
        end

        // Reported at the limit, so that a write that never comes fails too
        if (count > 0 && !head_reported && edge_count - accepted_edge[head] >= longint'(LATENCY_LIMIT)) begin
          head_reported = 1'b1;
          if (worst <= LATENCY_LIMIT) worst = LATENCY_LIMIT + 1;
          fail($sformatf("pixel latency: lane %0d contribution for pixel %h not written within %0d cycles of acceptance",
                         lane, accepted_address[head], LATENCY_LIMIT));
        end

        if (bench.dut.u_lane[lane].u_unit.u_loop.pick_valid === 1'b1) begin
          if (count == DEPTH) begin
            fail($sformatf("lane %0d has more than %0d contributions in flight", lane, DEPTH));
          end else begin
            accepted_edge[(head + count) % DEPTH] = edge_count;
            accepted_address[(head + count) % DEPTH] = bench.dut.u_lane[lane].u_unit.u_loop.pick_address;
            count++;
          end
        end
      end
    end
  end

  // Report
  final begin
    $display("pixel latency: worst %0d cycles over %0d contributions followed (limit %0d)", worst, followed,
             LATENCY_LIMIT);
    if (bench.records_focused < 0)
      fail("the case gives no count of focused records");
    else if (bench.records_focused > 0 && followed == 0)
      fail($sformatf("no contribution followed in a run that focuses %0d records", bench.records_focused));
    if (errors == 0) $display("LATENCY PASS %s", bench.test_name);
    else $display("LATENCY FAIL %s: %0d errors, first: %s", bench.test_name, errors, first_error);
  end

endmodule
