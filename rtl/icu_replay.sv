// ----------------------------------------------------------------------------
// icu_replay.sv  In-order survivor replay and east port
// ----------------------------------------------------------------------------

module icu_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] write_pointer,
  input  logic [9:0]  commit_word,
  input  logic [63:0] staging_even,
  input  logic [63:0] staging_odd,

  output logic        read_request,
  output logic [8:0]  read_word,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  input  logic        head_open,
  input  logic        head_closed,
  input  logic [7:0]  head_tag,
  input  logic [16:0] head_count,
  output logic        release_head,

  output logic        surv_valid,
  input  logic        surv_ready,
  output logic [31:0] surv_data,

  output logic        count_survivor,
  output logic        count_stall
);

  // --------------------------------------------------------------------------
  // Read pointer and staging window
  // --------------------------------------------------------------------------

  // The read pointer counts IDs like the write pointer. The word under it is
  // still in its staging word while no ID of the word two ahead is written,
  // that is while the write pointer is at most eight IDs past its start.
  logic [11:0] read_pointer;
  logic [9:0]  read_index;
  logic [1:0]  read_lane;
  logic [11:0] fill;
  logic        staging_holds;
  logic        staging_ready;
  logic        word_full;
  logic [63:0] staging_word;

  assign read_index    = read_pointer[11:2];
  assign read_lane     = read_pointer[1:0];
  assign fill          = write_pointer - {read_index, 2'b00};
  assign staging_holds = (fill[11:4] == '0) & (~fill[3] | (fill[2:0] == '0));
  assign staging_ready = staging_holds & (fill > 12'(read_lane));
  assign word_full     = fill[11:2] != '0;
  assign staging_word  = read_index[0] ? staging_odd : staging_even;

  // --------------------------------------------------------------------------
  // Word slots
  // --------------------------------------------------------------------------

  // Two slots hold the word under the read pointer and the next one, from a
  // macro read or copied from staging. A slot with a read requested or in
  // flight counts as used, and the sender waits for it.
  logic [63:0] slot_data [2];
  logic [1:0]  slot_valid;
  logic        slot_head;
  logic        request_valid;
  logic        request_slot;
  logic [8:0]  request_word;
  logic [1:0]  slots_used;
  logic        head_ready;
  logic        id_ready;
  logic [63:0] source_word;
  logic [15:0] source_id;

  assign slots_used  = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(read_valid) + 2'(request_valid);
  assign head_ready  = slot_valid[slot_head];
  assign id_ready    = head_ready | ((slots_used == 2'd0) & staging_ready);
  assign source_word = head_ready ? slot_data[slot_head] : staging_word;
  assign source_id   = source_word[16*read_lane +: 16];

  // Fetch of committed words. A read is chosen a cycle ahead and held in
  // registers until the buffer grants it, so the macro pins see no decision
  // logic.
  logic [9:0] fetch_index;
  logic [9:0] commit_gap;
  logic       fetch_committed;
  logic       fetch_new;

  assign fetch_index     = read_index + 10'(slots_used);
  assign commit_gap      = commit_word - fetch_index;
  assign fetch_committed = (commit_gap != '0) & (~commit_gap[9] | (commit_gap[8:0] == '0));
  assign fetch_new       = ~request_valid & fetch_committed
                         & ((slots_used == 2'd1) | ((slots_used == 2'd0) & ~staging_holds));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (fetch_new) begin
      request_valid <= 1'b1;
    end else if (read_grant) begin
      request_valid <= 1'b0;
    end
  end

  logic request_clock;

  icu_clock_gate u_request_gate (
    .clk_in      (clk),
    .enable      (fetch_new),
    .test_enable (scan_en),
    .clk_out     (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (fetch_new) begin
      request_word <= fetch_index[8:0];
      request_slot <= slot_head ^ (slots_used == 2'd1);
    end
  end

  assign read_request = request_valid;
  assign read_word    = request_word;

  // A full word still in staging is copied before a later group overwrites
  // it. Lane 3 is left out, because the sender may leave the word then.
  logic copy;

  assign copy = (slots_used == 2'd0) & word_full & staging_holds & (read_lane != 2'd3);

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  logic [16:0] sent_count;
  logic        draw_done;
  logic        skid_valid;
  logic        send_end;
  logic        send_id;
  logic        push;
  logic [31:0] beat;
  logic        pop;
  logic        pointer_clock;

  assign draw_done = head_closed & (sent_count == head_count);
  assign send_end  = ~skid_valid & head_open & draw_done;
  assign send_id   = ~skid_valid & head_open & ~draw_done & id_ready;
  assign push      = send_end | send_id;
  assign pop       = send_id & head_ready & (read_lane == 2'd3);

  assign beat = send_end ? {1'b1, 6'd0, head_tag, head_count} : {8'd0, head_tag, source_id};

  assign release_head = send_end;

  // Open in reset as well, so that the synchronous reset reaches the pointers
  icu_clock_gate u_pointer_gate (
    .clk_in      (clk),
    .enable      (push | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (!rst_n) begin
      read_pointer <= '0;
      sent_count   <= '0;
    end else if (send_end) begin
      sent_count   <= '0;
    end else if (send_id) begin
      read_pointer <= read_pointer + 12'd1;
      sent_count   <= sent_count + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= 1'b0;
    end else begin
      slot_head <= slot_head ^ pop;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_load;
    logic        slot_clock;
    logic [63:0] slot_word;

    assign slot_load = (read_valid & (request_slot == 1'(slot))) | (copy & (slot_head == 1'(slot)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (slot_load) begin
        slot_valid[slot] <= 1'b1;
      end else if (pop & (slot_head == 1'(slot))) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    icu_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .clk_out     (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_word <= read_valid ? read_data : staging_word;
    end

    assign slot_data[slot] = slot_word;
  end

  // --------------------------------------------------------------------------
  // East port
  // --------------------------------------------------------------------------

  // surv_ready drives only the port register, the skid flag and the
  // counter pulses. The sender sees the skid flag alone.
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_id;
  logic        out_advance;
  logic [31:0] skid_data;
  logic        skid_id;
  logic        skid_clock;

  assign out_advance = ~out_valid | surv_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_advance) begin
        out_valid <= skid_valid | push;
      end
      if (skid_valid) begin
        skid_valid <= ~out_advance;
      end else begin
        skid_valid <= push & ~out_advance;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_advance) begin
      out_data <= skid_valid ? skid_data : beat;
      out_id   <= skid_valid ? skid_id : send_id;
    end
  end

  // The skid takes every beat pushed, since only its flag counts. push
  // implies an empty skid and keeps surv_ready out of the enable.
  icu_clock_gate u_skid_gate (
    .clk_in      (clk),
    .enable      (push),
    .test_enable (scan_en),
    .clk_out     (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat;
    skid_id   <= send_id;
  end

  assign surv_valid = out_valid & rst_n;
  assign surv_data  = out_data;

  // --------------------------------------------------------------------------
  // Counter pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_survivor <= 1'b0;
      count_stall    <= 1'b0;
    end else begin
      count_survivor <= out_valid & surv_ready & out_id;
      count_stall    <= out_valid & ~surv_ready;
    end
  end

endmodule
