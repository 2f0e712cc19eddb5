// Control ring node
//
// Every ring word passes through one register. A request header for this node gets its
// status filled in as it passes, and a read that hits the one-entry read buffer also gets
// its two data words replaced. An accepted write, or a read started after a busy answer,
// goes to the core through one request/acknowledge handshake once the packet's second
// data word has passed, so a packet cut short by a new first word is never carried out.
//
// The core reset reaches the node twice. As asserted (core_reset, from the core reset's
// synchronizer in ring_clk) it sets only the status of a request header, so that a header
// taken at any edge at which rst_n is low is answered status 3. What the node then does with
// the packet follows the status that the header carried out, so an answer whose header has
// left with status 1 completes as that header says. Everything else that the core reset
// clears follows core_stopped, the core reset through a two-flop synchronizer.

module saft_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_reset,
  input  logic        core_stopped,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [2:0] NODE = 3'd2;

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  typedef enum logic [1:0] {
    ACTION_NONE,
    ACTION_WRITE,
    ACTION_READ,
    ACTION_ANSWER
  } action_t;

  action_t     action;
  action_t     action_live;
  logic        header_out;
  logic        refused;
  action_t     header_action;
  logic        data_high;
  logic        acknowledge_seen;
  logic        buffer_valid;
  logic [9:0]  buffer_address;
  logic [31:0] buffer_data;
  logic [1:0]  header_status;
  logic [9:0]  header_address;
  logic        header_valid;
  logic        header_ours;
  logic        header_write;
  logic        register_mapped;
  logic        mapped;
  logic        idle;
  logic        buffer_hit;
  logic        data_valid;
  logic        header_access;
  logic        access;
  logic        request_start;
  logic        request_taken;
  logic        request_waiting;

  // Acknowledge from the core
  // The synchronizer resets to 1 because the core may still hold acknowledge high for an
  // access that a ring reset cut short. We wait to see it low before the next request.
  saft_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Header decode
  assign header_valid = ring_in_valid && ring_in_first;
  assign header_ours = header_valid && (ring_in_data[15:13] == NODE) && (ring_in_data[11:10] == STATUS_REQUEST);
  assign header_write = ring_in_data[12];
  assign header_address = ring_in_data[9:0];

  // Registers at 0x000 to 0x004 and 0x008 to 0x00F, warp tables at 0x200 to 0x3FF
  assign register_mapped = (header_address[8:4] == 5'd0) && (header_address[3] || (header_address[2:0] <= 3'd4));
  assign mapped = header_address[9] || register_mapped;
  assign idle = !request && !request_waiting;
  assign buffer_hit = buffer_valid && (buffer_address == header_address);

  // The action does not look at the core reset: a header that leaves with status 3 cancels it
  // in the next cycle (refused).
  always_comb begin
    header_status = STATUS_BUSY;
    header_action = ACTION_NONE;
    if (!mapped) begin
      header_status = STATUS_ERROR;
    end else if (header_write) begin
      if (idle) begin
        header_status = STATUS_DONE;
        header_action = ACTION_WRITE;
      end
    end else if (buffer_hit) begin
      header_status = STATUS_DONE;
      header_action = ACTION_ANSWER;
    end else if (idle) begin
      header_action = ACTION_READ;
    end
    if (core_reset)
      header_status = STATUS_ERROR;
  end

  // Packet progress
  // In the cycle after a request header, ring_out_data holds that header as it left.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      header_out <= 1'b0;
    else
      header_out <= header_ours;
  end

  assign refused = header_out && (ring_out_data[11:10] == STATUS_ERROR);
  always_comb begin
    action_live = action;
    if (refused)
      action_live = ACTION_NONE;
  end

  assign data_valid = ring_in_valid && !ring_in_first && (action_live != ACTION_NONE);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      action <= ACTION_NONE;
      data_high <= 1'b0;
    end else if (header_ours) begin
      action <= header_action;
      data_high <= 1'b0;
    end else if (header_valid || refused) begin
      action <= ACTION_NONE;
      data_high <= 1'b0;
    end else if (data_valid) begin
      if (data_high) begin
        action <= ACTION_NONE;
      end
      data_high <= !data_high;
    end
  end

  // Word out
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_first;
      if (header_ours) begin
        ring_out_data <= {ring_in_data[15:12], header_status, ring_in_data[9:0]};
      end else if (data_valid && (action_live == ACTION_ANSWER)) begin
        ring_out_data <= data_high ? buffer_data[31:16] : buffer_data[15:0];
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Handshake to the core
  assign header_access = (header_action == ACTION_WRITE) || (header_action == ACTION_READ);
  assign access = (action_live == ACTION_WRITE) || (action_live == ACTION_READ);
  assign request_start = data_valid && data_high && access && !core_stopped;
  assign request_taken = request && acknowledge_seen;

  // An access that finds acknowledge still high from the last one, or from before a ring
  // reset, waits for it to fall before the request is raised.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_waiting <= 1'b0;
    end else if (core_stopped) begin
      request <= 1'b0;
      request_waiting <= 1'b0;
    end else if ((request_start || request_waiting) && !acknowledge_seen) begin
      request <= 1'b1;
      request_waiting <= 1'b0;
    end else if (request_start) begin
      request_waiting <= 1'b1;
    end else if (request_taken) begin
      request <= 1'b0;
    end
  end

  // Access fields
  // No reset here: the core may still be capturing them after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (header_ours && header_access) begin
      request_write <= header_write;
      request_address <= header_address;
    end
    if (data_valid && (action_live == ACTION_WRITE) && !data_high) begin
      request_data[15:0] <= ring_in_data;
    end
    if (data_valid && (action_live == ACTION_WRITE) && data_high) begin
      request_data[31:16] <= ring_in_data;
    end
  end

  // Read buffer
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      buffer_valid <= 1'b0;
    end else if (core_stopped) begin
      buffer_valid <= 1'b0;
    end else if (request_taken && !request_write) begin
      buffer_valid <= 1'b1;
    end else if (request_start && (action_live == ACTION_READ)) begin
      buffer_valid <= 1'b0;
    end else if (data_valid && data_high && (action_live == ACTION_ANSWER)) begin
      buffer_valid <= 1'b0;
    end
  end

  // Read data crosses without a synchronizer because the core holds it while acknowledge is high
  always_ff @(posedge ring_clk) begin
    if (request_taken && !request_write) begin
      buffer_address <= request_address;
      buffer_data <= acknowledge_data;
    end
  end

endmodule
