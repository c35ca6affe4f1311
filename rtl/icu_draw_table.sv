// ----------------------------------------------------------------------------
// icu_draw_table.sv  Draw header slots in draw order
// ----------------------------------------------------------------------------

module icu_draw_table
  import icu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Header beats from the input parser
  input  logic                                  header_write_valid,
  input  logic [1:0]                            header_write_beat,
  input  logic [127:0]                          header_write_data,
  output logic                                  header_write_ready,
  input  settings_t                             settings,

  // End-of-draw reservation
  input  logic                                  eod_ok,
  output logic                                  eod_reserve,

  // Lane header-term ports
  input  logic [LANES-1:0][1:0]                 lane_slot,
  output logic [LANES-1:0][HEADER_TERMS*32-1:0] lane_terms,

  // Cull unit
  output logic [DRAW_SLOTS-1:0][31:0]           slot_near,
  output logic [DRAW_SLOTS-1:0][31:0]           slot_far,
  output settings_t [DRAW_SLOTS-1:0]            slot_settings,

  // Retire
  output logic                                  head_valid,
  output logic [1:0]                            head_slot,
  output logic [7:0]                            head_tag,
  output logic [16:0]                           head_count,
  output logic                                  head_bypass,
  input  logic                                  retire_free,

  // Issue
  output logic [DRAW_SLOTS-1:0]                 slot_marker,
  output logic [DRAW_SLOTS-1:0]                 slot_barrier,
  output logic [DRAW_SLOTS-1:0][16:0]           slot_count
);

  // --------------------------------------------------------------------------
  // Queue pointers
  // --------------------------------------------------------------------------

  logic [1:0]            head;
  logic [1:0]            tail;
  logic [DRAW_SLOTS-1:0] slot_valid;
  logic                  eod_ok_q;
  logic                  take;
  logic                  accept;

  // The tail slot takes all three beats of a header as they arrive. It turns
  // valid with the last one, which also needs a free end-of-draw entry.
  assign header_write_ready = !slot_valid[tail] & ((header_write_beat != 2'd2) | eod_ok_q);
  assign take               = header_write_valid & header_write_ready;
  assign accept             = take & (header_write_beat == 2'd2);
  assign eod_reserve        = accept;

  // Headers are at least three cycles apart, so a registered eod_ok still
  // counts the previous reservation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= 2'd0;
      tail       <= 2'd0;
      slot_valid <= '0;
      eod_ok_q   <= 1'b0;
    end else begin
      eod_ok_q <= eod_ok;
      if (accept) begin
        tail             <= tail + 2'd1;
        slot_valid[tail] <= 1'b1;
      end
      if (retire_free) begin
        head             <= head + 2'd1;
        slot_valid[head] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  logic [31:0] control;
  logic [16:0] draw_count;
  logic        draw_marker;

  assign control     = header_write_data[127:96];
  assign draw_count  = control[16] ? 17'h10000 : {1'b0, control[15:0]};
  assign draw_marker = control[31] | (control[16:0] == 17'd0);

  // --------------------------------------------------------------------------
  // Half-extents
  // --------------------------------------------------------------------------

  // Beat 0 carries cx with ex. The exponents of cy and cz are held from
  // beat 0 for beat 1's ey and ez. Each widening sees its words only in its
  // own header beat, so that record beats do not toggle it.
  logic         beat0_seen;
  logic         beat1_seen;
  logic         centre_clk;
  logic [7:0]   centre_y_exponent;
  logic [7:0]   centre_z_exponent;
  logic [31:0]  extent_x_in;
  logic [7:0]   centre_x_in;
  logic [63:0]  extent_yz_in;
  logic [127:0] header_beat0;
  logic [127:0] header_beat1;

  assign beat0_seen = header_write_valid & (header_write_beat == 2'd0);
  assign beat1_seen = header_write_valid & (header_write_beat == 2'd1);

  icu_clock_gate u_centre_gate (
    .clk_in      (clk),
    .enable      (take & (header_write_beat == 2'd0)),
    .test_enable (scan_en),
    .clk_out     (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_y_exponent <= header_write_data[62:55];
    centre_z_exponent <= header_write_data[94:87];
  end

  assign extent_x_in  = header_write_data[127:96] & {32{beat0_seen}};
  assign centre_x_in  = header_write_data[30:23] & {8{beat0_seen}};
  assign extent_yz_in = header_write_data[63:0] & {64{beat1_seen}};

  assign header_beat0 = {widened_extent(extent_x_in, centre_x_in), header_write_data[95:0]};
  assign header_beat1 = {header_write_data[127:64],
                         widened_extent(extent_yz_in[63:32], centre_z_exponent),
                         widened_extent(extent_yz_in[31:0], centre_y_exponent)};

  // --------------------------------------------------------------------------
  // Slot storage, one clock gate per slot and beat
  // --------------------------------------------------------------------------

  logic [DRAW_SLOTS-1:0][HEADER_TERMS*32-1:0] slot_terms;
  logic [DRAW_SLOTS-1:0][7:0]                 slot_tag;
  logic [DRAW_SLOTS-1:0]                      slot_bypass;

  for (genvar s = 0; s < DRAW_SLOTS; s++) begin : g_slot
    logic [2:0]   beat_write;
    logic [2:0]   beat_clk;
    logic [127:0] beat0_words;
    logic [127:0] beat1_words;
    logic [95:0]  beat2_words;
    logic [7:0]   tag;
    logic [16:0]  count;
    logic         bypass;
    logic         marker;
    settings_t    draw_settings;

    for (genvar k = 0; k < 3; k++) begin : g_beat
      assign beat_write[k] = take & (tail == 2'(s)) & (header_write_beat == 2'(k));

      icu_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (beat_write[k]),
        .test_enable (scan_en),
        .clk_out     (beat_clk[k])
      );
    end

    always_ff @(posedge beat_clk[0]) begin
      beat0_words <= header_beat0;
    end

    always_ff @(posedge beat_clk[1]) begin
      beat1_words <= header_beat1;
    end

    always_ff @(posedge beat_clk[2]) begin
      beat2_words   <= header_write_data[95:0];
      tag           <= control[CONTROL_TAG_MSB:CONTROL_TAG_LSB];
      count         <= draw_count;
      bypass        <= control[CONTROL_BYPASS];
      marker        <= draw_marker;
      draw_settings <= settings;
    end

    assign slot_terms[s]    = {beat2_words, beat1_words, beat0_words};
    assign slot_tag[s]      = tag;
    assign slot_count[s]    = count;
    assign slot_bypass[s]   = bypass;
    assign slot_marker[s]   = marker;
    assign slot_settings[s] = draw_settings;
    assign slot_near[s]     = slot_terms[s][32*int'(TERM_NEAR_Z) +: 32];
    assign slot_far[s]      = slot_terms[s][32*int'(TERM_FAR_Z) +: 32];
  end

  // --------------------------------------------------------------------------
  // Header-term read ports
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_terms[l] = slot_terms[lane_slot[l]];
  end

  // --------------------------------------------------------------------------
  // Head draw
  // --------------------------------------------------------------------------

  assign head_valid  = slot_valid[head];
  assign head_slot   = head;
  assign head_tag    = slot_tag[head];
  assign head_count  = slot_count[head];
  assign head_bypass = slot_bypass[head];

  // --------------------------------------------------------------------------
  // Issue barrier
  // --------------------------------------------------------------------------

  // A slot is held back while an older draw in the table is a bypass or
  // zero-count draw, so that no normal draw overtakes it. The flags are
  // formed from the next queue state. A header accepted now has a stale
  // marker here, which is harmless because no valid slot is younger.
  logic [1:0]            head_next;
  logic [DRAW_SLOTS-1:0] valid_next;

  always_comb begin
    head_next  = head;
    valid_next = slot_valid;
    if (accept) begin
      valid_next[tail] = 1'b1;
    end
    if (retire_free) begin
      head_next        = head + 2'd1;
      valid_next[head] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_barrier <= '0;
    end else begin
      for (int s = 0; s < DRAW_SLOTS; s++) begin
        slot_barrier[s] <= 1'b0;
        for (int i = 0; i < DRAW_SLOTS; i++) begin
          if (2'(i - head_next) < 2'(s - head_next) && valid_next[i] && slot_marker[i]) begin
            slot_barrier[s] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
