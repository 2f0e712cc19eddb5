// Record capture. A header beat opens a record in the free slot, and its 512
// samples are written to the even and odd banks at word {slot, sample / 2}.
// The two slots are used in turn, and a slot stays full until the warp
// releases it, so the warp always reads the older full slot. Every record
// stream input goes into a flop or through a few gates into the control
// flops, and rec_ready comes from a flop, to keep within the port budget.

module saft_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_first,
  input  logic [15:0] rec_data,

  output logic        record_ready,
  output logic        record_slot,
  output logic [14:0] record_column,
  output logic        record_table,
  input  logic        record_release,

  input  logic        sample_read,
  input  logic [8:0]  even_address,
  input  logic [8:0]  odd_address,
  output logic [15:0] even_data,
  output logic [15:0] odd_data,

  output logic        record_complete,
  output logic        malformed_event,
  output logic        capture_empty
);

  logic        receiving;
  logic [8:0]  sample_count;
  logic        fill_slot;
  logic        read_slot;
  logic [1:0]  slot_full;
  logic [14:0] slot_column [2];
  logic [1:0]  slot_table;

  logic        accept;
  logic        accept_header;
  logic        accept_sample;
  logic        complete;
  logic        fill_slot_next;
  logic [1:0]  slot_full_next;

  logic        header_taken;
  logic        write_even;
  logic        write_odd;
  logic [8:0]  write_address;
  logic [15:0] write_data;

  // Beat decode
  assign accept = rec_valid & rec_ready;
  assign accept_header = accept & rec_first;
  assign accept_sample = accept & ~rec_first & receiving;
  assign complete = accept_sample & (sample_count == 9'd511);

  // Slot state
  assign fill_slot_next = fill_slot ^ complete;

  always_comb begin
    slot_full_next = slot_full;
    if (record_release) begin
      slot_full_next[read_slot] = 1'b0;
    end
    if (complete) begin
      slot_full_next[fill_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      fill_slot <= 1'b0;
      read_slot <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      fill_slot <= fill_slot_next;
      read_slot <= read_slot ^ record_release;
      rec_ready <= ~slot_full_next[fill_slot_next];
    end
  end

  // Record framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      sample_count <= 9'd0;
      record_complete <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      if (accept_header) begin
        receiving <= 1'b1;
        sample_count <= 9'd0;
      end else if (complete) begin
        receiving <= 1'b0;
      end
      if (accept_sample) begin
        sample_count <= sample_count + 9'd1;
      end
      record_complete <= complete;
      malformed_event <= accept & (rec_first ? receiving : ~receiving);
    end
  end

  // Sample write, one cycle after the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_taken <= 1'b0;
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      header_taken <= accept_header;
      write_even <= accept_sample & ~sample_count[0];
      write_odd <= accept_sample & sample_count[0];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {fill_slot, sample_count[8:1]};
    write_data <= rec_data;
  end

  // Header fields
  // The header is taken from the sample data register a cycle after the
  // beat, so rec_data feeds only that register. The fill slot cannot change
  // in between, because only a sample completes a record.
  always_ff @(posedge clk) begin
    if (header_taken) begin
      slot_column[fill_slot] <= write_data[14:0];
      slot_table[fill_slot] <= write_data[15];
    end
  end

  // Warp side
  assign record_ready = slot_full[read_slot];
  assign record_slot = read_slot;
  assign record_column = slot_column[read_slot];
  assign record_table = slot_table[read_slot];
  assign capture_empty = ~receiving & ~slot_full[0] & ~slot_full[1];

  // Sample banks
  saft_ram_record u_even (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (sample_read),
    .read_address  (even_address),
    .read_data     (even_data),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data)
  );

  saft_ram_record u_odd (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (sample_read),
    .read_address  (odd_address),
    .read_data     (odd_data),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
