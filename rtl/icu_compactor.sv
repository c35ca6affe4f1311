// ----------------------------------------------------------------------------
// icu_compactor.sv  Survivor packing into staging words
// ----------------------------------------------------------------------------

module icu_compactor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        group_valid,
  input  logic [13:0] group_base,
  input  logic [7:0]  group_lanes,
  input  logic [2:0]  group_count,

  output logic [11:0] write_pointer,
  output logic [9:0]  commit_word,
  output logic [63:0] staging_even,
  output logic [63:0] staging_odd,
  output logic        write_valid,
  output logic [8:0]  write_word
);

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  // The pointer counts IDs over twice the buffer, so full and empty differ.
  // Bits 1:0 pick the lane, bit 2 the staging word and bits 10:2 the word.
  // It is kept as a 3-bit slot position and a count of staging-word pairs
  // that the carry advances, so the loop is a 3-bit add. The slots are
  // steered from slot_start, a one-hot copy of the position, to keep their
  // fan-out off the loop.
  logic [2:0] slot_pointer;
  logic [8:0] pair_pointer;
  logic [8:0] pair_next;
  logic [2:0] slot_next;
  logic       pair_carry;
  logic [7:0] slot_start;
  logic [3:0] count_above;
  logic       word_done;

  assign {pair_carry, slot_next} = {1'b0, slot_pointer} + {1'b0, group_count};
  assign pair_next               = pair_pointer + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pointer <= '0;
      pair_pointer <= '0;
      slot_start   <= 8'b0000_0001;
    end else if (group_valid) begin
      slot_pointer <= slot_next;
      pair_pointer <= pair_carry ? pair_next : pair_pointer;
      slot_start   <= 8'b0000_0001 << slot_next;
    end
  end

  assign write_pointer = {pair_pointer, slot_pointer};

  // Survivor k of the group exists when count_above[k] is set
  for (genvar k = 0; k < 4; k++) begin : g_count
    assign count_above[k] = group_count > 3'(k);
  end

  // A word fills when the group reaches lane 3 of the start word
  assign word_done = group_valid & (|(slot_start & {2{count_above[0], count_above[1], count_above[2], count_above[3]}}));

  // --------------------------------------------------------------------------
  // Staging slots
  // --------------------------------------------------------------------------

  // Slot s holds lane s[1:0] of staging word s[2]. Survivor k of a group
  // goes to slot (write_pointer + k) mod 8.
  logic [15:0] staging [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [3:0]  take;
    logic        slot_write;
    logic [1:0]  slot_lane;
    logic        slot_clock;
    logic [15:0] slot_id;

    for (genvar k = 0; k < 4; k++) begin : g_take
      assign take[k] = slot_start[(slot - k + 8) % 8] & count_above[k];
    end

    assign slot_write = group_valid & (|take);
    assign slot_lane  = ({2{take[0]}} & group_lanes[1:0])
                      | ({2{take[1]}} & group_lanes[3:2])
                      | ({2{take[2]}} & group_lanes[5:4])
                      | ({2{take[3]}} & group_lanes[7:6]);

    icu_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .clk_out     (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_id <= {group_base, slot_lane};
    end

    assign staging[slot] = slot_id;
  end

  assign staging_even = {staging[3], staging[2], staging[1], staging[0]};
  assign staging_odd  = {staging[7], staging[6], staging[5], staging[4]};

  // --------------------------------------------------------------------------
  // Buffer writes
  // --------------------------------------------------------------------------

  // A filled word is written in the next cycle. The next group can refill
  // its staging slots at that same edge at the earliest, so the macro still
  // takes the whole word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      commit_word <= '0;
    end else begin
      write_valid <= word_done;
      commit_word <= commit_word + 10'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_word <= write_pointer[10:2];
    end
  end

endmodule
