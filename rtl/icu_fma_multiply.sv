// ----------------------------------------------------------------------------
// icu_fma_multiply.sv  Radix-4 Booth significand product, carry-save
// ----------------------------------------------------------------------------

module icu_fma_multiply (
  input  logic [23:0] multiplicand,
  input  logic [11:0] digit_negative,
  input  logic [12:0] digit_one,
  input  logic [11:0] digit_two,
  output logic [48:0] partial_sum,
  output logic [48:0] partial_carry
);

  // The rows carry their sign extension as constant ones, so all of them are
  // non-negative and they add up to exactly the product plus 2^48. No carry
  // can leave bit 48, and the two outputs together keep that sum.
  logic [48:0] rows    [13];
  logic [48:0] level_1 [9];
  logic [48:0] level_2 [6];
  logic [48:0] level_3 [4];
  logic [48:0] level_4 [3];

  function automatic logic [48:0] sum_of(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [48:0] carry_of(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Partial products
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      logic [24:0] magnitude;
      logic [24:0] low;
      magnitude = digit_two[i] ? {multiplicand, 1'b0} : {1'b0, multiplicand & {24{digit_one[i]}}};
      low       = magnitude ^ {25{digit_negative[i]}};
      rows[i]   = 49'({low}) << (2 * i);
      if (i == 0) begin
        rows[i][27:25] = {!digit_negative[i], digit_negative[i], digit_negative[i]};
      end else begin
        rows[i][2*i+25]    = !digit_negative[i];
        rows[i][2*i-2]     = digit_negative[i-1];
        if (i <= 10)
          rows[i][2*i+26] = 1'b1;
      end
    end
    rows[12]     = 49'({multiplicand & {24{digit_one[12]}}}) << 24;
    rows[12][22] = digit_negative[11];
  end

  // Rows 13 to 9
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level_1[2*i]   = sum_of(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level_1[2*i+1] = carry_of(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level_1[8] = rows[12];
  end

  // Rows 9 to 6
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level_2[2*i]   = sum_of(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
      level_2[2*i+1] = carry_of(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
    end
  end

  // Rows 6 to 4
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level_3[2*i]   = sum_of(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
      level_3[2*i+1] = carry_of(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
    end
  end

  // Rows 4 to 3
  always_comb begin
    level_4[0] = sum_of(level_3[0], level_3[1], level_3[2]);
    level_4[1] = carry_of(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
  end

  // Rows 3 to 2
  assign partial_sum   = sum_of(level_4[0], level_4[1], level_4[2]);
  assign partial_carry = carry_of(level_4[0], level_4[1], level_4[2]);

endmodule
