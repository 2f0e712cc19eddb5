// Clock gate probe: the top-level testbench, with the lane, drain and sequencer gates watched at every edge
module saft_gating_tb;

  localparam int LANES = 4;
  localparam int PIPELINE_GATES = 2 * LANES;
  localparam int GATES = PIPELINE_GATES + 6;
  localparam int REGISTERS = 16;
  localparam int VALIDS = 16;
  localparam int ERRORS_SHOWN = 30;

  // Valid flops and valid inputs of a lane, by bit: issue_valid, front_valid[0] to [5], drain_read, accept_valid,
  // accept_read, read_valid, read_landing, data_valid, sum_valid, held_valid, busy
  localparam bit [VALIDS-1:0] FRONT_VALIDS = 16'h007F;
  localparam bit [VALIDS-1:0] LOOP_VALIDS = 16'hFFFE;

  // Work: a contribution in flight, or a drain read taken, issued or landing (the landing bit is the probe's own)
  localparam bit [VALIDS-1:0] FRONT_WORK = 16'h007F;
  localparam bit [VALIDS-1:0] LOOP_WORK = 16'h37C0;

  saft_tb bench ();

`define DRAIN bench.dut.u_drain
`define SEQUENCER bench.dut.u_sequencer
`define LANE(k) bench.dut.u_lane[k].u_unit
`define LOOP(k) bench.dut.u_lane[k].u_unit.u_loop
`define RANGE(k) bench.dut.u_lane[k].u_unit.u_range

  // Verdict
  int errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= ERRORS_SHOWN) $display("[%0t] GATE VIOLATION %s", $time, message);
  endtask

  // Gates
  // Front-end gates, loop gates, then the load-enable gates in the order of the register table below
  string gate_name [GATES];
  bit    gate_enable [GATES];
  int    gate_flops [GATES];
  longint open_cycles [GATES];
  longint work_cycles [GATES];
  longint change_cycles [GATES];
  longint enabled_edges [GATES];
  longint gated_edges [GATES];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      gate_name[k] = $sformatf("u_lane[%0d].u_unit.u_front_gate", k);
      gate_name[LANES + k] = $sformatf("u_lane[%0d].u_unit.u_loop_gate", k);
    end
    gate_name[8] = "u_drain.u_entry[0].u_gate";
    gate_name[9] = "u_drain.u_entry[1].u_gate";
    gate_name[10] = "u_drain.u_output_gate";
    gate_name[11] = "u_drain.u_read_gate";
    gate_name[12] = "u_sequencer.u_column_gate";
    gate_name[13] = "u_sequencer.u_store_gate";
  end

  assign gate_enable[8] = `DRAIN.u_entry[0].u_gate.enable;
  assign gate_enable[9] = `DRAIN.u_entry[1].u_gate.enable;
  assign gate_enable[10] = `DRAIN.u_output_gate.enable;
  assign gate_enable[11] = `DRAIN.u_read_gate.enable;
  assign gate_enable[12] = `SEQUENCER.u_column_gate.enable;
  assign gate_enable[13] = `SEQUENCER.u_store_gate.enable;

  always @(posedge `DRAIN.u_entry[0].u_gate.gated_clock) gated_edges[8]++;
  always @(posedge `DRAIN.u_entry[1].u_gate.gated_clock) gated_edges[9]++;
  always @(posedge `DRAIN.u_output_gate.gated_clock) gated_edges[10]++;
  always @(posedge `DRAIN.u_read_gate.gated_clock) gated_edges[11]++;
  always @(posedge `SEQUENCER.u_column_gate.gated_clock) gated_edges[12]++;
  always @(posedge `SEQUENCER.u_store_gate.gated_clock) gated_edges[13]++;

  // Lanes
  // The valid flops and valid inputs behind a closed pipeline gate must all be 0. The states are every flop behind
  // each gate, 200 bits in the front end and 262 in the loop, where synthesis keeps 196 and 260.
  string valid_name [VALIDS];
  bit [VALIDS-1:0] lane_valid [LANES];
  bit [LANES-1:0]  lane_accept_read;
  logic [511:0]    pipeline_state [PIPELINE_GATES];

  initial begin
    valid_name[0] = "issue_valid";
    for (int i = 0; i < 6; i++) valid_name[1 + i] = $sformatf("front_valid[%0d]", i);
    valid_name[7] = "drain_read";
    valid_name[8] = "accept_valid";
    valid_name[9] = "accept_read";
    valid_name[10] = "read_valid";
    valid_name[11] = "read_landing";
    valid_name[12] = "data_valid";
    valid_name[13] = "sum_valid";
    valid_name[14] = "held_valid";
    valid_name[15] = "busy";
  end

`define FRONT_STATE(k) { \
    `LANE(k).front_valid, `LANE(k).front_first, `LANE(k).front_address, `LANE(k).front_weight, \
    `RANGE(k).radicand_q, `RANGE(k).in_range_q, `RANGE(k).root_a, `RANGE(k).remainder_a, `RANGE(k).rest_a, \
    `RANGE(k).in_range_a, `RANGE(k).root_b, `RANGE(k).remainder_b, `RANGE(k).rest_b, `RANGE(k).in_range_b, \
    `RANGE(k).bin, `RANGE(k).bin_valid, \
    `LANE(k).window_way, `LANE(k).window_in_range, `LANE(k).pick_sample}

`define LOOP_STATE(k) { \
    `LOOP(k).accept_valid, `LOOP(k).accept_read, `LOOP(k).accept_first, `LOOP(k).accept_address, \
    `LOOP(k).accept_sample, `LOOP(k).accept_weight, \
    `LOOP(k).read_valid, `LOOP(k).read_landing, `LOOP(k).read_first, `LOOP(k).read_address, `LOOP(k).read_product, \
    `LOOP(k).data_valid, `LOOP(k).data_address, `LOOP(k).data_product, `LOOP(k).data_near, `LOOP(k).data_forward, \
    `LOOP(k).data_forward_sum, \
    `LOOP(k).sum_valid, `LOOP(k).sum_address, `LOOP(k).sum, \
    `LOOP(k).held_valid, `LOOP(k).held_address, `LOOP(k).held_sum, \
    `LANE(k).bank_data, `LANE(k).busy}

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign gate_enable[k] = `LANE(k).u_front_gate.enable;
    assign gate_enable[LANES + k] = `LANE(k).u_loop_gate.enable;
    assign pipeline_state[k] = 512'(`FRONT_STATE(k));
    assign pipeline_state[LANES + k] = 512'(`LOOP_STATE(k));
    assign lane_accept_read[k] = `LOOP(k).accept_read;
    assign lane_valid[k] = {`LANE(k).busy, `LOOP(k).held_valid, `LOOP(k).sum_valid, `LOOP(k).data_valid,
                            `LOOP(k).read_landing, `LOOP(k).read_valid, `LOOP(k).accept_read, `LOOP(k).accept_valid,
                            `LANE(k).drain_read, `LANE(k).front_valid, `LANE(k).issue_valid};

    initial begin
      gate_flops[k] = $bits(`FRONT_STATE(k));
      gate_flops[LANES + k] = $bits(`LOOP_STATE(k));
    end

    always @(posedge `LANE(k).u_front_gate.gated_clock) gated_edges[k]++;
    always @(posedge `LANE(k).u_loop_gate.gated_clock) gated_edges[LANES + k]++;
  end

  // Registers behind the load-enable gates, each with its own load condition
  string        register_name [REGISTERS];
  string        register_load_name [REGISTERS];
  int           register_gate [REGISTERS];
  int           register_bits [REGISTERS];
  logic [127:0] register_value [REGISTERS];
  bit           register_load [REGISTERS];

`define REGISTER(index, gate, name, path, load, load_name) \
  assign register_value[index] = 128'(path); \
  assign register_load[index] = load; \
  initial begin \
    register_name[index] = name; \
    register_load_name[index] = load_name; \
    register_gate[index] = gate; \
    register_bits[index] = $bits(path); \
  end

  bit entry_push [2];

  assign entry_push[0] = `DRAIN.push && `DRAIN.write_pointer == 1'b0;
  assign entry_push[1] = `DRAIN.push && `DRAIN.write_pointer == 1'b1;

  // Drain
  `REGISTER(0, 8, "u_entry[0].data", `DRAIN.u_entry[0].data, entry_push[0], "push with write_pointer at 0")
  `REGISTER(1, 8, "u_entry[0].tag_beat", `DRAIN.u_entry[0].tag_beat, entry_push[0], "push with write_pointer at 0")
  `REGISTER(2, 8, "u_entry[0].last", `DRAIN.u_entry[0].last, entry_push[0], "push with write_pointer at 0")
  `REGISTER(3, 9, "u_entry[1].data", `DRAIN.u_entry[1].data, entry_push[1], "push with write_pointer at 1")
  `REGISTER(4, 9, "u_entry[1].tag_beat", `DRAIN.u_entry[1].tag_beat, entry_push[1], "push with write_pointer at 1")
  `REGISTER(5, 9, "u_entry[1].last", `DRAIN.u_entry[1].last, entry_push[1], "push with write_pointer at 1")
  `REGISTER(6, 10, "img_data", `DRAIN.img_data, `DRAIN.take, "take")
  `REGISTER(7, 11, "read_slot", `DRAIN.read_slot, `DRAIN.drain_accept, "drain_accept")
  `REGISTER(8, 11, "read_group", `DRAIN.read_group, `DRAIN.drain_accept || `DRAIN.read_now,
            "drain_accept or read_now")
  `REGISTER(9, 11, "read_left", `DRAIN.read_left, `DRAIN.drain_accept || `DRAIN.read_now, "drain_accept or read_now")
  `REGISTER(10, 11, "read_clears", `DRAIN.read_clears, `DRAIN.drain_accept, "drain_accept")
  `REGISTER(11, 11, "flag_slot", `DRAIN.flag_slot, `DRAIN.drain_accept, "drain_accept")
  `REGISTER(12, 11, "drain_address", `DRAIN.drain_address, `DRAIN.read_now, "read_now")

  // Sequencer
  `REGISTER(13, 12, "issue_range", `SEQUENCER.issue_range, `SEQUENCER.advance && `SEQUENCER.column_change,
            "advance and column_change")
  `REGISTER(14, 12, "issue_weight", `SEQUENCER.issue_weight, `SEQUENCER.advance && `SEQUENCER.column_change,
            "advance and column_change")
  `REGISTER(15, 13, "store_column", `SEQUENCER.store_column, `SEQUENCER.warp_done, "warp_done")

  // Edges
  // Every value is taken before the edge. A register's change at edge t shows in the sample of edge t + 1, and it
  // is judged against the enable and load conditions of edge t. A core reset between two samples voids the pair.
  longint cycles = 0;
  bit     reset_seen = 1'b0;
  bit     previous_checked = 1'b0;
  bit     previous_enable [GATES];
  bit     previous_load [REGISTERS];
  logic [127:0] previous_value [REGISTERS];
  logic [511:0] previous_state [PIPELINE_GATES];
  bit [LANES-1:0] previous_accept_read = '0;
  bit [VALIDS-1:0] previous_valid [LANES];

  always @(negedge bench.dut.core_rst_n) reset_seen = 1'b1;

  always @(posedge bench.clk) begin
    bit checked;
    bit compare;
    bit work;
    bit [GATES-1:0] changed;

    checked = bench.dut.core_rst_n === 1'b1 && bench.scan_en === 1'b0;
    compare = checked && previous_checked && !reset_seen;
    changed = '0;

    for (int g = 0; g < GATES; g++)
      if (gate_enable[g] || bench.scan_en) enabled_edges[g]++;

    if (checked) begin
      cycles++;

      // Pipeline gates
      for (int g = 0; g < PIPELINE_GATES; g++) begin
        int lane;
        bit [VALIDS-1:0] valids;
        bit [VALIDS-1:0] work_bits;

        lane = g % LANES;
        valids = lane_valid[lane] & (g < LANES ? FRONT_VALIDS : LOOP_VALIDS);
        work_bits = lane_valid[lane] & (g < LANES ? FRONT_WORK : LOOP_WORK);
        if (gate_enable[g]) open_cycles[g]++;
        if (work_bits != '0 || (g >= LANES && previous_accept_read[lane])) work_cycles[g]++;

        if (!gate_enable[g])
          for (int i = 0; i < VALIDS; i++)
            if (valids[i])
              fail($sformatf("%s cycle %0d: %s is 1 with the enable low", gate_name[g], bench.cycle, valid_name[i]));

        if (compare && pipeline_state[g] != previous_state[g]) begin
          changed[g] = 1'b1;
          if (!previous_enable[g])
            fail($sformatf("%s cycle %0d: a flop behind the gate changed at an edge with the enable low", gate_name[g],
                           bench.cycle - 1));
        end
      end

      // Sampling: the first issue stage follows issue_valid at every open front-end edge
      for (int k = 0; k < LANES; k++)
        if (compare && previous_enable[k] && lane_valid[k][1] != previous_valid[k][0])
          fail($sformatf("%s cycle %0d: front_valid[0] is %0b after an open edge with issue_valid %0b", gate_name[k],
                         bench.cycle, lane_valid[k][1], previous_valid[k][0]));

      // Load-enable gates
      for (int g = PIPELINE_GATES; g < GATES; g++) begin
        if (gate_enable[g]) open_cycles[g]++;
        work = 1'b0;
        for (int i = 0; i < REGISTERS; i++)
          if (register_gate[i] == g && register_load[i]) work = 1'b1;
        if (work) work_cycles[g]++;
      end

      for (int i = 0; i < REGISTERS; i++) begin
        if (register_load[i] && !gate_enable[register_gate[i]])
          fail($sformatf("%s cycle %0d: %s loads (%s) with the enable low", gate_name[register_gate[i]], bench.cycle,
                         register_name[i], register_load_name[i]));

        if (compare && register_value[i] != previous_value[i]) begin
          changed[register_gate[i]] = 1'b1;
          if (!previous_enable[register_gate[i]])
            fail($sformatf("%s cycle %0d: %s changed at an edge with the enable low", gate_name[register_gate[i]],
                           bench.cycle - 1, register_name[i]));
          else if (!previous_load[i])
            fail($sformatf("%s cycle %0d: %s changed without its load (%s)", gate_name[register_gate[i]],
                           bench.cycle - 1, register_name[i], register_load_name[i]));
        end
      end

      for (int g = 0; g < GATES; g++)
        if (changed[g]) change_cycles[g]++;
    end

    // Kept for the next edge
    previous_checked = checked;
    reset_seen = 1'b0;
    for (int g = 0; g < GATES; g++) previous_enable[g] = gate_enable[g];
    for (int i = 0; i < REGISTERS; i++) begin
      previous_load[i] = register_load[i];
      previous_value[i] = register_value[i];
    end
    for (int g = 0; g < PIPELINE_GATES; g++) previous_state[g] = pipeline_state[g];
    for (int k = 0; k < LANES; k++) previous_valid[k] = lane_valid[k];
    previous_accept_read = lane_accept_read;
  end

  // Flops behind each load-enable gate
  initial begin
    #1;
    for (int g = PIPELINE_GATES; g < GATES; g++) gate_flops[g] = 0;
    for (int i = 0; i < REGISTERS; i++) gate_flops[register_gate[i]] += register_bits[i];
  end

  // Report
  final begin
    longint flop_cycles;
    longint open_flop_cycles;
    longint work_flop_cycles;
    longint change_flop_cycles;
    int flops;

    flops = 0;
    open_flop_cycles = 0;
    work_flop_cycles = 0;
    change_flop_cycles = 0;
    for (int g = 0; g < GATES; g++) begin
      string kind;
      kind = g < PIPELINE_GATES ? "pipeline" : "load";
      $display("gate run=%s name=%s kind=%s flops=%0d cycles=%0d open=%0d work=%0d change=%0d", bench.test_name,
               gate_name[g], kind, gate_flops[g], cycles, open_cycles[g], work_cycles[g],
               change_cycles[g]);
      flops += gate_flops[g];
      open_flop_cycles += longint'(gate_flops[g]) * open_cycles[g];
      work_flop_cycles += longint'(gate_flops[g]) * work_cycles[g];
      change_flop_cycles += longint'(gate_flops[g]) * change_cycles[g];
    end
    flop_cycles = longint'(flops) * cycles;
    $display("gate total run=%s gates=%0d flops=%0d cycles=%0d open=%.3f work=%.3f change=%.3f", bench.test_name,
             GATES, flops, cycles, real'(open_flop_cycles) / real'(flop_cycles > 0 ? flop_cycles : 1),
             real'(work_flop_cycles) / real'(flop_cycles > 0 ? flop_cycles : 1),
             real'(change_flop_cycles) / real'(flop_cycles > 0 ? flop_cycles : 1));

    // The final edge may be cut short by the bench's $finish
    for (int g = 0; g < GATES; g++)
      if (enabled_edges[g] - gated_edges[g] > 1 || gated_edges[g] - enabled_edges[g] > 1)
        fail($sformatf("%s let %0d edges through, its enable was high at %0d", gate_name[g], gated_edges[g],
                       enabled_edges[g]));
    if (cycles == 0)
      fail("no edge checked outside reset and scan shift");
    else if (bench.records_focused > 0 && (open_cycles[0] == 0 || open_cycles[LANES] == 0))
      fail($sformatf("no lane gate opened in a run that focuses %0d records", bench.records_focused));

    if (errors == 0) $display("GATE PASS %s", bench.test_name);
    else $display("GATE FAIL %s: %0d errors, first: %s", bench.test_name, errors, first_error);
  end

`undef REGISTER
`undef LOOP_STATE
`undef FRONT_STATE
`undef RANGE
`undef LOOP
`undef LANE
`undef SEQUENCER
`undef DRAIN

endmodule
