// Crimson-SAFT synthetic aperture focusing engine
//
// Records come in on the north stream, are warped into 160 range bins and spread
// over a 32 x 128 pixel window by four lanes, each with its own image bank. Finished
// columns leave on the south stream. A register ring on its own clock loads the
// warp tables and settings through one handshake into the core domain.

module saft #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_first,
  input  logic [15:0] rec_data,

  output logic        img_valid,
  input  logic        img_ready,
  output logic        img_first,
  output logic        img_last,
  output logic [63:0] img_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic ring_side_rst_n;
  logic core_rst_ring_n;

  saft_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  saft_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_side_rst_n)
  );

  saft_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_ring_n)
  );

  // The core reset in step with ring_clk, asserted and released through two flops
  logic core_run_ring;

  saft_sync u_core_state_ring (
    .clk   (ring_clk),
    .rst_n (ring_side_rst_n),
    .d     (rst_n),
    .q     (core_run_ring)
  );

  // Record capture
  logic        record_ready;
  logic        record_slot;
  logic [14:0] record_column;
  logic        record_table;
  logic        record_release;
  logic        sample_read;
  logic [8:0]  even_address;
  logic [8:0]  odd_address;
  logic [15:0] even_data;
  logic [15:0] odd_data;
  logic        record_complete;
  logic        malformed_event;
  logic        capture_empty;

  saft_capture u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_first       (rec_first),
    .rec_data        (rec_data),
    .record_ready    (record_ready),
    .record_slot     (record_slot),
    .record_column   (record_column),
    .record_table    (record_table),
    .record_release  (record_release),
    .sample_read     (sample_read),
    .even_address    (even_address),
    .odd_address     (odd_address),
    .even_data       (even_data),
    .odd_data        (odd_data),
    .record_complete (record_complete),
    .malformed_event (malformed_event),
    .capture_empty   (capture_empty)
  );

  // Dispersion warp
  logic        warp_go;
  logic        warp_started;
  logic        store_write;
  logic [7:0]  store_bin;
  logic [15:0] store_data;
  logic        warp_done;
  logic [14:0] warp_column;
  logic        warp_idle;
  logic        table_request;
  logic        table_write;
  logic [8:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_done;
  logic [31:0] table_read_data;

  saft_warp u_warp (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .warp_go          (warp_go),
    .record_ready     (record_ready),
    .record_slot      (record_slot),
    .record_column    (record_column),
    .record_table     (record_table),
    .warp_started     (warp_started),
    .record_release   (record_release),
    .sample_read      (sample_read),
    .even_address     (even_address),
    .odd_address      (odd_address),
    .even_data        (even_data),
    .odd_data         (odd_data),
    .store_write      (store_write),
    .store_bin        (store_bin),
    .store_data       (store_data),
    .warp_done        (warp_done),
    .warp_column      (warp_column),
    .warp_idle        (warp_idle),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // Warped-record store
  logic [7:0]  window_bin;
  logic [63:0] window;

  saft_store u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .store_write (store_write),
    .store_bin   (store_bin),
    .store_data  (store_data),
    .read_bin    (window_bin),
    .window      (window)
  );

  // Focus sequencer
  logic [7:0]       pitch;
  logic [255:0]     weights;
  logic             dwell_enable;
  logic [1:0]       dwell_stride;
  logic [4:0]       dwell_group;
  logic             shadow_dwell_enable;
  logic             apply_pending;
  logic             flush_pending;
  logic             apply_take;
  logic             flush_done;
  logic             order_event;
  logic             engine_idle;
  logic             issue_valid;
  logic [15:0]      issue_range;
  logic [4:0]       issue_group;
  logic [7:0]       issue_weight;
  logic [9:0]       issue_address;
  logic             issue_first;
  logic [LANES-1:0] lane_busy;
  logic             drain_request;
  logic [14:0]      drain_column;
  logic [1:0]       drain_kind;
  logic [1:0]       drain_stride;
  logic [4:0]       drain_group;
  logic             drain_accept;
  logic             drain_reading;
  logic             drain_idle;
  logic             flag_clear;
  logic [4:0]       flag_slot;

  saft_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .warp_go             (warp_go),
    .warp_started        (warp_started),
    .warp_done           (warp_done),
    .warp_column         (warp_column),
    .warp_idle           (warp_idle),
    .capture_empty       (capture_empty),
    .record_complete     (record_complete),
    .pitch               (pitch),
    .weights             (weights),
    .dwell_enable        (dwell_enable),
    .dwell_stride        (dwell_stride),
    .dwell_group         (dwell_group),
    .shadow_dwell_enable (shadow_dwell_enable),
    .apply_pending       (apply_pending),
    .flush_pending       (flush_pending),
    .apply_take          (apply_take),
    .flush_done          (flush_done),
    .order_event         (order_event),
    .engine_idle         (engine_idle),
    .issue_valid         (issue_valid),
    .issue_range         (issue_range),
    .issue_group         (issue_group),
    .issue_weight        (issue_weight),
    .issue_address       (issue_address),
    .issue_first         (issue_first),
    .lane_busy           (lane_busy),
    .drain_request       (drain_request),
    .drain_column        (drain_column),
    .drain_kind          (drain_kind),
    .drain_stride        (drain_stride),
    .drain_group         (drain_group),
    .drain_accept        (drain_accept),
    .drain_reading       (drain_reading),
    .drain_idle          (drain_idle),
    .flag_clear          (flag_clear),
    .flag_slot           (flag_slot)
  );

  // Focusing lanes
  logic [7:0]         lane_bin [LANES];
  logic [32*LANES-1:0] lane_data;
  logic               drain_read;
  logic [9:0]         drain_address;

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    saft_lane #(
      .LANE (k)
    ) u_unit (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid),
      .issue_range   (issue_range),
      .issue_group   (issue_group),
      .issue_weight  (issue_weight),
      .issue_address (issue_address),
      .issue_first   (issue_first),
      .bin           (lane_bin[k]),
      .window        (window),
      .drain_read    (drain_read),
      .drain_address (drain_address),
      .read_data     (lane_data[32*k +: 32]),
      .busy          (lane_busy[k])
    );
  end

  assign window_bin = lane_bin[0];

  // Column drain
  saft_drain u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .drain_request (drain_request),
    .drain_column  (drain_column),
    .drain_kind    (drain_kind),
    .drain_stride  (drain_stride),
    .drain_group   (drain_group),
    .drain_accept  (drain_accept),
    .drain_reading (drain_reading),
    .drain_idle    (drain_idle),
    .flag_clear    (flag_clear),
    .flag_slot     (flag_slot),
    .drain_read    (drain_read),
    .drain_address (drain_address),
    .lane_data     (lane_data),
    .img_valid     (img_valid),
    .img_ready     (img_ready),
    .img_first     (img_first),
    .img_last      (img_last),
    .img_data      (img_data)
  );

  // Control ring node
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  saft_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_side_rst_n),
    .core_reset       (~core_rst_ring_n),
    .core_stopped     (~core_run_ring),
    .ring_in_valid    (ring_in_valid),
    .ring_in_first    (ring_in_first),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_first   (ring_out_first),
    .ring_out_data    (ring_out_data),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  // Core registers
  saft_registers u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .acknowledge_data    (acknowledge_data),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data),
    .pitch               (pitch),
    .weights             (weights),
    .dwell_enable        (dwell_enable),
    .dwell_stride        (dwell_stride),
    .dwell_group         (dwell_group),
    .shadow_dwell_enable (shadow_dwell_enable),
    .apply_pending       (apply_pending),
    .flush_pending       (flush_pending),
    .apply_take          (apply_take),
    .flush_done          (flush_done),
    .order_event         (order_event),
    .malformed_event     (malformed_event),
    .engine_idle         (engine_idle)
  );

endmodule
