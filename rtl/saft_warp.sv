// Dispersion warp. A record's 160 bins pass through the pipeline, one each cycle:
// table read, gather of the two neighbouring samples from the even and odd
// banks, linear interpolation, gain, store write. Every macro read data pin
// ends in a flop, and each multiply has a stage of its own. The datapath
// flops run on a gated clock that stops while no record is warped and no
// table access from the registers is in flight.

module saft_warp
  import saft_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        warp_go,
  input  logic        record_ready,
  input  logic        record_slot,
  input  logic [14:0] record_column,
  input  logic        record_table,
  output logic        warp_started,

  output logic        record_release,
  output logic        sample_read,
  output logic [8:0]  even_address,
  output logic [8:0]  odd_address,
  input  logic [15:0] even_data,
  input  logic [15:0] odd_data,

  output logic        store_write,
  output logic [7:0]  store_bin,
  output logic [15:0] store_data,
  output logic        warp_done,
  output logic [14:0] warp_column,
  output logic        warp_idle,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data
);

  // Stage valids, from the table read (0) to the store write (9)
  // The table read goes out the cycle after the start, so this depth is also
  // WARP_LATENCY.
  localparam int STAGES = 10;

  logic              busy;
  logic              warp_slot;
  logic              table_reading;
  logic [8:0]        table_pin_address;
  logic              table_last;
  logic              table_next;
  logic [STAGES-1:1] stage_valid;

  logic              table_armed;
  logic              table_issue;
  logic              table_wait;
  logic              table_take;
  logic              table_pin_write;
  logic              table_enable;
  logic [31:0]       table_data;

  logic              datapath_enable;
  logic              datapath_clock;

  // Warp control
  assign warp_started = warp_go & record_ready & ~busy;
  assign warp_idle = ~busy;
  assign table_last = table_pin_address[7:0] == 8'(BINS - 1);
  assign table_next = warp_started | (table_reading & ~table_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      table_reading <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (warp_started) begin
        busy <= 1'b1;
      end else if (warp_done) begin
        busy <= 1'b0;
      end
      table_reading <= table_next;
      stage_valid <= {stage_valid[STAGES-2:1], table_reading};
    end
  end

  always_ff @(posedge clk) begin
    if (warp_started) begin
      warp_slot <= record_slot;
      warp_column <= record_column;
    end
  end

  // Store side
  assign store_write = stage_valid[STAGES-1];
  assign warp_done = stage_valid[STAGES-1] & ~stage_valid[STAGES-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_bin <= 8'd0;
    end else if (warp_started) begin
      store_bin <= 8'd0;
    end else if (store_write) begin
      store_bin <= store_bin + 8'd1;
    end
  end

  // Table access from the registers
  // An access is taken only in a cycle that the warp does not claim for the
  // next table read, and only once table_request has been seen low since the
  // last access, so a request held through table_done is not made twice.
  assign table_take = table_request & table_armed & ~table_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_armed <= 1'b1;
      table_issue <= 1'b0;
      table_wait <= 1'b0;
      table_done <= 1'b0;
      table_pin_write <= 1'b0;
    end else begin
      if (!table_request) begin
        table_armed <= 1'b1;
      end else if (table_take) begin
        table_armed <= 1'b0;
      end
      table_issue <= table_take;
      table_wait <= table_issue;
      table_done <= table_wait;
      table_pin_write <= table_take & table_write;
    end
  end

  // Table pins
  always_ff @(posedge clk) begin
    if (warp_started) begin
      table_pin_address <= {record_table, 8'd0};
    end else if (table_take) begin
      table_pin_address <= table_address;
    end else if (table_reading) begin
      table_pin_address[7:0] <= table_pin_address[7:0] + 8'd1;
    end
  end

  assign table_enable = table_reading | table_issue;

  saft_ram_table u_table (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (table_enable),
    .write      (table_pin_write),
    .address    (table_pin_address),
    .write_data (table_write_data),
    .read_data  (table_data)
  );

  // Datapath clock
  assign datapath_enable = busy | table_wait;

  saft_clock_gate u_datapath_gate (
    .clk          (clk),
    .enable       (datapath_enable),
    .test_enable  (scan_en),
    .gated_clock  (datapath_clock)
  );

  // Stage 2: table entry and sample addresses
  // For an odd index the upper neighbour lies in the even bank one word up.
  // Index 511 has no upper neighbour and uses sample 511 twice, so its even
  // address wraps to a word that is read and never used.
  logic [31:0] entry;
  logic [8:0]  source;
  logic [7:0]  upper_word;

  always_ff @(posedge datapath_clock) begin
    entry <= table_data;
  end

  assign table_read_data = entry;
  assign source = entry[15:7];
  assign upper_word = source[8:1] + 8'(source[0]);
  assign sample_read = stage_valid[2];
  assign record_release = stage_valid[2] & ~stage_valid[1];
  assign even_address = {warp_slot, upper_word};
  assign odd_address = {warp_slot, source[8:1]};

  // Stage 3: sample read
  logic        odd_first_3;
  logic        source_last_3;
  logic [6:0]  fraction_3;
  logic [15:0] gain_3;

  always_ff @(posedge datapath_clock) begin
    odd_first_3 <= source[0];
    source_last_3 <= &source;
    fraction_3 <= entry[6:0];
    gain_3 <= entry[31:16];
  end

  // Stage 4: neighbours and difference
  logic [15:0]        even_sample_4;
  logic [15:0]        odd_sample_4;
  logic               odd_first_4;
  logic               source_last_4;
  logic [6:0]         fraction_4;
  logic [15:0]        gain_4;
  logic signed [15:0] lower;
  logic signed [15:0] upper;

  always_ff @(posedge datapath_clock) begin
    even_sample_4 <= even_data;
    odd_sample_4 <= odd_data;
    odd_first_4 <= odd_first_3;
    source_last_4 <= source_last_3;
    fraction_4 <= fraction_3;
    gain_4 <= gain_3;
  end

  assign lower = odd_first_4 ? odd_sample_4 : even_sample_4;
  assign upper = (odd_first_4 & ~source_last_4) ? even_sample_4 : odd_sample_4;

  // Stage 5: fraction product
  logic signed [15:0] lower_5;
  logic signed [16:0] difference_5;
  logic [6:0]         fraction_5;
  logic [15:0]        gain_5;

  always_ff @(posedge datapath_clock) begin
    lower_5 <= lower;
    difference_5 <= 17'(upper) - 17'(lower);
    fraction_5 <= fraction_4;
    gain_5 <= gain_4;
  end

  // Stage 6: interpolated sample
  // The result lies between the two neighbours, so it always fits in 16 bits
  // and needs no saturation.
  logic signed [15:0] lower_6;
  logic signed [23:0] step_6;
  logic [15:0]        gain_6;
  logic signed [23:0] interpolated;

  always_ff @(posedge datapath_clock) begin
    lower_6 <= lower_5;
    step_6 <= difference_5 * $signed({1'b0, fraction_5});
    gain_6 <= gain_5;
  end

  assign interpolated = $signed({lower_6, 7'd0}) + step_6 + 24'sd64;

  // Stage 7: gain partial products
  logic signed [15:0] sample_7;
  logic [15:0]        gain_7;

  always_ff @(posedge datapath_clock) begin
    sample_7 <= interpolated[22:7];
    gain_7 <= gain_6;
  end

  // Stage 8: gain sum, rounding and saturation
  // Only -32768 times -32768 rounds to a value above the 16-bit range, and no
  // product rounds below it, so the upper limit alone is checked.
  logic signed [23:0] product_low_8;
  logic signed [23:0] product_high_8;
  logic signed [31:0] scaled;
  logic signed [16:0] rounded;

  always_ff @(posedge datapath_clock) begin
    product_low_8 <= sample_7 * $signed({1'b0, gain_7[7:0]});
    product_high_8 <= sample_7 * $signed(gain_7[15:8]);
  end

  assign scaled = $signed({product_high_8, 8'd0}) + 32'(product_low_8) + 32'sd16384;
  assign rounded = scaled[31:15];

  // Stage 9: store write
  always_ff @(posedge datapath_clock) begin
    if (rounded[16:15] == 2'b01) begin
      store_data <= 16'h7fff;
    end else begin
      store_data <= rounded[15:0];
    end
  end

endmodule
