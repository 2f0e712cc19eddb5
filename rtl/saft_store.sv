// Warped-record store. The warp writes one bin a cycle, and every bin register has its own clock gate because it is
// written once a record. The bins are interleaved over four ways by bin mod 4, so a window of four consecutive bins
// holds one bin from each way: window[16w +: 16] is the bin of the window whose two low bits are w, and a lane picks
// its bin by its own two low bits.
module saft_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        store_write,
  input  logic [7:0]  store_bin,
  input  logic [15:0] store_data,
  input  logic [7:0]  read_bin,
  output logic [63:0] window
);

  import saft_pkg::*;

  localparam int WAYS = 4;
  localparam int WAY_DEPTH = BINS / WAYS;

  // Bins
  for (genvar b = 0; b < BINS; b++) begin : bin_register
    logic        gated_clock;
    logic [15:0] value;

    saft_clock_gate u_gate (
      .clk        (clk),
      .enable     (store_write && store_bin == 8'(b)),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock)
      value <= store_data;
  end

  // Window, way by way
  for (genvar w = 0; w < WAYS; w++) begin : way
    logic [15:0] entries [WAY_DEPTH];
    logic [5:0]  row;

    for (genvar i = 0; i < WAY_DEPTH; i++) begin : entry
      assign entries[i] = bin_register[WAYS*i + w].value;
    end

    // Ways below the window's first way take the next row.
    assign row = read_bin[7:2] + 6'(w < read_bin[1:0]);

    always_ff @(posedge clk)
      window[16*w +: 16] <= entries[row];
  end

endmodule
