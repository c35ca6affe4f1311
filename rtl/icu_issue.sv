// ----------------------------------------------------------------------------
// icu_issue.sv  Instance issue to the lane contexts
// ----------------------------------------------------------------------------

module icu_issue
  import icu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Lanes
  output logic [1:0]                     phase,
  input  logic [LANES-1:0][CONTEXTS-1:0] context_busy,
  output logic [LANES-1:0]               load_request,
  output logic [1:0]                     load_slot,
  output logic [15:0]                    load_id,
  output logic                           load_last,

  // Draw table
  input  logic                           header_accepted,
  input  logic [DRAW_SLOTS-1:0]          slot_marker,
  input  logic [DRAW_SLOTS-1:0]          slot_barrier,
  input  logic [DRAW_SLOTS-1:0][16:0]    slot_count,

  // Record buffer
  input  logic                           has_record,
  input  logic                           has_two_records,
  output logic                           record_read,

  // Survivor credits
  input  logic                           credit_ok,
  output logic                           credit_take,

  // Counter pulses
  output logic                           count_draw,
  output logic                           count_instance
);

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane choice
  // --------------------------------------------------------------------------

  // A start decided now issues operation 0 three cycles later, in the
  // context whose phase is then current.
  logic [1:0]       start_context;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_pick;

  assign start_context = phase - 2'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_free[l] = !context_busy[l][start_context];
    end
  end

  assign lane_pick = lane_free & ~(lane_free - LANES'(1));

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [2:0]  issue_pointer;
  logic [2:0]  accept_pointer;
  logic [1:0]  issue_slot;
  logic [15:0] issue_id;
  logic [16:0] next_id;
  logic        credit_ok_q;
  logic        started;
  logic        present;
  logic        current_marker;
  logic        current_barrier;
  logic        current_last;
  logic        record_ok;
  logic        skip;
  logic        start;
  logic        draw_done;

  // The pointers count draws modulo twice the table size, so equal pointers
  // mean that every accepted draw has been issued. A record read in flight
  // still counts in the buffer's fill level.
  assign record_ok       = started ? has_two_records : has_record;
  assign issue_slot      = issue_pointer[1:0];
  assign present         = accept_pointer != issue_pointer;
  assign current_marker  = slot_marker[issue_slot];
  assign current_barrier = slot_barrier[issue_slot];
  assign current_last    = next_id == slot_count[issue_slot];

  assign skip      = present & current_marker;
  assign start     = present & !current_marker & !current_barrier & record_ok & credit_ok_q & (lane_free != '0);
  assign draw_done = skip | (start & current_last);

  // credit_ok is registered here, so up to three starts can follow the last
  // credit_take that the survivor unit has counted, and its credit_ok must
  // leave room for them. The record read has its own copy of the start
  // register, because the record macros and the survivor unit lie on
  // opposite sides of the lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer  <= 3'd0;
      accept_pointer <= 3'd0;
      credit_ok_q    <= 1'b0;
      started        <= 1'b0;
      record_read    <= 1'b0;
      load_request   <= '0;
      count_draw     <= 1'b0;
    end else begin
      if (draw_done) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (header_accepted) begin
        accept_pointer <= accept_pointer + 3'd1;
      end
      credit_ok_q  <= credit_ok;
      started      <= start;
      record_read  <= start;
      load_request <= start ? lane_pick : '0;
      count_draw   <= header_accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Instance fields
  // --------------------------------------------------------------------------

  logic instance_enable;
  logic instance_clk;

  assign instance_enable = start | !rst_n;

  icu_clock_gate u_instance_gate (
    .clk_in      (clk),
    .enable      (instance_enable),
    .test_enable (scan_en),
    .clk_out     (instance_clk)
  );

  // The successor ID is kept beside the ID, so that the last-instance
  // compare starts from a register.
  always_ff @(posedge instance_clk) begin
    if (!rst_n) begin
      issue_id <= 16'd0;
      next_id  <= 17'd1;
    end else if (current_last) begin
      issue_id <= 16'd0;
      next_id  <= 17'd1;
    end else begin
      issue_id <= next_id[15:0];
      next_id  <= next_id + 17'd1;
    end
  end

  always_ff @(posedge instance_clk) begin
    load_slot <= issue_slot;
    load_id   <= issue_id;
    load_last <= current_last;
  end

  // --------------------------------------------------------------------------
  // Pulses
  // --------------------------------------------------------------------------

  assign credit_take    = started;
  assign count_instance = started;

endmodule
