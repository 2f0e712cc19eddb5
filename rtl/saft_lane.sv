// Focusing lane for rows r = 4g + LANE. Each issued contribution gets its exact range bin, picks that bin from the
// store window, and goes through one pipeline register to the read-modify-write loop at the lane's image bank. The
// issue fields travel alongside, so the loop accepts a contribution six cycles after its issue. The front end and the
// loop each run on a gated clock that stops while nothing is in flight in them.
module saft_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [15:0] issue_range,
  input  logic [4:0]  issue_group,
  input  logic [7:0]  issue_weight,
  input  logic [9:0]  issue_address,
  input  logic        issue_first,
  output logic [7:0]  bin,
  input  logic [63:0] window,
  input  logic        drain_read,
  input  logic [9:0]  drain_address,
  output logic [31:0] read_data,
  output logic        busy
);

  // Issue to pick register: four range stages, the store read and the pick
  localparam int FRONT_STAGES = 6;

  // Lane clocks
  // Every valid flop behind a gate is 0 while its enable is low, and every data register is read only under the
  // valid loaded with it, so the gate can hold the clock then. The loop's gate opens as soon as the front end holds
  // a contribution, so that busy follows the front end in every cycle.
  logic front_valid_any;
  logic loop_pending;
  logic front_clock;
  logic loop_clock;

  saft_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (issue_valid || front_valid_any),
    .test_enable (scan_en),
    .gated_clock (front_clock)
  );

  saft_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (front_valid_any || drain_read || loop_pending || busy),
    .test_enable (scan_en),
    .gated_clock (loop_clock)
  );

  // Issue fields
  logic [FRONT_STAGES-1:0]      front_valid;
  logic [FRONT_STAGES-1:0]      front_first;
  logic [FRONT_STAGES-1:0][9:0] front_address;
  logic [FRONT_STAGES-1:0][7:0] front_weight;

  always_ff @(posedge front_clock or negedge rst_n) begin
    if (!rst_n)
      front_valid <= '0;
    else
      front_valid <= {front_valid[FRONT_STAGES-2:0], issue_valid};
  end

  assign front_valid_any = |front_valid;

  always_ff @(posedge front_clock) begin
    front_first <= {front_first[FRONT_STAGES-2:0], issue_first};
    front_address <= {front_address[FRONT_STAGES-2:0], issue_address};
    front_weight <= {front_weight[FRONT_STAGES-2:0], issue_weight};
  end

  // Range bin
  logic bin_valid;

  saft_range u_range (
    .clk         (front_clock),
    .range_offset(issue_range),
    .row         ({issue_group, 2'(LANE)}),
    .bin         (bin),
    .bin_valid   (bin_valid)
  );

  // Pick from the window, which holds the bin of each residue mod 4 in that way
  logic [1:0]  window_way;
  logic        window_in_range;
  logic [15:0] pick_sample;

  always_ff @(posedge front_clock) begin
    window_way <= bin[1:0];
    window_in_range <= bin_valid;
  end

  always_ff @(posedge front_clock) begin
    if (window_in_range)
      pick_sample <= window[16*window_way +: 16];
    else
      pick_sample <= '0;
  end

  // Read-modify-write loop
  logic        bank_read_enable;
  logic [9:0]  bank_read_address;
  logic [31:0] bank_pins;
  logic [31:0] bank_data;
  logic        bank_write_enable;
  logic [9:0]  bank_write_address;
  logic [31:0] bank_write_data;
  logic        loop_active;

  saft_pixel_loop u_loop (
    .clk               (loop_clock),
    .rst_n             (rst_n),
    .pick_valid        (front_valid[FRONT_STAGES-1]),
    .pick_first        (front_first[FRONT_STAGES-1]),
    .pick_address      (front_address[FRONT_STAGES-1]),
    .pick_sample       (pick_sample),
    .pick_weight       (front_weight[FRONT_STAGES-1]),
    .drain_read        (drain_read),
    .drain_address     (drain_address),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_data         (bank_data),
    .bank_write_enable (bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .active            (loop_active),
    .pending           (loop_pending)
  );

  // Image bank, on the free clock
  saft_ram_image u_bank (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .read_enable  (bank_read_enable),
    .read_address (bank_read_address),
    .read_data    (bank_pins),
    .write_enable (bank_write_enable),
    .write_address(bank_write_address),
    .write_data   (bank_write_data)
  );

  // Read data straight from the macro pins, shared by the loop and the drain
  always_ff @(posedge loop_clock)
    bank_data <= bank_pins;

  assign read_data = bank_data;

  // Busy
  always_ff @(posedge loop_clock or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= |front_valid || loop_active;
  end

endmodule
