// ----------------------------------------------------------------------------
// icu_retire.sv  Verdict grouping, draw walk and bypass generator
// ----------------------------------------------------------------------------

module icu_retire (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        verdict_valid,
  input  logic        verdict_visible,
  input  logic [1:0]  verdict_slot,
  input  logic [15:0] verdict_id,
  input  logic        verdict_last,

  input  logic        head_valid,
  input  logic [1:0]  head_slot,
  input  logic [7:0]  head_tag,
  input  logic [16:0] head_count,
  input  logic        head_bypass,
  output logic        retire_free,

  input  logic        credit_room,
  output logic [2:0]  reserve_ids,
  output logic        return_culled,

  output logic        group_valid,
  output logic [13:0] group_base,
  output logic [7:0]  group_lanes,
  output logic [2:0]  group_count,

  output logic        open_valid,
  output logic [2:0]  open_index,
  output logic [7:0]  open_tag,
  output logic        close_valid,
  output logic [2:0]  close_index,
  output logic [16:0] close_count,

  output logic [2:0]  count_bypass_id
);

  typedef enum logic [1:0] {
    HEAD_IDLE   = 2'd0,
    HEAD_CULLED = 2'd1,
    HEAD_BYPASS = 2'd2,
    HEAD_DONE   = 2'd3
  } head_state_e;

  // Identity lane order of a full bypass group
  localparam logic [7:0] BYPASS_LANES = 8'b11_10_01_00;

  // --------------------------------------------------------------------------
  // Verdict input register
  // --------------------------------------------------------------------------

  logic        verdict_valid_q;
  logic        verdict_visible_q;
  logic [1:0]  verdict_slot_q;
  logic [15:0] verdict_id_q;
  logic        verdict_last_q;
  logic        verdict_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid_q <= 1'b0;
    end else begin
      verdict_valid_q <= verdict_valid;
    end
  end

  icu_clock_gate u_verdict_gate (
    .clk_in      (clk),
    .enable      (verdict_valid),
    .test_enable (scan_en),
    .clk_out     (verdict_clock)
  );

  always_ff @(posedge verdict_clock) begin
    if (verdict_valid) begin
      verdict_visible_q <= verdict_visible;
      verdict_slot_q    <= verdict_slot;
      verdict_id_q      <= verdict_id;
      verdict_last_q    <= verdict_last;
    end
  end

  assign return_culled = verdict_valid_q & ~verdict_visible_q;

  // --------------------------------------------------------------------------
  // Groups of four verdicts
  // --------------------------------------------------------------------------

  logic [2:0]  pending_mask;
  logic [1:0]  verdict_lane;
  logic        verdict_close;
  logic [3:0]  verdict_mask;
  logic [2:0]  verdict_count;
  logic [7:0]  verdict_lanes;
  logic [16:0] draw_survivors;
  logic        draw_end;
  logic        count_clock;

  assign verdict_lane  = verdict_id_q[1:0];
  assign verdict_close = verdict_valid_q & (verdict_lane == 2'd3 | verdict_last_q);
  assign verdict_mask  = {1'b0, pending_mask} | ({3'b000, verdict_visible_q} << verdict_lane);
  assign draw_end      = verdict_valid_q & verdict_last_q;

  // Open in reset as well, so that the synchronous reset reaches the counts
  icu_clock_gate u_count_gate (
    .clk_in      (clk),
    .enable      (verdict_valid_q | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      pending_mask <= '0;
    end else if (verdict_close) begin
      pending_mask <= '0;
    end else if (verdict_valid_q) begin
      pending_mask <= verdict_mask[2:0];
    end
  end

  // Survivor lanes in increasing order
  // Survivor j is the lane whose mask bit is set with j set bits below it.
  // Written without a loop-carried part-select, which tools read apart.
  logic [1:0] below [4];

  assign below[0] = 2'd0;
  assign below[1] = 2'(verdict_mask[0]);
  assign below[2] = 2'(verdict_mask[0]) + 2'(verdict_mask[1]);
  assign below[3] = 2'(verdict_mask[0]) + 2'(verdict_mask[1]) + 2'(verdict_mask[2]);

  assign verdict_count = 3'(below[3]) + 3'(verdict_mask[3]);

  for (genvar survivor = 0; survivor < 4; survivor++) begin : g_survivor
    logic [3:0] pick;

    for (genvar lane = 0; lane < 4; lane++) begin : g_pick
      assign pick[lane] = verdict_mask[lane] & (below[lane] == 2'(survivor));
    end

    assign verdict_lanes[2*survivor +: 2] = ({2{pick[1]}} & 2'd1)
                                          | ({2{pick[2]}} & 2'd2)
                                          | ({2{pick[3]}} & 2'd3);
  end

  // Survivors of the draw so far
  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      draw_survivors <= '0;
    end else if (draw_end) begin
      draw_survivors <= '0;
    end else if (verdict_valid_q) begin
      draw_survivors <= draw_survivors + 17'(verdict_visible_q);
    end
  end

  // --------------------------------------------------------------------------
  // Draw walk at the head
  // --------------------------------------------------------------------------

  // Draw k sits in slot k mod 4 and end-of-draw entry k mod 8. retire_seq
  // counts retired draws and close_seq closed ones. A culled draw is closed
  // by its last verdict, which can come before the head shows it, so
  // close_seq may lead by up to four draws.

  head_state_e head_state;
  logic [2:0]  retire_seq;
  logic [2:0]  close_seq;
  logic [2:0]  close_lead;
  logic        head_idle;
  logic        head_new;
  logic        head_zero;
  logic        head_single;
  logic        culled_done;
  logic        head_done;
  logic        retire_now;
  logic [16:0] draw_count;
  logic        head_clock;
  logic        bypass_clock;

  logic [13:0] bypass_group;
  logic [13:0] bypass_final;
  logic [2:0]  bypass_tail;
  logic        bypass_start;
  logic        bypass_run;
  logic [13:0] bypass_base;
  logic        bypass_last;
  logic [2:0]  bypass_ids;
  logic        bypass_emit;

  assign head_idle   = head_state == HEAD_IDLE;
  assign head_new    = head_valid & (head_slot == retire_seq[1:0]) & head_idle;
  assign head_zero   = head_count == '0;
  assign head_single = (head_count[16:3] == '0) & (~head_count[2] | (head_count[1:0] == 2'd0));
  assign close_lead  = close_seq - retire_seq;
  assign culled_done = (head_state == HEAD_CULLED) & (close_lead != '0) & (close_lead <= 3'd4);
  assign head_done   = head_state == HEAD_DONE;
  assign retire_now  = culled_done | head_done;

  // The first group comes straight from the head, for the bypass latency.
  // Later groups find the last one from the registered count. The source
  // follows head_idle rather than bypass_start, which settles later.
  assign bypass_final  = 14'((draw_count - 17'd1) >> 2);
  assign bypass_tail   = (draw_count[1:0] == 2'd0) ? 3'd4 : {1'b0, draw_count[1:0]};
  assign bypass_start  = head_new & head_bypass & ~head_zero;
  assign bypass_run    = bypass_start | (head_state == HEAD_BYPASS);
  assign bypass_base   = head_idle ? '0 : bypass_group;
  assign bypass_last   = head_idle ? head_single : (bypass_group == bypass_final);
  assign bypass_ids    = ~bypass_last ? 3'd4 : (head_idle ? head_count[2:0] : bypass_tail);
  assign bypass_emit   = bypass_run & credit_room;

  // A zero-count or generated draw is closed and retired from HEAD_DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state <= HEAD_IDLE;
    end else begin
      case (head_state)
        HEAD_IDLE: begin
          if (head_new & head_zero) begin
            head_state <= HEAD_DONE;
          end else if (bypass_start) begin
            head_state <= (bypass_emit & bypass_last) ? HEAD_DONE : HEAD_BYPASS;
          end else if (head_new) begin
            head_state <= HEAD_CULLED;
          end
        end
        HEAD_CULLED: begin
          if (culled_done) begin
            head_state <= HEAD_IDLE;
          end
        end
        HEAD_BYPASS: begin
          if (bypass_emit & bypass_last) begin
            head_state <= HEAD_DONE;
          end
        end
        default: begin
          head_state <= HEAD_IDLE;
        end
      endcase
    end
  end

  icu_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_new),
    .test_enable (scan_en),
    .clk_out     (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_new) begin
      draw_count <= head_count;
    end
  end

  // The group number is read only while the generator runs, and its first
  // cycle starts it from zero, so it is clocked only then.
  icu_clock_gate u_bypass_gate (
    .clk_in      (clk),
    .enable      (bypass_run),
    .test_enable (scan_en),
    .clk_out     (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_group <= bypass_emit ? bypass_base + 14'd1 : bypass_base;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seq  <= '0;
      retire_free <= 1'b0;
    end else begin
      retire_seq  <= retire_seq + 3'(retire_now);
      retire_free <= retire_now;
    end
  end

  // Bypass credits are taken from a register, a cycle after the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_ids <= '0;
    end else begin
      reserve_ids <= bypass_emit ? bypass_ids : 3'd0;
    end
  end

  assign count_bypass_id = reserve_ids;

  // --------------------------------------------------------------------------
  // End-of-draw queue writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_seq   <= '0;
      open_valid  <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      close_seq   <= close_seq + 3'(draw_end | head_done);
      open_valid  <= head_new;
      close_valid <= draw_end | head_done;
    end
  end

  always_ff @(posedge head_clock) begin
    if (head_new) begin
      open_index <= retire_seq;
      open_tag   <= head_tag;
    end
  end

  logic close_load;
  logic close_clock;

  assign close_load = draw_end | head_done;

  icu_clock_gate u_close_gate (
    .clk_in      (clk),
    .enable      (close_load),
    .test_enable (scan_en),
    .clk_out     (close_clock)
  );

  always_ff @(posedge close_clock) begin
    if (close_load) begin
      close_index <= close_seq;
      close_count <= head_done ? draw_count : draw_survivors + 17'(verdict_visible_q);
    end
  end

  // --------------------------------------------------------------------------
  // Group register to the compactor
  // --------------------------------------------------------------------------

  logic group_load;
  logic group_clock;

  assign group_load = verdict_close | bypass_run;

  icu_clock_gate u_group_gate (
    .clk_in      (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .clk_out     (group_clock)
  );

  // A group without survivors moves nothing and is dropped here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= bypass_emit | (verdict_close & (verdict_count != '0));
    end
  end

  // Verdicts and the generator never meet, so the early verdict_close
  // picks the source.
  always_ff @(posedge group_clock) begin
    if (verdict_close) begin
      group_base  <= verdict_id_q[15:2];
      group_lanes <= verdict_lanes;
      group_count <= verdict_count;
    end else begin
      group_base  <= bypass_base;
      group_lanes <= BYPASS_LANES;
      group_count <= bypass_ids;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks wait for a known state, because a fabric reset may come first at
  // power-up while the core is still unreset. They are off in test mode,
  // where open clock gates and scan loads leave no functional state.

  // The front-end barrier keeps verdicts and the head path's own work apart.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || $isunknown({draw_end, head_done})) !(draw_end & head_done));
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || $isunknown({verdict_close, bypass_run})) !(verdict_close & bypass_run));
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || $isunknown({verdict_valid_q, verdict_slot_q, close_seq})) verdict_valid_q |-> verdict_slot_q == close_seq[1:0]);
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || $isunknown({head_done, close_seq, retire_seq})) head_done |-> close_seq == retire_seq);

endmodule
