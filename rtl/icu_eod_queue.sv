// ----------------------------------------------------------------------------
// icu_eod_queue.sv  End-of-draw entries in draw order
// ----------------------------------------------------------------------------

module icu_eod_queue
  import icu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        eod_reserve,
  output logic        eod_ok,

  input  logic        open_valid,
  input  logic [2:0]  open_index,
  input  logic [7:0]  open_tag,
  input  logic        close_valid,
  input  logic [2:0]  close_index,
  input  logic [16:0] close_count,

  input  logic        release_head,
  output logic        head_open,
  output logic        head_closed,
  output logic [7:0]  head_tag,
  output logic [16:0] head_count
);

  // The draw table may accept a header in the cycle after a reservation,
  // before the count shows it, so one entry is kept back for that pulse.
  localparam int RESERVE_LIMIT = EOD_ENTRIES - 2;

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // A release counts a cycle late, which keeps the sender off this path
  logic       release_q;
  logic [3:0] reserved;
  logic [3:0] reserved_next;

  assign reserved_next = reserved + 4'(eod_reserve) - 4'(release_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
      reserved  <= '0;
      eod_ok    <= 1'b1;
    end else begin
      release_q <= release_head;
      reserved  <= reserved_next;
      eod_ok    <= reserved_next <= 4'(RESERVE_LIMIT);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [2:0]             head_index;
  logic [EOD_ENTRIES-1:0] entry_open;
  logic [EOD_ENTRIES-1:0] entry_closed;
  logic [7:0]             entry_tag   [EOD_ENTRIES];
  logic [16:0]            entry_count [EOD_ENTRIES];

  for (genvar entry = 0; entry < EOD_ENTRIES; entry++) begin : g_entry
    logic        open_hit;
    logic        close_hit;
    logic        release_hit;
    logic        tag_clock;
    logic        count_clock;
    logic [7:0]  tag;
    logic [16:0] count;

    assign open_hit    = open_valid & (open_index == 3'(entry));
    assign close_hit   = close_valid & (close_index == 3'(entry));
    assign release_hit = release_head & (head_index == 3'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_open[entry]   <= 1'b0;
        entry_closed[entry] <= 1'b0;
      end else begin
        entry_open[entry]   <= open_hit | (entry_open[entry] & ~release_hit);
        entry_closed[entry] <= close_hit | (entry_closed[entry] & ~release_hit);
      end
    end

    icu_clock_gate u_tag_gate (
      .clk_in      (clk),
      .enable      (open_hit),
      .test_enable (scan_en),
      .clk_out     (tag_clock)
    );

    icu_clock_gate u_count_gate (
      .clk_in      (clk),
      .enable      (close_hit),
      .test_enable (scan_en),
      .clk_out     (count_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= open_tag;
    end

    always_ff @(posedge count_clock) begin
      count <= close_count;
    end

    assign entry_tag[entry]   = tag;
    assign entry_count[entry] = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
    end else begin
      head_index <= head_index + 3'(release_head);
    end
  end

  assign head_open   = entry_open[head_index];
  assign head_closed = entry_closed[head_index];
  assign head_tag    = entry_tag[head_index];
  assign head_count  = entry_count[head_index];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n || test_mode || $isunknown({eod_reserve, reserved})) eod_reserve |-> reserved < 4'(EOD_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || $isunknown({release_head, head_open, head_closed})) release_head |-> head_open & head_closed);

endmodule
