// Bank use over a bench run: the top-level testbench, with each SRAM macro's enabled cycles counted against the
// cycles whose read data the design takes or whose written value a later read takes. It checks nothing of the
// design's function (the bench does); it gives the figures of the power breakdown.
module saft_bank_tb;

  localparam int LANES = 4;
  localparam int PIXELS = 1024;

  saft_tb bench ();

  longint cycles = 0;
  longint reset_cycles = 0;

  always @(posedge bench.clk) begin
    cycles <= cycles + 1;
    if (!bench.rst_n) reset_cycles <= reset_cycles + 1;
  end

  // Image banks
  // A contribution's read is used when its sum adds the bank's word, that is when neither a first contribution
  // (which adds to zero) nor a sum in flight on the same pixel stands in for it. A drain read is used by the drain.
  // A write is dead when the next write to its pixel comes before any used read of it: its value was forwarded.
  // A first contribution may go without a read, and any other contribution without one is counted as unread.
  longint image_reads [LANES];
  longint image_contribution_reads [LANES];
  longint image_drain_reads [LANES];
  longint image_used_reads [LANES];
  longint image_first_reads [LANES];
  longint image_first_unread [LANES];
  longint image_unread [LANES];
  longint image_forwarded_reads [LANES];
  longint image_writes [LANES];
  longint image_dead_writes [LANES];
  longint image_idle [LANES];
  longint lane_active [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bit pending [PIXELS];
    bit read_issued = 1'b0;

    initial begin
      image_reads[lane] = 0;
      image_contribution_reads[lane] = 0;
      image_drain_reads[lane] = 0;
      image_used_reads[lane] = 0;
      image_first_reads[lane] = 0;
      image_first_unread[lane] = 0;
      image_unread[lane] = 0;
      image_forwarded_reads[lane] = 0;
      image_writes[lane] = 0;
      image_dead_writes[lane] = 0;
      image_idle[lane] = 0;
      lane_active[lane] = 0;
      foreach (pending[pixel]) pending[pixel] = 1'b0;
    end

    always @(posedge bench.clk) begin
      if (bench.rst_n === 1'b1) begin
        // Port A: one read a cycle at E0 to E1
        if (bench.dut.u_lane[lane].u_unit.u_bank.read_enable === 1'b1) begin
          image_reads[lane]++;
          if (bench.dut.u_lane[lane].u_unit.u_loop.accept_valid === 1'b1) begin
            image_contribution_reads[lane]++;
          end else begin
            image_drain_reads[lane]++;
            pending[bench.dut.u_lane[lane].u_unit.u_bank.read_address] = 1'b0;
          end
        end
        // Port B: the write of E4
        if (bench.dut.u_lane[lane].u_unit.u_bank.write_enable === 1'b1) begin
          image_writes[lane]++;
          if (pending[bench.dut.u_lane[lane].u_unit.u_bank.write_address])
            image_dead_writes[lane]++;
          pending[bench.dut.u_lane[lane].u_unit.u_bank.write_address] = 1'b1;
        end
        // A lane's pipeline holds work while an issue enters it, a stage before the loop is valid or the loop is
        // active; a clock gate on the pipeline could stop it in the other cycles.
        if (bench.dut.issue_valid === 1'b1 || bench.dut.u_lane[lane].u_unit.front_valid !== '0 ||
            bench.dut.u_lane[lane].u_unit.loop_active === 1'b1)
          lane_active[lane]++;
        if (bench.dut.u_lane[lane].u_unit.u_bank.read_enable !== 1'b1 &&
            bench.dut.u_lane[lane].u_unit.u_bank.write_enable !== 1'b1)
          image_idle[lane]++;
      end else begin
        foreach (pending[pixel]) pending[pixel] = 1'b0;
      end
    end

    // A contribution's read is classified at E2, where read_* holds it and the loop decides what its sum adds.
    // Its read, if any, was issued on the edge before.
    always @(posedge bench.clk) begin
      if (bench.rst_n === 1'b1 && bench.dut.u_lane[lane].u_unit.u_loop.read_valid === 1'b1) begin
        if (bench.dut.u_lane[lane].u_unit.u_loop.read_first === 1'b1) begin
          if (read_issued)
            image_first_reads[lane]++;
          else
            image_first_unread[lane]++;
        end else if (!read_issued) begin
          image_unread[lane]++;
        end else if (bench.dut.u_lane[lane].u_unit.u_loop.match_near === 1'b1 ||
                     bench.dut.u_lane[lane].u_unit.u_loop.match_second === 1'b1 ||
                     bench.dut.u_lane[lane].u_unit.u_loop.match_third === 1'b1) begin
          image_forwarded_reads[lane]++;
        end else begin
          image_used_reads[lane]++;
          pending[bench.dut.u_lane[lane].u_unit.u_loop.read_address] = 1'b0;
        end
      end
      read_issued = bench.rst_n === 1'b1 && bench.dut.u_lane[lane].u_unit.u_bank.read_enable === 1'b1 &&
                    bench.dut.u_lane[lane].u_unit.u_loop.accept_valid === 1'b1;
    end
  end

  // Record banks: port A writes, port B reads. Both banks are read together for the two neighbours of a source
  // sample; the even word goes unused when the odd sample is the lower neighbour and the last of the record.
  longint record_writes [2];
  longint record_reads [2];
  longint record_used_reads [2];
  longint table_reads = 0;
  longint table_writes = 0;
  longint table_warp_reads = 0;

  initial begin
    record_writes = '{0, 0};
    record_reads = '{0, 0};
    record_used_reads = '{0, 0};
  end

  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b1) begin
      if (bench.dut.u_capture.u_even.write_enable === 1'b1) record_writes[0]++;
      if (bench.dut.u_capture.u_odd.write_enable === 1'b1) record_writes[1]++;
      if (bench.dut.u_capture.u_even.read_enable === 1'b1) begin
        record_reads[0]++;
        record_reads[1]++;
        record_used_reads[1]++;
        if (!(bench.dut.u_warp.source[0] === 1'b1 && &bench.dut.u_warp.source === 1'b1)) record_used_reads[0]++;
      end
      if (bench.dut.u_warp.u_table.u_macro.A_REN === 1'b1) table_reads++;
      if (bench.dut.u_warp.u_table.u_macro.A_WEN === 1'b1) table_writes++;
      if (bench.dut.u_warp.table_reading === 1'b1) table_warp_reads++;
    end
  end

  // Report
  final begin
    $display("BANKS %s cycles %0d in reset %0d", bench.test_name, cycles, reset_cycles);
    for (int lane = 0; lane < LANES; lane++)
      $display("BANK image%0d reads %0d contribution %0d drain %0d used %0d first %0d forwarded %0d writes %0d dead %0d idle %0d lane_active %0d first_unread %0d unread %0d",
               lane, image_reads[lane], image_contribution_reads[lane], image_drain_reads[lane],
               image_used_reads[lane], image_first_reads[lane], image_forwarded_reads[lane], image_writes[lane],
               image_dead_writes[lane], image_idle[lane], lane_active[lane], image_first_unread[lane],
               image_unread[lane]);
    $display("BANK record_even reads %0d used %0d writes %0d", record_reads[0], record_used_reads[0], record_writes[0]);
    $display("BANK record_odd reads %0d used %0d writes %0d", record_reads[1], record_used_reads[1], record_writes[1]);
    $display("BANK table reads %0d warp %0d writes %0d", table_reads, table_warp_reads, table_writes);
  end

endmodule
