// ----------------------------------------------------------------------------
// icu_pkg.sv  Shared sizes, formats and constants
// ----------------------------------------------------------------------------

package icu_pkg;

  // Sizing
  parameter int LANES         = 3;
  parameter int CONTEXTS      = 4;
  parameter int PROGRAM_OPS   = 32;
  parameter int DRAW_SLOTS    = 4;
  parameter int EOD_ENTRIES   = 8;
  parameter int RECORD_DEPTH  = 256;
  parameter int SURVIVOR_IDS  = 2048;

  // Header terms, in draw-table order
  typedef enum logic [3:0] {
    TERM_CENTRE_X   = 4'd0,
    TERM_CENTRE_Y   = 4'd1,
    TERM_CENTRE_Z   = 4'd2,
    TERM_EXTENT_X   = 4'd3,
    TERM_EXTENT_Y   = 4'd4,
    TERM_EXTENT_Z   = 4'd5,
    TERM_TEXEL_SCALE = 4'd6,
    TERM_DEPTH_A    = 4'd7,
    TERM_DEPTH_B    = 4'd8,
    TERM_NEAR_Z     = 4'd9,
    TERM_FAR_Z      = 4'd10
  } header_term_e;

  parameter int HEADER_TERMS = 11;

  // Control word fields
  parameter int CONTROL_COUNT_MSB = 16;
  parameter int CONTROL_TAG_LSB   = 17;
  parameter int CONTROL_TAG_MSB   = 24;
  parameter int CONTROL_BYPASS    = 31;

  // Viewport, in level-0 texels
  parameter int VIEW_WIDTH  = 48;
  parameter int VIEW_HEIGHT = 32;

  // Settings sampled with each header
  typedef struct packed {
    logic [15:0] depth_bias;
    logic        cull_disable;
    logic        frustum_enable;
    logic        hiz_enable;
  } settings_t;

  // Counters, in register order
  parameter int COUNTERS = 8;

  // Half-extent widening
  parameter int EXTENT_STEP_SHIFT = 4;
  parameter int EXTENT_STEP_RANGE = 19;

  // A half-extent grows by 2^(E - 146), E being the larger exponent field of
  // the extent and its centre, so that a box far from its object's origin
  // still covers the rounding of the lanes' depth sums. The step is one unit
  // at bit g + 4 of the magnitude, where it is worth at least that much. It
  // is added as an increment of the bits above the ones it leaves alone, with
  // the carries from a prefix AND to keep the header path short. The result
  // is positive and at least 2^-126, since the lanes flush subnormal operands.
  function automatic logic [31:0] widened_extent(logic [31:0] extent, logic [7:0] centre_exponent);
    logic [7:0]  extent_exponent;
    logic [8:0]  difference;
    logic [7:0]  top;
    logic [7:0]  gap;
    logic [30:0] magnitude;
    logic [30:0] below;
    logic [30:0] carry;
    logic [30:0] sum;

    extent_exponent = extent[30:23];
    difference      = {1'b0, centre_exponent} - {1'b0, extent_exponent};
    top             = difference[8] ? extent_exponent : centre_exponent;
    gap             = difference[8] ? 8'd0 : difference[7:0];
    magnitude       = (extent_exponent == 8'd0) ? 31'd0 : extent[30:0];

    for (int i = 0; i < 31; i++) begin
      below[i] = 8'(i) < gap + 8'(EXTENT_STEP_SHIFT);
    end

    carry = {magnitude[29:0] | below[29:0], 1'b1};
    for (int span = 1; span < 31; span = span * 2) begin
      carry = carry & ((carry << span) | ~({31{1'b1}} << span));
    end
    sum = magnitude ^ (carry & ~below);

    if (top == 8'hFF) begin
      return {1'b0, magnitude};
    end
    if (gap > 8'(EXTENT_STEP_RANGE)) begin
      return {1'b0, top - 8'(EXTENT_STEP_RANGE - 1), 23'd0};
    end
    if (extent_exponent == 8'd0) begin
      return 32'h0080_0000;
    end
    return {1'b0, (sum[30:23] == 8'hFF) ? 31'h7F80_0000 : sum};
  endfunction

endpackage
