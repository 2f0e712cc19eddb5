// Focus sequencer. Between records it makes a pending flush or apply and the column-order checks, handing the drain
// one column at a time, and then it issues the warped record's 1,024 contributions to the lanes, column offset by
// column offset. It keeps the slot flags and the last focused column, and raises warp_go so that the next warp writes
// its first bin just after the focus has read the store for the last time. A flush waits for the records that were
// complete when it was requested, and an apply waits for a pending flush. The registers that load at a new column and
// at a warp's end run on clocks gated by those loads.
module saft_sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             warp_go,
  input  logic             warp_started,
  input  logic             warp_done,
  input  logic [14:0]      warp_column,
  input  logic             warp_idle,
  input  logic             capture_empty,
  input  logic             record_complete,
  input  logic [7:0]       pitch,
  input  logic [255:0]     weights,
  input  logic             dwell_enable,
  input  logic [1:0]       dwell_stride,
  input  logic [4:0]       dwell_group,
  input  logic             shadow_dwell_enable,
  input  logic             apply_pending,
  input  logic             flush_pending,
  output logic             apply_take,
  output logic             flush_done,
  output logic             order_event,
  output logic             engine_idle,
  output logic             issue_valid,
  output logic [15:0]      issue_range,
  output logic [4:0]       issue_group,
  output logic [7:0]       issue_weight,
  output logic [9:0]       issue_address,
  output logic             issue_first,
  input  logic [LANES-1:0] lane_busy,
  output logic             drain_request,
  output logic [14:0]      drain_column,
  output logic [1:0]       drain_kind,
  output logic [1:0]       drain_stride,
  output logic [4:0]       drain_group,
  input  logic             drain_accept,
  input  logic             drain_reading,
  input  logic             drain_idle,
  input  logic             flag_clear,
  input  logic [4:0]       flag_slot
);

  import saft_pkg::*;

  // Cycles from an issue to the lanes' store read: the range pipeline
  localparam int STORE_READ_LATENCY = 4;

  // The warp may start once the issue in flight is this far into the record. Its first store write then falls in
  // the cycle after the last store read.
  localparam int WARP_START = 1024 + STORE_READ_LATENCY - WARP_LATENCY;

  // Cycles of settling after an apply or a flush: the registers drop the request and the offset term of the first
  // column is recomputed from the new pitch.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    READY,
    SCAN,
    PREPARE,
    FOCUS,
    SETTLE
  } phase_t;

  typedef enum logic [1:0] {
    FLUSH_COMMAND,
    FLUSH_DWELL,
    FLUSH_ORDER,
    SKIP
  } reason_t;

  phase_t      phase;
  reason_t     scan_reason;
  logic [14:0] scan_column;
  logic [5:0]  scan_left;
  logic [1:0]  prepare_left;
  logic        store_full;
  logic        warp_pending;
  logic [14:0] store_column;
  logic [14:0] last_column;
  logic        history;
  logic        order_checked;
  logic [31:0] flags;
  logic [4:0]  issue_column;
  logic [1:0]  dwell_phase;

  // Record hand-over from the warp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      warp_pending <= 1'b0;
    else if (warp_started)
      warp_pending <= 1'b1;
    else if (warp_done)
      warp_pending <= 1'b0;
  end

  logic store_clock;

  saft_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (warp_done),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock)
    store_column <= warp_column;

  assign warp_go = !warp_pending && !store_full && (phase != FOCUS || {issue_column, issue_group} >= 10'(WARP_START));

  // Column order
  logic [14:0] step;
  logic        in_order;
  logic        skip;
  logic [5:0]  skip_columns;

  assign step = store_column - last_column;
  assign in_order = dwell_enable || !history || order_checked || step == 15'd1;
  assign skip = step != 15'd0 && !step[14];
  assign skip_columns = step > 15'd32 ? 6'd32 : 6'(step - 15'd1);

  // Records owed by a flush
  // Complete records that have not started their focus are counted, at most three (two capture slots and the
  // store or the warp). A new flush request takes that count and is due once those records have started.
  logic       start_focus;
  logic [1:0] records_waiting;
  logic [1:0] records_owed;
  logic [1:0] flush_owed;
  logic       flush_counted;
  logic       flush_due;

  assign records_owed = records_waiting + 2'(record_complete) - 2'(start_focus);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      records_waiting <= '0;
    else
      records_waiting <= records_owed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_counted <= 1'b0;
      flush_owed <= '0;
    end else if (!flush_pending || flush_done) begin
      flush_counted <= 1'b0;
    end else if (!flush_counted) begin
      flush_counted <= 1'b1;
      flush_owed <= records_owed;
    end else if (start_focus && flush_owed != 2'd0) begin
      flush_owed <= flush_owed - 2'd1;
    end
  end

  assign flush_due = flush_pending && flush_counted && flush_owed == 2'd0;

  // Requests between records
  logic dwell_change;
  logic apply_due;
  logic requests;
  logic drain_free;
  logic scan_end;

  assign dwell_change = shadow_dwell_enable != dwell_enable;
  assign drain_free = !drain_request && !drain_reading;
  // Once the skip drains or the order flush of a record have begun, its boundary is past, and later requests wait for
  // the next one (order_checked).
  assign apply_due = apply_pending && !flush_pending;
  assign requests = !order_checked && (flush_due || apply_due);
  assign start_focus = phase == READY && !requests && store_full && in_order && drain_free;
  assign scan_end = phase == SCAN && !drain_request && scan_left == 6'd0;

  // Issue position
  logic       advance;
  logic       column_change;
  logic [4:0] next_column;
  logic [4:0] next_group;
  logic [1:0] next_phase;
  logic [4:0] next_slot;
  logic       last_issue;

  assign advance = start_focus || phase == FOCUS;
  assign column_change = start_focus || issue_group == 5'd31;
  assign next_column = start_focus ? 5'd0 : issue_column + 5'(issue_group == 5'd31);
  assign next_group = start_focus ? 5'd0 : issue_group + 5'd1;
  assign next_phase = start_focus || dwell_phase == dwell_stride ? 2'd0 : dwell_phase + 2'd1;
  assign next_slot = store_column[4:0] + next_column + 5'd16;
  assign last_issue = phase == FOCUS && next_column == 5'd31 && next_group == 5'd31;

  // Offset term for the column after the one being issued
  logic [4:0]  ahead_column;
  logic [4:0]  ahead_offset;
  logic [11:0] span_next;
  logic [11:0] span;
  logic [23:0] span_square;
  logic [15:0] ahead_range;

  assign ahead_column = issue_column + 5'd1;
  assign ahead_offset = ahead_column[4] ? {1'b0, ahead_column[3:0]} : 5'd16 - ahead_column;
  assign span_next = ahead_offset * pitch;
  assign span_square = span * span;

  always_ff @(posedge clk) begin
    span <= span_next;
    ahead_range <= span_square[23:8];
  end

  // Phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= READY;
      scan_reason <= FLUSH_COMMAND;
      scan_column <= '0;
      scan_left <= '0;
      prepare_left <= '0;
      store_full <= 1'b0;
      last_column <= '0;
      history <= 1'b0;
      order_checked <= 1'b0;
      apply_take <= 1'b0;
      flush_done <= 1'b0;
      order_event <= 1'b0;
      drain_request <= 1'b0;
      drain_column <= '0;
      drain_kind <= '0;
      drain_stride <= '0;
      drain_group <= '0;
    end else begin
      apply_take <= 1'b0;
      flush_done <= 1'b0;
      order_event <= 1'b0;

      if (warp_done)
        store_full <= 1'b1;
      else if (start_focus)
        store_full <= 1'b0;

      if (drain_accept)
        drain_request <= 1'b0;

      case (phase)
        READY: begin
          if (!order_checked && (flush_due || (apply_due && dwell_change))) begin
            phase <= SCAN;
            scan_reason <= reason_t'(flush_due ? FLUSH_COMMAND : FLUSH_DWELL);
            scan_column <= last_column - 15'd15;
            scan_left <= 6'd32;
          end else if (!order_checked && apply_due) begin
            apply_take <= 1'b1;
            phase <= PREPARE;
            prepare_left <= SETTLE_CYCLES;
          end else if (store_full && !in_order) begin
            phase <= SCAN;
            scan_reason <= reason_t'(skip ? SKIP : FLUSH_ORDER);
            scan_column <= last_column - 15'd15;
            scan_left <= skip ? skip_columns : 6'd32;
            order_event <= !skip;
          end else if (start_focus) begin
            phase <= FOCUS;
            order_checked <= 1'b0;
          end
        end

        // Drain every flagged column of the scan, in increasing column order
        SCAN: begin
          if (scan_end) begin
            phase <= PREPARE;
            prepare_left <= SETTLE_CYCLES;
            // The drains that a column compare calls for, skip or order flush, end the record's boundary.
            if (scan_reason == SKIP || scan_reason == FLUSH_ORDER)
              order_checked <= 1'b1;
            if (scan_reason != SKIP) begin
              history <= 1'b0;
              flush_done <= scan_reason == FLUSH_COMMAND;
              apply_take <= scan_reason == FLUSH_DWELL;
            end
          end else if (!drain_request) begin
            scan_column <= scan_column + 15'd1;
            scan_left <= scan_left - 6'd1;
            if (flags[scan_column[4:0]]) begin
              drain_request <= 1'b1;
              drain_column <= scan_column;
              drain_kind <= scan_reason == SKIP ? 2'd1 : 2'd2;
              drain_stride <= '0;
              drain_group <= '0;
            end
          end
        end

        PREPARE: begin
          prepare_left <= prepare_left - 2'd1;
          if (prepare_left == 2'd1)
            phase <= READY;
        end

        // The post-focus drain is loaded now and requested once the last pixel is written.
        FOCUS: begin
          if (last_issue) begin
            phase <= SETTLE;
            drain_column <= dwell_enable ? store_column : store_column - 15'd16;
            drain_kind <= dwell_enable ? 2'd3 : 2'd0;
            drain_stride <= dwell_enable ? dwell_stride : 2'd0;
            drain_group <= dwell_enable ? dwell_group : 5'd0;
            if (!dwell_enable) begin
              last_column <= store_column;
              history <= 1'b1;
            end
          end
        end

        SETTLE: begin
          if (!(|lane_busy)) begin
            phase <= READY;
            drain_request <= 1'b1;
          end
        end

        default: phase <= READY;
      endcase
    end
  end

  // Slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flags <= '0;
    else if (last_issue && !dwell_enable)
      flags <= '1;
    else if (scan_end && scan_reason != SKIP)
      flags <= '0;
    else if (flag_clear)
      flags[flag_slot] <= 1'b0;
  end

  // Issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_column <= 5'd31;
      issue_group <= 5'd31;
      dwell_phase <= '0;
    end else begin
      issue_valid <= advance;
      if (advance) begin
        issue_column <= next_column;
        issue_group <= next_group;
        dwell_phase <= next_phase;
      end
    end
  end

  logic column_clock;

  saft_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (advance && column_change),
    .test_enable (scan_en),
    .gated_clock (column_clock)
  );

  always_ff @(posedge column_clock) begin
    issue_range <= ahead_range;
    issue_weight <= weights[8*next_column +: 8];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (dwell_enable) begin
        issue_address <= {store_column[4:0], dwell_group + 5'(next_phase)};
        issue_first <= next_column == 5'd0 && next_group <= 5'(dwell_stride);
      end else begin
        issue_address <= {next_slot, next_group};
        issue_first <= !flags[next_slot];
      end
    end
  end

  // Idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      engine_idle <= 1'b0;
    else
      engine_idle <= phase == READY && !store_full && warp_idle && capture_empty && !flush_pending
                     && !apply_pending && !drain_request && drain_idle;
  end

endmodule
