// ----------------------------------------------------------------------------
// icu_fma_add.sv  Product and addend sum in the 77-bit window
// ----------------------------------------------------------------------------

module icu_fma_add (
  input  logic [48:0] partial_sum,
  input  logic [48:0] partial_carry,
  input  logic [75:0] addend,
  input  logic        subtract,
  output logic [76:0] total
);

  logic [76:0] product_sum;
  logic [76:0] product_carry;
  logic [76:0] operand;
  logic [76:0] merged_sum;
  logic [76:0] merged_carry;
  logic [76:0] corrected_sum;
  logic [76:0] corrected_carry;

  // Product rows at bits 50:2, addend inverted for a subtraction
  assign product_sum   = {26'd0, partial_sum, 2'd0};
  assign product_carry = {26'd0, partial_carry, 2'd0};
  assign operand       = {subtract, addend ^ {76{subtract}}};

  // Carry-save merge, with the two's complement increment in the free carry bit
  assign merged_sum   = product_sum ^ product_carry ^ operand;
  assign merged_carry = {(product_sum[75:0] & product_carry[75:0]) | (product_sum[75:0] & operand[75:0]) | (product_carry[75:0] & operand[75:0]), subtract};

  // The product rows carry 2^48 on top of the product, 2^50 in the window. It
  // is taken off by adding ones from bit 50 up, in a carry-save step on the
  // upper bits alone.
  assign corrected_sum   = {~(merged_sum[76:50] ^ merged_carry[76:50]), merged_sum[49:0]};
  assign corrected_carry = {merged_sum[75:50] | merged_carry[75:50], 1'b0, merged_carry[49:0]};

  // Carry-propagate add
  assign total = corrected_sum + corrected_carry;

endmodule
