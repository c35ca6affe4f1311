// ----------------------------------------------------------------------------
// icu_program.sv  Lane program ROM, 32 operations
// ----------------------------------------------------------------------------

module icu_program (
  input  logic [4:0] index,
  output logic [4:0] source_a,
  output logic [1:0] modifier_a,
  output logic [4:0] source_b,
  output logic [1:0] modifier_b,
  output logic [4:0] source_c,
  output logic [1:0] modifier_c,
  output logic       select,
  output logic [3:0] select_word,
  output logic       paired,
  output logic [3:0] destination_first,
  output logic [3:0] destination_second
);

  // Operand sources
  localparam logic [4:0] W0          = 5'd0;
  localparam logic [4:0] W1          = 5'd1;
  localparam logic [4:0] W2          = 5'd2;
  localparam logic [4:0] W3          = 5'd3;
  localparam logic [4:0] W4          = 5'd4;
  localparam logic [4:0] W5          = 5'd5;
  localparam logic [4:0] W6          = 5'd6;
  localparam logic [4:0] W7          = 5'd7;
  localparam logic [4:0] W8          = 5'd8;
  localparam logic [4:0] W9          = 5'd9;
  localparam logic [4:0] W10         = 5'd10;
  localparam logic [4:0] W11         = 5'd11;
  localparam logic [4:0] W12         = 5'd12;
  localparam logic [4:0] W13         = 5'd13;
  localparam logic [4:0] W14         = 5'd14;
  localparam logic [4:0] W15         = 5'd15;
  localparam logic [4:0] CENTRE_X    = 5'd16;
  localparam logic [4:0] CENTRE_Y    = 5'd17;
  localparam logic [4:0] CENTRE_Z    = 5'd18;
  localparam logic [4:0] EXTENT_X    = 5'd19;
  localparam logic [4:0] EXTENT_Y    = 5'd20;
  localparam logic [4:0] EXTENT_Z    = 5'd21;
  localparam logic [4:0] TEXEL_SCALE = 5'd22;
  localparam logic [4:0] DEPTH_A     = 5'd23;
  localparam logic [4:0] DEPTH_B     = 5'd24;
  localparam logic [4:0] ZERO        = 5'd27;
  localparam logic [4:0] ONE         = 5'd28;
  localparam logic [4:0] HALF_WIDTH  = 5'd29;
  localparam logic [4:0] HALF_HEIGHT = 5'd30;
  localparam logic [4:0] ONE_MARGIN  = 5'd31;

  // Operand modifiers
  localparam logic [1:0] PLAIN       = 2'd0;
  localparam logic [1:0] NEGATE      = 2'd1;
  localparam logic [1:0] ABSOLUTE    = 2'd2;
  localparam logic [1:0] SEED        = 2'd3;

  // Destinations and sign selection
  localparam logic [4:0] NO_SECOND   = 5'd16;
  localparam logic [4:0] NO_SELECT   = 5'd16;

  typedef struct packed {
    logic [4:0] source_a;
    logic [1:0] modifier_a;
    logic [4:0] source_b;
    logic [1:0] modifier_b;
    logic [4:0] source_c;
    logic [1:0] modifier_c;
    logic       select;
    logic [3:0] select_word;
    logic       paired;
    logic [3:0] destination_first;
    logic [3:0] destination_second;
  } operation_t;

  operation_t operation;

  // Fields of one table row; a destination or select word of 16 means none
  function automatic operation_t encode(
    input logic [4:0] first,
    input logic [4:0] second,
    input logic [4:0] a,
    input logic [1:0] a_modifier,
    input logic [4:0] b,
    input logic [1:0] b_modifier,
    input logic [4:0] c,
    input logic [1:0] c_modifier,
    input logic [4:0] negative_b
  );
    operation_t row;
    row.source_a           = a;
    row.modifier_a         = a_modifier;
    row.source_b           = b;
    row.modifier_b         = b_modifier;
    row.source_c           = c;
    row.modifier_c         = c_modifier;
    row.select             = !negative_b[4];
    row.select_word        = negative_b[3:0];
    row.paired             = !second[4];
    row.destination_first  = first[3:0];
    row.destination_second = second[3:0];
    return row;
  endfunction

  // Program table
  always_comb begin
    case (index)
      5'd0:    operation = encode(W11, NO_SECOND, W8,      PLAIN,    CENTRE_X,    PLAIN, W11,         PLAIN, NO_SELECT);
      5'd1:    operation = encode(W12, NO_SECOND, W8,      ABSOLUTE, EXTENT_X,    PLAIN, ZERO,        PLAIN, NO_SELECT);
      5'd2:    operation = encode(W11, NO_SECOND, W9,      PLAIN,    CENTRE_Y,    PLAIN, W11,         PLAIN, NO_SELECT);
      5'd3:    operation = encode(W12, NO_SECOND, W9,      ABSOLUTE, EXTENT_Y,    PLAIN, W12,         PLAIN, NO_SELECT);
      5'd4:    operation = encode(W11, NO_SECOND, W10,     PLAIN,    CENTRE_Z,    PLAIN, W11,         PLAIN, NO_SELECT);
      5'd5:    operation = encode(W12, NO_SECOND, W10,     ABSOLUTE, EXTENT_Z,    PLAIN, W12,         PLAIN, NO_SELECT);
      5'd6:    operation = encode(W3,  NO_SECOND, W0,      PLAIN,    CENTRE_X,    PLAIN, W3,          PLAIN, NO_SELECT);
      5'd7:    operation = encode(W8,  W9,        W12,     PLAIN,    ONE,         PLAIN, W11,         PLAIN, NO_SELECT);
      5'd8:    operation = encode(W13, NO_SECOND, W0,      ABSOLUTE, EXTENT_X,    PLAIN, ZERO,        PLAIN, NO_SELECT);
      5'd9:    operation = encode(W10, NO_SECOND, W9,      NEGATE,   W9,          SEED,  ONE_MARGIN,  PLAIN, NO_SELECT);
      5'd10:   operation = encode(W3,  NO_SECOND, W1,      PLAIN,    CENTRE_Y,    PLAIN, W3,          PLAIN, NO_SELECT);
      5'd11:   operation = encode(W11, NO_SECOND, W8,      NEGATE,   W8,          SEED,  ONE,         PLAIN, NO_SELECT);
      5'd12:   operation = encode(W13, NO_SECOND, W1,      ABSOLUTE, EXTENT_Y,    PLAIN, W13,         PLAIN, NO_SELECT);
      5'd13:   operation = encode(W10, NO_SECOND, W9,      SEED,     W10,         PLAIN, W9,          SEED,  NO_SELECT);
      5'd14:   operation = encode(W3,  NO_SECOND, W2,      PLAIN,    CENTRE_Z,    PLAIN, W3,          PLAIN, NO_SELECT);
      5'd15:   operation = encode(W11, NO_SECOND, W8,      SEED,     W11,         PLAIN, W8,          SEED,  NO_SELECT);
      5'd16:   operation = encode(W13, NO_SECOND, W2,      ABSOLUTE, EXTENT_Z,    PLAIN, W13,         PLAIN, NO_SELECT);
      5'd17:   operation = encode(W10, NO_SECOND, W10,     PLAIN,    TEXEL_SCALE, PLAIN, ZERO,        PLAIN, NO_SELECT);
      5'd18:   operation = encode(W7,  NO_SECOND, W4,      PLAIN,    CENTRE_X,    PLAIN, W7,          PLAIN, NO_SELECT);
      5'd19:   operation = encode(W11, NO_SECOND, W11,     PLAIN,    TEXEL_SCALE, PLAIN, ZERO,        PLAIN, NO_SELECT);
      5'd20:   operation = encode(W14, NO_SECOND, W4,      ABSOLUTE, EXTENT_X,    PLAIN, ZERO,        PLAIN, NO_SELECT);
      5'd21:   operation = encode(W0,  W1,        W13,     PLAIN,    ONE,         PLAIN, W3,          PLAIN, NO_SELECT);
      5'd22:   operation = encode(W7,  NO_SECOND, W5,      PLAIN,    CENTRE_Y,    PLAIN, W7,          PLAIN, NO_SELECT);
      5'd23:   operation = encode(W14, NO_SECOND, W5,      ABSOLUTE, EXTENT_Y,    PLAIN, W14,         PLAIN, NO_SELECT);
      5'd24:   operation = encode(W7,  NO_SECOND, W6,      PLAIN,    CENTRE_Z,    PLAIN, W7,          PLAIN, NO_SELECT);
      5'd25:   operation = encode(W14, NO_SECOND, W6,      ABSOLUTE, EXTENT_Z,    PLAIN, W14,         PLAIN, NO_SELECT);
      5'd26:   operation = encode(W2,  NO_SECOND, W1,      PLAIN,    W11,         PLAIN, HALF_WIDTH,  PLAIN, W10);
      5'd27:   operation = encode(W4,  W5,        W14,     PLAIN,    ONE,         PLAIN, W7,          PLAIN, NO_SELECT);
      5'd28:   operation = encode(W3,  NO_SECOND, W0,      PLAIN,    W10,         PLAIN, HALF_WIDTH,  PLAIN, W11);
      5'd29:   operation = encode(W6,  NO_SECOND, W5,      PLAIN,    W11,         PLAIN, HALF_HEIGHT, PLAIN, W10);
      5'd30:   operation = encode(W12, NO_SECOND, W4,      PLAIN,    W10,         PLAIN, HALF_HEIGHT, PLAIN, W11);
      default: operation = encode(W15, NO_SECOND, DEPTH_B, PLAIN,    W10,         PLAIN, DEPTH_A,     PLAIN, NO_SELECT);
    endcase
  end

  assign source_a           = operation.source_a;
  assign modifier_a         = operation.modifier_a;
  assign source_b           = operation.source_b;
  assign modifier_b         = operation.modifier_b;
  assign source_c           = operation.source_c;
  assign modifier_c         = operation.modifier_c;
  assign select             = operation.select;
  assign select_word        = operation.select_word;
  assign paired             = operation.paired;
  assign destination_first  = operation.destination_first;
  assign destination_second = operation.destination_second;

endmodule
