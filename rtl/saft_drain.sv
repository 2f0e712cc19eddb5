// Column drain. A request is taken once the reads of the one before have landed: its tag goes into a two-entry
// buffer at once, and its row groups are then read from the four banks while the buffer has room for them. Each
// group is sent as two beats, so the image stream may stall for any length and the reads simply wait. Each buffer
// entry, the read fields and the output data run on clocks gated by their loads.
module saft_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         drain_request,
  input  logic [14:0]  drain_column,
  input  logic [1:0]   drain_kind,
  input  logic [1:0]   drain_stride,
  input  logic [4:0]   drain_group,
  output logic         drain_accept,
  output logic         drain_reading,
  output logic         drain_idle,
  output logic         flag_clear,
  output logic [4:0]   flag_slot,
  output logic         drain_read,
  output logic [9:0]   drain_address,
  input  logic [127:0] lane_data,
  output logic         img_valid,
  input  logic         img_ready,
  output logic         img_first,
  output logic         img_last,
  output logic [63:0]  img_data
);

  localparam int DEPTH = 2;

  // Read request register to lane accept, bank, bank data register
  localparam int READ_LATENCY = 3;

  localparam logic [1:0] DWELL_REPORT = 2'd3;

  // Buffer
  logic [DEPTH-1:0]        entry_tag;
  logic [DEPTH-1:0]        entry_last;
  logic [127:0]            entry_data [DEPTH];
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              entries;
  logic [1:0]              credit;
  logic                    push;
  logic                    pop;
  logic                    take;
  logic                    half;

  // Reads
  logic                    reading;
  logic [4:0]              read_slot;
  logic [4:0]              read_group;
  logic [5:0]              read_left;
  logic                    read_clears;
  logic                    read_now;
  logic                    read_last;
  logic [READ_LATENCY-1:0] flight;
  logic [READ_LATENCY-1:0] flight_last;

  assign drain_accept = drain_request && !reading && !drain_read && flight == '0 && credit != 2'd0;
  assign read_now = reading && credit != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      drain_read <= 1'b0;
      read_last <= 1'b0;
      flag_clear <= 1'b0;
      flight <= '0;
      flight_last <= '0;
    end else begin
      drain_read <= read_now;
      read_last <= read_now && read_left == 6'd1;
      flag_clear <= read_now && read_left == 6'd1 && read_clears;
      flight <= {flight[READ_LATENCY-2:0], drain_read};
      flight_last <= {flight_last[READ_LATENCY-2:0], read_last};
      if (drain_accept)
        reading <= 1'b1;
      else if (read_now && read_left == 6'd1)
        reading <= 1'b0;
    end
  end

  // Read fields
  logic read_clock;

  saft_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (drain_accept || reading),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_group <= '0;
      read_left <= '0;
      read_clears <= 1'b0;
      flag_slot <= '0;
    end else if (drain_accept) begin
      read_slot <= drain_column[4:0];
      read_group <= drain_kind == DWELL_REPORT ? drain_group : 5'd0;
      read_left <= drain_kind == DWELL_REPORT ? 6'(drain_stride) + 6'd1 : 6'd32;
      read_clears <= drain_kind != DWELL_REPORT;
      flag_slot <= drain_column[4:0];
    end else if (read_now) begin
      read_group <= read_group + 5'd1;
      read_left <= read_left - 6'd1;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_now)
      drain_address <= {read_slot, read_group};
  end

  // The focus may start once the last read has gone to the lanes and its slot flag is clear.
  assign drain_reading = reading || drain_read;

  // Buffer fill: the tag at accept, a group when its read lands
  logic [63:0] tag;

  assign tag = {39'd0, drain_group, drain_stride, drain_kind, 1'b0, drain_column};
  assign push = drain_accept || flight[READ_LATENCY-1];

  for (genvar e = 0; e < DEPTH; e++) begin : u_entry
    logic         entry_clock;
    logic [127:0] data;
    logic         tag_beat;
    logic         last;

    saft_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= drain_accept ? {64'd0, tag} : lane_data;
      tag_beat <= drain_accept;
      last <= flight_last[READ_LATENCY-1];
    end

    assign entry_data[e] = data;
    assign entry_tag[e] = tag_beat;
    assign entry_last[e] = last;
  end

  // Output register
  assign take = (!img_valid || img_ready) && entries != 2'd0;
  assign pop = take && (entry_tag[read_pointer] || half);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      img_valid <= 1'b0;
      img_first <= 1'b0;
      img_last <= 1'b0;
      half <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entries <= '0;
      credit <= 2'(DEPTH);
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      entries <= entries + 2'(push) - 2'(pop);
      credit <= credit - 2'(drain_accept || read_now) + 2'(pop);
      if (!img_valid || img_ready)
        img_valid <= entries != 2'd0;
      if (take) begin
        img_first <= entry_tag[read_pointer];
        img_last <= half && entry_last[read_pointer];
        half <= !entry_tag[read_pointer] && !half;
      end
    end
  end

  // Output data
  // The gate leaves img_ready out of its enable, because the gate's clock arrives ahead of the registers' clock
  // that the port's input budget is set against. take keeps the data when the stream stalls.
  logic output_clock;

  saft_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (entries != 2'd0),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (take) begin
      if (half)
        img_data <= entry_data[read_pointer][127:64];
      else
        img_data <= entry_data[read_pointer][63:0];
    end
  end

  assign drain_idle = !reading && !drain_read && flight == '0 && entries == 2'd0 && !img_valid;

endmodule
