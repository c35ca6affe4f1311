// ----------------------------------------------------------------------------
// icu_fma_normalize.sv  Magnitude and zero counts of a sum
// ----------------------------------------------------------------------------

module icu_fma_normalize (
  input  logic [76:0] total,
  output logic [75:0] magnitude,
  output logic        negative,
  output logic        zero,
  output logic [6:0]  leading_zeros,
  output logic [6:0]  trailing_zeros
);

  logic [75:0] reversed;

  // Leading-zero tree over 128 bits, padded so that an empty value counts 76
  function automatic logic [6:0] count_leading(input logic [75:0] value);
    logic [127:0] padded;
    logic         empty [8][128];
    logic [6:0]   count [8][128];
    padded = {value, 1'b1, 51'd0};
    for (int n = 0; n < 128; n++) begin
      empty[0][n] = !padded[n];
      count[0][n] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int n = 0; n < 128; n++) begin
        empty[level][n] = 1'b0;
        count[level][n] = 7'd0;
      end
      for (int n = 0; n < (128 >> level); n++) begin
        empty[level][n] = empty[level-1][2*n+1] & empty[level-1][2*n];
        count[level][n] = empty[level-1][2*n+1] ? count[level-1][2*n] : count[level-1][2*n+1];
        count[level][n][level-1] = empty[level-1][2*n+1];
      end
    end
    return count[7][0];
  endfunction

  // Absolute value
  assign negative  = total[76];
  assign magnitude = negative ? (~total[75:0] + 76'd1) : total[75:0];
  assign zero      = total == 77'd0;

  // Zero counts; trailing zeros, which a negation keeps, come from the sum
  always_comb begin
    for (int i = 0; i < 76; i++) begin
      reversed[i] = total[75-i];
    end
  end

  assign leading_zeros  = count_leading(magnitude);
  assign trailing_zeros = count_leading(reversed);

endmodule
