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

endpackage
