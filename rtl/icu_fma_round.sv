// ----------------------------------------------------------------------------
// icu_fma_round.sv  Normalize, round and pack one result
// ----------------------------------------------------------------------------

module icu_fma_round (
  input  logic [75:0] magnitude,
  input  logic        negative,
  input  logic        zero,
  input  logic [6:0]  leading_zeros,
  input  logic [6:0]  trailing_zeros,
  input  logic [9:0]  top_exponent,
  input  logic        subtract,
  input  logic        addend_sign,
  input  logic        invalid,
  input  logic        infinite,
  input  logic        infinite_sign,
  output logic [31:0] result
);

  logic [7:0]  zero_count;
  logic [23:0] mantissa;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [22:0] incremented;
  logic [22:0] rounded;
  logic        carry;
  logic [9:0]  exponent;
  logic [7:0]  exponent_field;
  logic        tiny;
  logic        huge;
  logic        sign;
  logic        zero_sign;

  // Normalize. The sticky bit is set when the lowest set bit lands below the
  // round bit, which the two zero counts tell beside the shifter.
  assign {mantissa, round_bit} = 25'((magnitude << leading_zeros) >> 51);
  assign zero_count            = {1'b0, leading_zeros} + {1'b0, trailing_zeros};
  assign sticky                = zero_count <= 8'd50;

  // Round to nearest even
  assign round_up    = round_bit & (sticky | mantissa[0]);
  assign incremented = mantissa[22:0] + 23'd1;
  assign rounded     = round_up ? incremented : mantissa[22:0];
  assign carry       = round_up & (&mantissa);

  // Exponent of the exact sum, biased, before rounding
  assign exponent       = top_exponent - {3'd0, leading_zeros};
  assign exponent_field = exponent[7:0] + {7'd0, carry};
  assign tiny           = exponent[9] | (exponent == 10'd0);
  assign huge           = !exponent[9] & ((exponent >= 10'd255) | ((exponent == 10'd254) & carry));

  // Signs; an exact zero from a subtraction is +0
  assign sign      = addend_sign ^ (subtract & !negative);
  assign zero_sign = addend_sign & !subtract;

  // Result selection
  always_comb begin
    if (invalid)
      result = 32'h7FC0_0000;
    else if (infinite)
      result = {infinite_sign, 8'hFF, 23'd0};
    else if (zero)
      result = {zero_sign, 31'd0};
    else if (tiny)
      result = {sign, 31'd0};
    else if (huge)
      result = {sign, 8'hFF, 23'd0};
    else
      result = {sign, exponent_field, rounded};
  end

endmodule
