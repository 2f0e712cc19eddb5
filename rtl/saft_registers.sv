// Core registers and the core side of the ring handshake
//
// The ring node holds address, write flag and data stable while its request is high, so we
// synchronize only the request and then capture the rest. A register access takes one
// cycle and a warp-table access waits for the warp's table_done. Acknowledge then stays
// high with the read data until the request falls. Pitch, dwell and weights are written
// into shadow registers and copied to the working set when the sequencer takes an apply.

module saft_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  acknowledge_data,

  output logic         table_request,
  output logic         table_write,
  output logic [8:0]   table_address,
  output logic [31:0]  table_write_data,
  input  logic         table_done,
  input  logic [31:0]  table_read_data,

  output logic [7:0]   pitch,
  output logic [255:0] weights,
  output logic         dwell_enable,
  output logic [1:0]   dwell_stride,
  output logic [4:0]   dwell_group,
  output logic         shadow_dwell_enable,
  output logic         apply_pending,
  output logic         flush_pending,
  input  logic         apply_take,
  input  logic         flush_done,
  input  logic         order_event,
  input  logic         malformed_event,
  input  logic         engine_idle
);

  localparam logic [31:0] ID_VALUE = 32'h5AF7_0001;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_PITCH = 10'h003;
  localparam logic [9:0] ADDRESS_DWELL = 10'h004;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_TABLE,
    STATE_HOLD
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        armed;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic        register_write;
  logic [31:0] read_value;
  logic        status_malformed;
  logic        status_order;
  logic [7:0]  shadow_pitch;
  logic [7:0]  shadow_dwell;
  logic [7:0][31:0] shadow_weight;
  logic [7:0]  working_dwell;
  logic        pitch_write;
  logic        dwell_write;
  logic [7:0]  weight_write;
  logic        pitch_clock;
  logic        dwell_clock;
  logic [7:0]  weight_clock;
  logic        working_clock;

  // Request from the ring
  // The synchronizer resets to 1 and we arm only after seeing the request low, so a request
  // left high across our own reset is never taken as a new one.
  saft_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (armed && request_seen) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (access_address[9]) begin
            state <= STATE_TABLE;
          end else begin
            state <= STATE_HOLD;
            acknowledge <= 1'b1;
          end
        end
        // A ring reset drops the request, and we then abandon the table access so that the
        // node never sees an acknowledge meant for an older request.
        STATE_TABLE: begin
          if (table_done) begin
            state <= STATE_HOLD;
            acknowledge <= 1'b1;
          end else if (!request_seen) begin
            state <= STATE_IDLE;
          end
        end
        STATE_HOLD: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access capture
  // Address, write flag and data cross without synchronizers, qualified by the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if ((state == STATE_IDLE) && armed && request_seen) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Read data to the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_data <= '0;
    end else if ((state == STATE_ACCESS) && !access_address[9]) begin
      acknowledge_data <= read_value;
    end else if ((state == STATE_TABLE) && table_done) begin
      acknowledge_data <= table_read_data;
    end
  end

  // Warp-table port
  assign table_request = (state == STATE_TABLE);
  assign table_write = access_write;
  assign table_address = access_address[8:0];
  assign table_write_data = access_data;

  // Register read
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {30'd0, flush_pending, apply_pending};
      ADDRESS_STATUS: read_value = {23'd0, engine_idle, 6'd0, status_order, status_malformed};
      ADDRESS_PITCH: read_value = {24'd0, shadow_pitch};
      ADDRESS_DWELL: read_value = {24'd0, shadow_dwell};
      default: begin
        if (access_address[9:3] == 7'd1) begin
          read_value = shadow_weight[access_address[2:0]];
        end
      end
    endcase
  end

  // Control and status
  // A request or an event in the same cycle as its clear wins, so none is lost.
  assign register_write = (state == STATE_ACCESS) && access_write && !access_address[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (register_write && (access_address == ADDRESS_CONTROL) && access_data[0]) begin
        apply_pending <= 1'b1;
      end else if (apply_take) begin
        apply_pending <= 1'b0;
      end
      if (register_write && (access_address == ADDRESS_CONTROL) && access_data[1]) begin
        flush_pending <= 1'b1;
      end else if (flush_done) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_malformed <= 1'b0;
      status_order <= 1'b0;
    end else begin
      if (malformed_event) begin
        status_malformed <= 1'b1;
      end else if (register_write && (access_address == ADDRESS_STATUS) && access_data[0]) begin
        status_malformed <= 1'b0;
      end
      if (order_event) begin
        status_order <= 1'b1;
      end else if (register_write && (access_address == ADDRESS_STATUS) && access_data[1]) begin
        status_order <= 1'b0;
      end
    end
  end

  // Shadow registers
  assign pitch_write = register_write && (access_address == ADDRESS_PITCH);
  assign dwell_write = register_write && (access_address == ADDRESS_DWELL);

  saft_clock_gate u_pitch_gate (
    .clk         (clk),
    .enable      (pitch_write),
    .test_enable (scan_en),
    .gated_clock (pitch_clock)
  );

  always_ff @(posedge pitch_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pitch <= '0;
    end else begin
      shadow_pitch <= access_data[7:0];
    end
  end

  saft_clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (dwell_write),
    .test_enable (scan_en),
    .gated_clock (dwell_clock)
  );

  always_ff @(posedge dwell_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_dwell <= '0;
    end else begin
      shadow_dwell <= access_data[7:0];
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_weight
    logic [31:0] shadow;

    assign weight_write[m] = register_write && (access_address[9:3] == 7'd1) && (access_address[2:0] == 3'(m));

    saft_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_write[m]),
      .test_enable (scan_en),
      .gated_clock (weight_clock[m])
    );

    always_ff @(posedge weight_clock[m] or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= '0;
      end else begin
        shadow <= access_data;
      end
    end

    assign shadow_weight[m] = shadow;
  end

  assign shadow_dwell_enable = shadow_dwell[0];

  // Working set
  saft_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (apply_take),
    .test_enable (scan_en),
    .gated_clock (working_clock)
  );

  always_ff @(posedge working_clock or negedge rst_n) begin
    if (!rst_n) begin
      pitch <= '0;
      working_dwell <= '0;
      weights <= '0;
    end else begin
      pitch <= shadow_pitch;
      working_dwell <= shadow_dwell;
      weights <= shadow_weight;
    end
  end

  assign dwell_enable = working_dwell[0];
  assign dwell_stride = working_dwell[2:1];
  assign dwell_group = working_dwell[7:3];

endmodule
